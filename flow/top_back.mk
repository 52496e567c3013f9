# kenitra_nse from the stitched database to the routed layout and GDS

# The back stages share the top's build folder, SDC and layer settings and
# add their own, so they go under a design name of their own.
top_back_BUILD := $(kenitra_nse_BUILD)
top_back_SDC   := $(kenitra_nse_SDC)
TOP_SCRIPTS    := flow/kenitra_nse
TOP_BACK_TCL   := $(TOP_SCRIPTS)/back.tcl $(TOP_SCRIPTS)/scan_enable.tcl $(TOP_SCRIPTS)/scan_enable_tree.tcl \
                  $(TOP_SCRIPTS)/test_balance.tcl \
                  $(TOP_SCRIPTS)/group_trunks.tcl $(TOP_SCRIPTS)/placement_plan.tcl

# Lane views
# The stages time the lanes by the views in this folder, slow at SS and fast
# at FF, and balance the top's trees against the insertion delay that they
# give.
TOP_LANE_VIEWS ?= $(nse_lane_BUILD)
TOP_LANE_VIEW_FILES = $(TOP_LANE_VIEWS)/nse_lane_slow.lib $(TOP_LANE_VIEWS)/nse_lane_fast.lib

# Clock tree
# CTS_MAX_SLEW (ps) is the characterization limit at SS, so that the trees
# meet the typical clock-pin limit of 60 ps. Margins are in ps.
# Clusters of 20 sinks and 30 um left each group tree 56 cluster buffers, so
# the tree stopped after two levels and one buffer drove 14 leaves over 200 um
# of band. Clusters of 10 and 15 um give three to four levels, and the worst
# setup on the first global route went from -270 to -193 ps
# (runs/top_route_4.rst). The register groups then hang on trunks of eight
# taps each (group_trunks.tcl), and the clock nets route on M6 and M7, which
# took the skew inside the groups on the global route from 81 to 185 ps down
# to 31 to 98 ps (runs/top_tree_trials.rst). TRUNK_SLICE_WIDTH (um) cuts a
# slice that reaches further along x into taps of their own, and a trunk hop
# longer than TRUNK_HOP_MAX um gets repeaters (group_trunks.tcl).
TOP_CTS_SETTINGS := CTS_MAX_SLEW=55 CTS_CLUSTER_SIZE=10 CTS_CLUSTER_DIAMETER=15 \
                    TRUNK_SLICES=8 TRUNK_SLICE_WIDTH=40 TRUNK_HOP_MAX=60 CLOCK_MIN_ROUTING_LAYER=M6 \
                    CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_R CTS_MACRO_BUFFER=BUFx12_ASAP7_75t_R \
                    CTS_BALANCE_BUFFER=BUFx4_ASAP7_75t_R CTS_BALANCE_PS=10 \
                    CTS_BUFFERS=BUFx4_ASAP7_75t_R,BUFx8_ASAP7_75t_R,BUFx12_ASAP7_75t_R \
                    SETUP_MARGIN=10 HOLD_MARGIN=15 HOLD_BUFFER_PERCENT=20

top_back_SETTINGS = $(kenitra_nse_SETTINGS) LANE_VIEWS=$(TOP_LANE_VIEWS) $(TOP_CTS_SETTINGS)

$(eval $(call openroad_stage,top-cts,top-stitch,top_back,6_cts, \
  $(TOP_SCRIPTS)/cts.tcl,$(TOP_BACK_TCL) $(top_back_BUILD)/5_3_stitch.odb $(TOP_LANE_VIEW_FILES) \
  flow/sdc/kenitra_nse_capture.sdc))

# Routing
# The routing stages take settings of their own, so they go under another
# design name, and a change to them leaves the tree alone.
top_route_BUILD    := $(top_back_BUILD)
top_route_SDC      := $(top_back_SDC)
top_route_SETTINGS  = $(top_back_SETTINGS) GRT_ADJUSTMENTS=M2:0.25,M3:0.25,M4:0.15,M5:0.10,M6:0.10,M7:0.10 \
                      GRT_ITERATIONS=10 GRT_WIRE_SCALE=1.5 GRT_HOLD_ROUNDS=3 GRT_BALANCE_STEP=33 SHIFT_SDC=flow/sdc/kenitra_nse_shift.sdc

