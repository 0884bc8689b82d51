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
from   = ["u_ahb_bridge.req", "u_ahb_bridge.ack", "core_rst"]
reason = "four-phase request and acknowledge of the AHB bridge, and the core reset seen from the fabric side"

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
