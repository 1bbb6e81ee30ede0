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

# The SRAM macros have a typical view only, so their delays are derated by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x*]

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

# jobs
set job_inputs [get_ports {job_valid job_kind job_data[*]}]
set_input_delay {*}$core -max 4500 $job_inputs
set_input_delay {*}$core -min 0 $job_inputs
set_output_delay {*}$core -max 4500 [get_ports {job_credit drain_done}]
set_output_delay {*}$core -min 0 [get_ports {job_credit drain_done}]

# table read-back
set_output_delay {*}$core -max 4500 [get_ports {tbl_rsp_valid tbl_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tbl_rsp_valid tbl_rsp_data[*]}]

# copy bus
set copy_outputs [get_ports {copy_valid copy_port[*] copy_fields[*] copy_tagged copy_handle[*] copy_last copy_error}]
set_output_delay {*}$core -max 4500 $copy_outputs
set_output_delay {*}$core -min 0 $copy_outputs
set_input_delay {*}$core -max 4500 [get_ports copy_ready]
set_input_delay {*}$core -min 0 [get_ports copy_ready]

# scan
set_input_delay {*}$core -max 4500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4500 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
