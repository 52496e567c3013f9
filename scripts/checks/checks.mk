# Own sign-off checks: what the signoff command does not measure

FLOW_HOME      ?= /opt/orfs/flow
CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_STA      = sta -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_OPENROAD = env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(CHECKS_THREADS)
CHECKS_LANE_DB ?= build/nse_lane/9_final.odb
CHECKS_TOP_DB  ?= build/kenitra_nse/9_final.odb
CHECKS_LANE_SIGNOFF ?= build/signoff/nse_lane
CHECKS_TOP_SIGNOFF  ?= build/signoff/kenitra_nse
CHECKS_MODES   ?= func shift capture
CHECKS_CORNERS ?= SS TT FF

# CHECK_ESTIMATE=1 lets placed databases stand in for a test of the scripts.
CHECK_ESTIMATE ?= 0
export CHECK_ESTIMATE FLOW_HOME

.PHONY: own-checks flat-inputs flat-timing clock-skew layout-figures lane-port-buffers layout-figures-overfill

# Flat inputs
# Sign-off's own netlist and SPEF of each level, or our extraction of the database.
flat-inputs:
	@mkdir -p $(CHECKS_BUILD)/flat
	@env CHECK_LEVEL=nse_lane CHECK_DB=$(CHECKS_LANE_DB) CHECK_SIGNOFF_DIR=$(CHECKS_LANE_SIGNOFF) \
	  CHECK_DIR=$(CHECKS_BUILD)/flat $(CHECKS_OPENROAD) scripts/checks/flat_inputs.tcl \
	  > $(CHECKS_BUILD)/flat_inputs_lane.log 2>&1 || { tail -n 5 $(CHECKS_BUILD)/flat_inputs_lane.log; exit 1; }
	@env CHECK_LEVEL=kenitra_nse CHECK_DB=$(CHECKS_TOP_DB) CHECK_SIGNOFF_DIR=$(CHECKS_TOP_SIGNOFF) \
	  CHECK_DIR=$(CHECKS_BUILD)/flat $(CHECKS_OPENROAD) scripts/checks/flat_inputs.tcl \
	  > $(CHECKS_BUILD)/flat_inputs_top.log 2>&1 || { tail -n 5 $(CHECKS_BUILD)/flat_inputs_top.log; exit 1; }
	@grep -h "^FLAT INPUTS" $(CHECKS_BUILD)/flat_inputs_lane.log $(CHECKS_BUILD)/flat_inputs_top.log

# $(call worst,FIGURE,min|max,LOGS): the worst of one figure over the sessions
worst = awk -v want=$(2) '$$1 == "FIGURE" && index($$2, "$(1)_") == 1 { count++; \
          if (count == 1 || (want == "min" ? $$3 < value : $$3 > value)) value = $$3 } \
          END { if (!count) { print "no $(1) figure"; exit 1 } print "FIGURE $(1)", value }' $(3)

# $(call flat_session,SCRIPT,LOG_PREFIX,SUMMARY): one sta session a mode and
# corner, every one run so that all figures show, the target failing if any failed
define flat_session
	@rm -f $(CHECKS_BUILD)/flat/$(2)_*.log; \
	failed=0; \
	for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_BUILD)/flat/$(2)_$${mode}_$${corner}.log; \
	  env CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(CHECKS_BUILD)/flat \
	    CHECK_TOP_SDC=flow/sdc/kenitra_nse_$$mode.sdc CHECK_LANE_SDC=flow/sdc/nse_lane_$$mode.sdc \
	    $(CHECKS_STA) $(1) > $$log 2>&1 || failed=1; \
	  grep -E "^(PARASITICS|FIGURE|boundary|unannotated|lane |clock |FLAT|CLOCK)" $$log || true; \
	  grep -qE "^(FLAT TIMING|CLOCK SKEW) PASS" $$log || failed=1; \
	done; done; \
	$(3) || failed=1; \
	test $$failed = 0
endef

flat-timing: flat-inputs
	@mkdir -p $(CHECKS_BUILD)/flat
	$(call flat_session,scripts/checks/flat_timing.tcl,timing,\
	  $(call worst,flat_setup_slack_ps,min,$(CHECKS_BUILD)/flat/timing_*.log) && \
	  $(call worst,flat_hold_slack_ps,min,$(CHECKS_BUILD)/flat/timing_*.log))

