# The first scan flop in the slice's netlist has its scan enable tied low,
# so it captures its data input in shift.
0,/\.SE([^)]*)/s//.SE(1'b0)/
