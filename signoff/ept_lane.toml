include = "signoff/ept_lane.limits.toml"
design = "designs/ept_lane.json"

[files]
synth = "build/ept_lane/synth.v"
def = "build/ept_lane/final.def"
gds = "build/ept_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ept_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ept_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# the lane's pin budgets: the top's logic takes 45% of the period ahead of an input, 25% behind an output
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after global placement; the RTL ties scan_out low"

# inputs that the lane's logic does not need
[[allow]]
what = "unread_input"
names = ["st_rsp_valid", "stg_addr[6]", "stg_addr[7]"]
reason = "an answer comes a fixed six cycles after its request, so the lane knows when it is due and reads only st_rsp_retry; staging words lie at addresses 192 to 255, so stg_addr[7:6] is always 3 (an RTL assertion checks it) and the lane rebuilds it"