clock-skew: flat-inputs
	@mkdir -p $(CHECKS_BUILD)/flat
	$(call flat_session,scripts/checks/clock_skew.tcl,skew,\
	  $(call worst,lane_clock_port_difference_ps,max,$(CHECKS_BUILD)/flat/skew_*.log))

layout-figures:
	@mkdir -p $(CHECKS_BUILD)
	@env CHECK_LANE_DB=$(CHECKS_LANE_DB) CHECK_TOP_DB=$(CHECKS_TOP_DB) \
	  $(CHECKS_OPENROAD) scripts/checks/layout_figures.tcl > $(CHECKS_BUILD)/layout_figures.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FIGURE|LAYOUT|channel|nse_lane|kenitra_nse|block) " $(CHECKS_BUILD)/layout_figures.log; \
	  grep -q "^LAYOUT FIGURES PASS" $(CHECKS_BUILD)/layout_figures.log && test $$status = 0

# The same check on a copy of the partition with hold cells past 10%, which it must fail
layout-figures-overfill:
	@mkdir -p $(CHECKS_BUILD)/overfill
	@env OVERFILL_INPUT=$(CHECKS_LANE_DB) OVERFILL_OUTPUT=$(CHECKS_BUILD)/overfill/nse_lane.odb \
	  $(CHECKS_OPENROAD) scripts/checks/hold_overfill.tcl > $(CHECKS_BUILD)/overfill/overfill.log 2>&1 \
	  || { tail -n 5 $(CHECKS_BUILD)/overfill/overfill.log; exit 1; }
	@grep "^OVERFILL" $(CHECKS_BUILD)/overfill/overfill.log
	@env CHECK_LANE_DB=$(CHECKS_BUILD)/overfill/nse_lane.odb CHECK_TOP_DB=$(CHECKS_TOP_DB) \
	  $(CHECKS_OPENROAD) scripts/checks/layout_figures.tcl > $(CHECKS_BUILD)/overfill/layout_figures.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|FIGURE hold|LAYOUT) " $(CHECKS_BUILD)/overfill/layout_figures.log; \
	  test $$status != 0 && grep -q "^FAIL  hold cells .* nse_lane's cell area" $(CHECKS_BUILD)/overfill/layout_figures.log \
	  && grep -q "^LAYOUT FIGURES FAIL" $(CHECKS_BUILD)/overfill/layout_figures.log \
	  && echo "LAYOUT FIGURES OVERFILL PASS: the check fails on hold cells past 10%"

# Top ports wired only to lane pins
# Sign-off reads the lanes as abstracts and counts their pins as logic, so the
# buffer that each lane puts at such a pin is checked in the lane's netlist.
lane-port-buffers:
	@python3 scripts/checks/lane_port_buffers.py $(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST)

# All own checks, after signoff
# Every check runs, so that one failure does not hide the figures of the rest,
# and the target fails if any failed. The earlier checks take the final netlists.
CHECKS_LANE_NETLIST ?= build/nse_lane/9_final.v
CHECKS_TOP_NETLIST  ?= build/kenitra_nse/9_final.v
OWN_CHECKS := flat-timing clock-skew layout-figures layout-figures-overfill lane-port-buffers xcheck-netlist xcheck-netlist-stopped scan-flush-lane scan-flush-top lane-check
# They read the built layouts and rebuild nothing: the scan runs clear their
# prerequisites, and the partition's views stay the routed ones.
OWN_CHECKS_VARS := NETLIST_TOP=$(CHECKS_TOP_NETLIST) NETLIST_LANE=$(CHECKS_LANE_NETLIST) \
                   SCAN_FLUSH_LANE_NETLIST=$(CHECKS_LANE_NETLIST) SCAN_FLUSH_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
                   SCAN_FLUSH_THREADS=$(CHECKS_THREADS) SCAN_FLUSH_LANE_DEPS= SCAN_FLUSH_TOP_DEPS= \
                   nse_lane_VIEWS_TARGET=lane-final-views

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(OWN_CHECKS_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
