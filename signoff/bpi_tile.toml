include = "signoff/bpi_tile.limits.toml"
design = "designs/bpi_tile.json"

[files]
synth = "build/bpi_tile/synth.v"
def = "build/bpi_tile/6_final.def"
gds = "build/bpi_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpi_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpi_tile_shift.sdc"]

# Budgets at the tile's edge, from the spine and collector registers in the
# channels (the specification's tile ports). The test ports only shift.
[[timing.port]]
name = "scan_*"
input_ns = [0.02, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
input_ns = [0.02, 0.15]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The top's testbench drives the tile where it stands, SRAMs included
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces flops with scan flops and stitches the four chains"
