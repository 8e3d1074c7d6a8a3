# ledger_top_1074: the 1,074.21875 MHz grade, built in build/1074 (make GRADE=1074)
include = "signoff/ledger_top_1074.limits.toml"
design  = "designs/ledger_top_1074.json"

[files]
synth = "build/1074/ledger_top/synth/ledger_top.v"
def   = "build/1074/ledger_top/final/ledger_top.def"
gds   = "build/1074/ledger_top/final/ledger_top.gds"

[[macro]]
name = "book_lane"
lef  = "build/1074/book_lane/views/book_lane.lef"
gds  = "build/1074/book_lane/gds/book_lane.gds"
report = "build/signoff/book_lane_1074/report.json"
lib  = { slow = "build/1074/book_lane/views/book_lane_slow.lib", fast = "build/1074/book_lane/views/book_lane_fast.lib", typical = "build/1074/book_lane/views/book_lane_typical.lib" }

[[macro]]
name = "dispatch_reorder"
lef  = "build/1074/dispatch_reorder/views/dispatch_reorder.lef"
gds  = "build/1074/dispatch_reorder/gds/dispatch_reorder.gds"
report = "build/signoff/dispatch_reorder_1074/report.json"
lib  = { slow = "build/1074/dispatch_reorder/views/dispatch_reorder_slow.lib", fast = "build/1074/dispatch_reorder/views/dispatch_reorder_fast.lib", typical = "build/1074/dispatch_reorder/views/dispatch_reorder_typical.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/ledger_top.func.sdc"]
vars = { LEDGER_GRADE = "1074" }

[[mode]]
name = "shift"
sdc  = ["constraints/ledger_top.shift.sdc"]
vars = { LEDGER_GRADE = "1074" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# The compact rate testbench measures latency and rate on both retire credit
# limits, beside the full top testbench that the design's bench runs.
[[extra_bench]]
top      = "ledger_rate_tb"
files    = ["tb/macros/fakeram7_64x256.v", "tb/macros/fakeram7_256x32.v", "tb/macros/fakeregfile_64x64.v",
            "model/ledger_ref_pkg.sv", "tb/ledger_rate_tb.sv"]
plusargs = ["+test=smoke", "+test=smoke +retire_credits=16", "+test=latency", "+test=workload",
            "+test=workload +retire_credits=16", "+test=one_book", "+test=one_book +retire_credits=16"]

# The window holds clock edges 1280 to 3966 of the run, counting every edge
# from the first rising one, as 655 to 2031 ns does at 1.024 ns. The bench
# delays each half period of 465.45 ps as 465 ps, so the edges fall on
# multiples of 0.465 ns.
[power]
workload = "test=workload"
from_ns  = 594.9
to_ns    = 1844.6
