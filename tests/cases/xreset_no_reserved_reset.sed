# file: mre_lookup.sv
# The job buffer's reservation count loses its reset.
/^      reserved <= '0;$/d
