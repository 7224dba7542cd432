# ============================================================================
#  ci.mk   Test targets of the compositor
# ============================================================================

SIGNOFF_CONFIG := signoff/ink_compositor.toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci test-model bench unit function early scan-shift signoff signoff-run scan-shift-routed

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

signoff:
	@python3 tests/ci_steps.py \
	  "sign-off=$(MAKE) signoff-run" \
	  "layout targets=$(MAKE) layout-checks" \
	  "scan shift on the routed layout=$(MAKE) scan-shift-routed" \
	  "four-state reset=bash tests/four_state/run.sh" \
	  "clock mux switching=bash tests/clock_mux/run.sh"

# ----------------------------------------------------------------------------
#  Landing checks
# ----------------------------------------------------------------------------
ci:
	@python3 tests/ci_steps.py \
	  "model tests=$(MAKE) test-model" \
	  "unit benches=$(MAKE) unit" \
	  "sign-off function=$(MAKE) function" \
	  "flow through placement=$(MAKE) place" \
	  "floorplan and scan check=$(MAKE) check-floorplan" \
	  "scan shift=$(MAKE) scan-shift" \
	  "sign-off early=$(MAKE) early"
