# Scan chains

source flow/common/scan.tcl

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
  lappend scan_ins "scan_in\[$chain\]"
  lappend scan_outs "scan_out\[$chain\]"
}

stitch_scan_chains $flops $scan_ins $scan_outs $env(PORT_BUFFER) 2.16 $env(RESULTS_DIR)/scan_chains.txt
