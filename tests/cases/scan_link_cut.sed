# The first scan flop in the slice's netlist loses its scan input, which
# cuts its chain in two.
0,/\.SI([^)]*)/s//.SI(1'b0)/
