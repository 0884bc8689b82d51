# Leaves the core reset synchronizer's input open, so the core domain is
# never reset.
s/\.D(core_rst_n)/.D(core_rst_n_open)/
