THREADS ?= 4
SIGNOFF_JOBS ?= 6

# The tree builder and the router give other results for another thread count, so each level's
# layout runs pinned to the count its recorded runs used, whatever THREADS says.
SLICE_THREADS := 8
TOP_THREADS := 6
BUILD ?= build
SYNTH_EFFORT ?= medium

include flow/common/platform.mk
include tools/tools.mk
include tools/spare.mk

export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIB_SLOW LIB_TYPICAL LIB_FAST MACRO_LIBS DONT_USE

SLICE := $(BUILD)/qpc_slice
TOP := $(BUILD)/qpc_top

RTL_LIB := $(sort $(wildcard rtl/lib/*.v) $(wildcard rtl/mem/*.v))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.v))
RTL_TOP := $(sort $(wildcard rtl/top/*.v))
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl)) flow/common/platform.mk
SLICE_SDC := constraints/qpc_slice.func.sdc
SLICE_SDC_ALL := $(sort $(wildcard constraints/qpc_slice.*.sdc))
TOP_SDC := constraints/qpc_top.func.sdc
TOP_SDC_ALL := $(sort $(wildcard constraints/qpc_top.*.sdc))

# the merge buffer depth, left to the RTL's default unless given
SLICE_PARAMS := $(if $(MERGE_DEPTH),MERGE_DEPTH=$(MERGE_DEPTH))

TOOL_VERSIONS := $(shell $(tool_versions) | sha256sum | cut -c1-16)

.PHONY: slice-taps top-bumps all synth-slice synth-top floorplan-slice place-slice cts-slice equiv-slice equiv-frozen model bench bench-faults \
	route-slice route-top views views-slice signoff clean-slice FORCE
.DELETE_ON_ERROR:

all: place-slice

# A stage reruns when the content of its inputs changes: each stamp holds a hash of the input
# files and settings, and is rewritten only when that hash moves.
define stamp
$(1): $(2) FORCE | $(MACRO_LEFS)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3) $(TOOL_VERSIONS)'; } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# wall time of each step
TIMES := $(abspath $(BUILD))/times.txt
timed = { start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" >> $(TIMES); test $$status -eq 0; }

# The context macro's view leaves a 0.1 um strip of M4 unobstructed along each side edge,
# beside its M4 supply bars, and the router's wires into the pins there break end-of-line
# rules. The layout reads a copy whose M4 obstruction covers the whole macro, as the other
# two macros' views do. Runs of make side by side may write it at once, so each writes a file
# of its own and renames it.
$(BUILD)/views/fakeregfile_128x64.lef: $(LEF_DIR)/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	@next=$$(mktemp $@.XXXXXX) && sed 's/^\( *\)RECT 0.1 0 8.260 33.600 ;$$/\1RECT 0 0 8.360 33.600 ;/' $< > $$next \
		&& if cmp -s $< $$next; then rm $$next; echo "no M4 obstruction to widen in $<"; exit 1; fi \
		&& chmod 644 $$next && mv $$next $@

# synthesis

synth-slice: $(SLICE)/synth/netlist.v

$(eval $(call stamp,$(SLICE)/synth.stamp,$(RTL_LIB) $(RTL_SLICE) $(SLICE_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk,$(SLICE_PARAMS) $(SYNTH_EFFORT)))

$(SLICE)/synth/netlist.v: export SYNTH_TOP := qpc_slice
$(SLICE)/synth/netlist.v: export SYNTH_OUT := $(SLICE)/synth
$(SLICE)/synth/netlist.v: export SYNTH_SOURCES := $(RTL_LIB) $(RTL_SLICE)
$(SLICE)/synth/netlist.v: export SYNTH_PARAMS := $(SLICE_PARAMS)
$(SLICE)/synth/netlist.v: export SYNTH_SDC := $(SLICE_SDC)
$(SLICE)/synth/netlist.v: export SYNTH_LIBS := $(LIB_SLOW)
$(SLICE)/synth/netlist.v: export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
$(SLICE)/synth/netlist.v: export SYNTH_DONT_USE := $(DONT_USE)
$(SLICE)/synth/netlist.v: export SYNTH_THREADS := $(SLICE_THREADS)
$(SLICE)/synth/netlist.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(SLICE)/synth/netlist.v: $(SLICE)/synth.stamp
	@mkdir -p $(SLICE)/synth
	@$(call timed,$(synth_run) > $(SLICE)/synth.log 2>&1,synth-slice) || { tail -20 $(SLICE)/synth.log; exit 1; }
	@tclsh flow/common/count_cells.tcl $(SLICE)/synth/netlist.v qpc_slice $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(SLICE)/synth/counts.txt
	@cat $(SLICE)/synth/counts.txt

synth-top: $(TOP)/synth/netlist.v

$(eval $(call stamp,$(TOP)/synth.stamp,$(RTL_LIB) $(RTL_TOP) $(RTL_SLICE) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk,$(SYNTH_EFFORT)))

$(TOP)/synth/netlist.v: export SYNTH_TOP := qpc_top
$(TOP)/synth/netlist.v: export SYNTH_OUT := $(TOP)/synth
$(TOP)/synth/netlist.v: export SYNTH_SOURCES := $(RTL_LIB) $(RTL_TOP) $(RTL_SLICE)
$(TOP)/synth/netlist.v: export SYNTH_BLACKBOXES := qpc_slice
$(TOP)/synth/netlist.v: export SYNTH_SDC := $(TOP_SDC)
$(TOP)/synth/netlist.v: export SYNTH_LIBS := $(LIB_SLOW)
$(TOP)/synth/netlist.v: export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
$(TOP)/synth/netlist.v: export SYNTH_DONT_USE := $(DONT_USE)
$(TOP)/synth/netlist.v: export SYNTH_THREADS := $(TOP_THREADS)
$(TOP)/synth/netlist.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(TOP)/synth/netlist.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/synth
	@$(call timed,$(synth_run) > $(TOP)/synth.log 2>&1,synth-top) || { tail -20 $(TOP)/synth.log; exit 1; }
	@tclsh flow/common/count_cells.tcl $(TOP)/synth/netlist.v qpc_top $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(TOP)/synth/counts.txt
	@cat $(TOP)/synth/counts.txt

# slice layout: floorplan with grid, pins and scan flops, then placement with chains and spares

SLICE_FLOW := flow/qpc_slice/setup.tcl flow/qpc_slice/pin_order.txt $(FLOW_COMMON) $(SLICE_SDC_ALL) $(MACRO_LEFS)

floorplan-slice: $(SLICE)/floorplan.odb

$(eval $(call stamp,$(SLICE)/floorplan.stamp,$(SLICE)/synth/netlist.v $(SLICE_FLOW) flow/qpc_slice/floorplan.tcl flow/qpc_slice/pdn.tcl tools/tools.mk))

$(SLICE)/floorplan.odb: export FLOW_OUT := $(SLICE)
$(SLICE)/floorplan.odb: THREADS := $(SLICE_THREADS)
$(SLICE)/floorplan.odb: export FLOW_NETLIST := $(SLICE)/synth/netlist.v
$(SLICE)/floorplan.odb: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	@rm -f $(SLICE)/floorplan.summary
	@$(call timed,$(call pnr_run,flow/qpc_slice/floorplan.tcl,$(SLICE)/floorplan.log) > /dev/null,floorplan-slice) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/floorplan.log | tail -30; exit 1; }
	@cat $(SLICE)/floorplan.summary

place-slice: $(SLICE)/place.odb

$(eval $(call stamp,$(SLICE)/place.stamp,$(SLICE)/floorplan.odb $(SLICE_FLOW) flow/qpc_slice/place.tcl tools/tools.mk))

$(SLICE)/place.odb: export FLOW_OUT := $(SLICE)
$(SLICE)/place.odb: THREADS := $(SLICE_THREADS)
$(SLICE)/place.odb: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/place.odb: $(SLICE)/place.stamp
	@rm -f $(SLICE)/place.summary
	@$(call timed,$(call pnr_run,flow/qpc_slice/place.tcl,$(SLICE)/place.log) > /dev/null,place-slice) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/place.log | tail -30; exit 1; }
	@cat $(SLICE)/place.summary

cts-slice: $(SLICE)/cts.odb

$(eval $(call stamp,$(SLICE)/cts.stamp,$(SLICE)/place.odb $(SLICE_FLOW) flow/qpc_slice/cts.tcl tools/tools.mk))

$(SLICE)/cts.odb: export FLOW_OUT := $(SLICE)
$(SLICE)/cts.odb: THREADS := $(SLICE_THREADS)
$(SLICE)/cts.odb: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	@rm -f $(SLICE)/cts.summary
	@$(call timed,$(call pnr_run,flow/qpc_slice/cts.tcl,$(SLICE)/cts.log) > /dev/null,cts-slice) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/cts.log | tail -30; exit 1; }
	@cat $(SLICE)/cts.summary

route-slice: $(SLICE)/route.odb

$(eval $(call stamp,$(SLICE)/route.stamp,$(SLICE)/cts.odb $(SLICE_FLOW) flow/qpc_slice/route.tcl tools/tools.mk))

$(SLICE)/route.odb: export FLOW_OUT := $(SLICE)
$(SLICE)/route.odb: THREADS := $(SLICE_THREADS)
$(SLICE)/route.odb: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/route.odb: $(SLICE)/route.stamp
	@rm -f $(SLICE)/route.summary $(SLICE)/overflow.txt
	@$(call timed,$(call pnr_run,flow/qpc_slice/route.tcl,$(SLICE)/route.log) > /dev/null,route-slice) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/route.log | tail -30; cat $(SLICE)/route.summary; exit 1; }
	@cat $(SLICE)/route.summary $(SLICE)/overflow.txt

# equivalence of the placed netlist with the RTL, scan outputs off and scan_en held low;
# the checker refuses inputs in its own folder and paths through links, so it runs in the
# real folder with its inputs one level down

EQUIV_SLICE := $(SLICE)/equiv

equiv-slice: $(EQUIV_SLICE)/passed

$(eval $(call stamp,$(SLICE)/equiv.stamp,$(SLICE)/place.odb $(RTL_LIB) $(RTL_SLICE) $(EQUIV_TEMPLATE) tools/drop_ports.tcl tools/tools.mk,$(SLICE_PARAMS)))

$(EQUIV_SLICE)/passed: $(SLICE)/equiv.stamp
	@rm -rf $(EQUIV_SLICE) && mkdir -p $(EQUIV_SLICE)/in
	@$(call ref_run,qpc_slice,$(EQUIV_SLICE)/in/ref.v,scan_out,$(SLICE_PARAMS),$(RTL_LIB) $(RTL_SLICE)) > $(EQUIV_SLICE)/ref.log 2>&1
	@tclsh tools/drop_ports.tcl $(SLICE)/place.v $(EQUIV_SLICE)/in/net.v qpc_slice scan_out
	@cp -r $(SLICE)/synth/stages $(EQUIV_SLICE)/in/stages
	@sed -e "s|@TOP@|qpc_slice|g" -e "s|@CLOCKS@|'clk'|" -e "s|@RESET@|rst: 1|" -e "s|@CONSTANTS@|scan_en: 0|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|1800|" \
		-e "s|@LIBS@|$(shell echo $(LIB_SLOW) $(MACRO_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
		$(EQUIV_TEMPLATE) > $(EQUIV_SLICE)/job.yaml
	@cd $$(realpath $(EQUIV_SLICE)) && $(call timed,$(call equiv_run,job.yaml) > run.log 2>&1,equiv-slice) \
		|| { tail -12 run.log; exit 1; }
	@tail -3 $(EQUIV_SLICE)/run.log
	@touch $@

# equivalence of one RTL module changed after the freeze with its frozen text
FROZEN ?= a57118e
MODULE ?= qpc_slice_lookup
MODULE_FILE = $(filter %/$(MODULE).v,$(RTL_LIB) $(RTL_SLICE) $(RTL_TOP))

equiv-frozen:
	@mkdir -p $(BUILD)/frozen
	@git show $(FROZEN):$(MODULE_FILE) > $(BUILD)/frozen/$(MODULE).v
	@tools/equiv_rtl.sh $(MODULE) $(BUILD)/frozen/$(MODULE).v $(MODULE_FILE) $(BUILD)/frozen/$(MODULE) \
		$(filter-out $(MODULE_FILE),$(RTL_LIB) $(RTL_SLICE))

# behaviour

model:
	$(MAKE) -C model

BENCH := $(BUILD)/bench
BENCH_SEED ?= 1
TEST ?= workload
BENCH_ARGS ?=
BENCH_FILES := $(wildcard tb/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv))) \
	$(sort $(wildcard models/*.v)) $(RTL_LIB) $(RTL_SLICE) $(RTL_TOP)
BENCH_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# one run of the testbench; the synchronizers are kit cells, so the kit's models come along
bench:
	@mkdir -p $(BENCH)
	@{ printf '%s\n' $(BENCH_FILES); printf -- '-v %s\n' $(BENCH_CELLS); } > $(BENCH)/files.f
	@$(call timed,$(call sim_run,qpc_tb,$(BENCH_SEED),$(BENCH)/files.f) +test=$(TEST) $(BENCH_ARGS) > $(BENCH)/$(TEST).log 2>&1,bench-$(TEST)) \
		|| { tail -20 $(BENCH)/$(TEST).log; exit 1; }
	@tail -5 $(BENCH)/$(TEST).log

# Each patch plants a fault in a copy of the RTL that a directed case must catch: its first two
# lines name the run and a part of the failure message that the case gives. A copy that does
# not build, or that fails on another message, fails the check.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_fault_*.patch))

bench-faults:
	@[ -n "$(BENCH_FAULTS)" ] || { echo "bench-faults: FAIL, no fault patches"; exit 1; }
	@rm -rf $(BENCH)/faults && mkdir -p $(BENCH)/faults
	@failed=0; for patch in $(BENCH_FAULTS); do \
		fault=$$(basename $$patch .patch); fault=$${fault#bench_fault_}; copy=$(BENCH)/faults/$$fault; \
		test=$$(sed -n '1s/^run: //p' $$patch); expect=$$(sed -n '2s/^expect: //p' $$patch); \
		if [ -z "$$test" ] || [ -z "$$expect" ]; then echo "bench fault $$fault: FAIL, no run or message named"; failed=1; continue; fi; \
		mkdir -p $$copy && cp -r rtl $$copy; \
		if ! patch -p1 -s -F0 -N -d $$copy -i $(CURDIR)/$$patch; then echo "bench fault $$fault: FAIL, the patch does not apply"; failed=1; continue; fi; \
		{ printf '%s\n' $(BENCH_FILES) | sed "s|^rtl/|$$copy/rtl/|"; printf -- '-v %s\n' $(BENCH_CELLS); } > $$copy/files.f; \
		$(call timed,$(call sim_run,qpc_tb,$(BENCH_SEED),$$copy/files.f) +test=$$test > $$copy/$$test.log 2>&1,bench-fault-$$fault); \
		if grep -q '^BENCH FAIL$$' $$copy/$$test.log && grep -F -q -- "$$expect" $$copy/$$test.log; then \
			echo "bench fault $$fault: caught by test=$$test, $$(grep -m 1 -F -- "$$expect" $$copy/$$test.log)"; \
		else echo "bench fault $$fault: FAIL, test=$$test did not report it"; tail -3 $$copy/$$test.log; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "bench-faults: PASS" || { echo "bench-faults: FAIL"; exit 1; }

route-top: $(TOP)/route.odb

# hand-off views of the slice: abstract, timing views a corner a session, from constraints
# without port drivers, parasitics, netlist, constraints, and the GDS

views: views-slice

views-slice: $(SLICE)/final.gds

$(eval $(call stamp,$(SLICE)/views.stamp,$(SLICE)/route.odb $(SLICE_FLOW) flow/qpc_slice/views.tcl tools/tools.mk))

$(SLICE)/views/qpc_slice_SS.lib: export FLOW_OUT := $(SLICE)
$(SLICE)/views/qpc_slice_SS.lib: THREADS := $(SLICE_THREADS)
$(SLICE)/views/qpc_slice_SS.lib: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/views/qpc_slice_SS.lib: export QPC_NO_DRIVERS := 1
$(SLICE)/views/qpc_slice_SS.lib: $(SLICE)/views.stamp
	@rm -f $(SLICE)/views_SS.summary $(SLICE)/views_TT.summary $(SLICE)/views_FF.summary
	@$(call timed,VIEW_CORNER=fast $(call pnr_run,flow/qpc_slice/views.tcl,$(SLICE)/views_FF.log) > /dev/null,views-slice-fast) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/views_FF.log | tail -30; exit 1; }
	@$(call timed,VIEW_CORNER=typical $(call pnr_run,flow/qpc_slice/views.tcl,$(SLICE)/views_TT.log) > /dev/null,views-slice-typical) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/views_TT.log | tail -30; exit 1; }
	@$(call timed,VIEW_CORNER=slow $(call pnr_run,flow/qpc_slice/views.tcl,$(SLICE)/views_SS.log) > /dev/null,views-slice-slow) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/views_SS.log | tail -30; exit 1; }
	@cat $(SLICE)/views_SS.summary $(SLICE)/views_TT.summary $(SLICE)/views_FF.summary

# The empty recipe makes make look at these files again after the view step has written them,
# so that the GDS follows a new route in the same call.
$(SLICE)/views/qpc_slice_FF.lib $(SLICE)/views/qpc_slice_TT.lib $(SLICE)/views/qpc_slice.lef $(SLICE)/final.def: $(SLICE)/views/qpc_slice_SS.lib ;

$(SLICE)/final.gds: $(SLICE)/final.def flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(SLICE)/final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd top=qpc_slice -rd out=$@ \
		> $(SLICE)/gds.log 2>&1,gds-slice) || { tail -5 $(SLICE)/gds.log; exit 1; }
	@tail -1 $(SLICE)/gds.log

# Hand-off to chip integration. The views of each level's final layout are gathered in
# $(BUILD)/handoff/<folder>, and a revision built in folders of its own (qpc_slice-eco,
# qpc_top-eco) goes through the same rules with REVISION=eco. Each level's folder must hold its
# final layout (final.odb, final.gds), the slice's folder its views, and the top's folder the
# slice abstract it was routed with.

REVISION ?=
HANDOFF := $(BUILD)/handoff
HANDOFF_SLICE := $(BUILD)/qpc_slice$(if $(REVISION),-$(REVISION))
HANDOFF_TOP := $(BUILD)/qpc_top$(if $(REVISION),-$(REVISION))
HANDOFF_SLICE_OUT := $(HANDOFF)/$(notdir $(HANDOFF_SLICE))
HANDOFF_TOP_OUT := $(HANDOFF)/$(notdir $(HANDOFF_TOP))
HANDOFF_CORNERS := SS TT FF
SLICE_MODES := $(filter-out common,$(patsubst constraints/qpc_slice.%.sdc,%,$(SLICE_SDC_ALL)))
TOP_MODES := $(filter-out common,$(patsubst constraints/qpc_top.%.sdc,%,$(TOP_SDC_ALL)))

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

handoff-slice: $(HANDOFF_SLICE_OUT)/SHA256SUMS

handoff-top: $(HANDOFF_TOP_OUT)/SHA256SUMS

# A hand-off stamp hashes the content of a level's final files but names none of them as a
# prerequisite, so that the hand-off takes a finished build as it stands and never reruns a
# stage of it. A missing file stops it.
define handoff_stamp
$(1): FORCE | $(MACRO_LEFS)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.files || { rm -f $$@.files; echo "hand-off: build $$(@D) to its final views first"; exit 1; }
	@{ cut -d ' ' -f 1 $$@.files; echo '$(3) $(TOOL_VERSIONS)'; } | sha256sum > $$@.next
	@rm $$@.files
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# constraints by mode, a session each, as signed off with their port drivers
$(eval $(call handoff_stamp,$(HANDOFF_SLICE)/handoff_sdc.stamp,$(HANDOFF_SLICE)/final.odb \
	$(HANDOFF_SLICE)/views/qpc_slice_SS.spef $(SLICE_SDC_ALL) flow/handoff/mode_sdc.tcl $(FLOW_COMMON) tools/tools.mk))

$(HANDOFF_SLICE)/views/qpc_slice.func.sdc: export FLOW_OUT := $(HANDOFF_SLICE)
$(HANDOFF_SLICE)/views/qpc_slice.func.sdc: THREADS := $(SLICE_THREADS)
$(HANDOFF_SLICE)/views/qpc_slice.func.sdc: export VIEW_SPEF := $(HANDOFF_SLICE)/views/qpc_slice_SS.spef
$(HANDOFF_SLICE)/views/qpc_slice.func.sdc: $(HANDOFF_SLICE)/handoff_sdc.stamp
	@for mode in $(SLICE_MODES); do \
		$(call timed,VIEW_SDC=constraints/qpc_slice.$$mode.sdc VIEW_OUT=$(HANDOFF_SLICE)/views/qpc_slice.$$mode.sdc \
		$(call pnr_run,flow/handoff/mode_sdc.tcl,$(HANDOFF_SLICE)/handoff_sdc_$$mode.log) > /dev/null,handoff-sdc-slice-$$mode) \
		|| { grep -i -A3 "fault\|error" $(HANDOFF_SLICE)/handoff_sdc_$$mode.log | tail -30; exit 1; }; \
	done

# the top's views a corner a session, each with the slice's view of its corner
$(eval $(call handoff_stamp,$(HANDOFF_TOP)/handoff_views.stamp,$(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/views/qpc_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/qpc_slice_$(corner).lib) flow/qpc_top/setup.tcl \
	flow/qpc_top/views.tcl $(FLOW_COMMON) $(TOP_SDC_ALL) tools/tools.mk))

$(HANDOFF_TOP)/views/qpc_top_SS.lib: export FLOW_OUT := $(HANDOFF_TOP)
$(HANDOFF_TOP)/views/qpc_top_SS.lib: THREADS := $(TOP_THREADS)
$(HANDOFF_TOP)/views/qpc_top_SS.lib: export FLOW_SDC := $(TOP_SDC)
$(HANDOFF_TOP)/views/qpc_top_SS.lib: export BLOCK_LEFS := $(HANDOFF_TOP)/views/qpc_slice.lef
$(HANDOFF_TOP)/views/qpc_top_SS.lib: export BLOCK_LIBS_SLOW := $(HANDOFF_SLICE)/views/qpc_slice_SS.lib
$(HANDOFF_TOP)/views/qpc_top_SS.lib: export BLOCK_LIBS_TYPICAL := $(HANDOFF_SLICE)/views/qpc_slice_TT.lib
$(HANDOFF_TOP)/views/qpc_top_SS.lib: export BLOCK_LIBS_FAST := $(HANDOFF_SLICE)/views/qpc_slice_FF.lib
$(HANDOFF_TOP)/views/qpc_top_SS.lib: $(HANDOFF_TOP)/handoff_views.stamp
	@rm -f $(HANDOFF_TOP)/views_SS.summary $(HANDOFF_TOP)/views_TT.summary $(HANDOFF_TOP)/views_FF.summary
	@$(call timed,VIEW_CORNER=fast $(call pnr_run,flow/qpc_top/views.tcl,$(HANDOFF_TOP)/views_FF.log) > /dev/null,views-top-fast) \
		|| { grep -i -A3 "fault\|error" $(HANDOFF_TOP)/views_FF.log | tail -30; exit 1; }
	@$(call timed,VIEW_CORNER=typical $(call pnr_run,flow/qpc_top/views.tcl,$(HANDOFF_TOP)/views_TT.log) > /dev/null,views-top-typical) \
		|| { grep -i -A3 "fault\|error" $(HANDOFF_TOP)/views_TT.log | tail -30; exit 1; }
	@$(call timed,VIEW_CORNER=slow $(call pnr_run,flow/qpc_top/views.tcl,$(HANDOFF_TOP)/views_SS.log) > /dev/null,views-top-slow) \
		|| { grep -i -A3 "fault\|error" $(HANDOFF_TOP)/views_SS.log | tail -30; exit 1; }
	@cat $(HANDOFF_TOP)/views_SS.summary $(HANDOFF_TOP)/views_TT.summary $(HANDOFF_TOP)/views_FF.summary

$(eval $(call handoff_stamp,$(HANDOFF_TOP)/handoff_sdc.stamp,$(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/views/qpc_top_SS.spef \
	$(HANDOFF_TOP)/views/qpc_slice.lef $(HANDOFF_SLICE)/views/qpc_slice_SS.lib $(TOP_SDC_ALL) flow/handoff/mode_sdc.tcl \
	$(FLOW_COMMON) tools/tools.mk))
$(HANDOFF_TOP)/handoff_sdc.stamp: $(HANDOFF_TOP)/views/qpc_top_SS.lib

$(HANDOFF_TOP)/views/qpc_top.func.sdc: export FLOW_OUT := $(HANDOFF_TOP)
$(HANDOFF_TOP)/views/qpc_top.func.sdc: THREADS := $(TOP_THREADS)
$(HANDOFF_TOP)/views/qpc_top.func.sdc: export VIEW_SPEF := $(HANDOFF_TOP)/views/qpc_top_SS.spef
$(HANDOFF_TOP)/views/qpc_top.func.sdc: export BLOCK_LEFS := $(HANDOFF_TOP)/views/qpc_slice.lef
$(HANDOFF_TOP)/views/qpc_top.func.sdc: export BLOCK_LIBS_SLOW := $(HANDOFF_SLICE)/views/qpc_slice_SS.lib
$(HANDOFF_TOP)/views/qpc_top.func.sdc: $(HANDOFF_TOP)/handoff_sdc.stamp
	@for mode in $(TOP_MODES); do \
		$(call timed,VIEW_SDC=constraints/qpc_top.$$mode.sdc VIEW_OUT=$(HANDOFF_TOP)/views/qpc_top.$$mode.sdc \
		$(call pnr_run,flow/handoff/mode_sdc.tcl,$(HANDOFF_TOP)/handoff_sdc_$$mode.log) > /dev/null,handoff-sdc-top-$$mode) \
		|| { grep -i -A3 "fault\|error" $(HANDOFF_TOP)/handoff_sdc_$$mode.log | tail -30; exit 1; }; \
	done

# Each folder gets every view under the level's name, the slice's pin order, a table of the
# abstract and the clock-to-output by corner read from the files themselves, and their sums.
# The table's script fails where a faster corner's view does not give a shorter clock-to-output.
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE)/views/qpc_slice.lef $(HANDOFF_SLICE)/views/qpc_slice.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/qpc_slice_$(corner).lib $(HANDOFF_SLICE)/views/qpc_slice_$(corner).spef) \
	$(foreach mode,$(SLICE_MODES),$(HANDOFF_SLICE)/views/qpc_slice.$(mode).sdc)

$(eval $(call handoff_stamp,$(HANDOFF_SLICE)/handoff.stamp,$(HANDOFF_SLICE)/final.gds $(HANDOFF_SLICE_FILES) \
	flow/qpc_slice/pin_order.txt flow/handoff/summary.tcl))
$(HANDOFF_SLICE)/handoff.stamp: $(HANDOFF_SLICE)/views/qpc_slice.func.sdc

$(HANDOFF_SLICE_OUT)/SHA256SUMS: $(HANDOFF_SLICE)/handoff.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(HANDOFF_SLICE)/final.gds $(@D)/qpc_slice.gds
	@cp $(HANDOFF_SLICE_FILES) $(@D)
	@cp flow/qpc_slice/pin_order.txt $(@D)/qpc_slice_pin_order.txt
	@tclsh flow/handoff/summary.tcl qpc_slice $(@D) $(HANDOFF_CORNERS) > $(@D)/qpc_slice_summary.rst
	@for file in $(@D)/*; do test -s $$file || { echo "hand-off: $$file is empty"; exit 1; }; done
	@cd $(@D) && sha256sum * > $(@F)
	@cat $(@D)/qpc_slice_summary.rst

HANDOFF_TOP_FILES := $(HANDOFF_TOP)/views/qpc_top.lef $(HANDOFF_TOP)/views/qpc_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/views/qpc_top_$(corner).lib $(HANDOFF_TOP)/views/qpc_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/views/qpc_top.$(mode).sdc)

$(eval $(call handoff_stamp,$(HANDOFF_TOP)/handoff.stamp,$(HANDOFF_TOP)/final.gds $(HANDOFF_TOP_FILES) flow/handoff/summary.tcl))
$(HANDOFF_TOP)/handoff.stamp: $(HANDOFF_TOP)/views/qpc_top.func.sdc

$(HANDOFF_TOP_OUT)/SHA256SUMS: $(HANDOFF_TOP)/handoff.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(HANDOFF_TOP)/final.gds $(@D)/qpc_top.gds
	@cp $(HANDOFF_TOP_FILES) $(@D)
	@tclsh flow/handoff/summary.tcl qpc_top $(@D) $(HANDOFF_CORNERS) > $(@D)/qpc_top_summary.rst
	@for file in $(@D)/*; do test -s $$file || { echo "hand-off: $$file is empty"; exit 1; }; done
	@cd $(@D) && sha256sum * > $(@F)
	@cat $(@D)/qpc_top_summary.rst

# sign-off of every level, rebuilt from the committed files to GDS, and then the own checks

SIGNOFF_INPUTS := Makefile design.json designs rtl models tb constraints flow tools scripts signoff tests eco

# one whole sign-off run of a level, its verdict line kept for the summary; SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv after a change that moves them, and
# SIGNOFF_ARGS=--release applies the release bars
SIGNOFF_ARGS ?=
SIGNOFF_TOP_JOBS ?= 12
signoff_level = { $(call timed,signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(1).log 2>&1,signoff-$(1)); \
	echo "$(1): $$(tail -1 $(BUILD)/signoff/$(1).log)" >> $(BUILD)/signoff/verdicts.txt; }
own_checks = { $(MAKE) --no-print-directory $(1) > $(BUILD)/signoff/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $(BUILD)/signoff/verdicts.txt; }

# Each level is built by a make call of its own, because the top reads whichever slice views
# exist when the Makefile is parsed, and the top's GDS rule does not see a route rebuilt in the
# same call. The ECO revision is built after the base, and the select revision after the ECO
# revision, on whose layouts it is made; the failure of either stops neither the base nor the
# checks. A top's run needs its slice's whole run, and its gate-level simulation of eight slices
# takes most of the machine's memory, so the three tops run one after the other behind the base
# slice (chain A). The ECO slice's run goes beside the base slice's, and the select slice's and
# then the select revision's own checks follow it (chain B). The base and ECO revisions' own
# checks, whose idle-power simulation is the longest step of all, start once both slices' runs
# are done (chain C), so that no more than two sign-off runs and one own check run at a time.
signoff:
	@changed="$$(git status --porcelain --untracked-files=no -- $(SIGNOFF_INPUTS))"; \
		if [ -n "$$changed" ]; then echo "$$changed"; echo "signoff: these inputs differ from the last commit"; exit 1; fi
	@$(MAKE) --no-print-directory views-slice
	@$(MAKE) --no-print-directory route-top
	@$(MAKE) --no-print-directory gds-top
	@python3 scripts/supply_points.py --check $(SLICE_TAPS_ARGS)
	@python3 scripts/supply_points.py --check $(TOP_BUMPS_ARGS)
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/verdicts.txt $(BUILD)/signoff/*.done
	@$(MAKE) --no-print-directory eco-top > $(BUILD)/signoff/eco-build.log 2>&1 \
		|| { tail -20 $(BUILD)/signoff/eco-build.log; echo "eco build: FAIL" >> $(BUILD)/signoff/verdicts.txt; }
	@$(MAKE) --no-print-directory select-top > $(BUILD)/signoff/select-build.log 2>&1 \
		|| { tail -20 $(BUILD)/signoff/select-build.log; echo "select build: FAIL" >> $(BUILD)/signoff/verdicts.txt; }
	@{ $(call signoff_level,qpc_slice,$(SIGNOFF_JOBS)); touch $(BUILD)/signoff/qpc_slice.done; \
		$(call signoff_level,qpc_top,$(SIGNOFF_TOP_JOBS)); \
		until [ -f $(BUILD)/signoff/qpc_slice-eco.done ]; do sleep 30; done; \
		$(call signoff_level,qpc_top-eco,$(SIGNOFF_TOP_JOBS)); \
		until [ -f $(BUILD)/signoff/qpc_slice-select.done ]; do sleep 30; done; \
		$(call signoff_level,qpc_top-select,$(SIGNOFF_TOP_JOBS)); } & \
		{ $(call signoff_level,qpc_slice-eco,$(SIGNOFF_JOBS)); touch $(BUILD)/signoff/qpc_slice-eco.done; \
		$(call signoff_level,qpc_slice-select,$(SIGNOFF_JOBS)); touch $(BUILD)/signoff/qpc_slice-select.done; \
		$(call own_checks,check-own-select); } & \
		{ until [ -f $(BUILD)/signoff/qpc_slice.done ] && [ -f $(BUILD)/signoff/qpc_slice-eco.done ]; do sleep 30; done; \
		$(call own_checks,check-own); $(call own_checks,check-own-eco); } & wait
	@rm -f $(BUILD)/signoff/*.done
	@cat $(BUILD)/signoff/verdicts.txt
	@! grep -v -e ': SIGNOFF PASS ' -e ': SIGNOFF OPEN ' -e '^check-own: PASS$$' -e '^check-own-eco: PASS$$' \
		-e '^check-own-select: PASS$$' $(BUILD)/signoff/verdicts.txt > /dev/null

# the slice's supply points for its own drop analysis, where the top's straps cross it
SLICE_TAPS_ARGS = --vdd $(TOP)/slice_taps_VDD.txt --vss $(TOP)/slice_taps_VSS.txt --config signoff/qpc_slice.toml --config signoff/qpc_slice-eco.toml \
	--config signoff/qpc_slice-select.toml

slice-taps: $(TOP)/floorplan.odb
	python3 scripts/supply_points.py $(SLICE_TAPS_ARGS)

# the top's supply points, along the M9 straps under each bump
TOP_BUMPS_ARGS = --vdd $(TOP)/bump_points_VDD.txt --vss $(TOP)/bump_points_VSS.txt --config signoff/qpc_top.toml --config signoff/qpc_top-eco.toml \
	--config signoff/qpc_top-select.toml

top-bumps: $(TOP)/floorplan.odb
	python3 scripts/supply_points.py $(TOP_BUMPS_ARGS)

clean-slice:
	rm -rf $(SLICE)

FORCE:

# top layout: floorplan with the slices, grid, pins and scan flops, then placement with the
# top's chains. The slice is seen through the slice flow's views once they are written, and
# until then through an abstract and timing view made from its placed database.

TOP_FLOW := flow/qpc_top/setup.tcl $(FLOW_COMMON) $(TOP_SDC_ALL)

ifneq ($(wildcard $(SLICE)/views/qpc_slice.lef),)
TOP_BLOCK_LEF := $(TOP)/views/qpc_slice.lef
TOP_BLOCK_LIB := $(SLICE)/views/qpc_slice_SS.lib
TOP_BLOCK_LIB_TYPICAL := $(SLICE)/views/qpc_slice_TT.lib
TOP_BLOCK_LIB_FAST := $(SLICE)/views/qpc_slice_FF.lib
else
TOP_BLOCK_LEF := $(TOP)/slice/qpc_slice.lef
TOP_BLOCK_LIB := $(TOP)/slice/qpc_slice_SS.lib
TOP_BLOCK_LIB_TYPICAL := $(TOP)/slice/qpc_slice_TT.lib
TOP_BLOCK_LIB_FAST := $(TOP)/slice/qpc_slice_FF.lib
endif

.PHONY: floorplan-top place-top early-top cts-top gds-top ir-top ir-flat-top picture-top

# the slice flow's abstract with a notch in its blockage behind each edge pin
$(TOP)/views/qpc_slice.lef: $(SLICE)/views/qpc_slice.lef flow/qpc_top/notch_lef.py
	@mkdir -p $(@D)
	@python3 flow/qpc_top/notch_lef.py $< $@

$(eval $(call stamp,$(TOP)/slice.stamp,$(SLICE)/place.odb $(SLICE_SDC_ALL) flow/qpc_top/slice_views.tcl $(FLOW_COMMON) tools/tools.mk))

$(TOP)/slice/qpc_slice.lef: export FLOW_OUT := $(TOP)/slice
$(TOP)/slice/qpc_slice.lef: export SLICE_DB := $(SLICE)/place.odb
$(TOP)/slice/qpc_slice.lef: export SLICE_SDC := $(SLICE_SDC)
$(TOP)/slice/qpc_slice.lef: export QPC_NO_DRIVERS := 1
$(TOP)/slice/qpc_slice.lef: export BLOCK_LEFS :=
$(TOP)/slice/qpc_slice.lef: export BLOCK_LIBS_SLOW :=
$(TOP)/slice/qpc_slice.lef: $(TOP)/slice.stamp
	@mkdir -p $(TOP)/slice
	@$(call timed,$(call pnr_run,flow/qpc_top/slice_views.tcl,$(TOP)/slice/views.log) > /dev/null,slice-views-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/slice/views.log | tail -30; exit 1; }

$(TOP)/slice/qpc_slice_SS.lib: $(TOP)/slice/qpc_slice.lef

INTERIM_LIBS := $(TOP)/slice/qpc_slice_TT.lib $(TOP)/slice/qpc_slice_FF.lib

$(TOP)/slice/qpc_slice_TT.lib: export VIEW_CORNER := typical
$(TOP)/slice/qpc_slice_FF.lib: export VIEW_CORNER := fast
$(INTERIM_LIBS): export FLOW_OUT := $(TOP)/slice
$(INTERIM_LIBS): export SLICE_DB := $(SLICE)/place.odb
$(INTERIM_LIBS): export SLICE_SDC := $(SLICE_SDC)
$(INTERIM_LIBS): export QPC_NO_DRIVERS := 1
$(INTERIM_LIBS): export BLOCK_LEFS :=
$(INTERIM_LIBS): export BLOCK_LIBS_SLOW :=
$(INTERIM_LIBS): export BLOCK_LIBS_TYPICAL :=
$(INTERIM_LIBS): export BLOCK_LIBS_FAST :=
$(INTERIM_LIBS): $(TOP)/slice.stamp
	@mkdir -p $(TOP)/slice
	@$(call timed,$(call pnr_run,flow/qpc_top/slice_views.tcl,$(TOP)/slice/views_$(VIEW_CORNER).log) > /dev/null,slice-views-$(VIEW_CORNER)-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/slice/views_$(VIEW_CORNER).log | tail -30; exit 1; }

floorplan-top: $(TOP)/floorplan.odb

$(eval $(call stamp,$(TOP)/floorplan.stamp,$(TOP)/synth/netlist.v $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB) $(TOP_FLOW) flow/qpc_top/floorplan.tcl flow/qpc_top/pdn.tcl flow/qpc_top/bumps.tcl tools/tools.mk))

$(TOP)/floorplan.odb: export FLOW_OUT := $(TOP)
$(TOP)/floorplan.odb: THREADS := $(TOP_THREADS)
$(TOP)/floorplan.odb: export FLOW_NETLIST := $(TOP)/synth/netlist.v
$(TOP)/floorplan.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/floorplan.odb: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
$(TOP)/floorplan.odb: export BLOCK_LIBS_SLOW := $(TOP_BLOCK_LIB)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	@rm -f $(TOP)/floorplan.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/floorplan.tcl,$(TOP)/floorplan.log) > /dev/null,floorplan-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/floorplan.log | tail -30; exit 1; }
	@grep "^floorplan:\|off the top" $(TOP)/floorplan.log
	@cat $(TOP)/floorplan.summary

place-top: $(TOP)/place.odb

$(eval $(call stamp,$(TOP)/place.stamp,$(TOP)/floorplan.odb $(TOP_FLOW) flow/qpc_top/place.tcl tools/tools.mk))

$(TOP)/place.odb: export FLOW_OUT := $(TOP)
$(TOP)/place.odb: THREADS := $(TOP_THREADS)
$(TOP)/place.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/place.odb: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
$(TOP)/place.odb: export BLOCK_LIBS_SLOW := $(TOP_BLOCK_LIB)
$(TOP)/place.odb: $(TOP)/place.stamp
	@rm -f $(TOP)/place.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/place.tcl,$(TOP)/place.log) > /dev/null,place-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/place.log | tail -30; exit 1; }
	@cat $(TOP)/place.summary

# The early sign-off of the placed top, which CI runs: the placed DEF, with its chains stitched,
# and the slice's views at every corner as the placement read them, in place of the routed
# slice's views that a whole run reads.
EARLY_OUT ?= $(BUILD)/signoff

early-top: $(TOP)/place.odb $(TOP_BLOCK_LIB_TYPICAL) $(TOP_BLOCK_LIB_FAST)
	@$(call timed,signoff run signoff/qpc_top.toml --early $(TOP)/place.def -D slice_lef=$(TOP_BLOCK_LEF) \
		-D slice_slow=$(TOP_BLOCK_LIB) -D slice_typical=$(TOP_BLOCK_LIB_TYPICAL) -D slice_fast=$(TOP_BLOCK_LIB_FAST) \
		-j $(THREADS) --out $(EARLY_OUT)/qpc_top.early,early-top)

cts-top: $(TOP)/cts.odb

$(eval $(call stamp,$(TOP)/cts.stamp,$(TOP)/place.odb $(TOP_BLOCK_LIB_FAST) $(TOP_FLOW) flow/qpc_top/cts.tcl tools/tools.mk))

$(TOP)/cts.odb: export FLOW_OUT := $(TOP)
$(TOP)/cts.odb: THREADS := $(TOP_THREADS)
$(TOP)/cts.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/cts.odb: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
$(TOP)/cts.odb: export BLOCK_LIBS_SLOW := $(TOP_BLOCK_LIB)
$(TOP)/cts.odb: export BLOCK_LIBS_FAST := $(TOP_BLOCK_LIB_FAST)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	@rm -f $(TOP)/cts.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/cts.tcl,$(TOP)/cts.log) > /dev/null,cts-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/cts.log | tail -30; exit 1; }
	@cat $(TOP)/cts.summary

# global and detailed routes of the top, with repair on the global routes
$(eval $(call stamp,$(TOP)/route.stamp,$(TOP)/cts.odb $(SLICE)/final.def $(TOP_FLOW) flow/qpc_top/route.tcl tools/tools.mk))

$(TOP)/route.odb: export FLOW_OUT := $(TOP)
$(TOP)/route.odb: export SLICE_DEF := $(SLICE)/final.def
$(TOP)/route.odb: THREADS := $(TOP_THREADS)
$(TOP)/route.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/route.odb: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
$(TOP)/route.odb: export BLOCK_LIBS_SLOW := $(TOP_BLOCK_LIB)
$(TOP)/route.odb: export BLOCK_LIBS_FAST := $(TOP_BLOCK_LIB_FAST)
$(TOP)/route.odb: $(TOP)/route.stamp
	@rm -f $(TOP)/route.summary $(TOP)/groute.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/route.tcl,$(TOP)/route.log) > /dev/null,route-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/route.log | tail -30; exit 1; }
	@cat $(TOP)/groute.summary $(TOP)/route.summary

$(TOP)/final.def: $(TOP)/route.odb ;

# the GDS of the routed top, with the slice's own layout in every slice
gds-top: $(TOP)/final.gds

# The GDS reader looks for relative LEF paths beside the DEF, and without the slice's LEF it
# mirrors the north row about the placement points, onto the spine and the south row.
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(TOP)/final.def \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_BLOCK_LEF))" -rd gds="$(CELL_GDS) $(SLICE)/final.gds" \
		-rd top=qpc_top -rd out=$@ > $(TOP)/gds.log 2>&1,gds-top) || { tail -5 $(TOP)/gds.log; exit 1; }
	@tail -1 $(TOP)/gds.log

# static drop of the top's grid from the bumps, on the placed top
ir-top: export FLOW_OUT := $(TOP)
ir-top: export FLOW_SDC := $(TOP_SDC)
ir-top: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
ir-top: export BLOCK_LIBS_SLOW := $(TOP_BLOCK_LIB)
ir-top: export IR_STAGE := place
ir-top: $(TOP)/place.odb
	@$(call timed,$(call pnr_run,flow/qpc_top/ir.tcl,$(TOP)/ir.log) > /dev/null,ir-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/ir.log | tail -30; exit 1; }
	@grep -E "^Net|Worstcase IR|Percentage" $(TOP)/ir.log

# one static drop analysis of both levels' grids at once, with every slice copied flat into the top
ir-flat-top: export FLOW_OUT := $(TOP)/flat
ir-flat-top: export FLAT_DEF := $(TOP)/flat/flat.def
ir-flat-top: export BLOCK_LIBS_SLOW :=
ir-flat-top: $(TOP)/place.odb $(SLICE)/place.odb
	@mkdir -p $(TOP)/flat
	@openroad -python -exit flow/qpc_top/flat_grid.py $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_BLOCK_LEF),--lef $(lef)) \
		--top $(TOP)/place.def --slice $(SLICE)/place.def --out $(TOP)/flat/flat.def > $(TOP)/flat/flat.log 2>&1 \
		|| { tail -5 $(TOP)/flat/flat.log; exit 1; }
	@$(call timed,$(call pnr_run,flow/qpc_top/ir_flat.tcl,$(TOP)/flat/ir.log) > /dev/null,ir-flat-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/flat/ir.log | tail -30; exit 1; }
	@cat $(TOP)/flat/ir_flat.summary

# the README's pictures: the routed top with its wires, and the routed slice with its macros,
# each cut to 48 colours to keep the files small
picture-top: doc/qpc_top_placed.png doc/qpc_slice_routed.png

doc/qpc_top_placed.png: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
doc/qpc_top_placed.png: export PICTURE_DEF := $(TOP)/final.def
doc/qpc_top_placed.png: export PICTURE_PNG := $(abspath doc/qpc_top_placed.png)
doc/qpc_top_placed.png: export PICTURE_WIDTH := 800
doc/qpc_top_placed.png: export PICTURE_WIRES := 1
doc/qpc_top_placed.png: $(TOP)/route.odb flow/qpc_top/picture.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/qpc_top/picture.tcl > $(TOP)/picture.log 2>&1 \
		|| { tail -5 $(TOP)/picture.log; exit 1; }
	@magick $@ -colors 48 PNG8:$@

doc/qpc_slice_routed.png: export BLOCK_LEFS :=
doc/qpc_slice_routed.png: export PICTURE_DEF := $(SLICE)/final.def
doc/qpc_slice_routed.png: export PICTURE_PNG := $(abspath doc/qpc_slice_routed.png)
doc/qpc_slice_routed.png: export PICTURE_WIDTH := 600
doc/qpc_slice_routed.png: export PICTURE_WIRES := 1
doc/qpc_slice_routed.png: $(SLICE)/views/qpc_slice_SS.lib flow/qpc_top/picture.tcl
	@mkdir -p $(TOP)
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/qpc_top/picture.tcl > $(TOP)/picture_slice.log 2>&1 \
		|| { tail -5 $(TOP)/picture_slice.log; exit 1; }
	@magick $@ -colors 48 PNG8:$@

# own checks of what the sign-off command does not measure, on the layouts already built: scan
# shift through every chain, four-state reset, flat timing across the hierarchy, the layout
# targets and the idle power ratio, and on the RTL the slice rules of the testbench; each
# check-*-selftest must see its check fail on a bad input

CHECKS := $(BUILD)/checks
CHECK_MODELS := $(sort $(wildcard models/*.v))
CHECK_SLICE_LEF := $(SLICE)/views/qpc_slice.lef
CHECK_PARTS := $(foreach model,$(CHECK_MODELS),--model $(model))

.PHONY: check-own check-selftest check-scan check-scan-slice check-scan-top check-fourstate check-flat-timing \
	check-targets check-power check-reset check-slice-rules check-scan-selftest check-fourstate-selftest \
	check-flat-timing-selftest check-targets-selftest check-power-selftest check-reset-selftest check-slice-rules-selftest

check-own:
	@failed=0; for check in scan fourstate reset flat-timing targets power slice-rules; do \
		$(MAKE) --no-print-directory check-$$check || failed=1; done; exit $$failed

check-selftest:
	@failed=0; for check in scan fourstate reset flat-timing targets power slice-rules; do \
		$(MAKE) --no-print-directory check-$$check-selftest || failed=1; done; exit $$failed

# scan shift through the eight chains of each level, the top with its slices' netlists linked in
check-scan: check-scan-slice check-scan-top

check-scan-slice:
	@$(call timed,python3 scripts/check_scan.py --level slice --netlist $(SLICE)/final.v $(CHECK_PARTS) \
		--out $(CHECKS)/scan/slice,check-scan-slice)

check-scan-top:
	@$(call timed,python3 scripts/check_scan.py --level top --netlist $(TOP)/final.v --slice-netlist $(SLICE)/final.v \
		$(CHECK_PARTS) --out $(CHECKS)/scan/top,check-scan-top)

check-scan-selftest:
	@if python3 scripts/check_scan.py --level slice --netlist tests/cases/scan_chain_broken.v \
		--out $(CHECKS)/scan/selftest > $(CHECKS)/scan-selftest.txt 2>&1; then \
		cat $(CHECKS)/scan-selftest.txt; echo "check-scan-selftest: FAIL, the broken chain passed"; exit 1; fi
	@cat $(CHECKS)/scan-selftest.txt
	@grep -q "^chain 5 broken" $(CHECKS)/scan-selftest.txt && grep -q "^chain 2 crossed" $(CHECKS)/scan-selftest.txt \
		|| { echo "check-scan-selftest: FAIL, not the faults the case holds"; exit 1; }
	@echo "check-scan-selftest: PASS"

# no unknown control output after reset, idle and with a capsule and completion after the walk
FOURSTATE_FILES := $(CHECK_MODELS) $(RTL_LIB) $(RTL_SLICE) $(RTL_TOP) scripts/check_fourstate.sv
FOURSTATE_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

check-fourstate:
	@mkdir -p $(CHECKS)/fourstate
	@{ printf '%s\n' $(FOURSTATE_FILES); printf -- '-v %s\n' $(FOURSTATE_CELLS); } > $(CHECKS)/fourstate/files.f
	@failed=0; for run in idle traffic; do \
		$(call timed,$(call sim_run,check_fourstate_tb,1,$(CHECKS)/fourstate/files.f) -nospecify \
		$$([ $$run = traffic ] && echo +traffic) > $(CHECKS)/fourstate/$$run.log 2>&1,check-fourstate-$$run) || failed=1; \
		grep "^four-state:" $(CHECKS)/fourstate/$$run.log || { echo "four-state: FAIL, $$run run gave no result"; tail -5 $(CHECKS)/fourstate/$$run.log; failed=1; }; \
	done; exit $$failed

check-fourstate-selftest: check-fourstate
	@sed 's|^models/fakeram7_128x64.v$$|tests/cases/fourstate_tag_ram_unwritten.v|' $(CHECKS)/fourstate/files.f > $(CHECKS)/fourstate/bad.f
	@if $(call sim_run,check_fourstate_tb,1,$(CHECKS)/fourstate/bad.f) -nospecify +traffic > $(CHECKS)/fourstate/bad.log 2>&1; then \
		grep "^four-state:" $(CHECKS)/fourstate/bad.log; echo "check-fourstate-selftest: FAIL, the unwritten tag memory passed"; exit 1; fi
	@grep "^four-state: FAIL.*unknown control outputs" $(CHECKS)/fourstate/bad.log \
		|| { tail -5 $(CHECKS)/fourstate/bad.log; echo "check-fourstate-selftest: FAIL, no unknown output seen"; exit 1; }
	@echo "check-fourstate-selftest: PASS"

# the reset synchronizers reach only the first flops of two-flop chains and, through gates, output ports
CHECK_RESET_LIBS := $(foreach lib,$(LIB_SLOW),--lib $(lib))

# CHECK_RESET_NETLIST names a netlist built elsewhere, which this call then leaves as it is
CHECK_RESET_NETLIST ?=

check-reset: $(if $(CHECK_RESET_NETLIST),,$(TOP)/synth/netlist.v)
	@mkdir -p $(CHECKS)
	@$(call timed,python3 scripts/check_reset.py --netlist $(or $(CHECK_RESET_NETLIST),$(TOP)/synth/netlist.v) $(CHECK_RESET_LIBS) --blackbox qpc_slice \
		> $(CHECKS)/reset.txt,check-reset); status=$$?; cat $(CHECKS)/reset.txt; exit $$status

check-reset-selftest:
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_reset.py --netlist tests/cases/reset_chain_bad.v $(CHECK_RESET_LIBS) > $(CHECKS)/reset-selftest.txt; then \
		cat $(CHECKS)/reset-selftest.txt; echo "check-reset-selftest: FAIL, the bad netlist passed"; exit 1; fi
	@cat $(CHECKS)/reset-selftest.txt
	@grep -q "^reset check: FAIL, 3 offending flops" $(CHECKS)/reset-selftest.txt \
		&& grep -q "^offending flop u_count:" $(CHECKS)/reset-selftest.txt \
		&& grep -q "^offending flop u_reset_first:" $(CHECKS)/reset-selftest.txt \
		&& grep -q "^offending flop u_valid:" $(CHECKS)/reset-selftest.txt \
		|| { echo "check-reset-selftest: FAIL, not the flops the case holds"; exit 1; }
	@python3 scripts/check_reset.py --netlist tests/cases/reset_chain_good.v $(CHECK_RESET_LIBS) \
		|| { echo "check-reset-selftest: FAIL, the good netlist failed"; exit 1; }
	@echo "check-reset-selftest: PASS"

# flat timing of the top with every slice's netlist and parasitics, by mode and corner
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

check-flat-timing:
	@mkdir -p $(CHECKS)/flat && rm -f $(CHECKS)/flat/summary.txt
	@failed=0; for run in $(FLAT_RUNS); do \
		mode=$${run%-*}; corner=$${run#*-}; view=$$([ $$corner = slow ] && echo SS || echo FF); \
		export FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SUMMARY=$(CHECKS)/flat/summary.txt FLAT_SDC=constraints/qpc_top.$$mode.sdc \
		TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/route.spef \
		SLICE_NETLIST=$(SLICE)/final.v SLICE_SPEF=$(SLICE)/views/qpc_slice_$$view.spef; \
		$(call timed,$(call pnr_run,scripts/check_flat_timing.tcl,$(CHECKS)/flat/$$run.log) > /dev/null,check-flat-timing-$$run) \
		|| failed=1; \
		grep -q "^flat timing: [A-Z]* $$mode $$corner" $(CHECKS)/flat/summary.txt 2>/dev/null \
		|| { echo "flat timing: FAIL $$mode $$corner gave no result"; grep "^flat timing\|rror" $(CHECKS)/flat/$$run.log | tail -3; failed=1; }; \
	done; cat $(CHECKS)/flat/summary.txt 2>/dev/null; exit $$failed

check-flat-timing-selftest:
	@mkdir -p $(CHECKS)/flat && rm -f $(CHECKS)/flat/selftest.txt
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_SUMMARY=$(CHECKS)/flat/selftest.txt FLAT_SDC=tests/cases/flat_skew.sdc \
		TOP_NETLIST=tests/cases/flat_skew_top.v TOP_SPEF=tests/cases/flat_skew_top.spef \
		SLICE_NETLIST=tests/cases/flat_skew_slice.v SLICE_SPEF=tests/cases/flat_skew_slice.spef \
		$(call pnr_run,scripts/check_flat_timing.tcl,$(CHECKS)/flat/selftest.log) > /dev/null; then \
		cat $(CHECKS)/flat/selftest.txt; echo "check-flat-timing-selftest: FAIL, the skewed case passed"; exit 1; fi
	@grep "^flat timing: FAIL func slow.*missed.*skew" $(CHECKS)/flat/selftest.txt \
		|| { grep "flat timing" $(CHECKS)/flat/selftest.log; echo "check-flat-timing-selftest: FAIL, no skew miss seen"; exit 1; }
	@echo "check-flat-timing-selftest: PASS"

# the layout targets that sign-off leaves out, on the final slice and top
check-targets:
	@$(call timed,python3 scripts/check_targets.py $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CHECK_SLICE_LEF),--lef $(lef)) \
		--slice-def $(SLICE)/final.def --top-def $(TOP)/final.def,check-targets)

check-targets-selftest:
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_targets.py $(foreach lef,$(CELL_LEFS) tests/cases/targets_slice.lef,--lef $(lef)) \
		--slice-def tests/cases/targets_bad_slice.def --top-def tests/cases/targets_bad_top.def > $(CHECKS)/targets-selftest.txt; then \
		cat $(CHECKS)/targets-selftest.txt; echo "check-targets-selftest: FAIL, the bad layout passed"; exit 1; fi
	@cat $(CHECKS)/targets-selftest.txt
	@[ "$$(grep -c '^FAIL  \(slice utilization\|channels\|slice SLVT\) ' $(CHECKS)/targets-selftest.txt)" -eq 3 ] \
		|| { echo "check-targets-selftest: FAIL, not the three misses the case holds"; exit 1; }
	@python3 tests/cases/targets_near_slice.py > $(CHECKS)/targets_near_slice.def
	@if python3 scripts/check_targets.py $(foreach lef,$(CELL_LEFS) tests/cases/targets_slice.lef,--lef $(lef)) \
		--slice-def $(CHECKS)/targets_near_slice.def --top-def tests/cases/targets_bad_top.def > $(CHECKS)/targets-near.txt; then \
		echo "check-targets-selftest: FAIL, the layout at 50% passed"; exit 1; fi
	@grep '^FAIL  slice utilization  50.0% ' $(CHECKS)/targets-near.txt \
		|| { cat $(CHECKS)/targets-near.txt; echo "check-targets-selftest: FAIL, the layout at 50% was not the miss"; exit 1; }
	@echo "check-targets-selftest: PASS"

# idle against sustained standard-cell power, from the RTL testbench's activity in each window mapped
# onto both levels' netlists by register name
CHECK_POWER_INPUTS := --top-netlist $(TOP)/final.v --slice-netlist $(SLICE)/final.v --top-spef $(TOP)/route.spef \
	--slice-spef $(SLICE)/views/qpc_slice_TT.spef --sdc constraints/qpc_top.func.sdc --tech-lef $(TECH_LEF) \
	$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach lib,$(LIB_TYPICAL) $(MACRO_LIBS),--lib $(lib)) \
	--timer "$(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit"

check-power:
	@$(call timed,python3 scripts/check_power.py $(CHECK_POWER_INPUTS) $(CHECK_PARTS) \
		$(foreach file,$(RTL_LIB) $(RTL_SLICE) $(RTL_TOP),--rtl $(file)) \
		$(foreach file,$(filter %.sv,$(BENCH_FILES)),--bench $(file)) --out $(CHECKS)/power,check-power)

# an idle window as busy as the workload, on the small skewed case
check-power-selftest:
	@if python3 scripts/check_power.py --top-netlist tests/cases/flat_skew_top.v --slice-netlist tests/cases/flat_skew_slice.v \
		--top-spef tests/cases/flat_skew_top.spef --slice-spef tests/cases/flat_skew_slice.spef --sdc tests/cases/flat_skew.sdc \
		--tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach lib,$(LIB_TYPICAL),--lib $(lib)) \
		--timer "$(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit" \
		--saif tests/cases/power_idle_busy.saif tests/cases/power_idle_busy.saif --gate-output 'capture$$_DFF_P_/CLK' \
		--out $(CHECKS)/power-selftest > $(CHECKS)/power-selftest.txt 2>&1; then \
		cat $(CHECKS)/power-selftest.txt; echo "check-power-selftest: FAIL, the busy idle window passed"; exit 1; fi
	@cat $(CHECKS)/power-selftest.txt
	@grep -q "^power: FAIL, idle standard-cell power 100.0%" $(CHECKS)/power-selftest.txt \
		|| { echo "check-power-selftest: FAIL, not the ratio the case gives"; exit 1; }
	@echo "check-power-selftest: PASS"

# the slice rules of the testbench in every run of the revision's design, with the slice
# monitors bound
SLICE_RULES := $(CHECKS)/slice-rules
SLICE_RULES_DESIGN ?= designs/qpc_slice.json
SLICE_RULES_TESTS ?= $(shell python3 -c 'import json, sys; \
	print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SLICE_RULES_DESIGN))

check-slice-rules:
	@[ -n "$(SLICE_RULES_TESTS)" ] || { echo "slice rules: FAIL, no runs read from $(SLICE_RULES_DESIGN)"; exit 1; }
	@mkdir -p $(SLICE_RULES)
	@{ printf '%s\n' $(BENCH_FILES); printf -- '-v %s\n' $(BENCH_CELLS); } > $(SLICE_RULES)/files.f
	@failed=0; for test in $(SLICE_RULES_TESTS); do log=$(SLICE_RULES)/$$test.log; \
		if $(call timed,$(call sim_run,qpc_tb,$(BENCH_SEED),$(SLICE_RULES)/files.f) +test=$$test > $$log 2>&1,check-slice-rules-$$test) \
			&& grep -q '^slice clocks: ' $$log && grep -q '^BENCH PASS$$' $$log; then \
			echo "slice rules: PASS test=$$test, $$(sed -n 's/^slice clocks: \([0-9]*\) edges.*; \([0-9]*\) items .*; \([0-9]*\) slice resets.*/\1 gated edges, \2 items at an open gate, \3 slice resets/p' $$log)"; \
		else echo "slice rules: FAIL test=$$test"; grep -m 3 '^ERROR\|rror\|left out' $$log; tail -2 $$log; failed=1; fi; \
	done; exit $$failed

# Each patch plants one fault in a copy of the RTL that sign-off's mutant draw left alive: six
# change only the slice's gated clock, one the reset value of req_data. The runs go in the order
# of the check until one fails. An unchanged copy must pass test=idle first, and a fault counts
# as caught only on the testbench's own failure report, so a copy that does not build fails.
SLICE_FAULTS := $(sort $(wildcard tests/cases/slice_fault_*.patch))

check-slice-rules-selftest:
	@rm -rf $(SLICE_RULES)/faults && mkdir -p $(SLICE_RULES)/faults
	@[ -n "$(SLICE_FAULTS)" ] || { echo "check-slice-rules-selftest: FAIL, no fault patches"; exit 1; }
	@[ -n "$(SLICE_RULES_TESTS)" ] || { echo "check-slice-rules-selftest: FAIL, no runs read from $(SLICE_RULES_DESIGN)"; exit 1; }
	@failed=0; for patch in none $(SLICE_FAULTS); do \
		fault=$$(basename $$patch .patch); copy=$(SLICE_RULES)/faults/$${fault#slice_fault_}; \
		mkdir -p $$copy && cp -r rtl $$copy; \
		if [ $$patch != none ] && ! patch -p1 -s -F0 -N -d $$copy -i $(CURDIR)/$$patch; then \
			echo "slice rules selftest: FAIL, $$patch does not apply"; failed=1; continue; fi; \
		{ printf '%s\n' $(BENCH_FILES) | sed "s|^rtl/|$$copy/rtl/|"; printf -- '-v %s\n' $(BENCH_CELLS); } > $$copy/files.f; \
		caught=; for test in $$([ $$patch = none ] && echo idle || echo $(SLICE_RULES_TESTS)); do log=$$copy/$$test.log; \
			$(call timed,$(call sim_run,qpc_tb,$(BENCH_SEED),$$copy/files.f) +test=$$test > $$log 2>&1,check-slice-rules-selftest-$${fault#slice_fault_}-$$test); \
			if grep -q '^BENCH FAIL$$' $$log; then caught=$$test; break; fi; \
			grep -q '^BENCH PASS$$' $$log || { echo "slice rules selftest: FAIL, $${fault#slice_fault_} test=$$test gave no result"; tail -3 $$log; failed=1; break; }; \
		done; \
		if [ $$patch = none ]; then \
			if [ -z "$$caught" ] && grep -q '^slice clocks: ' $$copy/idle.log; then echo "slice rules selftest: the unchanged copy passes test=idle"; \
			else echo "slice rules selftest: FAIL, the unchanged copy did not pass test=idle"; failed=1; fi; \
		elif [ -n "$$caught" ]; then \
			echo "slice rules selftest: $${fault#slice_fault_} caught by test=$$caught, $$(grep -m 1 '^ERROR' $$copy/$$caught.log)"; \
		else echo "slice rules selftest: FAIL, $${fault#slice_fault_} passed every run"; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "check-slice-rules-selftest: PASS" || { echo "check-slice-rules-selftest: FAIL"; exit 1; }

# the ECO revision: a copy of the sources with the patch of eco/ applied, so that the base
# sources stay as they are and build the frozen design unchanged

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_PATCH := eco/error_post.patch
ECO_COPY := Makefile design.json designs rtl models tb constraints flow tools scripts tests
ECO_INPUTS := $(ECO_PATCH) $(sort $(shell find $(ECO_COPY) -type f))

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/applied

$(eval $(call stamp,$(ECO)/tree.stamp,$(ECO_INPUTS)))

# The tree is copied whole each time, so no file of an earlier patch stays behind, and the
# patch must apply without fuzz. The mark holds a hash of the patched RTL, so that the
# revision's synthesis, whose stamps read the mark, follows every change of its RTL.
$(ECO_TREE)/applied: $(ECO)/tree.stamp
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@cp -r $(ECO_COPY) $(ECO_TREE)
	@patch -p1 -s -F0 -N --no-backup-if-mismatch -d $(ECO_TREE) -i $(abspath $(ECO_PATCH)) || { echo "eco-tree: $(ECO_PATCH) does not apply"; exit 1; }
	@{ echo "$(ECO_PATCH) applied, patched RTL:"; cd $(ECO_TREE) && find rtl -type f | LC_ALL=C sort | xargs sha256sum | sha256sum; } > $@
	@cat $@

# The ECO revision's layout: the patched RTL is synthesized, its changed logic is taken into the
# base slice's routed database by eco_patch.py and eco.tcl, and the revision's views, GDS and top
# are built in folders of their own. Only new and resized cells move.

ECO_SLICE := $(BUILD)/qpc_slice-eco
ECO_TOP := $(BUILD)/qpc_top-eco

.PHONY: eco-synth-slice eco-slice eco-synth-top eco-top

eco-synth-slice: $(ECO_SLICE)/synth/netlist.v

$(eval $(call stamp,$(ECO_SLICE)/synth.stamp,$(ECO_TREE)/applied $(SLICE_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk,$(SLICE_PARAMS) $(SYNTH_EFFORT)))
$(ECO_SLICE)/synth.stamp: $(ECO_TREE)/applied

$(ECO_SLICE)/synth/netlist.v: export SYNTH_TOP := qpc_slice
$(ECO_SLICE)/synth/netlist.v: export SYNTH_OUT := $(ECO_SLICE)/synth
$(ECO_SLICE)/synth/netlist.v: export SYNTH_PARAMS := $(SLICE_PARAMS)
$(ECO_SLICE)/synth/netlist.v: export SYNTH_SDC := $(SLICE_SDC)
$(ECO_SLICE)/synth/netlist.v: export SYNTH_LIBS := $(LIB_SLOW)
$(ECO_SLICE)/synth/netlist.v: export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
$(ECO_SLICE)/synth/netlist.v: export SYNTH_DONT_USE := $(DONT_USE)
$(ECO_SLICE)/synth/netlist.v: export SYNTH_THREADS := $(SLICE_THREADS)
$(ECO_SLICE)/synth/netlist.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(ECO_SLICE)/synth/netlist.v: $(ECO_SLICE)/synth.stamp
	@mkdir -p $(ECO_SLICE)/synth
	@$(call timed,SYNTH_SOURCES="$$(ls $(ECO_TREE)/rtl/lib/*.v $(ECO_TREE)/rtl/mem/*.v | LC_ALL=C sort) \
		$$(ls $(ECO_TREE)/rtl/slice/*.v | LC_ALL=C sort)" $(synth_run) > $(ECO_SLICE)/synth.log 2>&1,eco-synth-slice) || { tail -20 $(ECO_SLICE)/synth.log; exit 1; }
	@tclsh flow/common/count_cells.tcl $@ qpc_slice $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(ECO_SLICE)/synth/counts.txt
	@tail -1 $(ECO_SLICE)/synth/counts.txt

# the patch: edits that give the base slice's routed netlist the function of the new one, found
# by simulation and checked on fresh patterns before they are written
$(ECO_SLICE)/patch.tcl: $(SLICE)/route.odb $(ECO_SLICE)/synth/netlist.v flow/qpc_slice/eco_patch.py
	@$(call timed,python3 flow/qpc_slice/eco_patch.py --base $(SLICE)/route.v --new $(ECO_SLICE)/synth/netlist.v \
		$(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),--lib $(lib)) --hold scan_en=0 --skip-port 'scan_out.*' --copy-cones 'register:.*' \
		--tcl $@.next --report $(ECO_SLICE)/patch.txt,eco-patch-slice) || { tail -5 $(ECO_SLICE)/patch.txt; exit 1; }
	@mv $@.next $@
	@grep "^endpoints\|^patch\|^check" $(ECO_SLICE)/patch.txt

$(eval $(call stamp,$(ECO_SLICE)/route.stamp,$(SLICE)/route.odb $(ECO_SLICE)/patch.tcl $(SLICE_FLOW) flow/qpc_slice/eco.tcl flow/qpc_slice/eco_edits.tcl tools/tools.mk))

$(ECO_SLICE)/route.odb: export FLOW_OUT := $(ECO_SLICE)
$(ECO_SLICE)/route.odb: THREADS := $(SLICE_THREADS)
$(ECO_SLICE)/route.odb: export FLOW_SDC := $(SLICE_SDC)
$(ECO_SLICE)/route.odb: export ECO_BASE_DB := $(SLICE)/route.odb
$(ECO_SLICE)/route.odb: export ECO_EDITS := $(ECO_SLICE)/patch.tcl
$(ECO_SLICE)/route.odb: $(ECO_SLICE)/route.stamp
	@rm -f $(ECO_SLICE)/eco.summary $(ECO_SLICE)/route.summary $(ECO_SLICE)/overflow.txt
	@$(call timed,$(call pnr_run,flow/qpc_slice/eco.tcl,$(ECO_SLICE)/eco.log) > /dev/null,eco-slice) \
		|| { grep -i -A3 "fault\|error" $(ECO_SLICE)/eco.log | tail -30; exit 1; }
	@cat $(ECO_SLICE)/eco.summary $(ECO_SLICE)/route.summary $(ECO_SLICE)/overflow.txt

# the revision's views, a corner a session, as the base slice's
$(eval $(call stamp,$(ECO_SLICE)/views.stamp,$(ECO_SLICE)/route.odb $(SLICE_FLOW) flow/qpc_slice/views.tcl tools/tools.mk))

$(ECO_SLICE)/views/qpc_slice_SS.lib: export FLOW_OUT := $(ECO_SLICE)
$(ECO_SLICE)/views/qpc_slice_SS.lib: THREADS := $(SLICE_THREADS)
$(ECO_SLICE)/views/qpc_slice_SS.lib: export FLOW_SDC := $(SLICE_SDC)
$(ECO_SLICE)/views/qpc_slice_SS.lib: export QPC_NO_DRIVERS := 1
$(ECO_SLICE)/views/qpc_slice_SS.lib: $(ECO_SLICE)/views.stamp
	@for corner in fast typical slow; do tag=$$(case $$corner in fast) echo FF;; typical) echo TT;; *) echo SS;; esac); \
		rm -f $(ECO_SLICE)/views_$$tag.summary; \
		$(call timed,VIEW_CORNER=$$corner $(call pnr_run,flow/qpc_slice/views.tcl,$(ECO_SLICE)/views_$$tag.log) > /dev/null,eco-views-slice-$$corner) \
		|| { grep -i -A3 "fault\|error" $(ECO_SLICE)/views_$$tag.log | tail -30; exit 1; }; done
	@cat $(ECO_SLICE)/views_SS.summary $(ECO_SLICE)/views_TT.summary $(ECO_SLICE)/views_FF.summary

$(ECO_SLICE)/views/qpc_slice_FF.lib $(ECO_SLICE)/views/qpc_slice_TT.lib $(ECO_SLICE)/views/qpc_slice.lef $(ECO_SLICE)/final.def: $(ECO_SLICE)/views/qpc_slice_SS.lib ;

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(ECO_SLICE)/final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd top=qpc_slice -rd out=$@ \
		> $(ECO_SLICE)/gds.log 2>&1,eco-gds-slice) || { tail -5 $(ECO_SLICE)/gds.log; exit 1; }
	@tail -1 $(ECO_SLICE)/gds.log

# cells added, removed, resized and moved against the base slice
$(ECO_SLICE)/changes.txt: $(ECO_SLICE)/final.def $(SLICE)/final.def flow/common/def_changes.py
	@python3 flow/common/def_changes.py --list $(SLICE)/final.def $(ECO_SLICE)/final.def > $@
	@grep "^cells" $@

eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/changes.txt

# The ECO top is the base top's routed layout with the revision's slice views, whose pins are
# the base's; its step checks that, times both modes on extracted wires and repairs only a miss.
ECO_TOP_LEF := $(ECO_TOP)/views/qpc_slice.lef

$(ECO_TOP_LEF): $(ECO_SLICE)/views/qpc_slice.lef flow/qpc_top/notch_lef.py
	@mkdir -p $(@D)
	@python3 flow/qpc_top/notch_lef.py $< $@

eco-synth-top: $(ECO_TOP)/synth/netlist.v

$(eval $(call stamp,$(ECO_TOP)/synth.stamp,$(ECO_TREE)/applied $(TOP_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk,$(SYNTH_EFFORT)))
$(ECO_TOP)/synth.stamp: $(ECO_TREE)/applied

$(ECO_TOP)/synth/netlist.v: export SYNTH_TOP := qpc_top
$(ECO_TOP)/synth/netlist.v: export SYNTH_OUT := $(ECO_TOP)/synth
$(ECO_TOP)/synth/netlist.v: export SYNTH_BLACKBOXES := qpc_slice
$(ECO_TOP)/synth/netlist.v: export SYNTH_SDC := $(TOP_SDC)
$(ECO_TOP)/synth/netlist.v: export SYNTH_LIBS := $(LIB_SLOW)
$(ECO_TOP)/synth/netlist.v: export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
$(ECO_TOP)/synth/netlist.v: export SYNTH_DONT_USE := $(DONT_USE)
$(ECO_TOP)/synth/netlist.v: export SYNTH_THREADS := $(TOP_THREADS)
$(ECO_TOP)/synth/netlist.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(ECO_TOP)/synth/netlist.v: $(ECO_TOP)/synth.stamp
	@mkdir -p $(ECO_TOP)/synth
	@$(call timed,SYNTH_SOURCES="$$(ls $(ECO_TREE)/rtl/lib/*.v $(ECO_TREE)/rtl/mem/*.v | LC_ALL=C sort) \
		$$(ls $(ECO_TREE)/rtl/top/*.v | LC_ALL=C sort) $$(ls $(ECO_TREE)/rtl/slice/*.v | LC_ALL=C sort)" \
		$(synth_run) > $(ECO_TOP)/synth.log 2>&1,eco-synth-top) || { tail -20 $(ECO_TOP)/synth.log; exit 1; }

$(eval $(call stamp,$(ECO_TOP)/eco.stamp,$(TOP)/route.odb $(ECO_TOP_LEF) $(ECO_SLICE)/views/qpc_slice_SS.lib $(ECO_SLICE)/views/qpc_slice_FF.lib $(TOP_FLOW) flow/qpc_top/eco_route.tcl tools/tools.mk))

$(ECO_TOP)/final.def: export FLOW_OUT := $(ECO_TOP)
$(ECO_TOP)/final.def: THREADS := $(TOP_THREADS)
$(ECO_TOP)/final.def: export FLOW_SDC := $(TOP_SDC)
$(ECO_TOP)/final.def: export BLOCK_LEFS := $(ECO_TOP_LEF)
$(ECO_TOP)/final.def: export BLOCK_LIBS_SLOW := $(ECO_SLICE)/views/qpc_slice_SS.lib
$(ECO_TOP)/final.def: export BLOCK_LIBS_FAST := $(ECO_SLICE)/views/qpc_slice_FF.lib
$(ECO_TOP)/final.def: export BASE_SLICE_LEF := $(TOP_BLOCK_LEF)
$(ECO_TOP)/final.def: export ECO_SLICE_LEF := $(ECO_TOP_LEF)
$(ECO_TOP)/final.def: export ECO_BASE_DB := $(TOP)/route.odb
$(ECO_TOP)/final.def: $(ECO_TOP)/eco.stamp
	@rm -f $(ECO_TOP)/eco.summary $(ECO_TOP)/eco_slices.summary $(ECO_TOP)/route.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/eco_route.tcl,$(ECO_TOP)/eco.log) > /dev/null,eco-top) \
		|| { grep -i -A3 "fault\|error" $(ECO_TOP)/eco.log | tail -30; exit 1; }
	@cat $(ECO_TOP)/eco_slices.summary $(ECO_TOP)/eco.summary $(ECO_TOP)/route.summary

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(ECO_TOP)/final.def \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_TOP_LEF))" -rd gds="$(CELL_GDS) $(ECO_SLICE)/final.gds" \
		-rd top=qpc_top -rd out=$@ > $(ECO_TOP)/gds.log 2>&1,eco-gds-top) || { tail -5 $(ECO_TOP)/gds.log; exit 1; }
	@tail -1 $(ECO_TOP)/gds.log

