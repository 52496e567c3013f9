include = ["signoff/kenitra_nse.limits.toml", "signoff/power/kenitra_nse_bumps.toml",
           "signoff/power/kenitra_nse_$workload.toml"]
design = "design.json"
patience = 3

# Power and IR workload, func or shift (-D workload=shift)
# Its [power] keys sit in signoff/power, one file a workload, since [vars]
# fills in only strings and the macro powers are numbers.
[vars]
workload = "func"

[files]
synth = "build/kenitra_nse/1_synth.v"
odb = "build/kenitra_nse/9_final.odb"
gds = "build/kenitra_nse/9_final.gds"

# Own DRC deck on the whole GDS: the flow's deck drops M1 to M3 spacing
# markers that touch an edge of the length class its rule leaves out, so gaps
# under 18 nm at line ends and via landings go unjudged there. The deck's
# comment says what it measures; tests/decks/run.sh shows it failing.
[decks]
own = ["signoff/decks/short_edge_gaps.drc"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/kenitra_nse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/kenitra_nse_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/kenitra_nse_capture.sdc"]

# Port drivers and test-mode budgets
[[timing.port]]
name = ["clk", "ring_clk", "test_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "nbr*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tup*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["desc*", "fill*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Macros
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "nse_lane"
lef = "build/nse_lane/nse_lane.lef"
gds = "build/nse_lane/9_final.gds"
lib = { slow = "build/nse_lane/nse_lane_slow.lib", typical = "build/nse_lane/nse_lane_typical.lib", fast = "build/nse_lane/nse_lane_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through nse_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through nse_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test the reset synchronizers run on phase 0 and still take the raw resets alone"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test strap, changed only while test_clk is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
gated_by = ["test_mode"]
reason = "tester pin, brought through nse_sync on test_clk and taken only at a frame boundary"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_win_base_wxfer.request_q", "u_top_regs.u_win_base_wxfer.acknowledge_q"]
reason = "four-phase request and acknowledge of the WIN_BASE write, each through nse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_win_base_wxfer.core_wdata"]
reason = "WIN_BASE write word (the RTL's data_q, named after its output in the netlist), held from request to acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_snap.request_q", "u_top_regs.u_snap.acknowledge_q"]
reason = "request and acknowledge of the core snapshot loop, each through nse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_snap.hold_q"]
reason = "snapshot word, changed only while the acknowledge is low and copied on the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, "*/SE" = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the scan enable pins hang on the test controller's registered enable, not on the scan_en port, so they are held at 0 for the functional comparison; the stitch puts top segments between the lanes, so a lane's scan inputs come from top flops rather than from the lane before as in the RTL, and with the lanes' own scan enable low in function those inputs reach nothing, so they are held at 0 too"
