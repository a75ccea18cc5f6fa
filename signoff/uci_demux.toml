# ----------------------------------------------------------------------------
# uci_demux.toml : sign-off configuration of the uci_demux block
# ----------------------------------------------------------------------------

include = "signoff/uci_demux.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/uci_demux.v"
def   = "build/final/uci_demux.def"
gds   = "build/final/uci_demux.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/uci_demux.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/uci_demux.scan_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"
