# Four-state control check in Icarus
#
# NETLIST_TOP     netlist of kenitra_nse, or rtl to keep the top as RTL
# NETLIST_LANE    netlist of nse_lane for all four lanes, or rtl
#                 (default build/nse_lane/1_synth.v)
# XCHECK_BUILD    where the runs go (default build/xcheck)
# XCHECK_REPLACE  files that stand in for the listed sources of the same name
#
#   make xcheck-rtl
#   make xcheck-netlist NETLIST_TOP=build/kenitra_nse/1_synth.v
#   make xcheck-netlist NETLIST_TOP=rtl NETLIST_LANE=build/nse_lane/5_3_stitch.v
#
# The -stopped targets hold test_clk low from power-up and also require every
# lane's scan_en port and every SE pin of the netlists to stay 0.
#
#   make xcheck-rtl-stopped
#   make xcheck-netlist-stopped NETLIST_TOP=build/kenitra_nse/1_synth.v

XCHECK_BUILD ?= build/xcheck
NETLIST_LANE ?= build/nse_lane/1_synth.v

.PHONY: xcheck-rtl xcheck-netlist xcheck-rtl-stopped xcheck-netlist-stopped

export XCHECK_REPLACE

xcheck-rtl:
	scripts/xcheck/run.sh $(XCHECK_BUILD)/rtl rtl rtl

xcheck-netlist:
	@test -n "$(NETLIST_TOP)" || { echo "XCHECK FAIL: set NETLIST_TOP to a netlist or rtl" >&2; exit 1; }
	scripts/xcheck/run.sh $(XCHECK_BUILD)/netlist "$(NETLIST_TOP)" "$(NETLIST_LANE)"

xcheck-rtl-stopped:
	scripts/xcheck/run.sh $(XCHECK_BUILD)/rtl_stopped rtl rtl stopped

xcheck-netlist-stopped:
	@test -n "$(NETLIST_TOP)" || { echo "XCHECK FAIL: set NETLIST_TOP to a netlist or rtl" >&2; exit 1; }
	scripts/xcheck/run.sh $(XCHECK_BUILD)/netlist_stopped "$(NETLIST_TOP)" "$(NETLIST_LANE)" stopped
