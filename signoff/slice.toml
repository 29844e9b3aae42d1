include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/1_synth.v"
def = "build/slice/3_3_place_detail.def"

[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

# descriptor and result ports
[[timing.port]]
name = ["desc_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# inner edge: update port, controls and scan
[[timing.port]]
name = ["rst_n", "lookup_en", "default_action", "upd_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# lookup clock
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
