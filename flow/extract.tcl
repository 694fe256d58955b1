# Extraction of a routed level for sign-off timing and hand-off

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, and the extractor reads
# only the database's, so each cut takes the platform's value (kohm there).
set rc [open $env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