$(ECO_TOP)/changes.txt: $(ECO_TOP)/final.def $(TOP)/final.def flow/common/def_changes.py
	@python3 flow/common/def_changes.py --list $(TOP)/final.def $(ECO_TOP)/final.def > $@
	@grep "^cells" $@

eco-top: eco-slice $(ECO_TOP)/final.gds $(ECO_TOP)/changes.txt $(ECO_TOP)/synth/netlist.v

# the own checks on the ECO revision: the same recipes, run in the patched copy of the sources
# against the revision's layouts, into a folder of their own. The copy shares this build folder
# (the macro views in it among others); its base folders are here the revision's, so its own
# ECO folders are pointed aside, where none of its checks reads or writes.
.PHONY: check-own-eco

ECO_ASIDE := $(abspath $(BUILD))/checks-eco/aside

check-own-eco: eco-tree $(ECO_TOP)/synth/netlist.v
	@$(MAKE) -C $(ECO_TREE) --no-print-directory check-own BUILD=$(abspath $(BUILD)) \
		SLICE=$(abspath $(ECO_SLICE)) TOP=$(abspath $(ECO_TOP)) CHECKS=$(abspath $(BUILD))/checks-eco \
		ECO=$(ECO_ASIDE)/eco ECO_SLICE=$(ECO_ASIDE)/qpc_slice-eco ECO_TOP=$(ECO_ASIDE)/qpc_top-eco \
		CHECK_RESET_NETLIST=$(abspath $(ECO_TOP))/synth/netlist.v SLICE_RULES_DESIGN=designs/qpc_slice-eco.json

