# synthesis: gatesyn, place and route: laypnr, simulation: poppy, equivalence: eqcheck
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis reads its settings from SYNTH_* in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
synth_run = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# reference design for equivalence, with the scan outputs taken off
ref_run = $(SYNTH_TOOL) ref --threads $(THREADS) --top $(1) $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),--lib $(lib)) \
	$(foreach port,$(3),--remove-port $(port)) $(foreach param,$(4),-G $(param)) -o $(2) $(5)

# layout scripts run in batch, one thread count for every step
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1)

# simulation of the testbench, four-state
sim_run = $(SIM_TOOL) sim --top $(1) --seed $(2) -f $(3)

# equivalence job: the template in tools/ is filled in by make
EQUIV_TEMPLATE := tools/equiv.yaml.in
equiv_run = $(EQUIV_TOOL) --config $(1)

# tool versions, recorded with each result
tool_versions = { $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1 | grep -v '^$$'
