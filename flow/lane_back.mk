# nse_lane from the stitched database to the routed layout, GDS and views

# The back stages share the lane's build folder, SDC and layer settings and
# add their own, so they go under a design name of their own.
lane_back_BUILD := $(nse_lane_BUILD)
lane_back_SDC   := $(nse_lane_SDC)
LANE_SCRIPTS    := flow/nse_lane
LANE_BACK_TCL   := $(LANE_SCRIPTS)/corners.tcl $(LANE_SCRIPTS)/reports.tcl

# Clock tree
# CTS_MAX_SLEW (ps) is the characterization limit at SS, so that the tree meets
# the typical clock-pin limit of 60 ps. Margins are in ps.
LANE_CTS_SETTINGS := CTS_MAX_SLEW=55 CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=30 \
                     CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_R CTS_MACRO_BUFFER=BUFx12_ASAP7_75t_R \
                     CTS_PORT_BUFFER=BUFx4_ASAP7_75t_R CTS_BALANCE_PS=10 \
                     CTS_BUFFERS=BUFx4_ASAP7_75t_R,BUFx8_ASAP7_75t_R,BUFx12_ASAP7_75t_R \
                     SETUP_MARGIN=10 HOLD_MARGIN=15 HOLD_BUFFER_PERCENT=20 GRT_SETUP_MARGIN=10

lane_back_SETTINGS := $(nse_lane_SETTINGS) LANE_SCRIPTS=$(LANE_SCRIPTS) $(LANE_CTS_SETTINGS) \
                      CAPTURE_SDC=flow/sdc/nse_lane_capture.sdc

$(eval $(call openroad_stage,lane-cts-tree,lane-stitch,lane_back,6_1_cts, \
  $(LANE_SCRIPTS)/cts.tcl,$(LANE_BACK_TCL) $(lane_back_BUILD)/5_3_stitch.odb))

# Hold between the two trees, timed only in the test modes
$(eval $(call openroad_stage,lane-cts,lane-cts-tree,lane_back,6_cts, \
  $(LANE_SCRIPTS)/cts_modes.tcl,$(LANE_BACK_TCL) flow/sdc/nse_lane_capture.sdc \
  $(lane_back_BUILD)/6_1_cts.odb))

# Routing
$(eval $(call openroad_stage,lane-grt,lane-cts,lane_back,7_grt, \
  $(LANE_SCRIPTS)/global_route.tcl,$(LANE_BACK_TCL) $(lane_back_BUILD)/6_cts.odb))

# Detailed routing starts only from a global route within this much of
# setup at SS (ps).
lane_route_BUILD    := $(lane_back_BUILD)
lane_route_SDC      := $(lane_back_SDC)
lane_route_SETTINGS := $(lane_back_SETTINGS) ROUTE_MIN_SETUP_PS=30

$(eval $(call openroad_stage,lane-route,lane-grt,lane_route,8_route, \
  $(LANE_SCRIPTS)/route.tcl,$(LANE_BACK_TCL) $(lane_back_BUILD)/7_grt.odb))

# Setup ECO on the routed database
# Flavour swaps keep every wire. The scan enable keeps its case analysis
# here, as in sign-off's func mode. Margins are in ps.
lane_eco_vt_SETTINGS := $(lane_back_SETTINGS) FLOW_FREE_PORTS= \
                        ECO_INPUT=$(lane_back_BUILD)/8_route.odb ECO_SETUP_MARGIN=5 \
                        ECO_HOLD_FLOOR=5 ECO_PASSES=6 ECO_LOAD=load_lane \
                        ECO_SOURCES=$(LANE_SCRIPTS)/corners.tcl,$(LANE_SCRIPTS)/reports.tcl
lane_eco_vt_ENV      := env BUILD_DIR=$(lane_back_BUILD) SDC_FILE=$(lane_back_SDC) \
                        FLOW_SCRIPTS=$(FLOW_SCRIPTS) $(lane_eco_vt_SETTINGS)

