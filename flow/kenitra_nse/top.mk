# kenitra_nse: lane views, then the top from synthesis to placement

# Lane views
# The early views come from one named partition database, one openroad
# session a corner: the stage that nse_lane_VIEW_AFTER builds, whose database
# nse_lane_VIEW_STAGE names (globally placed by default, so that the top can
# start while the partition is still being built). The routed partition's
# views are lane-final-views (flow/lane_back.mk), which make signoff uses.
nse_lane_VIEW_AFTER ?= lane-gpl
nse_lane_VIEW_STAGE ?= 5_1_gpl
nse_lane_VIEW_DB     = $(nse_lane_BUILD)/$(nse_lane_VIEW_STAGE).odb

# $(call lane_view,CORNER,PREREQUISITE,EXTRA_OUTPUTS)
define lane_view
.PHONY: lane-view-$(1)
lane-view-$(1): $(2)
	@test -f "$$(nse_lane_VIEW_DB)" || { echo "lane-view-$(1): no $$(nse_lane_VIEW_DB)" >&2; exit 1; }
	@$(STAGE) nse_lane:view_$(1) $(nse_lane_BUILD)/stamps/view_$(1) $(nse_lane_BUILD)/logs/view_$(1).log \
	  "$(nse_lane_BUILD)/nse_lane_$(1).lib $(3)" \
	  "flow/kenitra_nse/lane_views.tcl $(FLOW_SCRIPTS)/load.tcl $(nse_lane_SDC) \
	   $(nse_lane_BUILD)/1_synth.kit.tcl $$(nse_lane_VIEW_DB)" \
	  "$(1) $$(nse_lane_VIEW_DB)" \
	  env BUILD_DIR=$(nse_lane_BUILD) SDC_FILE=$(nse_lane_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	      VIEW_CORNER=$(1) VIEW_DB=$$(nse_lane_VIEW_DB) $(nse_lane_SETTINGS) \
	      $(OPENROAD) flow/kenitra_nse/lane_views.tcl
endef

# One corner after the other, since each session takes the 8 threads
$(eval $(call lane_view,slow,$(nse_lane_VIEW_AFTER),$(nse_lane_BUILD)/nse_lane.lef))
$(eval $(call lane_view,typical,lane-view-slow,))
$(eval $(call lane_view,fast,lane-view-typical,))

.PHONY: lane-abstract
lane-abstract: lane-view-fast

# kenitra_nse
include flow/kenitra_nse/rtl.mk

kenitra_nse_BUILD          := build/kenitra_nse
kenitra_nse_SDC            ?= flow/sdc/kenitra_nse_func.sdc
kenitra_nse_VARIANT        ?= base
kenitra_nse_RTL_EXTRA      ?=
kenitra_nse_RTL             = $(TOP_VERILOG_FILES) $(kenitra_nse_RTL_EXTRA)
kenitra_nse_SYNTH_SETTINGS ?= ABC_AREA=0

# Floorplan and placement plan (um)
# The crossbar band takes at least BAND_MINIMUM: at 16 um every vertical cut
# of the top carried more nets than its horizontal tracks (runs/top_band.rst).
# Each lane's return logic sits in a box over its return pins, RETURN_BOX_SIDE
# wider than them on each side and at most RETURN_BOX_HEIGHT tall. A box of
# the whole band routed with less overflow than one of 11 um at twice the
# density (runs/top_band.rst). Boxes 3 um wider than the pins left 10 um
# squares at 72% cell area, where detailed routing stalled; 10 um wider they
# peak at 56% (runs/top_route_3.rst).
kenitra_nse_SETTINGS       := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 BAND_MINIMUM=24 \
                              RETURN_BOX_SIDE=10 RETURN_BOX_HEIGHT=30 GPL_DENSITY_MARGIN=0.10

# Synthesis reads only the lane's pins, so new views of the same ports do not
# rerun it. CI builds the top on the early views; make signoff sets
# nse_lane_VIEWS_TARGET to the routed partition's views (lane-final-views),
# which take the same file names.
nse_lane_VIEWS_TARGET ?= lane-abstract
$(eval $(call orfs_synth,top-synth,kenitra_nse,flow/kenitra_nse/config.mk))
top-synth: $(nse_lane_VIEWS_TARGET)

# The lane's views go into the digest of every stage that reads their
# geometry or timing through the kit settings.
kenitra_nse_VIEWS := $(nse_lane_BUILD)/nse_lane.lef $(nse_lane_BUILD)/nse_lane_slow.lib

$(eval $(call openroad_stage,top-floorplan,top-synth,kenitra_nse,2_floorplan, \
  flow/kenitra_nse/floorplan.tcl,$(kenitra_nse_BUILD)/1_synth.v $(kenitra_nse_VIEWS)))

$(eval $(call openroad_stage,top-pdn,top-floorplan,kenitra_nse,3_pdn, \
  flow/kenitra_nse/pdn.tcl,$(kenitra_nse_BUILD)/2_floorplan.odb))

# Static IR drop of the floorplanned grid from the bumps, with estimated powers
.PHONY: top-ir
top-ir: top-pdn
	@$(STAGE) kenitra_nse:ir $(kenitra_nse_BUILD)/stamps/ir $(kenitra_nse_BUILD)/logs/ir.log \
	  "$(kenitra_nse_BUILD)/ir/drop.rpt $(kenitra_nse_BUILD)/ir/power_sources.toml" \
	  "flow/kenitra_nse/ir.tcl $(FLOW_SCRIPTS)/load.tcl $(kenitra_nse_SDC) \
	   $(kenitra_nse_BUILD)/1_synth.kit.tcl $(kenitra_nse_BUILD)/3_pdn.odb $(kenitra_nse_VIEWS)" \
	  "$(kenitra_nse_SETTINGS)" \
	  env BUILD_DIR=$(kenitra_nse_BUILD) SDC_FILE=$(kenitra_nse_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	      $(kenitra_nse_SETTINGS) $(OPENROAD) flow/kenitra_nse/ir.tcl
	@cat $(kenitra_nse_BUILD)/ir/drop.rpt

$(eval $(call openroad_stage,top-scan,top-pdn,kenitra_nse,4_scan, \
  flow/kenitra_nse/scan_swap.tcl,$(kenitra_nse_BUILD)/3_pdn.odb $(kenitra_nse_BUILD)/1_synth.sync.txt))

$(eval $(call openroad_stage,top-gpl,top-scan,kenitra_nse,5_1_gpl, \
  flow/kenitra_nse/global_place.tcl,flow/kenitra_nse/scan_enable.tcl flow/kenitra_nse/placement_plan.tcl \
  $(kenitra_nse_BUILD)/4_scan.odb \
  $(kenitra_nse_VIEWS)))

$(eval $(call openroad_stage,top-place,top-gpl,kenitra_nse,5_2_place, \
  flow/kenitra_nse/place.tcl,flow/kenitra_nse/scan_enable.tcl flow/kenitra_nse/scan_enable_tree.tcl \
  flow/kenitra_nse/placement_plan.tcl flow/kenitra_nse/bank_lines.tcl $(kenitra_nse_BUILD)/5_1_gpl.odb \
  $(kenitra_nse_VIEWS)))