# The revision's own run under the slice rules, on a copy of its RTL with the error's seal of the
# open entry taken out, must fail.
.PHONY: check-slice-rules-selftest-eco
check-slice-rules-selftest-eco: eco-tree
	@$(MAKE) -C $(ECO_TREE) --no-print-directory check-slice-rules-selftest BUILD=$(abspath $(BUILD)) CHECKS=$(abspath $(BUILD))/checks-eco \
		SLICE_FAULTS=tests/cases/eco_fault_error_seal.patch SLICE_RULES_TESTS=errors_eco

# scan shift through the revision's chains, the spare flops that the patch took included
.PHONY: check-scan-eco

check-scan-eco:
	@$(call timed,python3 scripts/check_scan.py --level slice --netlist $(ECO_SLICE)/final.v $(CHECK_PARTS) \
		--out $(CHECKS)/scan/slice-eco,check-scan-slice-eco)
	@$(call timed,python3 scripts/check_scan.py --level top --netlist $(ECO_TOP)/final.v --slice-netlist $(ECO_SLICE)/final.v \
		$(CHECK_PARTS) --out $(CHECKS)/scan/top-eco,check-scan-top-eco)

# the select revision: the ECO revision's copy of the sources with a second patch, in which a
# register bit chooses the error rule, made in metal only on the ECO revision's routed slice

