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
# platform's average clock layer. Each domain's test mux stands at its
# clock port; an H-tree carries the clock from a root buffer beside it to
# taps over the leaf drivers, which are buffers or clock gates. Every path
# passes two inverters (TREE_INVERT), so that the buffers between them delay
# the other clock edge more and offset the rest of the path's rise and fall
# difference. A repeater halves the 194 um pixel trunk (TREE_REPEAT_UM).
export CLOCK_WIRE_LAYER     ?= M5
export TREE_LEAF_SINKS      ?= 16
export TREE_LEAF_SPAN       ?= 20
export TREE_FANOUT          ?= 8
export TREE_LEAF_CELL       ?= BUFx10_ASAP7_75t_SL
export TREE_GATE_CELL       ?= ICGx4_ASAP7_75t_SL
export TREE_TAP_CELL        ?= BUFx16f_ASAP7_75t_SL
export TREE_HTREE_CELL      ?= BUFx24_ASAP7_75t_SL
export TREE_ROOT_CELL       ?= BUFx24_ASAP7_75t_SL
export TREE_ROOT_BUFFER_CELL ?= BUFx24_ASAP7_75t_SL
export TREE_REPEAT_UM       ?= 100
export TREE_REPEAT_CELL     ?= $(TREE_HTREE_CELL)
export TREE_INVERTER_CELL   ?= CKINVDCx12_ASAP7_75t_SL
export TREE_TAP_INVERTER_CELL ?= INVx6_ASAP7_75t_SL
export TREE_INVERT          ?= pixel_clk:trunk,htree1 core_clk:htree0,htree2 bus_clk:root,htree1
export TREE_BUFFER_LADDER   ?= $(foreach c,BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f,$(c)_ASAP7_75t_SL)
export TREE_GATE_LADDER     ?= $(foreach c,ICGx5 ICGx4 ICGx3 ICGx2,$(c)_ASAP7_75t_SL)
export TREE_BALANCE_PS      ?= 6
export TREE_BALANCE_ROUNDS  ?= 0
export TREE_BALANCE_SLEW_PS ?= 55
export CLOCK_NDR_LAYERS     ?= M5 M6 M7
export CLOCK_NDR_WIDE_LAYERS ?= M7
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
export GROUTE_HOLD_MARGIN_PS ?= 13
export GROUTE_SLEW_MARGIN_PCT ?= 30
export GROUTE_MAX_FANOUT    ?= 0
export SLEW_MARGIN_PCT      ?= 20
export ANTENNA_DIODE        ?=
export DROUTE_END_ITERATION ?= 64
export ECO_REPAIR           ?= 1
export ECO_PASSES           ?= $(MAIN_MODE) $(MAIN_MODE) $(MAIN_MODE)
export ECO_SPLIT_FROM       ?= 2
export ECO_SPLIT_BUFFER     ?= BUFx6f_ASAP7_75t_L
export ECO_SETUP_MARGIN_PS  ?= 5
export ECO_HOLD_MARGIN_PS   ?= 12
export ECO_SLEW_MARGIN_PCT  ?= 10
export ECO_PAD_SITES        ?= 1
export FINISH_HOLD_MARGIN_PS ?= 2
export FINISH_SWAP_ROUNDS   ?= 4
export FINISH_CHECK_JOBS    ?= 5
export FINISH_CHECK_THREADS ?= 2
export ECO_ROUTE_ATTEMPTS   ?= 0 3
export ECO_HOLD_PASSES      ?= shift:fast func120:fast func60:fast shift:typical func120:typical func60:typical
export ECO_HOLD_SETUP_LOSS_PS ?= 1
export ECO_HOLD_SETUP_FLOOR_PS ?= -10
export ECO_HOLD_PASS_MARGIN_PS ?= 6
export ECO_HOLD_ROUTE_ATTEMPTS ?= 3
export ECO_TYPICAL_LIBS     := $(foreach v,$(ALL_VTS),$(call cell_libs,$(call vt_name,$(v)),TT))
export VT_SWAP_ROUNDS       ?= 4
export VT_SWAP_MAX_PCT      ?= 30