$(eval $(call openroad_stage,top-grt,top-cts,top_route,7_grt, \
  $(TOP_SCRIPTS)/global_route.tcl,$(TOP_BACK_TCL) $(TOP_SCRIPTS)/cut_demand.tcl \
  $(TOP_SCRIPTS)/scan_hold.tcl flow/sdc/kenitra_nse_shift.sdc flow/sdc/kenitra_nse_capture.sdc \
  $(top_back_BUILD)/6_cts.odb $(TOP_LANE_VIEW_FILES)))

# Clock balance and hold on the global route's estimate (grt_balance.tcl)
# GRT_BALANCE_STEP is a BUFx4's delay at SS in ps on that estimate (33 to 35
# ps on the balance buffers of runs/top_route_6.rst), GRT_HOLD_ROUNDS the
# rounds of delay cells.
# GRT_SLEW_FRACTION of the SS slew limit GRT_SLEW_LIMIT_PS (Liberty's, in ps)
# marks the drivers that the stage makes stronger. HOLD_SRAM_EXTRA_PS is added
# to the hold margin at the SRAM pins (scan_hold.tcl): the banks' write-data
# pins came out 36 ps worse at FF routed than on this estimate in
# runs/top_route_7.rst (15 ps of margin met, -20.9 ps routed).
# HOLD_LANE_HOP_EXTRA_PS is added to the hold margin at a top register's SI
# pin fed by a lane's scan output (scan_hold.tcl), since flat timing read such
# a hop 39 ps worse at FF than the lane's view did in runs/top_route_10.rst.
# LANE_PIN_FINE_PS is the gap between a lane's two clock pins in capture at SS
# (ps) that step 2c takes down with faster flavours of the later pin's balance
# buffers, the super-low Vt above LANE_PIN_FINE_SWITCH ps, the low Vt below.
# GROUP_FINE_PS is the excess over the earliest group or lane of its clock in
# func at SS (ps) above which step 2d swaps one of that entry's own B1 balance
# buffers a round to a faster flavour, with the same switch.
top_balance_BUILD    := $(top_back_BUILD)
top_balance_SDC      := $(top_back_SDC)
top_balance_SETTINGS  = $(top_route_SETTINGS) GRT_SLEW_FRACTION=0.8 GRT_SLEW_LIMIT_PS=320 \
                        HOLD_SRAM_EXTRA_PS=25 HOLD_LANE_HOP_EXTRA_PS=40 \
                        LANE_PIN_FINE_PS=4 LANE_PIN_FINE_SWITCH=9 GROUP_FINE_PS=8

$(eval $(call openroad_stage,top-grt-balance,top-grt,top_balance,7_2_grt_balance, \
  $(TOP_SCRIPTS)/grt_balance.tcl,$(TOP_BACK_TCL) $(TOP_SCRIPTS)/scan_hold.tcl $(TOP_SCRIPTS)/slew_drivers.tcl \
  flow/sdc/kenitra_nse_shift.sdc flow/sdc/kenitra_nse_capture.sdc \
  $(top_back_BUILD)/7_grt.odb $(top_back_BUILD)/reports/7_grt.rpt $(TOP_LANE_VIEW_FILES)))

# Lane clock pins in shift and capture
# One openroad session a mode and corner, on the database of the tree.
TOP_MODES_REPORT := $(top_back_BUILD)/reports/6_cts_modes.rpt

.PHONY: top-cts-modes
top-cts-modes: top-cts
	@rm -f $(TOP_MODES_REPORT)
	@for mode in shift capture; do for corner in slow fast; do \
	  env BUILD_DIR=$(top_back_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) $(top_back_SETTINGS) \
	    TOP_DB=$(top_back_BUILD)/6_cts.odb TOP_MODE=$$mode TOP_CORNER=$$corner \
	    TOP_MODE_SDC=flow/sdc/kenitra_nse_$$mode.sdc TOP_REPORT=$(TOP_MODES_REPORT) \
	    $(OPENROAD) $(TOP_SCRIPTS)/clock_modes.tcl > $(top_back_BUILD)/logs/6_cts_modes_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(top_back_BUILD)/logs/6_cts_modes_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(TOP_MODES_REPORT)

