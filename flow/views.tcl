# Abstract and timing view of a hardened level, one corner a session

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(VIEW_LEFS)] {
  read_lef $lef
}
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $env(VIEW_DEF)

# Once the level has its clock tree, the model carries the tree's insertion
# delay, and its port budgets count from its registers' mean arrival.
set clock_tree $env(VIEW_CLOCK_TREE)
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $env(VIEW_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# A routed level is modelled on the parasitics that sign-off times, read
# from the SPEF, since an extraction in this session reaches the timer only
# through a SPEF, and without one the model saw no wire at all.
source $env(PLATFORM_DIR)/setRC.tcl
if {$env(VIEW_PARASITICS) eq "extracted"} {
  read_spef $env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Model writer's settings
if {[info exists env(VIEW_HOOK)] && $env(VIEW_HOOK) ne ""} {
  source $env(VIEW_HOOK)
}

set design $env(VIEW_DESIGN)
set corner $env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $env(VIEWS_DIR)/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEWS_DIR)/$design.lef
}
