include = "signoff/garfish_bpi.limits.toml"
design = "designs/garfish_bpi.json"

[vars]
tile_views = "build/bpi_tile/views"

[files]
synth = "build/garfish_bpi/synth.v"
def = "build/garfish_bpi/6_final.def"
gds = "build/garfish_bpi/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/garfish_bpi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garfish_bpi_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "bpi_tile"
lef = "$tile_views/bpi_tile.lef"
lib = { slow = "$tile_views/bpi_tile_ss.lib", typical = "$tile_views/bpi_tile_tt.lib", fast = "$tile_views/bpi_tile_ff.lib" }

# Bumps on a 50 um grid over the M9 straps, each a 16 um pad, so a bump
# feeds its strap at its centre and at both ends of the pad
[power]
macro_mw.bpi_tile = 3.4
sources.VDD = [
  ["M9", 14.6, 7], ["M9", 14.6, 15], ["M9", 14.6, 23], ["M9", 64.6, 7], ["M9", 64.6, 15], ["M9", 64.6, 23], ["M9", 114.6, 7], ["M9", 114.6, 15], ["M9", 114.6, 23], ["M9", 164.6, 7], ["M9", 164.6, 15], ["M9", 164.6, 23], ["M9", 214.6, 7], ["M9", 214.6, 15], ["M9", 214.6, 23], ["M9", 264.6, 7], ["M9", 264.6, 15], ["M9", 264.6, 23], ["M9", 314.6, 7], ["M9", 314.6, 15], ["M9", 314.6, 23], ["M9", 364.6, 7], ["M9", 364.6, 15], ["M9", 364.6, 23], ["M9", 414.6, 7], ["M9", 414.6, 15], ["M9", 414.6, 23], ["M9", 464.6, 7], ["M9", 464.6, 15], ["M9", 464.6, 23], ["M9", 514.6, 7], ["M9", 514.6, 15], ["M9", 514.6, 23], ["M9", 564.6, 7], ["M9", 564.6, 15], ["M9", 564.6, 23], ["M9", 614.6, 7], ["M9", 614.6, 15], ["M9", 614.6, 23], ["M9", 664.6, 7], ["M9", 664.6, 15], ["M9", 664.6, 23], ["M9", 714.6, 7], ["M9", 714.6, 15], ["M9", 714.6, 23], ["M9", 764.6, 7], ["M9", 764.6, 15], ["M9", 764.6, 23], ["M9", 814.6, 7], ["M9", 814.6, 15], ["M9", 814.6, 23], ["M9", 864.6, 7], ["M9", 864.6, 15], ["M9", 864.6, 23], ["M9", 914.6, 7], ["M9", 914.6, 15], ["M9", 914.6, 23], ["M9", 964.6, 7], ["M9", 964.6, 15], ["M9", 964.6, 23], ["M9", 1014.6, 7], ["M9", 1014.6, 15], ["M9", 1014.6, 23],
  ["M9", 14.6, 57], ["M9", 14.6, 65], ["M9", 14.6, 73], ["M9", 64.6, 57], ["M9", 64.6, 65], ["M9", 64.6, 73], ["M9", 114.6, 57], ["M9", 114.6, 65], ["M9", 114.6, 73], ["M9", 164.6, 57], ["M9", 164.6, 65], ["M9", 164.6, 73], ["M9", 214.6, 57], ["M9", 214.6, 65], ["M9", 214.6, 73], ["M9", 264.6, 57], ["M9", 264.6, 65], ["M9", 264.6, 73], ["M9", 314.6, 57], ["M9", 314.6, 65], ["M9", 314.6, 73], ["M9", 364.6, 57], ["M9", 364.6, 65], ["M9", 364.6, 73], ["M9", 414.6, 57], ["M9", 414.6, 65], ["M9", 414.6, 73], ["M9", 464.6, 57], ["M9", 464.6, 65], ["M9", 464.6, 73], ["M9", 514.6, 57], ["M9", 514.6, 65], ["M9", 514.6, 73], ["M9", 564.6, 57], ["M9", 564.6, 65], ["M9", 564.6, 73], ["M9", 614.6, 57], ["M9", 614.6, 65], ["M9", 614.6, 73], ["M9", 664.6, 57], ["M9", 664.6, 65], ["M9", 664.6, 73], ["M9", 714.6, 57], ["M9", 714.6, 65], ["M9", 714.6, 73], ["M9", 764.6, 57], ["M9", 764.6, 65], ["M9", 764.6, 73], ["M9", 814.6, 57], ["M9", 814.6, 65], ["M9", 814.6, 73], ["M9", 864.6, 57], ["M9", 864.6, 65], ["M9", 864.6, 73], ["M9", 914.6, 57], ["M9", 914.6, 65], ["M9", 914.6, 73], ["M9", 964.6, 57], ["M9", 964.6, 65], ["M9", 964.6, 73], ["M9", 1014.6, 57], ["M9", 1014.6, 65], ["M9", 1014.6, 73],
  ["M9", 14.6, 107], ["M9", 14.6, 115], ["M9", 14.6, 123], ["M9", 64.6, 107], ["M9", 64.6, 115], ["M9", 64.6, 123], ["M9", 114.6, 107], ["M9", 114.6, 115], ["M9", 114.6, 123], ["M9", 164.6, 107], ["M9", 164.6, 115], ["M9", 164.6, 123], ["M9", 214.6, 107], ["M9", 214.6, 115], ["M9", 214.6, 123], ["M9", 264.6, 107], ["M9", 264.6, 115], ["M9", 264.6, 123], ["M9", 314.6, 107], ["M9", 314.6, 115], ["M9", 314.6, 123], ["M9", 364.6, 107], ["M9", 364.6, 115], ["M9", 364.6, 123], ["M9", 414.6, 107], ["M9", 414.6, 115], ["M9", 414.6, 123], ["M9", 464.6, 107], ["M9", 464.6, 115], ["M9", 464.6, 123], ["M9", 514.6, 107], ["M9", 514.6, 115], ["M9", 514.6, 123], ["M9", 564.6, 107], ["M9", 564.6, 115], ["M9", 564.6, 123], ["M9", 614.6, 107], ["M9", 614.6, 115], ["M9", 614.6, 123], ["M9", 664.6, 107], ["M9", 664.6, 115], ["M9", 664.6, 123], ["M9", 714.6, 107], ["M9", 714.6, 115], ["M9", 714.6, 123], ["M9", 764.6, 107], ["M9", 764.6, 115], ["M9", 764.6, 123], ["M9", 814.6, 107], ["M9", 814.6, 115], ["M9", 814.6, 123], ["M9", 864.6, 107], ["M9", 864.6, 115], ["M9", 864.6, 123], ["M9", 914.6, 107], ["M9", 914.6, 115], ["M9", 914.6, 123], ["M9", 964.6, 107], ["M9", 964.6, 115], ["M9", 964.6, 123], ["M9", 1014.6, 107], ["M9", 1014.6, 115], ["M9", 1014.6, 123]]
