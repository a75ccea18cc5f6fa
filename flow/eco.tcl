# ----------------------------------------------------------------------------
# eco.tcl : engineering change on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Edits
# ============================================================================

# Cells that stand now stay where they are; only new or resized ones move.
# The fill cells go first, to leave room.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}

global_route -start_incremental

# The change itself: a script of edits on this database
source $::env(FLOW_ECO)

detailed_placement
foreach inst $standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file dirname $::env(FLOW_OUT)]/eco_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Estimates after an incremental route read far off, so the wires are extracted
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

write_stage $::env(FLOW_OUT)
write_verilog $::env(FLOW_OUT).v
