# Shift with random scan data
# The window starts once the partitions' chains have been refilled with random
# bits. The top's own segments follow a partition on every chain, and sign-off
# simulates the partitions as RTL, whose scan_out is tied low, so those segments
# shift no random data here. Each nse_lane counts with the power of its own
# latest whole run, which is the functional one, so the figure errs high.
[power]
mode = "shift"
workload = "+test=shift_load"
from_ns = "shift_full_ns"
to_ns = "shift_end_ns"
# Sign-off adds these to the Liberty power of each macro, so the macros count high.
macro_mw.fakeram_256x64 = 0.05
