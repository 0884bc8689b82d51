# -----------------------------------------------------------------------------
# ers_slice.func.sdc  Functional mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fab_clk  -period 2500 [get_ports fab_clk]

# =============================================================================
# Test controls
# =============================================================================
# Scan is idle in functional operation, so scan_en is held low. Shift mode
# times scan_en as an ordinary input.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no flop captures SI, but the SDFH setup check on SI does not
# depend on SE. scan_in is held low as well, so that the budget of an idle
# tester pin does not time the first flop of each chain.
set_case_analysis 0 [get_ports scan_in*]

source flow/sdc/ers_slice.common.sdc

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Queue manager, west edge
set qm_inputs   [get_ports {qm_hoq_count* qm_flit_valid qm_flit_data* qm_flit_desc*}]
set qm_outputs  [get_ports {qm_deq_valid qm_deq_queue* qm_flit_ready}]
set_input_delay  {*}$core   -max  500 $qm_inputs
set_input_delay  {*}$core   -min    0 $qm_inputs
set_output_delay {*}$core   -max  500 $qm_outputs
set_output_delay {*}$core   -min    0 $qm_outputs

# Port MAC, east edge
set mac_inputs  [get_ports {mac_flit_ready}]
set mac_outputs [get_ports {mac_flit_valid mac_flit_data* mac_flit_hdr*}]
set_input_delay  {*}$core   -max  560 $mac_inputs
set_input_delay  {*}$core   -min    0 $mac_inputs
set_output_delay {*}$core   -max  560 $mac_outputs
set_output_delay {*}$core   -min    0 $mac_outputs

# Ack and nack, north edge
set ack_inputs  [get_ports {ack_valid ack_word*}]
set_input_delay  {*}$core   -max  680 $ack_inputs
set_input_delay  {*}$core   -min    0 $ack_inputs

# AHB-Lite, south gate
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min    0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min    0 $ahb_outputs

# Scan, south gate
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay  {*}$core   -max 1250 $scan_inputs
set_input_delay  {*}$core   -min    0 $scan_inputs
set_output_delay {*}$core   -max 1250 $scan_outputs
set_output_delay {*}$core   -min    0 $scan_outputs

# =============================================================================
# AHB crossing between fab_clk and core_clk
# =============================================================================
# The bridge carries each access across with a four-phase request and
# acknowledge through two-flop synchronizers, and holds address, data and
# answer until the handshake ends. The crossing paths are bounded to one core
# period and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
# Same handshake as above, answer direction.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The handshake makes hold between the unrelated clocks meaningless.
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]
# Same, answer direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
