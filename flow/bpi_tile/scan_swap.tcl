# Scan flops

source flow/common/scan.tcl

swap_scan_flops scan_en $env(SCAN_SKIP)
