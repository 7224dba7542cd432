# ============================================================================
#  ci.mk   Test targets of the compositor
# ============================================================================

SIGNOFF_CONFIG := signoff/ink_compositor.toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci test-model bench unit function early scan-shift signoff signoff-run scan-shift-routed \
        mux-layout shift-clocks flow-steps \
        ci-check-floorplan ci-scan-shift ci-early

# ----------------------------------------------------------------------------
#  Function
# ----------------------------------------------------------------------------
test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/layout/test_judge.py

bench:
	bash tb/run.sh

unit:
	bash tests/unit/run.sh
	bash tests/unit/run_queue.sh mutants
	bash tests/unit/raster_run.sh 1 300
	bash tests/unit/store_run.sh
	bash tests/unit/regs_run.sh
	bash tests/unit/pixel_run.sh
	bash tests/clock_mux/run.sh
	bash tests/four_state/run.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(THREADS)

# ----------------------------------------------------------------------------
#  Layout through placement
# ----------------------------------------------------------------------------
scan-shift: place
	bash tests/scan_shift/run.sh $(FLOW_DIR)/4_place.odb

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.odb \
	  --out $(SIGNOFF_OUT)/early -j $(THREADS)

# ----------------------------------------------------------------------------
#  Sign-off of the routed layout
# ----------------------------------------------------------------------------
# The full run takes the final database and GDS. SIGNOFF_ARGS can add
# --record once a run's figures are to be kept in runs/signoff.csv.
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full -j $(THREADS) $(SIGNOFF_ARGS)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef: finish ;

scan-shift-routed: finish
	bash tests/scan_shift/run.sh $(FLOW_DIR)/6_final.odb

mux-layout: finish
	bash tests/clock_mux_layout/run.sh $(FLOW_DIR)

# The layout's stages must be up to date before the steps share the cores.
signoff: gds
	@python3 tests/ci_steps.py --logs $(SIGNOFF_OUT)/steps \
	  --threads 8 "sign-off=$(MAKE) signoff-run" \
	  --threads 2 "layout targets=$(MAKE) layout-checks" \
	  --threads 1 "scan shift on the routed layout=$(MAKE) scan-shift-routed" \
	  --threads 1 "four-state reset=bash tests/four_state/run.sh" \
	  --threads 1 "clock mux switching=bash tests/clock_mux/run.sh" \
	  --threads 2 "clock mux switching on the layout=$(MAKE) mux-layout"

# ----------------------------------------------------------------------------
#  Landing checks
# ----------------------------------------------------------------------------
# The steps share 15 cores. Each step holds the cores of its --threads while
# it runs, the runner ties its processes to them, and the thread counts in
# its command match. The unit benches' scripts still build with -j 8, which
# then shares their 4 cores.
#
#   cores   steps
#   8       flow through placement
#   3       sign-off function
#   1, 4    model tests, then unit benches
#   2, 3    the formal check, the flow steps on their test design
#   15      the checks of the placed database, once placement has passed
#
# A step added at the end of the list starts as soon as enough cores are
# free, which is when the sign-off function or the unit benches are done.
CI_DIR   := build/ci
CI_CORES := 15
PLACED   := $(FLOW_DIR)/4_place.odb

# These read the placed database and have no prerequisite, so that the
# steps running side by side never restart a flow stage.
ci-check-floorplan:
	$(OPENROAD) -python flow/check_floorplan.py $(PLACED)

ci-scan-shift:
	bash tests/scan_shift/run.sh $(PLACED)

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# the port buffers and the finish stage's hold guard on a test design
flow-steps:
	bash tests/flow_steps/run.sh

# the shift constraints on the synthesized netlist
shift-clocks: synth
	$(OPENROAD) tests/constraints/shift_clocks.tcl

ci:
	@python3 tests/ci_steps.py --cores $(CI_CORES) --logs $(CI_DIR) \
	  --threads 8 "flow through placement=$(MAKE) detail_place THREADS=8" \
	  --threads 3 "sign-off function=$(MAKE) function THREADS=3" \
	  --threads 1 "model tests=$(MAKE) test-model" \
	  --threads 4 "unit benches=$(MAKE) unit" \
	  --threads 6 --after "flow through placement" "sign-off early=$(MAKE) ci-early THREADS=6" \
	  --threads 7 --after "flow through placement" "scan shift=$(MAKE) ci-scan-shift" \
	  --threads 1 --after "flow through placement" "floorplan and scan check=$(MAKE) ci-check-floorplan THREADS=1" \
	  --threads 1 --after "flow through placement" "placement timing=$(MAKE) place THREADS=1" \
	  --threads 1 --after "flow through placement" "shift constraints=$(MAKE) shift-clocks THREADS=1" \
	  --threads 2 "fetch-against-retire proof=bash tests/formal/run.sh" \
	  --threads 3 "flow steps=$(MAKE) flow-steps"
