# dispatch_reorder_1074: the 1,074.21875 MHz grade, built in build/1074 (make GRADE=1074)
include = "signoff/dispatch_reorder_1074.limits.toml"
design  = "designs/dispatch_reorder_1074.json"

[files]
synth = "build/1074/dispatch_reorder/synth/dispatch_reorder.v"
def   = "build/1074/dispatch_reorder/final/dispatch_reorder.def"
gds   = "build/1074/dispatch_reorder/gds/dispatch_reorder.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/dispatch_reorder.func.sdc"]
vars = { LEDGER_GRADE = "1074" }

[[mode]]
name = "shift"
sdc  = ["constraints/dispatch_reorder.shift.sdc"]
vars = { LEDGER_GRADE = "1074" }

[[allow]]
what   = "unread_input"
names  = [
  "dec0_event[0]", "dec0_event[1]", "dec0_event[2]", "dec0_event[3]", "dec0_event[4]", "dec0_event[5]",
  "dec0_event[6]", "dec0_event[7]", "dec0_event[8]", "dec0_event[9]", "dec0_event[10]", "dec0_event[11]",
  "dec0_event[12]", "dec0_event[13]", "dec0_event[14]", "dec0_event[15]", "dec0_event[16]", "dec0_event[17]",
  "dec0_event[18]", "dec0_event[19]", "dec0_event[20]", "dec0_event[21]", "dec0_event[22]", "dec0_event[23]",
  "dec0_event[24]", "dec0_event[25]", "dec0_event[26]", "dec0_event[27]", "dec0_event[28]", "dec0_event[29]",
  "dec0_event[30]", "dec0_event[31]", "dec0_event[32]", "dec0_event[33]", "dec0_event[34]", "dec0_event[35]",
  "dec0_event[36]", "dec0_event[37]", "dec0_event[38]", "dec0_event[39]", "dec0_event[40]", "dec0_event[41]",
  "dec0_event[42]", "dec0_event[43]", "dec1_event[0]", "dec1_event[1]", "dec1_event[2]", "dec1_event[3]",
  "dec1_event[4]", "dec1_event[5]", "dec1_event[6]", "dec1_event[7]", "dec1_event[8]", "dec1_event[9]",
  "dec1_event[10]", "dec1_event[11]", "dec1_event[12]", "dec1_event[13]", "dec1_event[14]", "dec1_event[15]",
  "dec1_event[16]", "dec1_event[17]", "dec1_event[18]", "dec1_event[19]", "dec1_event[20]", "dec1_event[21]",
  "dec1_event[22]", "dec1_event[23]", "dec1_event[24]", "dec1_event[25]", "dec1_event[26]", "dec1_event[27]",
  "dec1_event[28]", "dec1_event[29]", "dec1_event[30]", "dec1_event[31]", "dec1_event[32]", "dec1_event[33]",
  "dec1_event[34]", "dec1_event[35]", "dec1_event[36]", "dec1_event[37]", "dec1_event[38]", "dec1_event[39]",
  "dec1_event[40]", "dec1_event[41]", "dec1_event[42]", "dec1_event[43]"
]
reason = "the timestamp field (event bits 43:0) is not used past the entry register, so synthesis keeps no register for it"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the partition, split from the top's paths (specification, section 10.2)

[[timing.port]]
name      = ["dec*"]
modes     = ["func"]
input_ns  = [0.008, 0.6051]
output_ns = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ret*"]
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fwd*"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.585]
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
input_ns  = [0.0, 0.4655]
output_ns = [0.0, 0.4655]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["dec*"]
modes     = ["shift"]
input_ns  = [0.008, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# The window holds clock edges 1936 to 2406 of the run, counting every edge
# from the first rising one, as 991 to 1232 ns does at 1.024 ns. The bench
# delays each half period of 465.45 ps as 465 ps, so the edges fall on
# multiples of 0.465 ns.
[power]
workload = "test=retire"
from_ns  = 900.0
to_ns    = 1118.9
