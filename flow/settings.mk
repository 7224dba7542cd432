# ============================================================================
#  settings.mk   Flow settings of the compositor, by stage
# ============================================================================

# ----------------------------------------------------------------------------
#  Design and kit
# ----------------------------------------------------------------------------
export DESIGN_TOP    ?= ink_compositor
export RTL_FILES     ?= rtl/ink_pkg.sv $(filter-out rtl/ink_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
export LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Library families of one threshold voltage at one corner
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

export MACROS        := fakeram_256x128 fakeram7_2048x39 fakeram7_128x64 fakeregfile_128x64
export MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export MACRO_LEFS    := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# ----------------------------------------------------------------------------
#  Threshold voltages
# ----------------------------------------------------------------------------
# Flops, ties and the clock tree use FLOP_VT. Logic is mapped over LOGIC_VTS
# and SLVT is held to a third of the cells by the synthesis report.
export FLOP_VT       ?= L
export LOGIC_VTS     ?= L R SL
export ALL_VTS       := L R SL
vt_name               = $(if $(filter SL,$(1)),SLVT,$(if $(filter R,$(1)),RVT,LVT))

export CELL_LEFS     := $(foreach v,$(ALL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
export SLOW_LIBS     := $(foreach v,$(ALL_VTS),$(call cell_libs,$(call vt_name,$(v)),SS))

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------
export SYNTH_CELL_LIBS   := $(SLOW_LIBS)
export SYNTH_LOGIC_LIBS  ?= $(foreach v,$(LOGIC_VTS),$(call cell_libs,$(call vt_name,$(v)),SS))
export SYNTH_FLOP_LIB    ?= $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(FLOP_VT))_SS_nldm_220123.lib
export SYNTH_DONT_USE    ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
export SYNTH_ABC_SCRIPT  ?= flow/abc_delay.script
export SYNTH_PERIOD_PS   ?= 889
export SYNTH_DRIVER_CELL ?= BUFx2_ASAP7_75t_$(FLOP_VT)
export SYNTH_LOAD_FF     ?= 3.898
export SYNTH_TIEHI       ?= TIEHIx1_ASAP7_75t_$(FLOP_VT) H
export SYNTH_TIELO       ?= TIELOx1_ASAP7_75t_$(FLOP_VT) L
export SYNTH_BUFFER      ?= BUFx2_ASAP7_75t_$(FLOP_VT) A Y
export SLVT_MAX_PCT      ?= 32
