include = "signoff/book_lane.limits.toml"
design  = "designs/book_lane.json"

[files]
synth = "build/book_lane/synth/book_lane.v"
def   = "build/book_lane/final/book_lane.def"
gds   = "build/book_lane/final/book_lane.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc  = ["constraints/book_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/book_lane.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
