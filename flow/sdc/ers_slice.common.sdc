# -----------------------------------------------------------------------------
# ers_slice.common.sdc  Derates, port loads and resets for both modes
# -----------------------------------------------------------------------------

# =============================================================================
# Uncertainty and on-chip variation
# =============================================================================
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file macros come with a typical view only, so their
# own delays carry a 10% derate in place of the 5% of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Port drive and load
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Resets
# =============================================================================
# core_rst_n and fab_rst_n are asynchronous pins that reach only the two-flop
# synchronizer of their own domain. Each starts at its own clock's edge and is
# bounded to one core period, with no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk  [get_ports fab_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Hold does not apply to an asynchronous pin (see the bound above).
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
