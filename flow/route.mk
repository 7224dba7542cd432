# ============================================================================
#  route.mk   Clock tree, routing, finishing and stream-out
# ============================================================================

# ----------------------------------------------------------------------------
#  Corners
# ----------------------------------------------------------------------------
export FAST_LIBS            := $(foreach v,$(ALL_VTS),$(call cell_libs,$(call vt_name,$(v)),FF))

# ----------------------------------------------------------------------------
#  Clock tree and repair
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average clock layer. Register and tree clocks share FLOP_VT.
export CLOCK_WIRE_LAYER     ?= M5
export CTS_BUFFERS          ?= BUFx4_ASAP7_75t_$(FLOP_VT) BUFx8_ASAP7_75t_$(FLOP_VT) BUFx12_ASAP7_75t_$(FLOP_VT)
export CTS_ROOT_BUFFER      ?= BUFx12_ASAP7_75t_$(FLOP_VT)
export CTS_CLUSTER_SIZE     ?= 12
export CTS_CLUSTER_DIAMETER ?= 20
export CTS_MACRO_TAP_REACH  ?= 40
export CTS_PORT_TAP_PS      ?= 15
export CTS_PORT_TAP_REACH   ?= 30
export CTS_BALANCE_LEVELS   ?= 0
export CTS_GATE_BALANCE_PS  ?= 10
export CTS_GATE_STEP_PS     ?= 20
export CTS_GATE_ROUNDS      ?= 6
export CTS_GATE_BUFFER      ?= BUFx2_ASAP7_75t_$(FLOP_VT)
export CTS_REPAIR_TNS       ?= 100
export HOLD_MARGIN_PS       ?= 5
export HOLD_MAX_BUFFER_PCT  ?= 20
export HOLD_MODE            ?= shift
export SCAN_BALANCE_PS      ?= 15
export SCAN_BALANCE_STEP_PS ?= 30
export SCAN_BALANCE_BUFFER  ?= BUFx2_ASAP7_75t_$(FLOP_VT)
export PORT_SKEW_CHECK_PS   ?= 40

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------
export GROUTE_ADJUSTMENT    ?= 0.25
export GROUTE_ITERATIONS    ?= 50
export ANTENNA_DIODE        ?=
export DROUTE_END_ITERATION ?= 64
export ECO_REPAIR           ?= 0
export ECO_SETUP_MARGIN_PS  ?= 0
export VT_SWAP_ROUNDS       ?= 4
export VT_SWAP_MAX_PCT      ?= 30