SELECT := $(BUILD)/select
SELECT_TREE := $(SELECT)/tree
SELECT_PATCH := eco/error_select.patch
SELECT_SLICE := $(BUILD)/qpc_slice-select
SELECT_TOP := $(BUILD)/qpc_top-select

.PHONY: select-tree select-synth-slice select-slice select-synth-top select-top check-own-select

select-tree: $(SELECT_TREE)/applied

$(eval $(call stamp,$(SELECT)/tree.stamp,$(SELECT_PATCH) $(ECO_INPUTS)))

$(SELECT_TREE)/applied: $(SELECT)/tree.stamp $(ECO_TREE)/applied
	@rm -rf $(SELECT_TREE) && mkdir -p $(SELECT_TREE)
	@cd $(ECO_TREE) && cp -r $(ECO_COPY) $(abspath $(SELECT_TREE))
	@patch -p1 -s -F0 -N --no-backup-if-mismatch -d $(SELECT_TREE) -i $(abspath $(SELECT_PATCH)) || { echo "select-tree: $(SELECT_PATCH) does not apply"; exit 1; }
	@{ echo "$(SELECT_PATCH) applied on the ECO revision, patched RTL:"; cd $(SELECT_TREE) && find rtl -type f | LC_ALL=C sort | xargs sha256sum | sha256sum; } > $@
	@cat $@

