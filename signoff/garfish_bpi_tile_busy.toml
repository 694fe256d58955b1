# Release 1.2: the TILE_BUSY ECO on the routed top of release 1.1, judged
# against the same limits. The crossings repeat the top's, with the new
# holding flops among them.
include = ["signoff/garfish_bpi.limits.toml", "signoff/garfish_bpi.bumps.toml"]
design = "designs/garfish_bpi_tile_busy.json"

[vars]
tile_views = "build/bpi_tile/views"

[files]
synth = "build/garfish_bpi_tile_busy/synth.v"
def = "build/garfish_bpi_tile_busy/6_final.def"
gds = "build/garfish_bpi_tile_busy/6_final.gds"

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
gds = "build/bpi_tile/6_final.gds"
lef = "$tile_views/bpi_tile.lef"
lib = { slow = "$tile_views/bpi_tile_ss.lib", typical = "$tile_views/bpi_tile_tt.lib", fast = "$tile_views/bpi_tile_ff.lib" }

# The ECO starts from the routed top of 1.1 as make rebuilds it. Pins,
# their order, the outline and every placed cell stay. The logic and the
# netlist change (new registers, gates and repeaters), the clock tree gains
# 16 sinks on the copy's gated clock, and the base layers change because
# the block has no spare cells, so the new cells stand in free sites.
[frozen]
start = "build/garfish_bpi/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "logic, netlist: TILE_BUSY adds 16 holding flops, their hold gates, the busy gates and the APB decode; clock_tree: the 16 flops are new sinks of the copy's gated clock; base_layers: no spare cells, so the new cells take free sites"

# Change counted before the run (eco/tile_busy/eco.tcl writes its plan):
# 180 cells and 268 nets. Cells get a fifth more for repair buffers. The
# router also moves neighbours of the changed nets when it clears its own
# violations, so rerouted nets may reach four times the changed ones.
[[goal]]
figure = "cells_added"
max = 216

[[goal]]
figure = "nets_rerouted"
max = 1072

[[goal]]
figure = "cells_moved"
max = 0

# Feed points at the bumps in signoff/garfish_bpi.bumps.toml. Each tile
# counts with the power of its own sign-off run.
[power]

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
reason = "holding register, counters and tile busy bits (snapshot[79:64], new in 1.2), loaded before the acknowledge rises and held until the request falls"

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
