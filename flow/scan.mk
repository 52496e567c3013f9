# Scan chains: stitching on the placed databases and the shift simulation

# Stitching
# The script also writes the chain map (scan_chains.txt) and the stitched
# netlist (5_3_stitch.v) beside the database. The top's map takes the lanes'
# flops from the partition's map, so the top restitches when it changes.
$(eval $(call openroad_stage,lane-stitch,lane-place,nse_lane,5_3_stitch, \
  $(FLOW_SCRIPTS)/scan_stitch.tcl,$(nse_lane_BUILD)/5_2_place.odb))

$(eval $(call openroad_stage,top-stitch,top-place lane-stitch,kenitra_nse,5_3_stitch, \
  $(FLOW_SCRIPTS)/scan_stitch.tcl,$(kenitra_nse_BUILD)/5_2_place.odb $(nse_lane_BUILD)/scan_chains.txt))

# Shift simulation
# It runs on the stitched netlists until the final ones are named here. The
# top's run needs the lane netlist whose flops its chain map lists.
# The own checks run them on the final netlists after the build, with the
# prerequisites cleared: a stitch rerun then would write a chain map that the
# routed netlist does not have (runs/top_route_7.rst).
SCAN_FLUSH_THREADS      ?= 4
SCAN_FLUSH_LANE_NETLIST ?= $(nse_lane_BUILD)/5_3_stitch.v
SCAN_FLUSH_TOP_NETLIST  ?= $(kenitra_nse_BUILD)/5_3_stitch.v
SCAN_FLUSH_LANE_DEPS    ?= lane-stitch
SCAN_FLUSH_TOP_DEPS     ?= top-stitch

.PHONY: scan-flush-lane scan-flush-top
scan-flush-lane: $(SCAN_FLUSH_LANE_DEPS)
	SCAN_FLUSH_THREADS=$(SCAN_FLUSH_THREADS) scripts/scan_flush/run.sh nse_lane \
	  $(nse_lane_BUILD)/scan_flush $(nse_lane_BUILD)/scan_chains.txt $(SCAN_FLUSH_LANE_NETLIST)

scan-flush-top: $(SCAN_FLUSH_TOP_DEPS)
	SCAN_FLUSH_THREADS=$(SCAN_FLUSH_THREADS) scripts/scan_flush/run.sh kenitra_nse \
	  $(kenitra_nse_BUILD)/scan_flush $(kenitra_nse_BUILD)/scan_chains.txt \
	  $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_LANE_NETLIST)
