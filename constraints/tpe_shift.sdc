# Bacolod-TPE scan shift mode

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable and test mode high, so that every chain shifts, every clock gate is open and
# both resets come straight from their ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive, because the tester keeps them released while the chains shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate every cell and net by 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains 0 to 6 on clk and chain 7 on pclk. The tester and the chip's scan routing take
# 2000 ps of the 5000 ps shift cycle on each side, so the block keeps 60% for its first and last stage.
set_input_delay {*}$core -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# The case analysis above holds scan enable and test mode constant, so these delays time no path
# in this mode. They keep every input port under a delay.
set_input_delay {*}$core -max 2000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Lookup request and response, west edge, with their functional budgets
set_input_delay {*}$core -max 500 [get_ports {lookup_req_valid lookup_req_data[*] lookup_rsp_ready}]
set_input_delay {*}$core -min 0 [get_ports {lookup_req_valid lookup_req_data[*] lookup_rsp_ready}]
set_output_delay {*}$core -max 560 [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*]}]

# Prefetch request and completion, east edge
set_input_delay {*}$core -max 625 [get_ports {prefetch_req_ready completion_valid completion_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {prefetch_req_ready completion_valid completion_data[*]}]
set_output_delay {*}$core -max 680 [get_ports {prefetch_req_valid prefetch_req_data[*] completion_ready}]
set_output_delay {*}$core -min 0 [get_ports {prefetch_req_valid prefetch_req_data[*] completion_ready}]

# Invalidation and its completion, east edge
set_input_delay {*}$core -max 625 [get_ports {inval_req_valid inval_req_data[*] inval_cpl_ready}]
set_input_delay {*}$core -min 0 [get_ports {inval_req_valid inval_req_data[*] inval_cpl_ready}]
set_output_delay {*}$core -max 560 [get_ports {inval_req_ready inval_cpl_valid inval_cpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {inval_req_ready inval_cpl_valid inval_cpl_data[*]}]

# APB gets 1000 ps each way. The case analysis above holds presetn high, so the path from presetn
# to apb_pready is not timed in this mode.
set_input_delay {*}$apb -max 1000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 1000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Bound the crossings between clk and pclk, which the tester may run apart, to one core period
# as in functional mode, and drop their hold checks
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
