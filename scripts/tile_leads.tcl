# Tile clock leads of a routed top against the tile's timing model

source flow/common/checks.tcl
source flow/garfish_bpi/tile_leads.tcl

define_corners ss ff
foreach lib $env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
foreach corner {ss ff} {
  read_liberty -corner $corner $env(RAM_LIB)
}
read_liberty -corner ss $env(TILE_LIB)
read_liberty -corner ff $env(TILE_FAST_LIB)
read_db $env(LEADS_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $env(LEADS_SPEF)
}

write_tile_leads $env(LEADS_REPORT) [dict create ss $env(TILE_LIB) ff $env(TILE_FAST_LIB)]
