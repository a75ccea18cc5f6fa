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
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan clock tree
# ============================================================================

# Clock pins of the registers and macros below a clock mux copy
proc mux_leaves {inst} {
    set leaves {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend leaves [get_pins [string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $leaves
}

proc mean_arrival {pins {property arrival_min_rise}} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} { return "" }
    return [expr {$total / $count}]
}

# Port behind an input pin, through buffers and inverters
proc port_behind {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return ""
}

proc scan_clock_cell {name x y} {
    global scan_clock_buffer
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_buffer] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The functional repairs and the tree builder's copies of the muxes left
# scan_clk as bare wire to every copy; it is rebuilt here in this mode
set scan_clock_net [[$block findBTerm $scan_clock_port] getNet]
$scan_clock_net setDoNotTouch 0
hold_clock_cells 0
set loads [strip_port_net $scan_clock_port]

# Copies grouped by the functional clock port behind their other inputs
set domains {}
foreach load $loads {
    set domain none
    foreach iterm [[$load getInst] getITerms] {
        if {$iterm eq $load || ![$iterm isInputSignal]} continue
        set port [port_behind $iterm]
        if {$port ne "" && $port ni $static_ports && $port ne $scan_clock_port} { set domain $port }
    }
    dict lappend domains $domain $load
}

# Root at the port, a buffer at the middle of each domain's copies, a tap
# beside each copy, so that every copy sees the same depth of cells
lassign [[$block findBTerm $scan_clock_port] getFirstPinLocation] found root_x root_y
set root [scan_clock_cell scan_clock_root $root_x $root_y]
[$root findITerm A] connect $scan_clock_net
set taps {}
dict for {domain members} $domains {
    set sum_x 0
    set sum_y 0
    foreach load $members {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $members]
    set branch_x [expr {$sum_x / $count}]
    set branch_y [expr {$sum_y / $count}]

    # Relays along the way to a far domain, so that no wire of the tree is
    # longer than the reach; one root driving them all broke the slew limit
    set feed   [[$root findITerm Y] getNet]
    set length [expr {abs($branch_x - $root_x) + abs($branch_y - $root_y)}]
    set hops   [expr {int($length / ($scan_clock_reach * $dbu))}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set relay [scan_clock_cell scan_clock_${domain}_relay_$hop \
                       [expr {$root_x + ($branch_x - $root_x) * $hop / ($hops + 1)}] \
                       [expr {$root_y + ($branch_y - $root_y) * $hop / ($hops + 1)}]]
        [$relay findITerm A] connect $feed
        set feed [[$relay findITerm Y] getNet]
    }
    set branch [scan_clock_cell scan_clock_$domain $branch_x $branch_y]
    [$branch findITerm A] connect $feed
    foreach load $members {
        lassign [$load getAvgXY] found x y
        set tap [scan_clock_cell scan_clock_tap_[llength $taps] $x $y]
        [$tap findITerm A] connect [[$branch findITerm Y] getNet]
        $load disconnect
        $load connect [[$tap findITerm Y] getNet]
        lappend taps [list $tap $load $domain [mux_leaves [$load getInst]]]
    }
}
detailed_placement
global_connect

# Delay cells ahead of the early taps, until the registers below every copy
# are clocked within half a delay cell of the latest copy. The copies are
# matched at FF, by the early arrivals, because the deep CLK_CORE tree and
# the delay cells scale apart between corners and hold binds at FF.
for {set round 0} {$round < $scan_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach entry $taps {
        lappend means [mean_arrival [lindex $entry 3]]
    }
    set target [tcl::mathfunc::max {*}[lsearch -all -inline -not $means {}]]
    set added 0
    foreach entry $taps mean $means {
        if {$mean eq ""} { utl::error FLOW 30 "no clocked register below [[[lindex $entry 1] getInst] getName]" }
        set lateness [expr {$mean - $target}]
        if {$lateness > -$clock_tap_step / 2.0} continue
        set tap [lindex $entry 0]
        lassign [$tap getLocation] x y
        set cells [expr {max(1, round(-$lateness / $clock_tap_step))}]
        for {set cell 0} {$cell < $cells} {incr cell} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$tap getName]/A] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_clock_delay -net_name scan_clock_delay_net
        }
        incr added $cells
    }
    puts "scan clock round $round: $added delay cells"
    if {!$added} break
    detailed_placement
}
global_connect

# The tree stays as built through the repairs of both modes
lassign [port_loads $scan_clock_port] loads cells
$scan_clock_net setDoNotTouch 1
hold_clock_cells 1
foreach inst $cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

estimate_parasitics -placement
foreach entry $taps {
    lassign $entry tap load domain leaves
    set name [string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]
    puts [format "scan clock: %-32s %-9s %6d leaves  at SS %6.1f ps  at FF %6.1f ps" $name $domain \
              [llength $leaves] [mean_arrival $leaves arrival_max_rise] [mean_arrival $leaves]]
}
puts "scan clock: [llength $cells] cells from $scan_clock_port to [llength $loads] clock mux inputs"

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

# Paths between domains (reset copies, FIFO words) and the port paths
# still miss, since the input budgets allow no hold time at FF.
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
