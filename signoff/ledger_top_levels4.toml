# ledger_top_levels4: the four-level derivative, built in build/levels4 (make LEVELS=4)
include = "signoff/ledger_top_levels4.limits.toml"
design  = "designs/ledger_top_levels4.json"

[files]
synth = "build/levels4/ledger_top/synth/ledger_top.v"
def   = "build/levels4/ledger_top/final/ledger_top.def"
gds   = "build/levels4/ledger_top/final/ledger_top.gds"

[[macro]]
name = "book_lane"
lef  = "build/levels4/book_lane/views/book_lane.lef"
gds  = "build/levels4/book_lane/gds/book_lane.gds"
report = "build/signoff/book_lane_levels4/report.json"
lib  = { slow = "build/levels4/book_lane/views/book_lane_slow.lib", fast = "build/levels4/book_lane/views/book_lane_fast.lib", typical = "build/levels4/book_lane/views/book_lane_typical.lib" }

[[macro]]
name = "dispatch_reorder"
lef  = "build/levels4/dispatch_reorder/views/dispatch_reorder.lef"
gds  = "build/levels4/dispatch_reorder/gds/dispatch_reorder.gds"
report = "build/signoff/dispatch_reorder_levels4/report.json"
lib  = { slow = "build/levels4/dispatch_reorder/views/dispatch_reorder_slow.lib", fast = "build/levels4/dispatch_reorder/views/dispatch_reorder_fast.lib", typical = "build/levels4/dispatch_reorder/views/dispatch_reorder_typical.lib" }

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
vars = { LEDGER_GRADE = "976" }

[[mode]]
name = "shift"
sdc  = ["constraints/ledger_top.shift.sdc"]
vars = { LEDGER_GRADE = "976" }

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

# The run offers its requests in the same cycles at four levels as at three,
# and the clock is the released grade's, so the window is the released
# design's and holds the same clock edges.
[power]
workload = "test=workload"
from_ns  = 655
to_ns    = 2031
