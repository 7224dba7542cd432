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

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------
# Sizes in um. The outline follows from the netlist: the core holds the
# cells (scan flops counted) and the macros at FP_UTILIZATION.
export FP_UTILIZATION        ?= 0.53
export FP_CORE_SIZE          ?= 159.678 323.730
export FP_ASPECT             ?= 2.0
export FP_MARGIN             ?= 2.16
export FP_CORRIDOR           ?= 24
export FP_CORRIDOR_AT        ?= 0.5
export FP_BANK_CHANNEL       ?= 15
export FP_EAST_STRIP         ?= 15
export FP_MIN_GAP            ?= 14
export FP_STACK_GAP          ?= 2.16
export FP_HALO               ?= 1.0
export FP_PIN_HALO           ?= 1.5
export FP_PIN_STRIP          ?= 3.0
export FP_PIN_LAYER_H        ?= M4
export FP_PIN_LAYER_V        ?= M5
export FP_PIN_PITCH          ?= 0.096
export FP_PIN_DEPTH          ?= 0.240
export FP_TAP_DISTANCE       ?= 25

# ----------------------------------------------------------------------------
#  Placement and timing
# ----------------------------------------------------------------------------
# Repair buffers and resized cells stay in LVT and RVT, so that the SLVT share
# is settled by synthesis alone.
export MAIN_MODE            ?= func120
export SHIFT_CLOCK          ?= scan_clk
export REPAIR_TEST_PORTS    ?= scan_en test_mode
export PLACE_DONT_USE       ?= $(SYNTH_DONT_USE) *_ASAP7_75t_SL
export PLACE_DENSITY        ?= 0.60
export PLACE_PAD            ?= 0
export PLACE_REPAIR_TIMING  ?= 1
export SCAN_BAND            ?= 5.0
export CLOCK_PORT_BUFFERS   ?= pix_hi pix_lo
export CLOCK_PORT_BUFFER_CELL ?= BUFx12f_ASAP7_75t_SL
export CLOCK_MUX_SLVT_STAGE ?= finish
export TREE_DOMAINS         ?= u_core_test_mux:clk_core u_bus_test_mux:hclk \
                               u_pixel_test_mux:pix_hi:clock_port_buffer_pix_hi:clock_port_buffer_pix_lo:u_pixel_mux

# Signals stay on M1 to M7; the pins' layers and M8 and M9 carry supply only.
export SIGNAL_LAYERS        ?= M2-M7
export CLOCK_LAYERS         ?= M4-M7

# ----------------------------------------------------------------------------
#  Floorplan check
# ----------------------------------------------------------------------------
export LIMITS_FILE          ?= signoff/ink_compositor.limits.toml
export PLACE_UTIL_GROWTH    ?= 15
export TAP_REACH            ?= 30
