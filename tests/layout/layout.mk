# ============================================================================
#  layout.mk   Clock, crossing and cell checks of the routed layout
# ============================================================================

ifndef cell_libs
include flow/settings.mk
endif

# Every timing target is set in the two pixel modes, so shift is not
# measured.
FLOW_DIR         ?= build/flow
SDC_DIR          ?= constraints
CLOCK_WIRE_LAYER ?= M5
LAYOUT_DB        ?= $(FLOW_DIR)/6_final.odb
LAYOUT_SPEF      ?= $(FLOW_DIR)/6_final.spef
LAYOUT_OUT       ?= $(FLOW_DIR)/layout_checks
LAYOUT_MODES     ?= func120 func60
LAYOUT_CORNERS   ?= slow typical fast
LAYOUT_THREADS   ?= 4
LAYOUT_TIMEOUT   ?= 900

# ----------------------------------------------------------------------------
#  Corner libraries
# ----------------------------------------------------------------------------
layout_libs          = $(foreach v,$(ALL_VTS),$(call cell_libs,$(call vt_name,$(v)),$(1)))
LAYOUT_LIBS_slow    := $(call layout_libs,SS)
LAYOUT_LIBS_typical := $(call layout_libs,TT)
LAYOUT_LIBS_fast    := $(call layout_libs,FF)

# ----------------------------------------------------------------------------
#  Sessions
# ----------------------------------------------------------------------------
# One session a mode and corner, so that no corner's clock latencies mix
# with another's. The JSON is removed first, so a failed or timed-out
# session leaves none for the judge to read.
LAYOUT_INPUTS = $(LAYOUT_DB) $(LAYOUT_SPEF) tests/layout/measure.tcl flow/load.tcl \
                flow/timing.tcl $(wildcard $(SDC_DIR)/*.tcl)

define layout_session
$(LAYOUT_OUT)/$(1)_$(2).json: $(LAYOUT_INPUTS) $(SDC_DIR)/$(1).sdc
	@mkdir -p $(LAYOUT_OUT)
	@rm -f $$@
	@echo "layout checks: $(1) at $(2)"
	@DB=$(LAYOUT_DB) SPEF=$(LAYOUT_SPEF) MODE=$(1) CORNER=$(2) OUT=$$@ \
	  CELL_LIBS="$(LAYOUT_LIBS_$(2))" MACRO_LIBS="$(MACRO_LIBS)" SDC_DIR=$(SDC_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	  timeout $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) \
	  tests/layout/measure.tcl \
	  > $(LAYOUT_OUT)/$(1)_$(2).log 2>&1 \
	  || { status=$$$$?; grep -E 'ERROR|Error' $(LAYOUT_OUT)/$(1)_$(2).log | tail -5; \
	       echo "layout checks: $(1) at $(2) failed (exit $$$$status), see $(LAYOUT_OUT)/$(1)_$(2).log"; \
	       exit 1; }
endef

$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
  $(eval $(call layout_session,$(mode),$(corner)))))

LAYOUT_JSON = $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
                $(LAYOUT_OUT)/$(mode)_$(corner).json))

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------
.PHONY: layout-checks
layout-checks: $(LAYOUT_JSON)
	python3 tests/layout/judge.py $(LAYOUT_OUT) --modes $(LAYOUT_MODES) \
	  --corners $(LAYOUT_CORNERS) --report $(LAYOUT_OUT)/layout_checks.rpt
