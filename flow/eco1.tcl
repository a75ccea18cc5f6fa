# ----------------------------------------------------------------------------
# eco1.tcl : ECO 1 edits, repair and routing on the released layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb $repair_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Edits
# ============================================================================

# Released cells stay where they are and keep their size; only the new
# cells are legalized and repaired
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}

global_route -start_incremental
source flow/eco1_change.tcl
detailed_placement
global_route -end_incremental

# ============================================================================
# Repair of the changed paths
# ============================================================================

# Clock cells that the release holds stay held after the repair
set untouchable {}
foreach inst $standing {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouchable $inst
    }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired only where the change broke it. With a margin, the
# repair also pads released endpoints that meet hold narrowly, which the
# change did not touch.
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0
}
detailed_placement
global_route -end_incremental

foreach inst $untouchable { $inst setDoNotTouch 0 }
foreach inst $standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file dirname $::env(FLOW_OUT)]/eco_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

write_stage $::env(FLOW_OUT)
write_verilog $::env(FLOW_OUT).v
