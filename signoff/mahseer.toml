include = "signoff/mahseer.limits.toml"
design = "design.json"

[files]
synth = "build/mahseer/1_synth.v"
def = "build/mahseer/3_3_place_detail.def"

[[mode]]
name = "func"
sdc = ["constraints/mahseer/func.sdc"]

[[mode]]
name = "sw_off"
sdc = ["constraints/mahseer/sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mahseer/shift.sdc"]

# clock, reset, power and test pins in the functional modes
[[timing.port]]
name = ["clk", "bus_clk", "pclk", "rst_n", "bus_rst_n", "presetn", "pwr_sw_*", "scan_*", "test_mode"]
modes = ["func", "sw_off"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "bus_rst_n", "presetn"]
modes = ["func", "sw_off"]
reason = "asserted at once and released by a mahseer_rst_sync on the clock of each domain, and rst_n by a second one on pclk for the bridge"

[[crossing]]
scheme = "other"
from = ["rst_n", "bus_rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes each reset pin around its synchronizer, so that the tester drives every reset"

# power good
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "status of the board regulator, two-stage mahseer_sync on clk in the registers"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase handshake of the APB bridge, a two-stage mahseer_sync each way"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "held in pclk registers while the request is high, and loaded on clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata", "u_apb.response_slverr"]
reason = "held in clk registers while the acknowledge is high, and loaded on pclk only after the synchronized acknowledge rises"

# scan
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "sw_off"]
reason = "scan data, which the slices' chains take only while scan_en is 1; shift mode times it against the tester's budget"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester changes scan_en between shift and capture while the clocks are stopped"

# The hardened slice, by its placed abstract until it is routed
[[macro]]
name = "mahseer_slice"
lef = "build/slice/mahseer_slice.lef"
lib = { slow = "build/slice/mahseer_slice_ss.lib", typical = "build/slice/mahseer_slice_tt.lib", fast = "build/slice/mahseer_slice_ff.lib" }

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
