# ----------------------------------------------------------------------------
# place.tcl : global placement, chain stitching and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] offsets.tcl]

load_stage $::env(FLOW_IN).odb
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $placement_padding -right $placement_padding

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $placement_density

# Chains follow the first placement, each inside one clock domain
stitch_scan_chains

# ============================================================================
# Repair and legal placement
# ============================================================================

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement
check_placement -verbose

# ============================================================================
# Checks and reports
# ============================================================================

check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_clock_groups {CLK_CORE CLK_DMP CLK_DEC}
foreach group {CLK_CORE CLK_DMP CLK_DEC} {
    report_checks -path_delay max -group_path_count 1 -to [get_clocks $group] -format full_clock_expanded
}
report_design_area

write_stage $::env(FLOW_OUT)
write_verilog $::env(FLOW_OUT).v
