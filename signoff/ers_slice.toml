# -----------------------------------------------------------------------------
# ers_slice.toml  Sign-off configuration of ers_slice
# -----------------------------------------------------------------------------

include = "signoff/ers_slice.limits.toml"

design  = "design.json"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit's model of this register file has single-port pins.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Flow views
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/backend/6_final.odb"
gds   = "build/backend/6_final.gds"

[[goal]]
figure = "bench_timeout_replay_cycles"
max    = 8

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/ers_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ers_slice.shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Each rail is fed at its 14 bump sites over the block (integration notes,
# section 4), on the M9 strap of its own net under each bump column.
[power]
sources.VDD = [["M9", 25.000, 22.511], ["M9", 75.000, 22.511], ["M9", 125.000, 22.511], ["M9", 175.000, 22.511], ["M9", 225.000, 22.511], ["M9", 275.000, 22.511], ["M9", 325.000, 22.511], ["M9", 25.000, 112.556], ["M9", 75.000, 112.556], ["M9", 125.000, 112.556], ["M9", 175.000, 112.556], ["M9", 225.000, 112.556], ["M9", 275.000, 112.556], ["M9", 325.000, 112.556]]
sources.VSS = [["M9", 50.000, 67.534], ["M9", 100.000, 67.534], ["M9", 150.000, 67.534], ["M9", 200.000, 67.534], ["M9", 250.000, 67.534], ["M9", 300.000, 67.534], ["M9", 350.000, 67.534], ["M9", 50.000, 157.579], ["M9", 100.000, 157.579], ["M9", 150.000, 157.579], ["M9", 200.000, 157.579], ["M9", 250.000, 157.579], ["M9", 300.000, 157.579], ["M9", 350.000, 157.579]]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each reaching only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "the reset pins still reach only their synchronizers, whose first stages also take the scan chain while scan_en is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.req", "u_ahb_bridge.ack", "u_ahb_bridge.armed", "core_rst"]
reason = "four-phase request and acknowledge of the AHB bridge, and the core reset and the core side's readiness seen from the fabric side"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.hold_addr", "u_ahb_bridge.hold_write", "u_ahb_bridge.hold_size_ok",
          "u_ahb_bridge.hold_wdata", "u_ahb_bridge.core_rdata", "u_ahb_bridge.core_error"]
reason = "held from before the request rises until the acknowledge falls, and taken only on the synchronized request or acknowledge"

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at placement and the chains are stitched after it, each scan_out gated by scan_en"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) where the one scan chain that changes clock domain passes from one clock to the other"

[[allow]]
what   = "constant_output"
names  = ["mac_flit_hdr[48]", "mac_flit_hdr[49]", "mac_flit_hdr[50]", "mac_flit_hdr[51]", "mac_flit_hdr[52]", "mac_flit_hdr[53]", "mac_flit_hdr[54]", "mac_flit_hdr[55]", "mac_flit_hdr[56]", "mac_flit_hdr[57]", "mac_flit_hdr[58]", "mac_flit_hdr[59]", "mac_flit_hdr[60]", "mac_flit_hdr[61]", "mac_flit_hdr[62]", "mac_flit_hdr[63]"]
reason = "header bits 63 to 48 are zero by the interface's header format"

[[allow]]
what   = "unread_input"
names  = ["ack_word[17]", "ack_word[18]", "ack_word[19]", "ack_word[20]", "ack_word[21]", "ack_word[22]", "ack_word[23]", "ack_word[24]", "ack_word[25]", "ack_word[26]", "ack_word[27]", "ack_word[28]", "ack_word[29]", "ack_word[30]", "ack_word[31]",
          "qm_flit_desc[26]", "qm_flit_desc[27]", "qm_flit_desc[28]", "qm_flit_desc[29]", "qm_flit_desc[30]", "qm_flit_desc[31]", "qm_flit_desc[32]", "qm_flit_desc[33]", "qm_flit_desc[34]", "qm_flit_desc[35]", "qm_flit_desc[36]", "qm_flit_desc[37]", "qm_flit_desc[38]", "qm_flit_desc[39]", "qm_flit_desc[40]", "qm_flit_desc[41]", "qm_flit_desc[42]", "qm_flit_desc[43]", "qm_flit_desc[44]", "qm_flit_desc[45]", "qm_flit_desc[46]", "qm_flit_desc[47]", "qm_flit_desc[48]", "qm_flit_desc[49]", "qm_flit_desc[50]", "qm_flit_desc[51]", "qm_flit_desc[52]", "qm_flit_desc[53]", "qm_flit_desc[54]", "qm_flit_desc[55]", "qm_flit_desc[56]", "qm_flit_desc[57]", "qm_flit_desc[58]", "qm_flit_desc[59]", "qm_flit_desc[60]", "qm_flit_desc[61]", "qm_flit_desc[62]", "qm_flit_desc[63]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "ahb_htrans[0]"]
reason = "reserved ack word and descriptor bits are ignored by the interface, no register has a field above bit 16, and IDLE and BUSY transfers are answered alike"
