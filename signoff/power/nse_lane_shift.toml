# Shift with random scan data
# The window starts once the longest chain has been refilled with random bits.
[power]
mode = "shift"
workload = "+test=shift_load"
from_ns = "shift_full_ns"
to_ns = "shift_end_ns"
# Sign-off adds these to the Liberty power of each macro, so the macros count high.
macro_mw.fakeregfile_128x64 = 0.05
