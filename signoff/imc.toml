include = "signoff/imc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/imc/1_synth.v"
def = "build/imc/6_final.def"
gds = "build/imc/6_final.gds"

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/imc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_shift.sdc"]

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
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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
reason = "outside resets, each through a two-flop synchronizer into its domain"
