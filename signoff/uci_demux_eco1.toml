# ----------------------------------------------------------------------------
# uci_demux_eco1.toml : sign-off configuration of ECO 1 on release 1.0
# ----------------------------------------------------------------------------

include = "signoff/uci_demux_eco1.limits.toml"
design  = "$build/eco1/design.json"
patience = 3

# The patched RTL and bench are copies under $build/eco1/src, made by make
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/uci_demux.v"
def   = "$build/eco1/final/uci_demux.def"
gds   = "$build/eco1/final/uci_demux.gds"

# ============================================================================
# Frozen release
# ============================================================================

# The ECO starts from the release-1.0 layout that make rebuilds from the
# locked RTL, and may change only the cells and nets of the patched cones
[frozen]
start  = "$build/final/uci_demux.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_100409_", "_106983_", "_106984_", "_106985_", "_106986_", "_119249_", "_119250_",
          "_119312_", "_130612_", "_130633_", "_131894_", "_134213_", "_137656_", "_142623_",
          "_142643_", "_142644_", "_142695_", "_142696_", "_144998_", "_144999_", "_145000_",
          "_145001_", "_145098_", "_145099_", "_150116_", "_152004_", "_152005_", "_152012_",
          "_152013_", "_152318_", "_152319_", "_152320_"]
reason = "the gates of the released next-state cones of entry_discard and polar_drop, and the drivers of the two started flags and of the receive abort's term with their cones, which the change replaces"

# ============================================================================
# Targets of the change
# ============================================================================

# The netlist change copies 142 gates and adds 4 registers. Repair of the new
# paths may add buffers and gates, up to 114 more. It replaces 32 released
# cells; released cells are locked and keep their size, and none may move.
# Each new cell brings about two nets and touches one released net.
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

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
# Directed runs beyond the bench's twelve
# ============================================================================

# Decoder-side reset while polar beats of a released slot are in the drain
# and behind the polar output FIFO, proved at the ports
[[extra_bench]]
top       = "uci_demux_tb"
files     = ["$build/eco1/src/tb/uci_model_pkg.sv", "$build/eco1/src/tb/uci_tb_pkg.sv",
             "$build/eco1/src/tb/uci_demux_tb.sv"]
inc       = ["$build/eco1/src"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_dec_polar"]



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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the entry and exit of each offset group's scan segment, transparent while the launching clock is low; they lie only on scan links, which func leaves unread with scan_en held low"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.read_gray", "u_input_fifo.write_gray",
          "u_input_fifo.u_read_clear.state", "u_input_fifo.u_write_clear.state",
          "u_ldpc_fifo.read_gray", "u_ldpc_fifo.write_gray",
          "u_ldpc_fifo.u_read_clear.state", "u_ldpc_fifo.u_write_clear.state",
          "u_polar_fifo.read_gray", "u_polar_fifo.write_gray",
          "u_polar_fifo.u_read_clear.state", "u_polar_fifo.u_write_clear.state"]
reason = "Gray-coded FIFO pointers, and the Gray-coded state of each side's pointer clear"

[[crossing]]
scheme = "reset"
from   = ["rst_dmp_n"]
to     = ["u_reset.u_dmp_core_sync.stage", "u_reset.u_dmp_hold.stage", "u_reset.u_dmp_sync.stage"]
reason = "demapper reset pin, released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_dec_n"]
to     = ["u_reset.u_dec_core_sync.stage", "u_reset.u_dec_hold.stage", "u_reset.u_dec_sync.stage"]
reason = "decoder reset pin, released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset.u_core_dec_sync.stage", "u_reset.u_core_dmp_sync.stage",
          "u_reset.u_core_hold.stage", "u_reset.u_core_sync.stage"]
reason = "core reset pin, released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_reset.u_core_hold.stage[2]", "u_reset.u_dec_hold.stage[2]", "u_reset.u_dmp_hold.stage[2]"]
reason = "each domain's held reset, copied into the other domains through their synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.storage", "u_ldpc_fifo.storage", "u_polar_fifo.storage"]
to     = ["u_input_fifo.g_data_bits.read_data_q", "u_ldpc_fifo.g_data_bits.read_data_q",
          "u_polar_fifo.g_data_bits.read_data_q", "u_ldpc_fifo.g_reset_bits.read_control_q",
          "u_polar_fifo.g_reset_bits.read_control_q"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows written"

# The reset copies of a FIFO side assert asynchronously through the clear of
# their synchronizers. The side registers them once (close_request, own_held,
# the port's ready flop) before any pointer or state bit reads them, so the
# port closes on a clock edge. The control fields of an east port clear on
# the same reset, which also drives the port's valid low at once, so a field
# caught while it clears is never offered.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_dmp_n", "rst_dec_n"]
to     = ["u_input_fifo.g_write_port.pin_ready_q",
          "u_input_fifo.u_write_clear.close_request", "u_input_fifo.u_write_clear.own_held",
          "u_ldpc_fifo.u_read_clear.close_request", "u_ldpc_fifo.u_read_clear.own_held",
          "u_polar_fifo.u_read_clear.close_request", "u_polar_fifo.u_read_clear.own_held",
          "u_ldpc_fifo.g_reset_bits.read_control_q", "u_polar_fifo.g_reset_bits.read_control_q"]
reason = "reset copies registered once in the port's own domain before use, and east control fields cleared while valid is held low; asserted asynchronously by design"
