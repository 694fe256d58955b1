# bpi_tile, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# spine and collector side
# The spine reaches a tile over up to four tiles and channels from its
# register, and the collector's slot logic lies between the tile and its
# register, so the outside keeps most of the period.
set spine_inputs [get_ports {tile_rst_n wake load operands[*] tag[*] result_take}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs

set collector_outputs [get_ports {idle result_valid result_tag[*] result_hit result_t[*] result_u[*] result_v[*]}]
set_output_delay {*}$outside -max 750 $collector_outputs
set_output_delay {*}$outside -min 0 $collector_outputs

# test ports, timed like the spine in this mode too
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 150 $test_inputs
set_input_delay {*}$outside -min 20 $test_inputs

set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
