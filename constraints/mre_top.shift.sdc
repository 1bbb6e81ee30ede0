set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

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
# This applies when the levels are timed flat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set copy_outputs [get_ports {copy*_valid copy*_port[*] copy*_header[*] copy*_tagged copy*_handle[*] copy*_last copy*_error}]
set_load 10 $copy_outputs

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset
# core_rst_n sets the core reset synchronisers on core_clk and on fab_clk at once, and each releases through its two stages.
# Its paths keep the functional bound of one core period, since the layout is the same.
set_max_delay 840 -ignore_clock_latency -from [get_ports core_rst_n]
# No removal check on core_rst_n, because its release is asynchronous to both clocks and resolved by the synchronisers.
set_false_path -hold -from [get_ports core_rst_n]

# descriptors
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 3000 $desc_inputs
set_input_delay {*}$core -min 0 $desc_inputs
set_output_delay {*}$core -max 3000 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# copy buses
set_output_delay {*}$core -max 3000 $copy_outputs
set_output_delay {*}$core -min 0 $copy_outputs
set_input_delay {*}$core -max 3000 [get_ports copy*_ready]
set_input_delay {*}$core -min 0 [get_ports copy*_ready]

# scan chains 0 to 23
set core_scan_inputs [get_ports {scan_en scan_in[0:23]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 [get_ports scan_out[0:23]]
set_output_delay {*}$core -min 0 [get_ports scan_out[0:23]]

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival fab_clk]

# reset
# fab_rst_n sets the fabric reset synchroniser at once and is released through its two stages.
# Its paths keep the functional bound of one fabric period, since the layout is the same.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
# No removal check on fab_rst_n, because its release is asynchronous to fab_clk and resolved by the synchroniser.
set_false_path -hold -from [get_ports fab_rst_n]

# AHB
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 3000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain 24
set_input_delay {*}$fabric -max 3000 [get_ports scan_in[24]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[24]]
set_output_delay {*}$fabric -max 3000 [get_ports scan_out[24]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[24]]

# CLOCK CROSSINGS
# The two shift clocks come from separate ports with no fixed phase, and no chain crosses between them.
# The hub's crossings keep the functional bound of one core period, since the layout is the same.
set_max_delay 840 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold check from fab_clk to core_clk, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The acknowledge, read data and status return to the fabric side under the same bound.
set_max_delay 840 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold check from core_clk to fab_clk, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# scan_en comes in on core_clk's side and also switches the fabric flops and clock gates to
# their scan inputs. The tester holds it steady for a whole shift period on each side of a change,
# so its paths into the fabric domain are bounded by one shift period, not the hub's core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fab_clk]