select-synth-slice: $(SELECT_SLICE)/synth/netlist.v

$(eval $(call stamp,$(SELECT_SLICE)/synth.stamp,$(SELECT_TREE)/applied $(SLICE_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk,$(SLICE_PARAMS) $(SYNTH_EFFORT)))
$(SELECT_SLICE)/synth.stamp: $(SELECT_TREE)/applied

$(SELECT_SLICE)/synth/netlist.v: export SYNTH_TOP := qpc_slice
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_OUT := $(SELECT_SLICE)/synth
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_PARAMS := $(SLICE_PARAMS)
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_SDC := $(SLICE_SDC)
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_LIBS := $(LIB_SLOW)
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_DONT_USE := $(DONT_USE)
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_THREADS := $(SLICE_THREADS)
$(SELECT_SLICE)/synth/netlist.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(SELECT_SLICE)/synth/netlist.v: $(SELECT_SLICE)/synth.stamp
	@mkdir -p $(SELECT_SLICE)/synth
	@$(call timed,SYNTH_SOURCES="$$(ls $(SELECT_TREE)/rtl/lib/*.v $(SELECT_TREE)/rtl/mem/*.v | LC_ALL=C sort) \
		$$(ls $(SELECT_TREE)/rtl/slice/*.v | LC_ALL=C sort)" $(synth_run) > $(SELECT_SLICE)/synth.log 2>&1,select-synth-slice) || { tail -20 $(SELECT_SLICE)/synth.log; exit 1; }
	@tclsh flow/common/count_cells.tcl $@ qpc_slice $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(SELECT_SLICE)/synth/counts.txt
	@tail -1 $(SELECT_SLICE)/synth/counts.txt

# the functional patch against the ECO revision's routed netlist, as for the ECO
$(SELECT_SLICE)/patch.tcl: $(ECO_SLICE)/route.odb $(SELECT_SLICE)/synth/netlist.v flow/qpc_slice/eco_patch.py
	@$(call timed,python3 flow/qpc_slice/eco_patch.py --base $(ECO_SLICE)/route.v --new $(SELECT_SLICE)/synth/netlist.v \
		$(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),--lib $(lib)) --hold scan_en=0 --skip-port 'scan_out.*' \
		--prefix select_ --reuse-gates --endpoint-gates --tcl $@.next --report $(SELECT_SLICE)/patch.txt,select-patch-slice) || { tail -5 $(SELECT_SLICE)/patch.txt; exit 1; }
	@mv $@.next $@
	@grep "^endpoints\|^patch\|^check" $(SELECT_SLICE)/patch.txt

