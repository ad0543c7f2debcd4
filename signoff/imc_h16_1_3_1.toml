# Release 1.3.1, release 1.3 with the AXI port closed under rst_n, laid out anew
name = "imc_h16_1_3_1"
include = "signoff/imc_h16.limits.toml"
design = "build/imc_h16_1_3_1/src/design.json"
patience = 3

[files]
synth = "build/imc_h16_1_3_1/1_synth.v"
def = "build/imc_h16_1_3_1/6_final.def"
gds = "build/imc_h16_1_3_1/6_final.gds"

# The 1.2 outline, pins and pin order
[frozen]
start = "build/imc_h16/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "chip integration holds release 1.2's abstract, in whose place releases 1.3 and 1.3.1 go"

# Power on the sign-off workload
[[goal]]
figure = "power_mw"
max = 170

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/imc_h16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_h16_shift.sdc"]

# Port drive and load, and the budgets the locked limits leave open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.339084]
output_ns = [0.0, 0.339084]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros with simulation models of the project's own
[[macro]]
name = "fakeram7_256x32"
model = ["build/imc_h16_1_3_1/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/imc_h16_1_3_1/src/tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/imc_h16_1_3_1/src/tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/imc_h16_1_3_1/src/tb/models/fakeregfile_64x64.v"]

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement; the RTL drives scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "outside resets, each through a two-flop synchronizer into its domain, rst_n into clk_pll and aclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi.request", "u_axi.acknowledge", "u_training.u_control.core_ready"]
reason = "four-phase request and acknowledge of the register crossing, and the core-ready level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi.transfer_write", "u_axi.transfer_addr", "u_axi.transfer_wdata"]
reason = "request fields are loaded before the request rises and held until the acknowledge returns, so the clk_half side samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_axi.response_data", "u_axi.response_error"]
reason = "the response is loaded before the acknowledge rises and held until the request falls, so the aclk side samples it only after its synchronized acknowledge"

# Byte offset of a word address
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every transfer is a full 32-bit word, so the byte offset within the word is not decoded"

# Release 1.3.1 views, kept in views/h16_1_3_1 and written again by make h16_1_3_1-views
[[rebuilt]]
committed = "views/h16_1_3_1/imc_h16_1_3_1.lef"
built = "build/imc_h16_1_3_1/views/imc_h16_1_3_1.lef"

[[rebuilt]]
committed = "views/h16_1_3_1/imc_h16_1_3_1_func_SS.lib"
built = "build/imc_h16_1_3_1/views/imc_h16_1_3_1_func_SS.lib"

[[rebuilt]]
committed = "views/h16_1_3_1/imc_h16_1_3_1_func_FF.lib"
built = "build/imc_h16_1_3_1/views/imc_h16_1_3_1_func_FF.lib"

[[rebuilt]]
committed = "views/h16_1_3_1/imc_h16_1_3_1_shift_SS.lib"
built = "build/imc_h16_1_3_1/views/imc_h16_1_3_1_shift_SS.lib"

[[rebuilt]]
committed = "views/h16_1_3_1/imc_h16_1_3_1_shift_FF.lib"
built = "build/imc_h16_1_3_1/views/imc_h16_1_3_1_shift_FF.lib"
