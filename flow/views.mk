# ============================================================================
#  views.mk   Hand-off views of the finished layout
# ============================================================================

# ----------------------------------------------------------------------------
#  Corners and files
# ----------------------------------------------------------------------------
# The Liberty views are written from the main mode, one corner a session.
# The platform's extraction rules hold one RC corner, so the one SPEF serves
# every cell corner.
VIEWS_DIR                 = $(FLOW_DIR)/views
VIEW_CORNERS             := slow typical fast
export VIEW_LIBS_slow     = $(SLOW_LIBS)
export VIEW_LIBS_typical  = $(foreach v,$(ALL_VTS),$(call cell_libs,$(call vt_name,$(v)),TT))
export VIEW_LIBS_fast     = $(FAST_LIBS)
VIEW_TARGETS              = views-gds views-lef views-netlist views-spef \
                            $(foreach mode,$(MODES),views-sdc-$(mode)) \
                            $(foreach corner,$(VIEW_CORNERS),views-lib-$(corner))
VIEW_TCL                  = flow/views.tcl flow/load.tcl flow/timing.tcl flow/corners.tcl
VIEWS_TIMEOUT            ?= 900

.PHONY: views views-gds views-lef views-netlist views-spef views-open

views: $(VIEW_TARGETS)
	@ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
#  Layout and abstract
# ----------------------------------------------------------------------------
views-gds: gds
	@$(STAMP) views_gds --dir $(FLOW_DIR) --after gds \
	  --outputs $(VIEWS_DIR)/$(DESIGN_TOP).gds \
	  -- sh -c 'mkdir -p $(VIEWS_DIR) && cp -f $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds'

views-lef: finish
	@VIEW_KIND=lef $(STAMP) views_lef --dir $(FLOW_DIR) --after finish \
	  --inputs $(VIEW_TCL) --env VIEW_KIND \
	  --outputs $(VIEWS_DIR)/$(DESIGN_TOP).lef -- $(OPENROAD) flow/views.tcl

# ----------------------------------------------------------------------------
#  Netlists and parasitics
# ----------------------------------------------------------------------------
views-netlist: finish
	@VIEW_KIND=netlist $(STAMP) views_netlist --dir $(FLOW_DIR) --after finish \
	  --inputs $(VIEW_TCL) --env VIEW_KIND \
	  --outputs $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_physical.v \
	  -- $(OPENROAD) flow/views.tcl

views-spef: finish
	@$(STAMP) views_spef --dir $(FLOW_DIR) --after finish \
	  --outputs $(VIEWS_DIR)/$(DESIGN_TOP).spef \
	  -- sh -c 'mkdir -p $(VIEWS_DIR) && cp -f $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN_TOP).spef'

# ----------------------------------------------------------------------------
#  Constraints and timing models
# ----------------------------------------------------------------------------
views-sdc-%: finish
	@VIEW_KIND=sdc VIEW_MODE=$* $(STAMP) views_sdc_$* --dir $(FLOW_DIR) --after finish \
	  --inputs $(VIEW_TCL) $(ROUTE_SDC) \
	  --env VIEW_KIND VIEW_MODE SHIFT_CLOCK CLOCK_WIRE_LAYER \
	  --outputs $(VIEWS_DIR)/$(DESIGN_TOP)_$*.sdc -- $(OPENROAD) flow/views.tcl

views-lib-%: finish
	@VIEW_KIND=timing VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  $(STAMP) views_lib_$* --dir $(FLOW_DIR) --after finish \
	  --inputs $(VIEW_TCL) $(ROUTE_SDC) --env VIEW_KIND VIEW_CORNER VIEW_LIBS MAIN_MODE \
	  --outputs $(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib -- $(OPENROAD) flow/views.tcl

# ----------------------------------------------------------------------------
#  Opening check
# ----------------------------------------------------------------------------
views-open: views
	VIEWS_TIMEOUT=$(VIEWS_TIMEOUT) VIEWS_THREADS=$(THREADS) sh tests/views/open_views.sh $(VIEWS_DIR)
