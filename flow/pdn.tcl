# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M8/M9 mesh
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Block pins on the M9 straps, where the SoC's mesh lands
define_pdn_grid -name core -pins {M9} -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west and meet only through the thin M7 straps.
# Wider M7 pads or stacks at arbitrary x would cover SoC bus tracks. Cuts
# stand 80 nm apart, since the default spacing above M6 breaks the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_thin
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_thin
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_mesh

# ============================================================================
# Macro grid
# ============================================================================

# The macros' supply pins are M4 bars across their whole width, reached by
# M5 straps over each macro.
define_pdn_grid -name macros -macro -cells [list $bank_master $accumulation_master] \
    -halo [list $macro_halo_x $macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
