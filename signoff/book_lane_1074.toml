# book_lane_1074: the 1,074.21875 MHz grade, built in build/1074 (make GRADE=1074)
include = "signoff/book_lane_1074.limits.toml"
design  = "designs/book_lane_1074.json"

[files]
synth = "build/1074/book_lane/synth/book_lane.v"
def   = "build/1074/book_lane/final/book_lane.def"
gds   = "build/1074/book_lane/gds/book_lane.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc  = ["constraints/book_lane.func.sdc"]
vars = { LEDGER_GRADE = "1074" }

[[mode]]
name = "shift"
sdc  = ["constraints/book_lane.shift.sdc"]
vars = { LEDGER_GRADE = "1074" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the partition, split from the top's paths (specification, section 10.2)

[[timing.port]]
name      = ["req*"]
modes     = ["func"]
input_ns  = [0.0, 0.635]
output_ns = [0.0, 0.4655]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["rsp*"]
modes     = ["func"]
input_ns  = [0.020, 0.600]
output_ns = [0.0, 0.767]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4655]
output_ns = [0.0, 0.4655]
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

# The window holds clock edges 256 to 5757 of the run, counting every edge
# from the first rising one, as 131 to 2948 ns does at 1.024 ns. The bench
# delays each half period of 465.45 ps as 465 ps, so the edges fall on
# multiples of 0.465 ns.
[power]
workload = "test=full_rate"
from_ns  = 119.0
to_ns    = 2677.4