# The patch is mapped by synthesis onto the masters of the spare cells that the ECO revision's
# database leaves free; a buffer may be offered because the mapper needs one, and the spare
# patch step fails when the mapping uses a master that no free spare has.
SELECT_SPARE_MASTERS = $(sort $(shell python3 -c 'import sys; sys.path.insert(0, "flow/qpc_slice"); \
	import eco_patch, spare_patch; cells = eco_patch.read_liberty(sys.argv[2:]); \
	print(" ".join(set(spare_patch.free_spares(sys.argv[1], cells).values())))' $(ECO_SLICE)/final.def $(LIB_SLOW)))

$(SELECT_SLICE)/spare_patch.tcl: export SPARE_LIBS := $(LIB_SLOW)
$(SELECT_SLICE)/spare_patch.tcl: export SPARE_TOP := spare_patch
$(SELECT_SLICE)/spare_patch.tcl: export SPARE_SOURCE := $(SELECT_SLICE)/spare_patch.v
$(SELECT_SLICE)/spare_patch.tcl: export SPARE_OUT := $(abspath $(SELECT_SLICE))/spare_mapped.v
$(SELECT_SLICE)/spare_patch.tcl: $(SELECT_SLICE)/patch.tcl $(ECO_SLICE)/final.def flow/qpc_slice/spare_patch.py $(SPARE_MAP_SCRIPT)
	@python3 flow/qpc_slice/spare_patch.py source --patch $< $(foreach lib,$(LIB_SLOW),--lib $(lib)) --verilog $(SELECT_SLICE)/spare_patch.v
	@$(call timed,SPARE_MASTERS="$(SELECT_SPARE_MASTERS) BUFx2_ASAP7_75t_R" $(spare_map_run) > $(SELECT_SLICE)/spare_map.log 2>&1,select-spare-map) \
		|| { tail -5 $(SELECT_SLICE)/spare_map.log; exit 1; }
	@python3 flow/qpc_slice/spare_patch.py patch --patch $< $(foreach lib,$(LIB_SLOW),--lib $(lib)) --verilog $(SELECT_SLICE)/spare_patch.v \
		--mapped $(SELECT_SLICE)/spare_mapped.v --start-def $(ECO_SLICE)/final.def --out $@.next --report $(SELECT_SLICE)/spare_patch.txt \
		|| { cat $(SELECT_SLICE)/spare_patch.txt; exit 1; }
	@mv $@.next $@
	@cat $(SELECT_SLICE)/spare_patch.txt

