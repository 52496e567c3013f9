# Physical flow: ORFS synthesis, then our own OpenROAD stages

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_SCRIPTS := flow/scripts
STAGE        := $(FLOW_SCRIPTS)/stage.sh
OPENROAD     := env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 8

# The platform sets its own DONT_USE_CELLS, so ours goes on ORFS's command line.
# DFFHQx4 has no scan twin, and the SDF and ICG cells come only by instance or swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Every stage is a phony target that reruns only when the sha256 of its inputs
# (scripts, SDC, RTL, previous database, settings) differs from its stamp, so
# touching a file or rerunning after no change does nothing.

# OpenROAD stage of a design
# $(call openroad_stage,TARGET,PREREQUISITE,DESIGN,STAGE,SCRIPT,INPUTS)
# DESIGN names the variables DESIGN_BUILD, DESIGN_SDC and DESIGN_SETTINGS, and
# DESIGN_OPENROAD where a stage takes another thread count.
define openroad_stage
.PHONY: $(1)
$(1): $(2)
	@$(STAGE) $(3):$(4) $$($(3)_BUILD)/stamps/$(4) $$($(3)_BUILD)/logs/$(4).log \
	  "$$($(3)_BUILD)/$(4).odb" \
	  "$(5) $(6) $(FLOW_SCRIPTS)/load.tcl $$($(3)_SDC) $$($(3)_BUILD)/1_synth.kit.tcl" \
	  "$$($(3)_SETTINGS)" \
	  env BUILD_DIR=$$($(3)_BUILD) SDC_FILE=$$($(3)_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	      $$($(3)_SETTINGS) $$(or $$($(3)_OPENROAD),$(OPENROAD)) $(5)
endef

# Synthesis of a design through ORFS
# $(call orfs_synth,TARGET,DESIGN,CONFIG)
define orfs_synth
.PHONY: $(1)
$(1):
	@$(STAGE) $(2):1_synth $$($(2)_BUILD)/stamps/1_synth $$($(2)_BUILD)/logs/1_synth.log \
	  "$$($(2)_BUILD)/1_synth.v $$($(2)_BUILD)/1_synth.kit.tcl" \
	  "$(3) $$($(2)_RTL) $$($(2)_SDC) $(FLOW_SCRIPTS)/orfs_synth.sh \
	   $(FLOW_SCRIPTS)/synth_sync_list.tcl $(FLOW_SCRIPTS)/sync_instances.py" \
	  "$$($(2)_VARIANT) $(FLOW_DONT_USE) $$($(2)_SYNTH_SETTINGS)" \
	  env $$($(2)_SYNTH_SETTINGS) $(FLOW_SCRIPTS)/orfs_synth.sh $(3) $$($(2)_BUILD) \
	      $$($(2)_VARIANT) $$($(2)_SDC) "$$($(2)_RTL_EXTRA)" "$(FLOW_DONT_USE)"
	@grep -E "Chip area|Number of cells" $$($(2)_BUILD)/reports/synth_stat.txt | tail -n 2
endef

# nse_lane
include flow/nse_lane/rtl.mk

nse_lane_BUILD          := build/nse_lane
nse_lane_SDC            ?= flow/sdc/nse_lane_func.sdc
nse_lane_VARIANT        ?= base
nse_lane_RTL_EXTRA      ?=
nse_lane_RTL             = $(LANE_VERILOG_FILES) $(nse_lane_RTL_EXTRA)
nse_lane_SYNTH_SETTINGS ?= ABC_AREA=0
nse_lane_SETTINGS       := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 CORE_UTILIZATION=0.56 \
                           REPAIR_SLEW_MARGIN=20 REPAIR_CAP_MARGIN=20 \
                           FLOW_FREE_PORTS=scan_en

$(eval $(call orfs_synth,lane-synth,nse_lane,flow/nse_lane/config.mk))

$(eval $(call openroad_stage,lane-floorplan,lane-synth,nse_lane,2_floorplan, \
  flow/nse_lane/floorplan.tcl,$(nse_lane_BUILD)/1_synth.v))

$(eval $(call openroad_stage,lane-pdn,lane-floorplan,nse_lane,3_pdn, \
  flow/nse_lane/pdn.tcl,$(nse_lane_BUILD)/2_floorplan.odb))

$(eval $(call openroad_stage,lane-scan,lane-pdn,nse_lane,4_scan, \
  $(FLOW_SCRIPTS)/scan_swap.tcl,$(nse_lane_BUILD)/3_pdn.odb $(nse_lane_BUILD)/1_synth.sync.txt))

$(eval $(call openroad_stage,lane-gpl,lane-scan,nse_lane,5_1_gpl, \
  flow/nse_lane/global_place.tcl,$(nse_lane_BUILD)/4_scan.odb))

$(eval $(call openroad_stage,lane-place,lane-gpl,nse_lane,5_2_place, \
  flow/nse_lane/place.tcl,$(nse_lane_BUILD)/5_1_gpl.odb))

# Floorplan targets, on the placed database or after global placement (CI)
.PHONY: lane-check lane-check-gpl
lane-check: lane-place
	env $(nse_lane_SETTINGS) CHECK_FLOORPLAN_DB=$(nse_lane_BUILD)/2_floorplan.odb \
	  CHECK_PLACED_DB=$(nse_lane_BUILD)/5_2_place.odb $(OPENROAD) scripts/check_floorplan.tcl

lane-check-gpl: lane-gpl
	env $(nse_lane_SETTINGS) CHECK_FLOORPLAN_DB=$(nse_lane_BUILD)/2_floorplan.odb \
	  CHECK_PLACED_DB=$(nse_lane_BUILD)/5_1_gpl.odb CHECK_GLOBAL_ONLY=1 \
	  $(OPENROAD) scripts/check_floorplan.tcl