sources.VSS = [
  ["M9", 12.0, 7], ["M9", 12.0, 15], ["M9", 12.0, 23], ["M9", 62.0, 7], ["M9", 62.0, 15], ["M9", 62.0, 23], ["M9", 112.0, 7], ["M9", 112.0, 15], ["M9", 112.0, 23], ["M9", 162.0, 7], ["M9", 162.0, 15], ["M9", 162.0, 23], ["M9", 212.0, 7], ["M9", 212.0, 15], ["M9", 212.0, 23], ["M9", 262.0, 7], ["M9", 262.0, 15], ["M9", 262.0, 23], ["M9", 312.0, 7], ["M9", 312.0, 15], ["M9", 312.0, 23], ["M9", 362.0, 7], ["M9", 362.0, 15], ["M9", 362.0, 23], ["M9", 412.0, 7], ["M9", 412.0, 15], ["M9", 412.0, 23], ["M9", 462.0, 7], ["M9", 462.0, 15], ["M9", 462.0, 23], ["M9", 512.0, 7], ["M9", 512.0, 15], ["M9", 512.0, 23], ["M9", 562.0, 7], ["M9", 562.0, 15], ["M9", 562.0, 23], ["M9", 612.0, 7], ["M9", 612.0, 15], ["M9", 612.0, 23], ["M9", 662.0, 7], ["M9", 662.0, 15], ["M9", 662.0, 23], ["M9", 712.0, 7], ["M9", 712.0, 15], ["M9", 712.0, 23], ["M9", 762.0, 7], ["M9", 762.0, 15], ["M9", 762.0, 23], ["M9", 812.0, 7], ["M9", 812.0, 15], ["M9", 812.0, 23], ["M9", 862.0, 7], ["M9", 862.0, 15], ["M9", 862.0, 23], ["M9", 912.0, 7], ["M9", 912.0, 15], ["M9", 912.0, 23], ["M9", 962.0, 7], ["M9", 962.0, 15], ["M9", 962.0, 23], ["M9", 1012.0, 7], ["M9", 1012.0, 15], ["M9", 1012.0, 23],
  ["M9", 12.0, 57], ["M9", 12.0, 65], ["M9", 12.0, 73], ["M9", 62.0, 57], ["M9", 62.0, 65], ["M9", 62.0, 73], ["M9", 112.0, 57], ["M9", 112.0, 65], ["M9", 112.0, 73], ["M9", 162.0, 57], ["M9", 162.0, 65], ["M9", 162.0, 73], ["M9", 212.0, 57], ["M9", 212.0, 65], ["M9", 212.0, 73], ["M9", 262.0, 57], ["M9", 262.0, 65], ["M9", 262.0, 73], ["M9", 312.0, 57], ["M9", 312.0, 65], ["M9", 312.0, 73], ["M9", 362.0, 57], ["M9", 362.0, 65], ["M9", 362.0, 73], ["M9", 412.0, 57], ["M9", 412.0, 65], ["M9", 412.0, 73], ["M9", 462.0, 57], ["M9", 462.0, 65], ["M9", 462.0, 73], ["M9", 512.0, 57], ["M9", 512.0, 65], ["M9", 512.0, 73], ["M9", 562.0, 57], ["M9", 562.0, 65], ["M9", 562.0, 73], ["M9", 612.0, 57], ["M9", 612.0, 65], ["M9", 612.0, 73], ["M9", 662.0, 57], ["M9", 662.0, 65], ["M9", 662.0, 73], ["M9", 712.0, 57], ["M9", 712.0, 65], ["M9", 712.0, 73], ["M9", 762.0, 57], ["M9", 762.0, 65], ["M9", 762.0, 73], ["M9", 812.0, 57], ["M9", 812.0, 65], ["M9", 812.0, 73], ["M9", 862.0, 57], ["M9", 862.0, 65], ["M9", 862.0, 73], ["M9", 912.0, 57], ["M9", 912.0, 65], ["M9", 912.0, 73], ["M9", 962.0, 57], ["M9", 962.0, 65], ["M9", 962.0, 73], ["M9", 1012.0, 57], ["M9", 1012.0, 65], ["M9", 1012.0, 73],
  ["M9", 12.0, 107], ["M9", 12.0, 115], ["M9", 12.0, 123], ["M9", 62.0, 107], ["M9", 62.0, 115], ["M9", 62.0, 123], ["M9", 112.0, 107], ["M9", 112.0, 115], ["M9", 112.0, 123], ["M9", 162.0, 107], ["M9", 162.0, 115], ["M9", 162.0, 123], ["M9", 212.0, 107], ["M9", 212.0, 115], ["M9", 212.0, 123], ["M9", 262.0, 107], ["M9", 262.0, 115], ["M9", 262.0, 123], ["M9", 312.0, 107], ["M9", 312.0, 115], ["M9", 312.0, 123], ["M9", 362.0, 107], ["M9", 362.0, 115], ["M9", 362.0, 123], ["M9", 412.0, 107], ["M9", 412.0, 115], ["M9", 412.0, 123], ["M9", 462.0, 107], ["M9", 462.0, 115], ["M9", 462.0, 123], ["M9", 512.0, 107], ["M9", 512.0, 115], ["M9", 512.0, 123], ["M9", 562.0, 107], ["M9", 562.0, 115], ["M9", 562.0, 123], ["M9", 612.0, 107], ["M9", 612.0, 115], ["M9", 612.0, 123], ["M9", 662.0, 107], ["M9", 662.0, 115], ["M9", 662.0, 123], ["M9", 712.0, 107], ["M9", 712.0, 115], ["M9", 712.0, 123], ["M9", 762.0, 107], ["M9", 762.0, 115], ["M9", 762.0, 123], ["M9", 812.0, 107], ["M9", 812.0, 115], ["M9", 812.0, 123], ["M9", 862.0, 107], ["M9", 862.0, 115], ["M9", 862.0, 123], ["M9", 912.0, 107], ["M9", 912.0, 115], ["M9", 912.0, 123], ["M9", 962.0, 107], ["M9", 962.0, 115], ["M9", 962.0, 123], ["M9", 1012.0, 107], ["M9", 1012.0, 115], ["M9", 1012.0, 123]]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
reason = "outside pins, each synchronized in its own domain for assertion and release"

# APB registers into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable", "u_apb_regs.tile_disable"]
reason = "ENABLE and TILE_DISABLE cross bit by bit; a mix of old and new bits only delays a dispatch"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snapshot_request"]
reason = "counter read request, held until acknowledged"

# Core domain into the APB registers
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.acknowledge"]
reason = "counter read acknowledge, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset"]
reason = "core reset state for INFO and for ending a counter read"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "holding register, loaded before the acknowledge rises and held until the request falls"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the APB block is wider than 16 bits (one per tile), so the upper write data bits are never read"

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces flops with scan flops and stitches chains 8 to 10 and the tiles' chains"

# Ports that the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "p*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# The tester holds every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
