# Release 1.5: the lane with its metal-only change (make metal-eco)
include = "signoff/book_lane.limits.toml"
design  = "build/book_lane/metal_eco/$case/designs/book_lane.json"

# Case of the change, under build/book_lane/metal_eco/
[vars]
case = "dropped"

[files]
synth = "build/book_lane/metal_eco/$case/synth/book_lane.v"
def   = "build/book_lane/metal_eco/$case/final/book_lane.def"
gds   = "build/book_lane/metal_eco/$case/gds/book_lane.gds"

# The change may only rewire spares and route metal. Every cell of the
# release, spares and fill included, keeps its master and place, so no
# spare is excepted.
[frozen]
start  = "build/book_lane/metal_eco/$case/start/book_lane.def"
keep   = ["base_layers", "pins", "outline"]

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

# Targets of release 1.5 beyond the specification's limits: 10 ps of setup
# at SS and of hold at FF in both modes, the lane's skew of release 1.0
# (specification, section 17.5), and no cell added, removed, moved or
# resized.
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

[[goal]]
figure = "clock_skew_ns"
max = 0.0279

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[power]
workload = "test=full_rate"
from_ns  = 131
to_ns    = 2948