# Detailed routing starts only from a global route within ROUTE_MIN_SETUP_PS
# of setup at SS (ps) and ROUTE_MAX_OVERFLOW. The first whole pass of the top
# routes with the -150 to -210 ps that its global routes left
# (runs/top_route_3.rst, runs/top_route_4.rst), so that sign-off lists every
# miss of the routed layout, and the gate stands at 300 until the top's timing
# is closed at global route.
#
# The router took 20 to 50 minutes a pass on the top at 8 threads and had 6,693
# violations left after five passes (runs/top_route_3.rst). It runs at 12
# threads, and the first pass stops after ROUTE_END_ITER passes, so that the
# layout reaches sign-off with what the router has left listed as misses. On
# runs/top_route_7.rst four passes (ROUTE_END_ITER=3 on the command line) left
# 21,309, 8,919, 8,278 and 1,733 violations, the last pass taking 19 minutes:
# still falling fast, so seven passes. On runs/top_route_9.rst those seven
# passes took 79 minutes and left 24,309, 7,412, 7,076, 1,535, 754, 446 and 368
# violations, the last three passes under four minutes each: thirteen passes.
# Passes 13 to 16 took the violations of the rebuilt layout from 114 to 69
# (runs/top_held_eco.rst), and the closure ECO's rounds route among the
# wires that they leave: seventeen passes.
top_detail_BUILD    := $(top_back_BUILD)
top_detail_SDC      := $(top_back_SDC)
top_detail_SETTINGS  = $(top_route_SETTINGS) ROUTE_MIN_SETUP_PS=300 ROUTE_MAX_OVERFLOW=500 \
                       ROUTE_END_ITER=16
top_detail_OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 12

$(eval $(call openroad_stage,top-route,top-grt-balance,top_detail,8_route, \
  $(TOP_SCRIPTS)/route.tcl,$(TOP_BACK_TCL) $(top_back_BUILD)/7_2_grt_balance.odb \
  $(top_back_BUILD)/reports/7_2_grt_balance.rpt $(TOP_LANE_VIEW_FILES)))

# Setup ECO on the routed database
# Flavour swaps keep every wire, as at the partition. Margins are in ps.
top_eco_SETTINGS := $(top_route_SETTINGS) ECO_INPUT=$(top_back_BUILD)/8_route.odb ECO_SETUP_MARGIN=5 \
                    ECO_HOLD_FLOOR=5 ECO_PASSES=6 ECO_LOAD=load_top ECO_SOURCES=$(TOP_SCRIPTS)/back.tcl \
                    ECO_PARASITICS_FIRST=1
