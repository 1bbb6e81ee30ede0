# The clock cells and wires of one slice 40% slower, which delays its registers against the rest of the strip.
set_timing_derate -late -clock -cell_delay 1.40 [get_cells u_slice3/*]
set_timing_derate -late -clock -net_delay 1.40 [get_nets u_slice3/*]
