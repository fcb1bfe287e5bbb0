THREADS ?= 4
BUILD ?= build
SYNTH_EFFORT ?= medium

include flow/common/platform.mk
include tools/tools.mk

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

.PHONY: all synth-slice synth-top floorplan-slice place-slice cts-slice equiv-slice model bench \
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
# two macros' views do.
$(BUILD)/views/fakeregfile_128x64.lef: $(LEF_DIR)/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	@sed 's/^\( *\)RECT 0.1 0 8.260 33.600 ;$$/\1RECT 0 0 8.360 33.600 ;/' $< > $@.next
	@if cmp -s $< $@.next; then rm $@.next; echo "no M4 obstruction to widen in $<"; exit 1; fi
	@mv $@.next $@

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
$(SLICE)/synth/netlist.v: export SYNTH_THREADS := $(THREADS)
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
$(TOP)/synth/netlist.v: export SYNTH_THREADS := $(THREADS)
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
$(SLICE)/place.odb: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/place.odb: $(SLICE)/place.stamp
	@rm -f $(SLICE)/place.summary
	@$(call timed,$(call pnr_run,flow/qpc_slice/place.tcl,$(SLICE)/place.log) > /dev/null,place-slice) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/place.log | tail -30; exit 1; }
	@cat $(SLICE)/place.summary

cts-slice: $(SLICE)/cts.odb

$(eval $(call stamp,$(SLICE)/cts.stamp,$(SLICE)/place.odb $(SLICE_FLOW) flow/qpc_slice/cts.tcl tools/tools.mk))

$(SLICE)/cts.odb: export FLOW_OUT := $(SLICE)
$(SLICE)/cts.odb: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	@rm -f $(SLICE)/cts.summary
	@$(call timed,$(call pnr_run,flow/qpc_slice/cts.tcl,$(SLICE)/cts.log) > /dev/null,cts-slice) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/cts.log | tail -30; exit 1; }
	@cat $(SLICE)/cts.summary

route-slice: $(SLICE)/route.odb

$(eval $(call stamp,$(SLICE)/route.stamp,$(SLICE)/cts.odb $(SLICE_FLOW) flow/qpc_slice/route.tcl tools/tools.mk))

$(SLICE)/route.odb: export FLOW_OUT := $(SLICE)
$(SLICE)/route.odb: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/route.odb: $(SLICE)/route.stamp
	@rm -f $(SLICE)/route.summary
	@$(call timed,$(call pnr_run,flow/qpc_slice/route.tcl,$(SLICE)/route.log) > /dev/null,route-slice) \
		|| { grep -i -A3 "fault\|error" $(SLICE)/route.log | tail -30; cat $(SLICE)/route.summary; exit 1; }
	@cat $(SLICE)/route.summary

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

# behaviour

model:
	$(MAKE) -C model