.PHONY: lane-eco-vt
lane-eco-vt: lane-route
	@$(STAGE) lane_eco_vt:8_2_eco_vt $(lane_back_BUILD)/stamps/8_2_eco_vt \
	  $(lane_back_BUILD)/logs/8_2_eco_vt.log "$(lane_back_BUILD)/8_2_eco_vt.odb" \
	  "$(FLOW_SCRIPTS)/eco_vt.tcl $(LANE_BACK_TCL) $(FLOW_SCRIPTS)/load.tcl $(lane_back_SDC) \
	   $(lane_back_BUILD)/1_synth.kit.tcl $(lane_back_BUILD)/8_route.odb" \
	  "$(lane_eco_vt_SETTINGS)" \
	  bash -c "$(lane_eco_vt_ENV) ECO_STEP=decide $(OPENROAD) $(FLOW_SCRIPTS)/eco_vt.tcl && \
	           $(lane_eco_vt_ENV) ECO_STEP=apply $(OPENROAD) $(FLOW_SCRIPTS)/eco_vt.tcl"

# Final database, DEF, netlist and SPEF
.PHONY: lane-final-db
lane-final-db: lane-eco-vt
	@$(STAGE) lane_back:9_final $(lane_back_BUILD)/stamps/9_final $(lane_back_BUILD)/logs/9_final.log \
	  "$(addprefix $(lane_back_BUILD)/9_final.,odb def v spef)" \
	  "$(LANE_SCRIPTS)/final.tcl $(LANE_BACK_TCL) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/hold_cells.tcl $(lane_back_SDC) \
	   $(lane_back_BUILD)/1_synth.kit.tcl $(lane_back_BUILD)/8_2_eco_vt.odb" \
	  "$(lane_back_SETTINGS)" \
	  env BUILD_DIR=$(lane_back_BUILD) SDC_FILE=$(lane_back_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	      $(lane_back_SETTINGS) $(OPENROAD) $(LANE_SCRIPTS)/final.tcl

# GDS
# The register file has no layout in the kit, so its cell stays empty and
# the GDS holds it as a black box.
.PHONY: lane-gds
lane-gds: lane-final-db
	@$(STAGE) lane_back:9_gds $(lane_back_BUILD)/stamps/9_gds $(lane_back_BUILD)/logs/9_gds.log \
	  "$(lane_back_BUILD)/9_final.gds" \
	  "$(LANE_SCRIPTS)/gds.sh $(lane_back_BUILD)/9_final.def $(lane_back_BUILD)/1_synth.kit.tcl" \
	  "fakeregfile_128x64" \
	  env GDS_ALLOW_EMPTY=fakeregfile_128x64 $(LANE_SCRIPTS)/gds.sh $(lane_back_BUILD)

.PHONY: lane-final
lane-final: lane-final-db lane-gds

# Hand-off views of the routed lane
# One openroad session a corner, from the extracted final database. They take
# the names that lane-view-* gives the early views.
# $(call lane_final_view,CORNER,PREREQUISITE,EXTRA_OUTPUTS)
define lane_final_view
.PHONY: lane-final-view-$(1)
lane-final-view-$(1): $(2)
	@$(STAGE) lane_back:final_view_$(1) $(lane_back_BUILD)/stamps/final_view_$(1) \
	  $(lane_back_BUILD)/logs/final_view_$(1).log \
	  "$(lane_back_BUILD)/nse_lane_$(1).lib $(3)" \
	  "$(LANE_SCRIPTS)/final_views.tcl $(FLOW_SCRIPTS)/load.tcl $(lane_back_SDC) \
	   $(lane_back_BUILD)/1_synth.kit.tcl $(lane_back_BUILD)/9_final.odb $(lane_back_BUILD)/9_final.spef" \
	  "$(1)" \
	  env BUILD_DIR=$(lane_back_BUILD) SDC_FILE=$(lane_back_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	      VIEW_CORNER=$(1) $(nse_lane_SETTINGS) $(OPENROAD) $(LANE_SCRIPTS)/final_views.tcl
endef

$(eval $(call lane_final_view,slow,lane-final-db,$(lane_back_BUILD)/nse_lane.lef))
$(eval $(call lane_final_view,typical,lane-final-view-slow,))
$(eval $(call lane_final_view,fast,lane-final-view-typical,))

.PHONY: lane-final-views
lane-final-views: lane-final-view-fast
