include = ["signoff/nse_lane.limits.toml", "signoff/power/nse_lane_$workload.toml"]
design = "designs/nse_lane.json"

# Power and IR workload, func or shift (-D workload=shift)
# Its [power] keys sit in signoff/power, one file a workload, since [vars]
# fills in only strings and the macro powers are numbers.
[vars]
workload = "func"

[files]
synth = "build/nse_lane/1_synth.v"
odb = "build/nse_lane/9_final.odb"
gds = "build/nse_lane/9_final.gds"

# Own DRC deck on the whole GDS, as at the top (signoff/kenitra_nse.toml): the
# flow's deck drops M1 to M3 spacing markers that touch an edge of the length
# class its rule leaves out, so gaps under 18 nm at line ends and via landings
# go unjudged there. The deck's comment says what it measures;
# tests/decks/run.sh shows it failing.
[decks]
own = ["signoff/decks/short_edge_gaps.drc"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/nse_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/nse_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/nse_lane_capture.sdc"]

# Port budgets, the top keeping 650 ps of each core cycle
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "nbr*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tup*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["greq*", "gcredit*", "gret*", "desc*", "win_base*", "rst_n", "ring_rst_n"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["ring_in*", "ring_out*", "scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# Macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_snap.request_q", "u_regs.u_snap.acknowledge_q"]
reason = "request and acknowledge of the counter snapshot loop, each through nse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_snap.hold_q"]
reason = "snapshot word, changed only while the acknowledge is low and copied on the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

# Structure
[[allow]]
what = "unread_input"
names = ["desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "the row tag is bits 23:0 of the row ID, so the lane does not carry bits 31:24"