# the metal-only stage on the ECO revision's routed slice
$(eval $(call stamp,$(SELECT_SLICE)/route.stamp,$(ECO_SLICE)/route.odb $(SELECT_SLICE)/spare_patch.tcl $(SLICE_FLOW) flow/qpc_slice/eco_metal.tcl flow/qpc_slice/eco_edits.tcl tools/tools.mk))

$(SELECT_SLICE)/route.odb: export FLOW_OUT := $(SELECT_SLICE)
$(SELECT_SLICE)/route.odb: THREADS := $(SLICE_THREADS)
$(SELECT_SLICE)/route.odb: export FLOW_SDC := $(SLICE_SDC)
$(SELECT_SLICE)/route.odb: export ECO_BASE_DB := $(ECO_SLICE)/route.odb
$(SELECT_SLICE)/route.odb: export ECO_EDITS := $(SELECT_SLICE)/spare_patch.tcl
$(SELECT_SLICE)/route.odb: $(SELECT_SLICE)/route.stamp
	@rm -f $(SELECT_SLICE)/eco.summary $(SELECT_SLICE)/route.summary $(SELECT_SLICE)/overflow.txt
	@$(call timed,$(call pnr_run,flow/qpc_slice/eco_metal.tcl,$(SELECT_SLICE)/eco.log) > /dev/null,select-slice) \
		|| { grep -i -A3 "fault\|error" $(SELECT_SLICE)/eco.log | tail -30; exit 1; }
	@cat $(SELECT_SLICE)/eco.summary $(SELECT_SLICE)/route.summary $(SELECT_SLICE)/overflow.txt

# the select revision's views, a corner a session, as the base slice's
$(eval $(call stamp,$(SELECT_SLICE)/views.stamp,$(SELECT_SLICE)/route.odb $(SLICE_FLOW) flow/qpc_slice/views.tcl tools/tools.mk))

