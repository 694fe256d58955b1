# Synthesis script for both levels

set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

set_thread_count $env(SYNTH_THREADS)

# libraries, the first one sets ps and fF
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Threshold mix and wire
# SLVT cells count as this share larger than their LVT twins, which keeps
# them to the late paths; the layout reports the share that results. The
# wire price trades area for wire where many cells read one word, as the
# tile's read network does, since the tile routes on M2 to M5 alone.
set_layout_estimate -figures [list leak_price $env(SYNTH_SLVT_PRICE) wire_price $env(SYNTH_WIRE_PRICE)]

# registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
}

# Logic is optimised across module borders, but each cell keeps the path
# of its module in its name, so that the layout can find a unit's cells.
set_keep_hierarchy -all -across

read_rtl -top $top -ignore_assertions $env(SYNTH_FILES)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat -paths $netlist