# ----------------------------------------------------------------------------
#  Finishing and stream-out
# ----------------------------------------------------------------------------
export FILL_CELLS           ?= $(foreach v,$(ALL_VTS),$(foreach c,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(c)_ASAP7_75t_$(v)))
export CELL_GDS             := $(foreach v,$(ALL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
export KLAYOUT_TECH         := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_EMPTY_CELLS      ?= fakeram.* fakeregfile.*

CTS_ENV   := CTS_BUFFERS CTS_CLUSTER_DIAMETER CTS_CLUSTER_SIZE CTS_MACRO_TAP_REACH \
             CTS_PORT_TAP_PS CTS_PORT_TAP_REACH CTS_BALANCE_LEVELS CTS_GATE_BALANCE_PS \
             CTS_GATE_STEP_PS CTS_GATE_ROUNDS CTS_GATE_BUFFER \
             CTS_REPAIR_TNS CTS_ROOT_BUFFER
ROUTE_TCL := flow/load.tcl flow/timing.tcl flow/checks.tcl flow/corners.tcl
ROUTE_SDC  = $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc) $(wildcard $(SDC_DIR)/*.tcl)
ROUTE_ENV := MAIN_MODE PLACE_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS REPAIR_TEST_PORTS \
             FREE_SCAN_ENABLE_MODES SHIFT_CLOCK CLOCK_WIRE_LAYER HOLD_MARGIN_PS \
             HOLD_MAX_BUFFER_PCT HOLD_MODE SCAN_BALANCE_PS SCAN_BALANCE_STEP_PS SCAN_BALANCE_BUFFER
ECO_ENV   := $(ROUTE_ENV) ECO_REPAIR ECO_MODE ECO_SETUP ECO_INPUT ECO_OUTPUT ECO_SETUP_MARGIN_PS \
             CTS_REPAIR_TNS DROUTE_END_ITERATION GROUTE_ADJUSTMENT GROUTE_ITERATIONS
REPORT_ENV = MODE STAGE STAGE_DB STAGE_SPEF PARASITICS PORT_SKEW_CHECK_PS \
             SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER FREE_SCAN_ENABLE_MODES \
             SHIFT_CLOCK REPAIR_TEST_PORTS

.PHONY: cts groute route eco finish gds views route-image

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------
cts: detail_place
	@$(STAMP) cts --dir $(FLOW_DIR) --after detail_place \
	  --inputs flow/cts.tcl flow/hold_repair.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env $(ROUTE_ENV) $(CTS_ENV) \
	  --outputs $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/reports/cts_tree.rpt \
	  -- sh -c '$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/hold_repair.tcl'

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------
groute: cts
	@$(STAMP) groute --dir $(FLOW_DIR) --after cts \
	  --inputs flow/route.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env $(ROUTE_ENV) GROUTE_ADJUSTMENT GROUTE_ITERATIONS ANTENNA_DIODE \
	  --outputs $(FLOW_DIR)/6_1_groute.odb $(FLOW_DIR)/reports/groute.rpt \
	  -- env ROUTE_STEP=global $(OPENROAD) flow/route.tcl

route: groute
	@$(STAMP) route --dir $(FLOW_DIR) --after groute \
	  --inputs flow/route.tcl $(ROUTE_TCL) \
	  --env SIGNAL_LAYERS CLOCK_LAYERS DROUTE_END_ITERATION ANTENNA_DIODE \
	  --outputs $(FLOW_DIR)/6_2_route.odb $(FLOW_DIR)/reports/route_drc.rpt \
	  -- env ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl

# ----------------------------------------------------------------------------
#  Repair on the routed layout
# ----------------------------------------------------------------------------
eco: route
	@ECO_MODE=$(MAIN_MODE) ECO_SETUP=1 ECO_INPUT=6_2_route ECO_OUTPUT=6_3_eco \
	  $(STAMP) eco --dir $(FLOW_DIR) --after route \
	  --inputs flow/eco.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env $(ECO_ENV) \
	  --outputs $(FLOW_DIR)/6_3_eco.odb $(FLOW_DIR)/6_3_eco.spef \
	  -- $(OPENROAD) flow/eco.tcl

# ----------------------------------------------------------------------------
#  Finishing and stream-out
# ----------------------------------------------------------------------------
finish: eco
	@$(STAMP) finish --dir $(FLOW_DIR) --after eco \
	  --inputs flow/finish.tcl flow/vt_swap.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env MAIN_MODE FILL_CELLS SIGNAL_LAYERS CLOCK_LAYERS VT_SWAP_ROUNDS VT_SWAP_MAX_PCT \
	  --outputs $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def \
	            $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.sdc \
	  -- $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAMP) gds --dir $(FLOW_DIR) --after finish \
	  --inputs flow/gds.py $(CELL_GDS) $(KLAYOUT_TECH) \
	  --env TECH_LEF CELL_LEFS MACRO_LEFS GDS_EMPTY_CELLS DESIGN_TOP \
	  --outputs $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/reports/route.png \
	  -- klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def \
	     -rd gds=$(FLOW_DIR)/6_final.gds -rd image=$(FLOW_DIR)/reports/route.png

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------
# GDS, netlist and SPEF are the finish and gds stages' own. The Liberty
# views are written from the main mode, one corner a session.
VIEW_LIBS_slow    = $(SLOW_LIBS)
VIEW_LIBS_typical = $(foreach v,$(ALL_VTS),$(call cell_libs,$(call vt_name,$(v)),TT))
VIEW_LIBS_fast    = $(FAST_LIBS)
VIEW_TARGETS      = views-lef $(foreach mode,$(MODES),views-sdc-$(mode)) \
                    $(foreach corner,slow typical fast,views-lib-$(corner))

views: gds $(VIEW_TARGETS)
	@ls -l $(FLOW_DIR)/views $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef

views-lef: finish
	@VIEW_KIND=lef $(STAMP) views_lef --dir $(FLOW_DIR) --after finish \
	  --inputs flow/views.tcl --env VIEW_KIND \
	  --outputs $(FLOW_DIR)/views/$(DESIGN_TOP).lef -- $(OPENROAD) flow/views.tcl

views-sdc-%: finish
	@VIEW_KIND=sdc VIEW_MODE=$* $(STAMP) views_sdc_$* --dir $(FLOW_DIR) --after finish \
	  --inputs flow/views.tcl $(ROUTE_SDC) --env VIEW_KIND VIEW_MODE \
	  --outputs $(FLOW_DIR)/views/$(DESIGN_TOP)_$*.sdc -- $(OPENROAD) flow/views.tcl

views-lib-%: finish
	@VIEW_KIND=timing VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  $(STAMP) views_lib_$* --dir $(FLOW_DIR) --after finish \
	  --inputs flow/views.tcl $(ROUTE_SDC) --env VIEW_KIND VIEW_CORNER VIEW_LIBS MAIN_MODE \
	  --outputs $(FLOW_DIR)/views/$(DESIGN_TOP)_$*.lib -- $(OPENROAD) flow/views.tcl

# ----------------------------------------------------------------------------
#  Stage reports
# ----------------------------------------------------------------------------
# One session a mode and stage, both corners in each. The table of a stage
# gathers the modes' first lines.
define stage_reports
$(1)-report-%: $(1)
	@MODE=$$* STAGE=$(1) STAGE_DB=$(2) PARASITICS=$(3) STAGE_SPEF=$(4) \
	  $$(STAMP) $(1)_report_$$* --dir $$(FLOW_DIR) --after $(1) \
	  --inputs flow/stage_report.tcl $$(ROUTE_TCL) $$(ROUTE_SDC) --env $$(REPORT_ENV) \
	  --outputs $$(FLOW_DIR)/reports/$(1)_$$*.rpt \
	  -- $$(OPENROAD) flow/stage_report.tcl

$(1)-reports: $$(foreach mode,$$(MODES),$(1)-report-$$(mode))
	@sed -n 3p $$(FLOW_DIR)/reports/$(1)_$$(firstword $$(MODES)).rpt > $$(FLOW_DIR)/reports/$(1)_slack.rpt
	@for mode in $$(MODES); do sed -n '4,5p' $$(FLOW_DIR)/reports/$(1)_$$$$mode.rpt; done \
	  >> $$(FLOW_DIR)/reports/$(1)_slack.rpt
	@cat $$(FLOW_DIR)/reports/$(1)_slack.rpt
.PHONY: $(1)-reports
endef

$(eval $(call stage_reports,cts,5_cts.odb,placement,))
$(eval $(call stage_reports,groute,6_1_groute.odb,global_routing,))
$(eval $(call stage_reports,route,6_2_route.odb,extracted,6_2_route.spef))
$(eval $(call stage_reports,eco,6_3_eco.odb,extracted,6_3_eco.spef))
$(eval $(call stage_reports,finish,6_final.odb,extracted,6_final.spef))
