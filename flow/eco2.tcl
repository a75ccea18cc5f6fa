# ----------------------------------------------------------------------------
# eco2.tcl : ECO 2 edits, hold pads and routing on the release-1.1 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco2_touched.tcl]
source [file join [file dirname [info script]] eco2_keep.tcl]

load_stage $::env(FLOW_IN).odb $repair_corners
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set stage_dir $::env(FLOW_OUT)
file mkdir $stage_dir
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

proc route_touched {} {
    global bottom_layer top_layer stage_dir
    set obstructions [keep_away_add [bounded_nets]]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $stage_dir/route_drc.rpt
    keep_away_remove $obstructions
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# Timing of the database as read, which also picks the reset taps
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Cells and nets that stand before this session, to tell its own additions
set initial_cells {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} { dict set initial_cells [$inst getName] 1 }
}
set initial_nets {}
foreach net [$block getNets] { dict set initial_nets [$net getName] 1 }

# ============================================================================
# Edits
# ============================================================================

# Released cells, ECO 1's among them, stay where they are and keep their
# size; only the new cells are legalized and repaired
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}

set added_cells {}
set removed_cells {}
set touched_nets {}
global_route -start_incremental
if {[info exists ::env(FLOW_CHANGE)]} {
    source flow/eco2_change.tcl
}

# New cells start at the mean of the cells they join, which piles a large
# change into the free sites beside its cones until the router finds more
# nets than tracks there. Global placement spreads them around the locked
# released cells, with the reset taps held beside their drivers.
set eco_density 0.6
if {[llength $added_cells]} {
    set taps {}
    foreach inst $added_cells {
        if {[string match eco2_reset_buffer_* [$inst getName]]} { lappend taps $inst }
    }
    foreach inst $taps { $inst setPlacementStatus LOCKED }
    global_placement -skip_initial_place -density $eco_density -pad_left 1 -pad_right 1
    foreach inst $taps { $inst setPlacementStatus PLACED }
}
detailed_placement
global_route -end_incremental
write_db $stage_dir/edited.odb

# ============================================================================
# Repair of the changed paths
# ============================================================================

# Released cells are untouchable, and so are released nets that the change
# left alone, so the repair can only size and buffer what the change made
set untouchable {}
foreach inst $standing {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouchable $inst
    }
}

# Reset taps and the clock buffer copies keep their buffer and size, since
# setup repair would otherwise take a tap buffer out and hang its loads on
# the released reset net
foreach inst $added_cells {
    if {[string match eco2_reset_buffer_* [$inst getName]] || [string match eco2_clock_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend untouchable $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {![dict exists $initial_nets [$net getName]] || [dict exists $touched_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

if {[llength $added_cells] || [llength $removed_cells]} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental

    # Pins under case analysis carry no transition in the timer, so the scan
    # enable nets that new registers join are repaired with it lifted
    unset_case_analysis [get_ports $static_ports]
    estimate_parasitics -global_routing
    repair_design
    read_constraints $flow_mode
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing

    repair_timing -setup -setup_margin $setup_margin
    # The first pass stops early where new cones start far short of the
    # period, so a second one goes on from its result
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    # Negative hold on the new paths only; the pads below bring every
    # touched end to the margin
    if {[sta::worst_slack -min] < 0} {
        repair_timing -hold -hold_margin 0
    }
    detailed_placement
    global_route -end_incremental
} else {
    puts "eco2: no netlist change in $flow_mode, no repair"
}

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $untouchable { $inst setDoNotTouch 0 }

route_touched
report_worst_slack -max
report_worst_slack -min
write_db $stage_dir/repaired.odb

# ============================================================================
# Hold pads
# ============================================================================

set touched_files [expr {[info exists ::env(FLOW_TOUCHED)] ? $::env(FLOW_TOUCHED) : {}}]
read_touched $touched_files
foreach inst [$block getInsts] {
    if {![dict exists $initial_cells [$inst getName]]} { touch_cell [$inst getName] }
}
foreach name [dict keys $touched_nets] { touch_net $name }
foreach net [$block getNets] {
    if {![dict exists $initial_nets [$net getName]]} { touch_net [$net getName] }
}

source flow/eco2_hold.tcl

foreach inst $standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Fill and checks
# ============================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Record
# ============================================================================

# Every cell and net that this session added, and the released nets it
# changed; the shift session appends its own
set channel [open $::env(FLOW_RECORD) a]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [dict exists $initial_cells [$inst getName]]} continue
    puts $channel "added [$inst getName] $master"
}
foreach entry $removed_cells { puts $channel "removed $entry" }
foreach entry $hold_pads { puts $channel "pad $entry" }
set recorded $touched_nets
foreach net [$block getNets] {
    if {![dict exists $initial_nets [$net getName]]} { dict set recorded [$net getName] 1 }
}
foreach name $padded_nets { dict set recorded $name 1 }
foreach name [lsort [dict keys $recorded]] {
    if {[$block findNet $name] ne "NULL"} { puts $channel "net $name" }
}
close $channel

write_db $stage_dir/routed.odb
write_def $stage_dir/routed.def
write_verilog $stage_dir/routed.v
