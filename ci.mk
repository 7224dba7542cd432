# ============================================================================
#  ci.mk   Test targets of the compositor
# ============================================================================

SIGNOFF_CONFIG := signoff/ink_compositor.toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci test-model bench unit function early scan-shift

# ----------------------------------------------------------------------------
#  Function
# ----------------------------------------------------------------------------
test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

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