$(SELECT_SLICE)/views/qpc_slice_SS.lib: export FLOW_OUT := $(SELECT_SLICE)
$(SELECT_SLICE)/views/qpc_slice_SS.lib: THREADS := $(SLICE_THREADS)
$(SELECT_SLICE)/views/qpc_slice_SS.lib: export FLOW_SDC := $(SLICE_SDC)
$(SELECT_SLICE)/views/qpc_slice_SS.lib: export QPC_NO_DRIVERS := 1
$(SELECT_SLICE)/views/qpc_slice_SS.lib: $(SELECT_SLICE)/views.stamp
	@for corner in fast typical slow; do tag=$$(case $$corner in fast) echo FF;; typical) echo TT;; *) echo SS;; esac); \
		rm -f $(SELECT_SLICE)/views_$$tag.summary; \
		$(call timed,VIEW_CORNER=$$corner $(call pnr_run,flow/qpc_slice/views.tcl,$(SELECT_SLICE)/views_$$tag.log) > /dev/null,select-views-slice-$$corner) \
		|| { grep -i -A3 "fault\|error" $(SELECT_SLICE)/views_$$tag.log | tail -30; exit 1; }; done
	@cat $(SELECT_SLICE)/views_SS.summary $(SELECT_SLICE)/views_TT.summary $(SELECT_SLICE)/views_FF.summary

$(SELECT_SLICE)/views/qpc_slice_FF.lib $(SELECT_SLICE)/views/qpc_slice_TT.lib $(SELECT_SLICE)/views/qpc_slice.lef $(SELECT_SLICE)/final.def: $(SELECT_SLICE)/views/qpc_slice_SS.lib ;

$(SELECT_SLICE)/final.gds: $(SELECT_SLICE)/final.def flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(SELECT_SLICE)/final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd top=qpc_slice -rd out=$@ \
		> $(SELECT_SLICE)/gds.log 2>&1,select-gds-slice) || { tail -5 $(SELECT_SLICE)/gds.log; exit 1; }
	@tail -1 $(SELECT_SLICE)/gds.log

# cells added, removed, resized and moved against the ECO revision's slice, all of them zero
$(SELECT_SLICE)/changes.txt: $(SELECT_SLICE)/final.def $(ECO_SLICE)/final.def flow/common/def_changes.py
	@python3 flow/common/def_changes.py --list $(ECO_SLICE)/final.def $(SELECT_SLICE)/final.def > $@
	@grep "^cells" $@

select-slice: $(SELECT_SLICE)/final.gds $(SELECT_SLICE)/changes.txt $(SELECT_SLICE)/layers.txt

# The select top is the ECO top's routed layout with the select slice's views, whose pins are
# the ECO slice's; its step checks that, times both modes on extracted wires and repairs a miss
# by the routing alone.
SELECT_TOP_LEF := $(SELECT_TOP)/views/qpc_slice.lef

$(SELECT_TOP_LEF): $(SELECT_SLICE)/views/qpc_slice.lef flow/qpc_top/notch_lef.py
	@mkdir -p $(@D)
	@python3 flow/qpc_top/notch_lef.py $< $@

select-synth-top: $(SELECT_TOP)/synth/netlist.v

$(eval $(call stamp,$(SELECT_TOP)/synth.stamp,$(SELECT_TREE)/applied $(TOP_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk,$(SYNTH_EFFORT)))
$(SELECT_TOP)/synth.stamp: $(SELECT_TREE)/applied

$(SELECT_TOP)/synth/netlist.v: export SYNTH_TOP := qpc_top
$(SELECT_TOP)/synth/netlist.v: export SYNTH_OUT := $(SELECT_TOP)/synth
$(SELECT_TOP)/synth/netlist.v: export SYNTH_BLACKBOXES := qpc_slice
$(SELECT_TOP)/synth/netlist.v: export SYNTH_SDC := $(TOP_SDC)
$(SELECT_TOP)/synth/netlist.v: export SYNTH_LIBS := $(LIB_SLOW)
$(SELECT_TOP)/synth/netlist.v: export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
$(SELECT_TOP)/synth/netlist.v: export SYNTH_DONT_USE := $(DONT_USE)
$(SELECT_TOP)/synth/netlist.v: export SYNTH_THREADS := $(TOP_THREADS)
$(SELECT_TOP)/synth/netlist.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(SELECT_TOP)/synth/netlist.v: $(SELECT_TOP)/synth.stamp
	@mkdir -p $(SELECT_TOP)/synth
	@$(call timed,SYNTH_SOURCES="$$(ls $(SELECT_TREE)/rtl/lib/*.v $(SELECT_TREE)/rtl/mem/*.v | LC_ALL=C sort) \
		$$(ls $(SELECT_TREE)/rtl/top/*.v | LC_ALL=C sort) $$(ls $(SELECT_TREE)/rtl/slice/*.v | LC_ALL=C sort)" \
		$(synth_run) > $(SELECT_TOP)/synth.log 2>&1,select-synth-top) || { tail -20 $(SELECT_TOP)/synth.log; exit 1; }

$(eval $(call stamp,$(SELECT_TOP)/eco.stamp,$(ECO_TOP)/route.odb $(SELECT_TOP_LEF) $(SELECT_SLICE)/views/qpc_slice_SS.lib $(SELECT_SLICE)/views/qpc_slice_FF.lib $(TOP_FLOW) flow/qpc_top/eco_route.tcl tools/tools.mk))

$(SELECT_TOP)/final.def: export FLOW_OUT := $(SELECT_TOP)
$(SELECT_TOP)/final.def: THREADS := $(TOP_THREADS)
$(SELECT_TOP)/final.def: export FLOW_SDC := $(TOP_SDC)
$(SELECT_TOP)/final.def: export BLOCK_LEFS := $(SELECT_TOP_LEF)
$(SELECT_TOP)/final.def: export BLOCK_LIBS_SLOW := $(SELECT_SLICE)/views/qpc_slice_SS.lib
$(SELECT_TOP)/final.def: export BLOCK_LIBS_FAST := $(SELECT_SLICE)/views/qpc_slice_FF.lib
$(SELECT_TOP)/final.def: export BASE_SLICE_LEF := $(ECO_TOP_LEF)
$(SELECT_TOP)/final.def: export ECO_SLICE_LEF := $(SELECT_TOP_LEF)
$(SELECT_TOP)/final.def: export ECO_BASE_DB := $(ECO_TOP)/route.odb
$(SELECT_TOP)/final.def: export ECO_METAL_ONLY := 1
$(SELECT_TOP)/final.def: $(SELECT_TOP)/eco.stamp
	@rm -f $(SELECT_TOP)/eco.summary $(SELECT_TOP)/eco_slices.summary $(SELECT_TOP)/route.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/eco_route.tcl,$(SELECT_TOP)/eco.log) > /dev/null,select-top) \
		|| { grep -i -A3 "fault\|error" $(SELECT_TOP)/eco.log | tail -30; exit 1; }
	@cat $(SELECT_TOP)/eco_slices.summary $(SELECT_TOP)/eco.summary $(SELECT_TOP)/route.summary

$(SELECT_TOP)/final.gds: $(SELECT_TOP)/final.def $(SELECT_SLICE)/final.gds flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(SELECT_TOP)/final.def \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SELECT_TOP_LEF))" -rd gds="$(CELL_GDS) $(SELECT_SLICE)/final.gds" \
		-rd top=qpc_top -rd out=$@ > $(SELECT_TOP)/gds.log 2>&1,select-gds-top) || { tail -5 $(SELECT_TOP)/gds.log; exit 1; }
	@tail -1 $(SELECT_TOP)/gds.log

$(SELECT_TOP)/changes.txt: $(SELECT_TOP)/final.def $(ECO_TOP)/final.def flow/common/def_changes.py
	@python3 flow/common/def_changes.py --list $(ECO_TOP)/final.def $(SELECT_TOP)/final.def > $@
	@grep "^cells" $@

select-top: select-slice $(SELECT_TOP)/final.gds $(SELECT_TOP)/changes.txt $(SELECT_TOP)/synth/netlist.v

# the own checks on the select revision, as on the ECO revision: the same recipes in the
# select copy of the sources, against the select layouts, into a folder of their own, with the
# slice rules in the select design's twelve runs (CTRL[1] clear but where a run sets it), and
# then the ECO revision's runs with the bit set
SELECT_ASIDE := $(abspath $(BUILD))/checks-select/aside

check-own-select: select-tree $(SELECT_TOP)/synth/netlist.v
	@$(MAKE) -C $(SELECT_TREE) --no-print-directory check-own BUILD=$(abspath $(BUILD)) \
		SLICE=$(abspath $(SELECT_SLICE)) TOP=$(abspath $(SELECT_TOP)) CHECKS=$(abspath $(BUILD))/checks-select \
		ECO=$(SELECT_ASIDE)/eco ECO_SLICE=$(SELECT_ASIDE)/qpc_slice-eco ECO_TOP=$(SELECT_ASIDE)/qpc_top-eco \
		SELECT=$(SELECT_ASIDE)/select SELECT_SLICE=$(SELECT_ASIDE)/qpc_slice-select SELECT_TOP=$(SELECT_ASIDE)/qpc_top-select \
		CHECK_RESET_NETLIST=$(abspath $(SELECT_TOP))/synth/netlist.v SLICE_RULES_DESIGN=designs/qpc_slice-select.json
	@$(MAKE) --no-print-directory bench-select

# The select revision with the bit set from reset must behave as the ECO revision: every run of
# the ECO revision's design passes with +error_alone=1, which has the testbench write CTRL[1] of
# every slice before traffic and again after each core reset. The bit-clear case is the select
# design's own runs. Then test=errors_select must fail on the ECO revision's RTL, which ignores
# the bit: a copy of the select tree with the ECO tree's RTL in it.
SELECT_BENCH := $(abspath $(BUILD))/select-bench
ECO_RUNS = $(shell python3 -c 'import json, sys; \
	print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/qpc_slice-eco.json)

.PHONY: bench-select
bench-select: select-tree
	@[ -n "$(ECO_RUNS)" ] || { echo "bench-select: FAIL, no runs read from designs/qpc_slice-eco.json"; exit 1; }
	@rm -rf $(SELECT_BENCH) && mkdir -p $(SELECT_BENCH)
	@failed=0; for test in $(ECO_RUNS); do \
		if $(MAKE) -C $(SELECT_TREE) --no-print-directory bench TEST=$$test BENCH_ARGS=+error_alone=1 \
			BUILD=$(SELECT_BENCH)/set TIMES=$(abspath $(TIMES)) > $(SELECT_BENCH)/set-$$test.log 2>&1 \
			&& grep -q '^BENCH PASS$$' $(SELECT_BENCH)/set/bench/$$test.log; then \
			echo "bench-select: PASS test=$$test with CTRL[1] set, $$(grep -B 1 '^BENCH PASS$$' $(SELECT_BENCH)/set/bench/$$test.log | head -1)"; \
		else echo "bench-select: FAIL test=$$test with CTRL[1] set"; tail -3 $(SELECT_BENCH)/set-$$test.log; failed=1; fi; \
	done; \
	mkdir -p $(SELECT_BENCH)/on-eco && cp -r $(SELECT_TREE)/. $(SELECT_BENCH)/on-eco && rm -rf $(SELECT_BENCH)/on-eco/rtl \
		&& cp -r $(ECO_TREE)/rtl $(SELECT_BENCH)/on-eco/rtl; \
	$(MAKE) -C $(SELECT_BENCH)/on-eco --no-print-directory bench TEST=errors_select BUILD=$(SELECT_BENCH)/on-eco-build \
		TIMES=$(abspath $(TIMES)) > $(SELECT_BENCH)/on-eco.log 2>&1; \
	log=$(SELECT_BENCH)/on-eco-build/bench/errors_select.log; \
	if grep -q '^BENCH FAIL$$' $$log && grep -q '^ERROR' $$log; then \
		echo "bench-select: test=errors_select fails on the ECO revision's RTL, $$(grep -c '^ERROR' $$log) errors, the first: $$(grep -m 1 '^ERROR' $$log)"; \
	else echo "bench-select: FAIL, test=errors_select did not fail on the ECO revision's RTL"; tail -3 $$log; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "bench-select: PASS" || { echo "bench-select: FAIL"; exit 1; }

# the mask layers that the metal-only patch changes, against the ECO revision's slice
$(SELECT_SLICE)/layers.txt: $(SELECT_SLICE)/final.def $(ECO_SLICE)/final.def flow/common/def_layers.py
	@python3 flow/common/def_layers.py $(ECO_SLICE)/final.def $(SELECT_SLICE)/final.def > $@
	@cat $@