top_eco_ENV      := env BUILD_DIR=$(top_back_BUILD) SDC_FILE=$(top_back_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
                    $(top_eco_SETTINGS)

.PHONY: top-eco
top-eco: top-route
	@$(STAGE) top_eco:8_2_eco_vt $(top_back_BUILD)/stamps/8_2_eco_vt $(top_back_BUILD)/logs/8_2_eco_vt.log \
	  "$(top_back_BUILD)/8_2_eco_vt.odb" \
	  "$(FLOW_SCRIPTS)/eco_vt.tcl $(TOP_BACK_TCL) $(FLOW_SCRIPTS)/load.tcl $(top_back_SDC) \
	   $(top_back_BUILD)/1_synth.kit.tcl $(top_back_BUILD)/8_route.odb $(TOP_LANE_VIEW_FILES)" \
	  "$(top_eco_SETTINGS)" \
	  bash -c "$(top_eco_ENV) ECO_STEP=decide $(top_detail_OPENROAD) $(FLOW_SCRIPTS)/eco_vt.tcl && \
	           $(top_eco_ENV) ECO_STEP=apply $(top_detail_OPENROAD) $(FLOW_SCRIPTS)/eco_vt.tcl"

# Hold ECO on the routed database (eco_hold.tcl), a trial stage that the
# chain to top-final does not yet take. ECO_HOLD_MARGIN is in ps.
top_hold_BUILD    := $(top_back_BUILD)
top_hold_SDC      := $(top_back_SDC)
top_hold_SETTINGS  = $(top_route_SETTINGS) ECO_HOLD_MARGIN=10 ECO_ROUTE_END_ITER=2
top_hold_OPENROAD := $(top_detail_OPENROAD)

$(eval $(call openroad_stage,top-eco-hold,top-eco,top_hold,8_3_eco_hold, \
  $(TOP_SCRIPTS)/eco_hold.tcl,$(TOP_BACK_TCL) $(TOP_SCRIPTS)/scan_hold.tcl $(TOP_SCRIPTS)/eco_common.tcl \
  flow/sdc/kenitra_nse_shift.sdc flow/sdc/kenitra_nse_capture.sdc \
  $(top_back_BUILD)/8_2_eco_vt.odb $(TOP_LANE_VIEW_FILES)))

# Slew ECO on the routed database (eco_slew.tcl)
# The driver of each net with an input pin over the slew limit at SS moves
# to the super-low Vt flavour, which keeps every wire; hold at FF keeps the
# setup ECO's floor. ECO_SLEW_PASSES passes at most.
top_slew_SETTINGS := $(top_route_SETTINGS) ECO_HOLD_FLOOR=5 ECO_SLEW_PASSES=3
top_slew_ENV      := env BUILD_DIR=$(top_back_BUILD) SDC_FILE=$(top_back_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
                     $(top_slew_SETTINGS)

.PHONY: top-eco-slew
top-eco-slew: top-eco
	@$(STAGE) top_slew:8_2b_eco_slew $(top_back_BUILD)/stamps/8_2b_eco_slew $(top_back_BUILD)/logs/8_2b_eco_slew.log \
	  "$(top_back_BUILD)/8_2b_eco_slew.odb" \
	  "$(TOP_SCRIPTS)/eco_slew.tcl $(TOP_BACK_TCL) $(FLOW_SCRIPTS)/load.tcl $(top_back_SDC) \
	   $(top_back_BUILD)/1_synth.kit.tcl $(top_back_BUILD)/8_2_eco_vt.odb $(TOP_LANE_VIEW_FILES)" \
	  "$(top_slew_SETTINGS)" \
	  bash -c "$(top_slew_ENV) ECO_STEP=decide $(top_detail_OPENROAD) $(TOP_SCRIPTS)/eco_slew.tcl && \
	           $(top_slew_ENV) ECO_STEP=apply $(top_detail_OPENROAD) $(TOP_SCRIPTS)/eco_slew.tcl"

# Closure ECO on the routed database (eco_close.tcl), after the supply ECO
# Margins are in ps. ECO_PORT_SKEW_PS: leaf drivers of clk port registers
# later than this at FF after the port reference take the super-low Vt
# flavour (the limit is 50 ps). ECO_CLOCK_SLEW_PS: a register clock pin over
# this at SS gets a clock buffer of its own (the limit is 60 ps at TT, which
# read 0.92 of SS on such pins). ECO_SLEW_PS: a net with an input pin over
# this at SS on the stage's own extraction gets a repeater; the limit is 320
# ps at every corner, and the stage read the band's nets about 1.25 times
# sign-off's SS figure (616.6 ps against 493.3 ps on the worst), so 380 takes
# the nets over the limit at TT in sign-off and few others. ECO_HOLD_MARGIN:
# paths under it at SS or FF in any mode get cells, on up to ECO_HOLD_PATHS
# distinct paths to each endpoint; -18 leaves 5 ps to the -23.3 ps of release
# 1.0 and keeps the new cells few, since their nets route among held wires in
# the crowded band (a margin of +8 took 161 cells, and the route left 84
# violations, half of them within 0.5 um of a new cell).
# ECO_REROUTE_NETS names nets (commas) that are routed again: _17193_ (M3 15
# nm from a VSS via landing at (125.63, 145.82) um) and _21797_ (M3 line end
# 17 nm from net10444's at (127.05, 144.80) um), the two gaps under 18 nm
# that the own deck short_edge_gaps found in the 17-pass route's GDS. The
# ECO's detailed route holds every other signal net and runs
# ECO_ROUTE_END_ITER + 1 passes a round, in up to ECO_ROUTE_ROUNDS rounds;
# after each round near_shapes.py lists the metal of other nets too near the
# nets that it routed, which the router did not count against held metal,
# and the next round frees both nets of each such pair. ECO_ASK_THREADS is
# the thread count of each timing session; up to six run side by side.
top_close_BUILD    := $(top_back_BUILD)
top_close_SDC      := $(top_back_SDC)
top_close_SETTINGS  = $(top_route_SETTINGS) ECO_INPUT=$(top_back_BUILD)/8_2c_eco_supply.odb \
                      ECO_PORT_SKEW_PS=44 ECO_CLOCK_SLEW_PS=55 ECO_SLEW_PS=380 \
                      ECO_HOLD_MARGIN=-18 ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_SL ECO_REPEATER=BUFx6f_ASAP7_75t_SL \
                      ECO_HOLD_PATHS=8 ECO_REROUTE_NETS=_17193_,_21797_ \
                      ECO_ROUTE_END_ITER=15 ECO_ROUTE_ROUNDS=2 \
                      ECO_ASK_THREADS=2
top_close_OPENROAD := $(top_detail_OPENROAD)

$(eval $(call openroad_stage,top-eco-close,top-eco-supply,top_close,8_3_eco_close, \
  $(TOP_SCRIPTS)/eco_close.tcl,$(TOP_BACK_TCL) $(TOP_SCRIPTS)/scan_hold.tcl $(TOP_SCRIPTS)/eco_common.tcl \
  $(TOP_SCRIPTS)/held_nets.py $(TOP_SCRIPTS)/near_shapes.py $(TOP_SCRIPTS)/def_patches.py \
  flow/sdc/kenitra_nse_shift.sdc flow/sdc/kenitra_nse_capture.sdc \
  $(top_back_BUILD)/8_2c_eco_supply.odb $(TOP_LANE_VIEW_FILES)))

# Supply ECO on the routed database (eco_supply.tcl)
# Supply via stacks between M5 and M8 that the router's report puts in one
# violation with a signal wire go; the wires stay. The route's report holds
# for 8_2b_eco_slew.odb, since the setup and slew ECOs keep every wire.
top_supply_BUILD    := $(top_back_BUILD)
top_supply_SDC      := $(top_back_SDC)
top_supply_SETTINGS  = ECO_INPUT=$(top_back_BUILD)/8_2b_eco_slew.odb \
                       ECO_REPORT=$(top_back_BUILD)/reports/8_route_drc.rpt ECO_SUPPLY_MAX_STACKS=40
top_supply_OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4

$(eval $(call openroad_stage,top-eco-supply,top-eco-slew,top_supply,8_2c_eco_supply, \
  $(TOP_SCRIPTS)/eco_supply.tcl,$(top_back_BUILD)/8_2b_eco_slew.odb $(top_back_BUILD)/reports/8_route_drc.rpt))

# Final database, DEF, netlist and SPEF
$(eval $(call openroad_stage,top-final-db,top-eco-close,top_detail,9_final, \
  $(TOP_SCRIPTS)/final.tcl,$(TOP_BACK_TCL) $(FLOW_SCRIPTS)/hold_cells.tcl $(top_back_BUILD)/8_3_eco_close.odb $(TOP_LANE_VIEW_FILES)))

# GDS
# The lane's layout goes in when its routed run has streamed it. The stamp
# holds the lane GDS, so the top streams again once it appears or changes.
TOP_LANE_GDS := $(nse_lane_BUILD)/9_final.gds

.PHONY: top-gds
top-gds: top-final-db
	@$(STAGE) top_back:9_gds $(top_back_BUILD)/stamps/9_gds $(top_back_BUILD)/logs/9_gds.log \
	  "$(top_back_BUILD)/9_final.gds" \
	  "$(TOP_SCRIPTS)/gds.sh $(top_back_BUILD)/9_final.def $(top_back_BUILD)/1_synth.kit.tcl \
	   $(wildcard $(TOP_LANE_GDS))" \
	  "$(TOP_LANE_GDS)" \
	  $(TOP_SCRIPTS)/gds.sh $(top_back_BUILD) $(TOP_LANE_GDS)

.PHONY: top-final
top-final: top-final-db top-gds
