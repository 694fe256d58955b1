# Garfish-BPI top, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls
# The tester holds scan enable and test mode high while chains shift, which
# selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical Liberty view only, so it gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# core_clk: scan chains 0 to 9
set core [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# core_clk: traversal unit and L1, held by the tester
set core_inputs [get_ports {job_valid job_ray[*] job_tag[*] job_slot[*] res_ready fill_valid fill_slot[*] fill_beat[*] fill_data[*]}]
set core_outputs [get_ports {job_ready res_valid res_tag[*] res_hit res_t[*] res_u[*] res_v[*] fill_ready}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# pclk: scan chain 10
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[10]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[10]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[10]}]

# pclk: APB, held by the tester
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Asynchronous resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# Both resets enter through two-flop synchronizers, so only their delay to
# the first stage is bounded, to one core cycle, and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# An asynchronous pin has no hold requirement, since the synchronizer takes
# any arrival.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Crossings from pclk to core_clk
# Shift keeps the bound of normal operation on the crossings, because the
# tester may run the two clocks from separate sources.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Hold between unrelated clocks is not checked, since the synchronizers take
# any arrival.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Crossings from core_clk to pclk
# Same bound as in normal operation. No chain crosses between the domains.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Hold between unrelated clocks is not checked, since the acknowledge and
# reset synchronizers take any arrival and the snapshot holds while it is read.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
