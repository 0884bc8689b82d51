# -----------------------------------------------------------------------------
# ers_slice.shift.sdc  Scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
# The tester drives both clock pins in phase from one source, so the two
# domains are timed together and a chain may cross between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]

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
set_input_delay  {*}$core   -max 1250 $qm_inputs
set_input_delay  {*}$core   -min    0 $qm_inputs
set_output_delay {*}$core   -max 1250 $qm_outputs
set_output_delay {*}$core   -min    0 $qm_outputs

# Port MAC, east edge
set mac_inputs  [get_ports {mac_flit_ready}]
set mac_outputs [get_ports {mac_flit_valid mac_flit_data* mac_flit_hdr*}]
set_input_delay  {*}$core   -max 1250 $mac_inputs
set_input_delay  {*}$core   -min    0 $mac_inputs
set_output_delay {*}$core   -max 1250 $mac_outputs
set_output_delay {*}$core   -min    0 $mac_outputs

# Ack and nack, north edge
set ack_inputs  [get_ports {ack_valid ack_word*}]
set_input_delay  {*}$core   -max 1250 $ack_inputs
set_input_delay  {*}$core   -min    0 $ack_inputs

# AHB-Lite, south gate
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min    0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min    0 $ahb_outputs

# Scan, south gate (scan_en switches between shift and capture here)
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay  {*}$core   -max 1250 $scan_inputs
set_input_delay  {*}$core   -min    0 $scan_inputs
set_output_delay {*}$core   -max 1250 $scan_outputs
set_output_delay {*}$core   -min    0 $scan_outputs
