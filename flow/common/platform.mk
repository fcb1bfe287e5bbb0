# ASAP7 views, used in place from the kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# cell libraries by corner, every threshold voltage
VOLTAGE_THRESHOLDS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VOLTAGE_THRESHOLDS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SLOW := $(call corner_libs,SS)
LIB_TYPICAL := $(call corner_libs,TT)
LIB_FAST := $(call corner_libs,FF)

# the macros have one typical view, read at both corners
MACROS := fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(BUILD)/views/fakeregfile_128x64.lef $(LEF_DIR)/fakeram7_128x64.lef $(LEF_DIR)/fakeram7_256x32.lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# no scan twin (DFFHQx4, DFFLQx4), scan flops come later, asynchronous flops only where written,
# and the platform's small drive strengths stay out to ease congestion
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DFFASRHQN*
