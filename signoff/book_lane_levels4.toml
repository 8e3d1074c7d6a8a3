# book_lane_levels4: the four-level derivative, built in build/levels4 (make LEVELS=4)
include = "signoff/book_lane_levels4.limits.toml"
design  = "designs/book_lane_levels4.json"

[files]
synth = "build/levels4/book_lane/synth/book_lane.v"
def   = "build/levels4/book_lane/final/book_lane.def"
gds   = "build/levels4/book_lane/gds/book_lane.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc  = ["constraints/book_lane.func.sdc"]
vars = { LEDGER_GRADE = "976" }

[[mode]]
name = "shift"
sdc  = ["constraints/book_lane.shift.sdc"]
vars = { LEDGER_GRADE = "976" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the partition, split from the top's paths (specification, section 10.2)

[[timing.port]]
name      = ["req*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.512]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["rsp*"]
modes     = ["func"]
input_ns  = [0.020, 0.754]
output_ns = [0.0, 0.844]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.512]
output_ns = [0.0, 0.512]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# The grants come from the top's return station registers in both modes
[[timing.port]]
name      = ["rsp*_grant"]
modes     = ["shift"]
input_ns  = [0.020, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# The run offers its requests in the same cycles at four levels as at three,
# and the clock is the released grade's, so the window is the released
# design's and holds the same clock edges.
[power]
workload = "test=full_rate"
from_ns  = 131
to_ns    = 2948
