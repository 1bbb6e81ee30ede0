# Every cell of one slice three times slower, as a starved or mis-sized partition would be.
set_timing_derate -late -cell_delay 3.0 [get_cells u_slice1/*]