BENCH := $(BUILD)/bench
BENCH_SEED ?= 1
BENCH_FILES := $(wildcard tb/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv))) \
	$(sort $(wildcard models/*.v)) $(RTL_LIB) $(RTL_SLICE) $(RTL_TOP)

bench:
	@mkdir -p $(BENCH)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH)/files.f
	@$(call timed,$(call sim_run,qpc_tb,$(BENCH_SEED),$(BENCH)/files.f) > $(BENCH)/sim.log 2>&1,bench) \
		|| { tail -20 $(BENCH)/sim.log; exit 1; }
	@tail -5 $(BENCH)/sim.log

route-top: $(TOP)/route.odb

# hand-off views of the slice: abstract, timing views a corner a session, from constraints
# without port drivers, parasitics, netlist, constraints, and the GDS

views: views-slice

views-slice: $(SLICE)/final.gds

$(eval $(call stamp,$(SLICE)/views.stamp,$(SLICE)/route.odb $(SLICE_FLOW) flow/qpc_slice/views.tcl tools/tools.mk))

$(SLICE)/views/qpc_slice_SS.lib: export FLOW_OUT := $(SLICE)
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

$(SLICE)/views/qpc_slice_FF.lib $(SLICE)/views/qpc_slice_TT.lib $(SLICE)/views/qpc_slice.lef $(SLICE)/final.def: $(SLICE)/views/qpc_slice_SS.lib

$(SLICE)/final.gds: $(SLICE)/final.def flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(SLICE)/final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd top=qpc_slice -rd out=$@ \
		> $(SLICE)/gds.log 2>&1,gds-slice) || { tail -5 $(SLICE)/gds.log; exit 1; }
	@tail -1 $(SLICE)/gds.log

# later stages

signoff:
	@echo "$@: not written yet"
	@exit 1

clean-slice:
	rm -rf $(SLICE)

FORCE:

# top layout: floorplan with the slices, grid, pins and scan flops, then placement with the
# top's chains. The slice is seen through the slice flow's views once they are written, and
# until then through an abstract and timing view made from its placed database.

TOP_FLOW := flow/qpc_top/setup.tcl $(FLOW_COMMON) $(TOP_SDC_ALL)

ifneq ($(wildcard $(SLICE)/views/qpc_slice.lef),)
TOP_BLOCK_LEF := $(SLICE)/views/qpc_slice.lef
TOP_BLOCK_LIB := $(SLICE)/views/qpc_slice_SS.lib
TOP_BLOCK_LIB_FAST := $(SLICE)/views/qpc_slice_FF.lib
else
TOP_BLOCK_LEF := $(TOP)/slice/qpc_slice.lef
TOP_BLOCK_LIB := $(TOP)/slice/qpc_slice_SS.lib
TOP_BLOCK_LIB_FAST := $(TOP)/slice/qpc_slice_FF.lib
endif

.PHONY: floorplan-top place-top cts-top gds-top ir-top ir-flat-top picture-top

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

$(TOP)/slice/qpc_slice_FF.lib: export FLOW_OUT := $(TOP)/slice
$(TOP)/slice/qpc_slice_FF.lib: export SLICE_DB := $(SLICE)/place.odb
$(TOP)/slice/qpc_slice_FF.lib: export SLICE_SDC := $(SLICE_SDC)
$(TOP)/slice/qpc_slice_FF.lib: export QPC_NO_DRIVERS := 1
$(TOP)/slice/qpc_slice_FF.lib: export VIEW_CORNER := fast
$(TOP)/slice/qpc_slice_FF.lib: export BLOCK_LEFS :=
$(TOP)/slice/qpc_slice_FF.lib: export BLOCK_LIBS_SLOW :=
$(TOP)/slice/qpc_slice_FF.lib: export BLOCK_LIBS_FAST :=
$(TOP)/slice/qpc_slice_FF.lib: $(TOP)/slice.stamp
	@mkdir -p $(TOP)/slice
	@$(call timed,$(call pnr_run,flow/qpc_top/slice_views.tcl,$(TOP)/slice/views_fast.log) > /dev/null,slice-views-fast-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/slice/views_fast.log | tail -30; exit 1; }

floorplan-top: $(TOP)/floorplan.odb

$(eval $(call stamp,$(TOP)/floorplan.stamp,$(TOP)/synth/netlist.v $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB) $(TOP_FLOW) flow/qpc_top/floorplan.tcl flow/qpc_top/pdn.tcl flow/qpc_top/bumps.tcl tools/tools.mk))

$(TOP)/floorplan.odb: export FLOW_OUT := $(TOP)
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
$(TOP)/place.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/place.odb: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
$(TOP)/place.odb: export BLOCK_LIBS_SLOW := $(TOP_BLOCK_LIB)
$(TOP)/place.odb: $(TOP)/place.stamp
	@rm -f $(TOP)/place.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/place.tcl,$(TOP)/place.log) > /dev/null,place-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/place.log | tail -30; exit 1; }
	@cat $(TOP)/place.summary

cts-top: $(TOP)/cts.odb

$(eval $(call stamp,$(TOP)/cts.stamp,$(TOP)/place.odb $(TOP_BLOCK_LIB_FAST) $(TOP_FLOW) flow/qpc_top/cts.tcl tools/tools.mk))

$(TOP)/cts.odb: export FLOW_OUT := $(TOP)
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
$(eval $(call stamp,$(TOP)/route.stamp,$(TOP)/cts.odb $(TOP_FLOW) flow/qpc_top/route.tcl tools/tools.mk))

$(TOP)/route.odb: export FLOW_OUT := $(TOP)
$(TOP)/route.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/route.odb: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
$(TOP)/route.odb: export BLOCK_LIBS_SLOW := $(TOP_BLOCK_LIB)
$(TOP)/route.odb: export BLOCK_LIBS_FAST := $(TOP_BLOCK_LIB_FAST)
$(TOP)/route.odb: $(TOP)/route.stamp
	@rm -f $(TOP)/route.summary $(TOP)/groute.summary
	@$(call timed,$(call pnr_run,flow/qpc_top/route.tcl,$(TOP)/route.log) > /dev/null,route-top) \
		|| { grep -i -A3 "fault\|error" $(TOP)/route.log | tail -30; exit 1; }
	@cat $(TOP)/groute.summary $(TOP)/route.summary

$(TOP)/final.def: $(TOP)/route.odb

# the GDS of the routed top, with the slice's own layout in every slice
gds-top: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/common/gds.py
	@$(call timed,klayout -zz -r flow/common/gds.py -rd tech=$(LAYOUT_TECH) -rd def=$(TOP)/final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_BLOCK_LEF)" -rd gds="$(CELL_GDS) $(SLICE)/final.gds" \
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

# the README's picture of the placed top
picture-top: doc/qpc_top_placed.png

doc/qpc_top_placed.png: export BLOCK_LEFS := $(TOP_BLOCK_LEF)
doc/qpc_top_placed.png: export PICTURE_DEF := $(TOP)/place.def
doc/qpc_top_placed.png: export PICTURE_PNG := $(abspath doc/qpc_top_placed.png)
doc/qpc_top_placed.png: export PICTURE_WIDTH := 800
doc/qpc_top_placed.png: $(TOP)/place.odb flow/qpc_top/picture.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/qpc_top/picture.tcl > $(TOP)/picture.log 2>&1 \
		|| { tail -5 $(TOP)/picture.log; exit 1; }
