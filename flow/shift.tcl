# ----------------------------------------------------------------------------
# shift.tcl : hold repair of the scan shift mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb $repair_corners
set ::clock_tree_built 1
read_constraints scan_shift
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ============================================================================
# Port buffers and static nets
# ============================================================================

# Every port that switches meets a buffer or a flop, never other logic. An
# output that shares its flop with other loads gets a buffer of its own.
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $unbuffered_ports} continue
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isInputSignal]} { set logic 1 }
        if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![string match BUF* [$master getName]]} { set logic 1 }
    }
    if {!$logic} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]]
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]]
    }
}

# Pins under case analysis carry no transition in the timer, so the nets
# of the clock mux selects and scan_en are repaired with it lifted.
unset_case_analysis [get_ports $static_ports]
estimate_parasitics -placement
repair_design
read_constraints scan_shift
estimate_parasitics -placement

# ============================================================================
# Hold repair
# ============================================================================

# In shift, SCAN_CLK enters every domain through its own tree, so paths
# between domains (reset copies, FIFO words) see the difference of two
# insertion delays as skew.
set standing {}
foreach inst [$block getInsts] { dict set standing $inst 1 }

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The functional repairs that follow would take these cells out again as
# needless in that mode, so they are kept.
set kept 0
foreach inst [$block getInsts] {
    if {[dict exists $standing $inst]} continue
    $inst setDoNotTouch 1
    incr kept
}
puts "shift repair: $kept cells kept for the shift mode"

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 3

write_stage $::env(FLOW_OUT)
