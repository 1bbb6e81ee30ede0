set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# In shift, scan_en is high: every scan flop takes its scan input and every
# clock gate is open. scan_en is not held by case analysis here, because the
# timer passes no clock through ICGx1_ASAP7_75t_R once its SE or ENA pin is a
# constant 1, and every register behind a gate would then have no clock
# arrival and no timed path. Left free, scan_en lets the clock through the
# gates, and both inputs of each scan flop are timed at the shift period: the
# scan path, which is the shift path, and the functional one, which shift
# does not use and which meets the functional mode's tighter checks anyway.
# The gates' own enable checks and the scan_en paths to every SE pin are
# timed too.

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The hash banks have a typical view only, so their delays are derated by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE CLOCK PORTS
# Each side of a port starts with 45% of the shift period (4500 ps), as in functional mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset
set_input_delay {*}$core -max 4500 [get_ports core_reset]
set_input_delay {*}$core -min 0 [get_ports core_reset]

# descriptors
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 4500 $desc_inputs
set_input_delay {*}$core -min 0 $desc_inputs
set_output_delay {*}$core -max 4500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# jobs, credits and drain
set job_outputs [get_ports {job_valid[*] job_kind job_data[*]}]
set_output_delay {*}$core -max 4500 $job_outputs
set_output_delay {*}$core -min 0 $job_outputs
set_input_delay {*}$core -max 4500 [get_ports {job_credit[*] drain_done[*]}]
set_input_delay {*}$core -min 0 [get_ports {job_credit[*] drain_done[*]}]

# table access
set table_inputs [get_ports {tbl_req_valid tbl_req_write tbl_req_target[*] tbl_req_addr[*] tbl_req_wdata[*] tbl_req_parity_invert}]
set_input_delay {*}$core -max 4500 $table_inputs
set_input_delay {*}$core -min 0 $table_inputs
set_output_delay {*}$core -max 4500 [get_ports {tbl_rsp_valid tbl_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tbl_rsp_valid tbl_rsp_data[*]}]

# scan
set_input_delay {*}$core -max 4500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4500 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
