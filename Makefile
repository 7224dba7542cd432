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

.DEFAULT_GOAL := place
.PHONY: synth floorplan pdn scan global_place stitch detail_place place place-image \
        check-floorplan clean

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
	  -- sh -c 'yosys -q -l "$$FLOW_DIR/logs/synth_yosys.log" -c flow/synth.tcl && \
	            python3 flow/synth_report.py "$$FLOW_DIR/1_synth.v" "$$FLOW_DIR/reports/synth_area.rpt"'

# ----------------------------------------------------------------------------
#  Floorplan and power grid
# ----------------------------------------------------------------------------
FP_VARS := DESIGN_TOP FLOP_VT $(sort $(filter FP_%,$(.VARIABLES)))

floorplan: synth
	@$(STAMP) floorplan --dir $(FLOW_DIR) --after synth \
	  --inputs flow/floorplan.py flow/design_rules.py --env $(FP_VARS) \
	  --outputs $(FLOW_DIR)/2_floorplan.odb \
	  -- $(OPENROAD) -python flow/floorplan.py

pdn: floorplan
	@$(STAMP) pdn --dir $(FLOW_DIR) --after floorplan \
	  --inputs flow/pdn.tcl flow/load.tcl flow/checks.tcl \
	  --outputs $(FLOW_DIR)/2_pdn.odb \
	  -- $(OPENROAD) flow/pdn.tcl

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
scan: pdn
	@$(STAMP) scan --dir $(FLOW_DIR) --after pdn \
	  --inputs flow/scan.py flow/design_rules.py \
	  --outputs $(FLOW_DIR)/3_scan.odb \
	  -- $(OPENROAD) -python flow/scan.py

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
TIMING_TCL  = flow/load.tcl flow/timing.tcl flow/checks.tcl

global_place: scan
	@$(STAMP) global_place --dir $(FLOW_DIR) --after scan \
	  --inputs flow/global_place.tcl $(TIMING_TCL) $(SDC_DIR)/$(MAIN_MODE).sdc $(wildcard $(SDC_DIR)/*.tcl) \
	  --env MAIN_MODE PLACE_DONT_USE PLACE_DENSITY PLACE_PAD SIGNAL_LAYERS CLOCK_LAYERS \
	        SYNTH_TIEHI SYNTH_TIELO TREE_DOMAINS CLOCK_PORT_BUFFERS CLOCK_PORT_BUFFER_CELL \
	        CLOCK_MUX_SLVT_STAGE \
	  --outputs $(FLOW_DIR)/4_1_global.odb \
	  -- $(OPENROAD) flow/global_place.tcl

stitch: global_place
	@$(STAMP) stitch --dir $(FLOW_DIR) --after global_place \
	  --inputs flow/stitch.py flow/design_rules.py --env SCAN_BAND \
	  --outputs $(FLOW_DIR)/4_2_stitch.odb \
	  -- $(OPENROAD) -python flow/stitch.py

detail_place: stitch
	@$(STAMP) detail_place --dir $(FLOW_DIR) --after stitch \
	  --inputs flow/detail_place.tcl $(TIMING_TCL) $(SDC_DIR)/$(MAIN_MODE).sdc $(wildcard $(SDC_DIR)/*.tcl) \
	  --env MAIN_MODE PLACE_DONT_USE PLACE_REPAIR_TIMING SLVT_MAX_PCT SIGNAL_LAYERS CLOCK_LAYERS \
	        REPAIR_TEST_PORTS \
	  --outputs $(FLOW_DIR)/4_place.odb \
	  -- $(OPENROAD) flow/detail_place.tcl

timing-%: detail_place
	@MODE=$* $(STAMP) timing_$* --dir $(FLOW_DIR) --after detail_place \
	  --inputs flow/timing_report.tcl $(TIMING_TCL) $(SDC_DIR)/$*.sdc $(wildcard $(SDC_DIR)/*.tcl) \
	  --env MODE SHIFT_CLOCK \
	  --outputs $(FLOW_DIR)/reports/timing_$*.rpt \
	  -- $(OPENROAD) flow/timing_report.tcl

place-image: detail_place
	@$(STAMP) place_image --dir $(FLOW_DIR) --after detail_place --inputs flow/render.py \
	  --outputs $(FLOW_DIR)/reports/place.png \
	  -- sh -c 'klayout -zz -r flow/render.py -rd boxes="$$FLOW_DIR/reports/place_boxes.txt" \
	            -rd image="$$FLOW_DIR/reports/place.png"'

place: $(foreach mode,$(MODES),timing-$(mode)) place-image
	@cat $(FLOW_DIR)/reports/place.rpt
	@for mode in $(MODES); do sed -n '1,/^$$/d; /^$$/q; p' $(FLOW_DIR)/reports/timing_$$mode.rpt \
	    | sed "s/^/$$mode  /"; done

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
CHECK_DB ?= $(FLOW_DIR)/4_place.odb

check-floorplan: $(if $(filter $(FLOW_DIR)/4_place.odb,$(CHECK_DB)),detail_place)
	$(OPENROAD) -python flow/check_floorplan.py $(CHECK_DB)

# ----------------------------------------------------------------------------
#  Housekeeping
# ----------------------------------------------------------------------------
clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
#  Tests and landing checks
# ----------------------------------------------------------------------------
include ci.mk
include flow/route.mk
include flow/views.mk
include flow/picture.mk
include tests/layout/layout.mk
