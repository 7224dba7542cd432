# ============================================================================
#  Makefile   Layout flow of the ink overlay compositor
# ============================================================================

THREADS  ?= 8
FLOW_DIR ?= build/flow
SDC_DIR  ?= constraints
MODES    ?= func120 func60 shift

export THREADS FLOW_DIR SDC_DIR MODES
export TMPDIR := /tmp
include flow/settings.mk

STAMP    := python3 flow/stamp.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan pdn scan place check-floorplan clean

all: place

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------
synth:
	@mkdir -p $(FLOW_DIR)/reports
	@$(STAMP) synth --dir $(FLOW_DIR) \
	  --inputs $(RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/synth_report.py \
	  --env DESIGN_TOP RTL_FILES FLOP_VT LOGIC_VTS SYNTH_LOGIC_LIBS SYNTH_FLOP_LIB \
	        SYNTH_DONT_USE SYNTH_PERIOD_PS SYNTH_DRIVER_CELL SYNTH_LOAD_FF SLVT_MAX_PCT \
	  --outputs $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/reports/synth_area.rpt \
	  -- sh -c 'yosys -q -l $(FLOW_DIR)/logs/synth_yosys.log -c flow/synth.tcl && \
	            python3 flow/synth_report.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/reports/synth_area.rpt'

# ----------------------------------------------------------------------------
#  Housekeeping
# ----------------------------------------------------------------------------
clean:
	rm -rf $(FLOW_DIR)
