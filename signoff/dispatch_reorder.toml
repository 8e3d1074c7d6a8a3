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
