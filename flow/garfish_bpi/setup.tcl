# Libraries, design and constraints of the top

source flow/common/checks.tcl

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $env(RAM_LIB)
read_liberty $env(TILE_LIB)

if {[info exists env(DB)]} {
  read_db $env(DB)
} else {
  read_lef $env(TECH_LEF)
  foreach lef $env(SC_LEF) {
    read_lef $lef
  }
  read_lef $env(RAM_LEF)
  read_lef $env(TILE_LEF)
  read_verilog $env(NETLIST)
  link_design garfish_bpi
}

read_constraints $env(SDC_FILE)
# Scan enable and test mode are left free here, so that repair gives them a
# buffer tree. Sign-off holds them by case analysis in each of its modes.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)
