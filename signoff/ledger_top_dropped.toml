# Release 1.5: the top with the lane's metal-only change in all four lane
# instances (make metal-eco-top)
include = "signoff/ledger_top.limits.toml"
design  = "build/book_lane/metal_eco/$case/designs/ledger_top.json"

# Case of the lane's change, and the build folder that holds the released
# top and DR: build/ itself after make signoff, or a release's copy
# (-D release=FOLDER)
[vars]
case    = "dropped"
release = "build"

[files]
synth = "$release/ledger_top/synth/ledger_top.v"
def   = "build/ledger_top/metal_eco/$case/final/ledger_top.def"
gds   = "build/ledger_top/metal_eco/$case/final/ledger_top.gds"

# The top's own layout is the release's: every cell, connection, wire and
# via, the clock tree, ports and pins. Only the lane's layout inside the
# GDS changes. The final DEF is a copy of the released sign-off DEF, so the
# start is the DEF that the flow wrote of the same released database, since
# sign-off refuses a start that is byte for byte the final layout.
[frozen]
start  = "$release/ledger_top/flow/results/asap7/ledger_top/eco/6_final.def"
keep   = ["netlist", "clock_tree", "placement", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# The changed lane's views, and its own sign-off run, which must have passed
[[macro]]
name   = "book_lane"
lef    = "build/book_lane/metal_eco/$case/views/book_lane.lef"
gds    = "build/book_lane/metal_eco/$case/gds/book_lane.gds"
lib    = { slow = "build/book_lane/metal_eco/$case/views/book_lane_slow.lib", fast = "build/book_lane/metal_eco/$case/views/book_lane_fast.lib", typical = "build/book_lane/metal_eco/$case/views/book_lane_typical.lib" }
report = "build/signoff/book_lane_dropped/report.json"

[[macro]]
name   = "dispatch_reorder"
lef    = "$release/dispatch_reorder/views/dispatch_reorder.lef"
gds    = "$release/dispatch_reorder/gds/dispatch_reorder.gds"
lib    = { slow = "$release/dispatch_reorder/views/dispatch_reorder_slow.lib", fast = "$release/dispatch_reorder/views/dispatch_reorder_fast.lib", typical = "$release/dispatch_reorder/views/dispatch_reorder_typical.lib" }
report = "$release/signoff/dispatch_reorder/report.json"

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
files    = ["build/book_lane/metal_eco/$case/source/tb/macros/fakeram7_64x256.v",
            "build/book_lane/metal_eco/$case/source/tb/macros/fakeram7_256x32.v",
            "build/book_lane/metal_eco/$case/source/tb/macros/fakeregfile_64x64.v",
            "build/book_lane/metal_eco/$case/source/model/ledger_ref_pkg.sv",
            "build/book_lane/metal_eco/$case/source/tb/ledger_rate_tb.sv"]
plusargs = ["+test=smoke", "+test=smoke +retire_credits=16", "+test=latency", "+test=workload",
            "+test=workload +retire_credits=16", "+test=one_book", "+test=one_book +retire_credits=16"]

# Targets of release 1.5 beyond the specification's limits: 10 ps of setup
# at SS and of hold at FF in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[power]
workload = "test=workload"
from_ns  = 655
to_ns    = 2031
