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
# Inserted logic
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at placement and the chains are stitched after it, each scan_out gated by scan_en"
