# Libraries, design and constraints

source flow/common/checks.tcl

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}

if {[info exists env(DB)]} {
  read_db $env(DB)
} else {
  read_lef $env(TECH_LEF)
  foreach lef $env(SC_LEF) {
    read_lef $lef
  }
  read_verilog $env(NETLIST)
  link_design bpi_tile
}

read_constraints $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)
