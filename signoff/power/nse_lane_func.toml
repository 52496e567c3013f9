# Peak functional workload
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Sign-off adds these to the Liberty power of each macro, so the macros count high.
macro_mw.fakeregfile_128x64 = 1.5
