# Ties the scan input of the first SDFH in the netlist low, which cuts the
# chain that holds it.
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(1'b0)/
