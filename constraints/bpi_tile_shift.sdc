# bpi_tile, scan shift mode (ps, fF)

# core clock, slowed for the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds the scan enable and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# spine and collector side, as in functional mode
set spine_inputs [get_ports {tile_rst_n wake load operands[*] tag[*] result_take}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs

set collector_outputs [get_ports {idle result_valid result_tag[*] result_hit result_t[*] result_u[*] result_v[*]}]
set_output_delay {*}$outside -max 750 $collector_outputs
set_output_delay {*}$outside -min 0 $collector_outputs

# chain ends, which meet the neighbouring tile's chains at the top
set_input_delay {*}$outside -max 150 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]

set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