# ----------------------------------------------------------------------------
#  Finishing and stream-out
# ----------------------------------------------------------------------------
export FILL_CELLS           ?= $(foreach v,$(ALL_VTS),$(foreach c,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(c)_ASAP7_75t_$(v)))
export CELL_GDS             := $(foreach v,$(ALL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
export KLAYOUT_TECH         := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_EMPTY_CELLS      ?= fakeram.* fakeregfile.*

TREE_ENV  := TREE_DOMAINS TREE_LEAF_SINKS TREE_LEAF_SPAN TREE_FANOUT TREE_LEAF_CELL \
             TREE_GATE_CELL TREE_TAP_CELL TREE_HTREE_CELL TREE_ROOT_CELL \
             TREE_ROOT_BUFFER_CELL TREE_REPEAT_UM TREE_REPEAT_CELL TREE_INVERTER_CELL \
             TREE_TAP_INVERTER_CELL TREE_INVERT
CTS_ENV   := TREE_BUFFER_LADDER TREE_GATE_LADDER TREE_BALANCE_PS TREE_BALANCE_ROUNDS \
             TREE_BALANCE_SLEW_PS CLOCK_NDR_LAYERS CLOCK_NDR_WIDE_LAYERS \
             CTS_REPAIR_TNS SLEW_MARGIN_PCT
ROUTE_TCL := flow/load.tcl flow/timing.tcl flow/checks.tcl flow/corners.tcl
ROUTE_SDC  = $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc) $(wildcard $(SDC_DIR)/*.tcl)
ROUTE_ENV := MAIN_MODE PLACE_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS REPAIR_TEST_PORTS \
             SHIFT_CLOCK CLOCK_WIRE_LAYER HOLD_MARGIN_PS \
             HOLD_MAX_BUFFER_PCT HOLD_MODE SCAN_BALANCE_PS SCAN_BALANCE_STEP_PS SCAN_BALANCE_BUFFER
ECO_ENV   := $(ROUTE_ENV) ECO_REPAIR ECO_PASSES ECO_SPLIT_FROM ECO_SPLIT_BUFFER ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS \
             ECO_SLEW_MARGIN_PCT ECO_PAD_SITES ECO_ROUTE_ATTEMPTS ECO_TYPICAL_LIBS \
             VT_SWAP_ROUNDS VT_SWAP_MAX_PCT \
             DROUTE_END_ITERATION
ECO_HOLD_ENV := $(ROUTE_ENV) ECO_HOLD_PASSES ECO_HOLD_PASS_MARGIN_PS ECO_HOLD_ROUTE_ATTEMPTS ECO_HOLD_SETUP_LOSS_PS \
             ECO_HOLD_SETUP_FLOOR_PS \
             ECO_PAD_SITES DROUTE_END_ITERATION SLOW_LIBS ECO_TYPICAL_LIBS FAST_LIBS FLOP_VT
REPORT_ENV = MODE STAGE STAGE_DB STAGE_SPEF PARASITICS PORT_SKEW_CHECK_PS \
             SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER \
             SHIFT_CLOCK REPAIR_TEST_PORTS

.PHONY: tree cts groute route eco eco_hold finish gds route-image

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------
tree: detail_place
	@$(STAMP) tree --dir $(FLOW_DIR) --after detail_place \
	  --inputs flow/clock_tree.py --env $(TREE_ENV) \
	  --outputs $(FLOW_DIR)/5_0_tree.odb \
	  -- $(OPENROAD) -python flow/clock_tree.py

cts: tree
	@$(STAMP) cts --dir $(FLOW_DIR) --after tree \
	  --inputs flow/cts.tcl flow/clock_balance.tcl flow/hold_repair.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env $(ROUTE_ENV) $(CTS_ENV) \
	  --outputs $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/reports/cts_tree.rpt \
	  -- sh -c '$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/hold_repair.tcl'

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------
# The clock-tree stage is judged before routing from its own database, with
# the placement estimate of the parasitics written as SPEF: the layout
# targets of tests/layout and the clock-mux simulation of
# tests/clock_mux_layout, each into TREE_VIEW_DIR. It reads the 5_cts.odb
# that is there and builds nothing.
TREE_VIEW_DIR ?= $(FLOW_DIR)/tree_view

.PHONY: tree-judge
tree-judge:
	@test -f $(FLOW_DIR)/5_cts.odb || { echo "no $(FLOW_DIR)/5_cts.odb"; exit 1; }
	@mkdir -p $(TREE_VIEW_DIR)
	FLOW_DIR=$(FLOW_DIR) STAGE_DB=5_cts.odb VIEW_DIR=$(TREE_VIEW_DIR) \
	  $(OPENROAD) flow/stage_view.tcl > $(TREE_VIEW_DIR)/stage_view.log 2>&1 \
	  || { tail -n 5 $(TREE_VIEW_DIR)/stage_view.log; exit 1; }
	ln -sfn $(abspath $(FLOW_DIR))/5_cts.odb $(TREE_VIEW_DIR)/6_final.odb
	-$(MAKE) --no-print-directory layout-checks LAYOUT_DB=$(TREE_VIEW_DIR)/6_final.odb \
	  LAYOUT_SPEF=$(TREE_VIEW_DIR)/6_final.spef LAYOUT_OUT=$(TREE_VIEW_DIR)/layout_checks
	-MUX_LAYOUT_OUT=$(TREE_VIEW_DIR)/clock_mux_layout bash tests/clock_mux_layout/run.sh \
	  $(TREE_VIEW_DIR) > $(TREE_VIEW_DIR)/clock_mux_layout.log 2>&1
	@grep -h -E "skew|insertion delay|SLVT|FAIL" $(TREE_VIEW_DIR)/layout_checks/layout_checks.rpt || true
	@grep -E "^(node|pixel|core|bus|FAIL|pass|clock_mux_layout)" $(TREE_VIEW_DIR)/clock_mux_layout.log || true

groute: cts
	@$(STAMP) groute --dir $(FLOW_DIR) --after cts \
	  --inputs flow/route.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env $(ROUTE_ENV) GROUTE_ADJUSTMENT GROUTE_ITERATIONS GROUTE_HOLD_MARGIN_PS \
	        GROUTE_SLEW_MARGIN_PCT GROUTE_MAX_FANOUT ANTENNA_DIODE \
	  --outputs $(FLOW_DIR)/6_1_groute.odb $(FLOW_DIR)/reports/groute.rpt \
	  -- sh -c 'ROUTE_STEP=global $(OPENROAD) flow/route.tcl && ROUTE_STEP=hold $(OPENROAD) flow/route.tcl'

route: groute
	@$(STAMP) route --dir $(FLOW_DIR) --after groute \
	  --inputs flow/route.tcl $(ROUTE_TCL) \
	  --env SIGNAL_LAYERS CLOCK_LAYERS DROUTE_END_ITERATION ANTENNA_DIODE \
	  --outputs $(FLOW_DIR)/6_2_route.odb $(FLOW_DIR)/reports/route_drc.rpt \
	  -- env ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl

# ----------------------------------------------------------------------------
#  Repair on the routed layout
# ----------------------------------------------------------------------------
# One session a pass of ECO_PASSES, each with its mode's constraints; setup
# and slew are repaired in the main mode only. With the repair off, one pass
# copies the routed layout. Shift hold is repaired at global route and in
# eco_hold below: a shift pass here read 590 hold misses at FF in its
# three-corner session where a one-corner reading found none, and its
# routing, with every wire removed, did not converge in run 009.
#
# ECO_ROUTE_ATTEMPTS gives each pass its routing, the last value serving the
# later passes: 0 removes every signal wire before detailed routing, a count
# keeps the wires of the nets that the pass did not touch (eco_steps.tcl).
# The first pass adds a few hundred cells and routes everything again. In
# run 012 a second pass that also removed every wire for 32 cells moved
# setup at SS from +2.0 to -10.4 ps and left 46 pins over the slew limit
# on two nets (45 loads of one repeater's net, and one single-load net), so
# later passes keep the untouched wires, and a third pass repairs what the
# second one's routing leaves; a pass that finds nothing to repair routes
# nothing.
# Slow nets are split from pass ECO_SPLIT_FROM on (0: never).
# A pass after the first whose routing leaves violations (flow/eco_steps.tcl)
# is rejected, and the passes end with the layout before it: in run 013 the
# second pass kept 35 violations through four routes. Each finished pass is
# listed in 6_3_eco.progress under the stage's digest, so a run of the same
# inputs that was ended goes on after the last listed pass (as does
# eco_hold, with 6_4_hold.progress).
eco: route
	@$(STAMP) eco --dir $(FLOW_DIR) --after route \
	  --inputs flow/eco.tcl flow/eco_steps.tcl flow/vt_swap.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env $(ECO_ENV) \
	  --outputs $(FLOW_DIR)/6_3_eco.odb $(FLOW_DIR)/6_3_eco.spef \
	  -- sh -c 'passes="$(if $(filter 1,$(ECO_REPAIR)),$(ECO_PASSES),$(MAIN_MODE))"; \
	            input=6_2_route; pass=0; done=0; stop=; progress=$(FLOW_DIR)/6_3_eco.progress; \
	            if [ -f $$progress ] && [ "$$(head -n 1 $$progress)" = "$$STAMP_DIGEST" ]; then \
	              last=$$(tail -n 1 $$progress); set -- $$last; \
	              case "$$1" in [0-9]*) done=$$1; input=$$2; stop=$$3;; esac; \
	              [ -f $(FLOW_DIR)/$$input.odb ] && [ -f $(FLOW_DIR)/$$input.spef ] || { input=6_2_route; done=0; stop=; }; \
	            fi; \
	            [ $$done -gt 0 ] || echo "$$STAMP_DIGEST" > $$progress; \
	            for mode in $$passes; do \
	              pass=$$((pass + 1)); output=6_3_eco_$$pass; \
	              if [ $$pass -le $$done ]; then \
	                echo "eco: pass $$pass kept from an earlier run of the same inputs"; continue; \
	              fi; \
	              if [ -n "$$stop" ]; then \
	                echo "eco: pass $$pass not run, an earlier pass of the same inputs was rejected"; continue; \
	              fi; \
	              setup=0; [ "$$mode" = "$(MAIN_MODE)" ] && setup=1; \
	              split=0; [ $(ECO_SPLIT_FROM) -gt 0 ] && [ $$pass -ge $(ECO_SPLIT_FROM) ] && split=1; \
	              attempts=; index=0; \
	              for value in $(ECO_ROUTE_ATTEMPTS); do \
	                index=$$((index + 1)); [ $$index -le $$pass ] && attempts=$$value; \
	              done; \
	              [ -n "$$attempts" ] || { echo "eco: ECO_ROUTE_ATTEMPTS is empty"; exit 1; }; \
	              echo "eco: pass $$pass in $$mode, route attempts $$attempts, split $$split"; \
	              log=$(FLOW_DIR)/logs/eco_$$pass.log; \
	              ECO_MODE=$$mode ECO_SETUP=$$setup ECO_SPLIT=$$split ECO_INPUT=$$input ECO_OUTPUT=$$output \
	                ECO_ROUTE_ATTEMPTS=$$attempts $(OPENROAD) flow/eco.tcl > $$log 2>&1; status=$$?; cat $$log; \
	              if [ $$status -ne 0 ]; then \
	                [ $$pass -gt 1 ] && grep -q "FLW-0001. detailed route left" $$log || exit 1; \
	                echo "eco: pass $$pass rejected, its routing left violations; the layout of pass $$((pass - 1)) stands"; \
	                rm -f $(FLOW_DIR)/$$output.odb $(FLOW_DIR)/$$output.spef; \
	                echo "$$pass $$input rejected" >> $$progress; stop=1; continue; \
	              fi; \
	              input=$$output; echo "$$pass $$output" >> $$progress; \
	            done; \
	            mv $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/6_3_eco.odb && \
	            mv $(FLOW_DIR)/$$input.spef $(FLOW_DIR)/6_3_eco.spef && \
	            rm -f $(FLOW_DIR)/6_3_eco_[0-9]*.odb $(FLOW_DIR)/6_3_eco_[0-9]*.spef $$progress'

# ----------------------------------------------------------------------------
#  Hold on the routed layout, one mode and corner a session
# ----------------------------------------------------------------------------
# Each pass of ECO_HOLD_PASSES (MODE:CORNER) loads that corner alone and
# chooses the port budgets' reference registers as sign-off does; only the
# nets that the repair changes are routed again. Run 009's final layout read
# -8.5 ps in shift at FF on scan_in[14] to u_merge.pix1_q[4]/SI in this
# reading, as in sign-off's, where the three-corner ECO session read +8.1.
# The reading on the ECO's database, before the clock-mux cells go to SLVT
# at finish, was 4.8 ps lower on the same paths (-13.3 ps).
#
# A pass at FF reads setup at FF only, so after every pass that changed the
# layout, setup at SS in MAIN_MODE is read in a session of its own
# (flow/eco_setup_check.tcl). A pass that lowers it by more than
# ECO_HOLD_SETUP_LOSS_PS to below ECO_HOLD_SETUP_FLOOR_PS is rejected: its
# database is dropped and the next pass starts from the one before it. A
# shift pass that added two buffers on release 1.0's layout moved the
# reading from 1.12 to 0.98 ps through extraction alone, so a loss that
# leaves setup met is kept. In run 012, with setup at SS already at -10.43
# ps before the passes, a shift pass at FF that mended two endpoints at
# -1.3 ps moved it to -10.47 ps and was rejected, leaving a sure hold miss
# for 0.04 ps of setup. A loss of up to 1 ps is therefore kept: finish's
# threshold swaps, which keep every wire, follow and repair setup at SS
# (on run 012's ECO database one swap session took it from -10.4 to
# +0.3 ps). In run 013 the shift pass at FF, which mended two endpoints at
# -2.7 and -2.1 ps with 39 buffers, moved the reading from +1.23 to -6.03
# ps and was rejected, again leaving a sure hold miss. A hold miss needs new
# wires, while setup within what the swaps have recovered (10.7 ps in run
# 012, 5.6 ps in run 013's ECO) needs none, so the floor is -10 ps. The
# worst setup path of each reading is written beside its database
# (reports/NAME_setup.rpt). A pass whose routing leaves violations is
# rejected too.
eco_hold: eco
	@$(STAMP) eco_hold --dir $(FLOW_DIR) --after eco \
	  --inputs flow/eco_hold.tcl flow/eco_steps.tcl flow/eco_setup_check.tcl flow/port_buffers.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env $(ECO_HOLD_ENV) \
	  --outputs $(FLOW_DIR)/6_4_hold.odb $(FLOW_DIR)/6_4_hold.spef \
	  -- sh -c 'setup_at_ss() { ECO_INPUT=$$1 $(OPENROAD) flow/eco_setup_check.tcl \
	              | sed -n "s/^eco setup check .*: \(-*[0-9.]*\) ps$$/\1/p" | tail -n 1; }; \
	            input=6_3_eco; pass=0; done=0; setup=; progress=$(FLOW_DIR)/6_4_hold.progress; \
	            if [ -f $$progress ] && [ "$$(head -n 1 $$progress)" = "$$STAMP_DIGEST" ]; then \
	              last=$$(tail -n 1 $$progress); set -- $$last; \
	              case "$$1" in [0-9]*) done=$$1; input=$$2; setup=$$3;; esac; \
	              [ -f $(FLOW_DIR)/$$input.odb ] && [ -f $(FLOW_DIR)/$$input.spef ] || { input=6_3_eco; done=0; setup=; }; \
	            fi; \
	            if [ $$done -eq 0 ]; then \
	              setup=$$(setup_at_ss $$input); \
	              [ -n "$$setup" ] || { echo "eco hold: no setup reading of $$input"; exit 1; }; \
	              echo "$$STAMP_DIGEST" > $$progress; \
	            fi; \
	            echo "eco hold: setup at SS $$setup ps before the passes"; \
	            for step in $(ECO_HOLD_PASSES); do \
	              pass=$$((pass + 1)); output=6_4_hold_$$pass; \
	              if [ $$pass -le $$done ]; then \
	                echo "eco hold: pass $$step kept from an earlier run of the same inputs"; continue; \
	              fi; \
	              log=$(FLOW_DIR)/logs/eco_hold_$$pass.log; restart=$(FLOW_DIR)/logs/eco_hold_$$pass.restart; \
	              clear=; tries=0; \
	              while :; do \
	                rm -f $$restart; \
	                ECO_HOLD_MODE=$${step%%:*} ECO_HOLD_CORNER=$${step##*:} ECO_INPUT=$$input ECO_OUTPUT=$$output \
	                  ECO_CLEAR_NETS="$$clear" ECO_RESTART_FILE=$$restart \
	                  $(OPENROAD) flow/eco_hold.tcl > $$log 2>&1; status=$$?; cat $$log; \
	                [ $$status -eq 5 ] && [ -s $$restart ] && [ $$tries -lt $(ECO_HOLD_ROUTE_ATTEMPTS) ] || break; \
	                clear="$$clear $$(cat $$restart)"; tries=$$((tries + 1)); \
	                echo "eco hold: pass $$step starts again, wires removed before routing:$$clear"; \
	              done; \
	              if [ $$status -ne 0 ]; then \
	                grep -q "FLW-0001. detailed route left" $$log || exit 1; \
	                echo "eco hold: pass $$step rejected, its routing left violations"; \
	                rm -f $(FLOW_DIR)/$$output.odb $(FLOW_DIR)/$$output.spef; \
	                echo "$$pass $$input $$setup" >> $$progress; continue; \
	              fi; \
	              if cmp -s $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/$$output.odb; then \
	                echo "eco hold: pass $$step changed nothing"; input=$$output; \
	                echo "$$pass $$input $$setup" >> $$progress; continue; \
	              fi; \
	              after=$$(setup_at_ss $$output); \
	              [ -n "$$after" ] || { echo "eco hold: no setup reading of $$output"; exit 1; }; \
	              if awk -v a=$$after -v b=$$setup -v loss=$(ECO_HOLD_SETUP_LOSS_PS) -v floor=$(ECO_HOLD_SETUP_FLOOR_PS) \
	                   "BEGIN { exit !(a < b - loss && a < floor) }"; then \
	                echo "eco hold: pass $$step rejected, setup at SS $$after ps against $$setup ps"; \
	                rm -f $(FLOW_DIR)/$$output.odb $(FLOW_DIR)/$$output.spef; \
	              else \
	                echo "eco hold: pass $$step kept, setup at SS $$after ps"; \
	                input=$$output; setup=$$after; \
	              fi; \
	              echo "$$pass $$input $$setup" >> $$progress; \
	            done; \
	            cp $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/6_4_hold.odb && \
	            cp $(FLOW_DIR)/$$input.spef $(FLOW_DIR)/6_4_hold.spef && \
	            rm -f $(FLOW_DIR)/6_4_hold_[0-9]*.odb $(FLOW_DIR)/6_4_hold_[0-9]*.spef $$progress'

# ----------------------------------------------------------------------------
#  Finishing and stream-out
# ----------------------------------------------------------------------------
# The clock muxes' and the threshold swaps' cell changes come after the hold
# stage, so flow/finish_guard.py reads each set of swaps for hold in every
# mode and corner, one session each (FINISH_CHECK_JOBS side by side), and
# keeps the cells of paths below FINISH_HOLD_MARGIN_PS as they are in the
# next set, for up to FINISH_SWAP_ROUNDS sets. The final database, after
# fill and extraction, is read again in every mode and corner, and a hold
# slack below 0 in any reading fails the stage.
FINISH_GUARD = python3 flow/finish_guard.py --modes "$(MODES)" --corners "slow typical fast" \
	  --margin $(FINISH_HOLD_MARGIN_PS) --jobs $(FINISH_CHECK_JOBS) \
	  --check-openroad "openroad -no_init -no_splash -exit -threads $(FINISH_CHECK_THREADS)"

finish: eco_hold
	@$(STAMP) finish --dir $(FLOW_DIR) --after eco_hold \
	  --inputs flow/finish.tcl flow/finish_swaps.tcl flow/finish_guard.py flow/hold_check.tcl \
	           flow/vt_swap.tcl $(ROUTE_TCL) $(ROUTE_SDC) \
	  --env MAIN_MODE FILL_CELLS SIGNAL_LAYERS CLOCK_LAYERS VT_SWAP_ROUNDS VT_SWAP_MAX_PCT TREE_DOMAINS \
	        SLOW_LIBS ECO_TYPICAL_LIBS FAST_LIBS \
	  --outputs $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def \
	            $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.sdc \
	  -- sh -c '$(FINISH_GUARD) --input 6_4_hold --output 6_5_swap --rounds $(FINISH_SWAP_ROUNDS) \
	              --openroad "$(OPENROAD)" && \
	            $(OPENROAD) flow/finish.tcl && \
	            $(FINISH_GUARD) --check --input 6_final

gds: finish
	@$(STAMP) gds --dir $(FLOW_DIR) --after finish \
	  --inputs flow/gds.py $(CELL_GDS) $(KLAYOUT_TECH) \
	  --env TECH_LEF CELL_LEFS MACRO_LEFS GDS_EMPTY_CELLS DESIGN_TOP \
	  --outputs $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/reports/route.png \
	  -- klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def \
	     -rd gds=$(FLOW_DIR)/6_final.gds -rd image=$(FLOW_DIR)/reports/route.png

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
$(eval $(call stage_reports,eco_hold,6_4_hold.odb,extracted,6_4_hold.spef))
$(eval $(call stage_reports,finish,6_final.odb,extracted,6_final.spef))
