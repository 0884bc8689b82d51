# Leaves every cell input on the core_rst_n port open, so the core domain is
# never reset. In the synthesized netlist that is the synchronizer's D pin,
# in the final one the port's input buffer.
s/\.\([A-Za-z0-9_]*\)(core_rst_n)/.\1(core_rst_n_open)/g
