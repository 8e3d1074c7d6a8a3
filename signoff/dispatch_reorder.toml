include = "signoff/dispatch_reorder.limits.toml"
design  = "designs/dispatch_reorder.json"

[files]
synth = "build/dispatch_reorder/synth/dispatch_reorder.v"
def   = "build/dispatch_reorder/final/dispatch_reorder.def"
gds   = "build/dispatch_reorder/final/dispatch_reorder.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/dispatch_reorder.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dispatch_reorder.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the partition, split from the top's paths (specification, section 10.2)

[[timing.port]]
name      = ["dec*"]
modes     = ["func"]
input_ns  = [0.0, 0.665]
output_ns = [0.0, 0.665]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ret*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fwd*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.512]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["rtn*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.512]
output_ns = [0.0, 0.512]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
