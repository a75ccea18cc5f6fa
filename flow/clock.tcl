# ----------------------------------------------------------------------------
# clock.tcl : clock trees, planned offsets, port budgets, timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] offsets.tcl]

# Planned offset of a clock pin; pins outside the table are balanced
proc planned_offset {pin} {
    foreach entry $::clock_offsets {
        if {[string match [lindex $entry 1] $pin]} { return [lindex $entry 2] }
    }
    return 0
}

load_stage $::env(FLOW_IN).odb $repair_corners
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set dbu   [[ord::get_db_block] getDbUnitsPerMicron]

# ============================================================================
# Clock muxes and gates
# ============================================================================

# The muxes and gates are kit cells named in the RTL, in RVT and small drive.
# They lead every branch of their trees, so they take a fast, strong cell.
set block [ord::get_db_block]
set db    [ord::get_db]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match AO22x*_ASAP7_75t_* $master] && [string match *_clock.u_mux [$inst getName]]} {
        $inst swapMaster [$db findMaster $clock_mux_master]
    } elseif {[string match ICG*_ASAP7_75t_* $master]} {
        $inst swapMaster [$db findMaster $clock_gate_master]
    }
}

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. They join the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $inst [$iterm getNet]
    $iterm disconnect
}

# ============================================================================
# Trees
# ============================================================================

# Without a skew bound the tree builder spends skew on timing. Copies of the
# large clock gates near their registers keep the gated branches, which set
# the insertion delay, shallow.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -clone_clock_gates \
    -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# ============================================================================
# Scan clock off the functional repairs
# ============================================================================

# The copies of the clock muxes spread scan_clk over the die, and in this
# mode it is plain data. The repairs below would buffer it unevenly, so the
# copies go back on the bare port net, which they then leave alone. The
# shift stage builds its tree.
strip_port_net $scan_clock_port
[[$block findBTerm $scan_clock_port] getNet] setDoNotTouch 1
hold_clock_cells 1
estimate_parasitics -placement

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================

# Mean arrival at the registers of each clock
proc mean_register_arrival {clock {property arrival_max_rise}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [get_property $pin $property]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Nets of the ungated tree below a clock port, through buffers and the copies
# of the clock mux, with the place and arrival of each driver
proc tree_taps {root} {
    global dbu
    set taps {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            lassign [$inst getLocation] x y
            set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
            lappend taps [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                              [get_property $pin arrival_max_rise]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![string match AO22x* [$master getName]]} continue
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $taps
}

# ============================================================================
# Leaf buffers of register groups planned at the mean
# ============================================================================

# The fetch registers are planned at the mean arrival, but some of their leaf
# buffers have come out 15 to 25 ps late. Each such leaf buffer is moved to
# the net of the ungated tree that brings its registers nearest the mean, and
# early ones get delay cells ahead.
proc gated_leaves {inst output} {
    set leaves {}
    set queue  [list [[$inst findITerm $output] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load   [$iterm getInst]
            set master [$load getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend queue [[$load findITerm Y] getNet]
            } elseif {[$master isSequential]} {
                lappend leaves [get_pins [string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $leaves
}

# Worst weighted miss of a group of clock pins at SS (late arrivals) and FF
# (early arrivals, with both corners loaded). Lateness costs three times as
# much, since delay cells can mend an early pin but not a late one.
proc offset_error {pins target target_fast} {
    global clock_tap_step
    set worst 0.0
    foreach pin $pins {
        foreach property {arrival_max_rise arrival_min_rise} goal [list $target $target_fast] {
            set miss [expr {[get_property $pin $property] - $goal + $clock_tap_step / 2.0}]
            set miss [expr {$miss > 0 ? 3 * $miss : -$miss}]
            if {$miss > $worst} { set worst $miss }
        }
    }
    return $worst
}

proc mean_of {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}

set reference      [mean_register_arrival CLK_CORE]
set reference_fast [mean_register_arrival CLK_CORE arrival_min_rise]
set taps      [tree_taps [$block findNet $macro_clock_port]]
set tap_nets  [lmap tap $taps {lindex $tap 0}]
set movable   {}
foreach entry $clock_offsets {
    lassign $entry group pattern offset
    if {[string match */$macro_clock_pin $pattern] || $offset != 0} continue
    foreach pin [all_registers -clock CLK_CORE -edge_triggered -clock_pins] {
        if {![string match $pattern [get_full_name $pin]]} continue
        set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set driver [$block findInst [get_full_name [get_cells -of_objects $output]]]
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} { dict set movable $driver {A Y} }
    }
}
# A moved branch may not hang on another one that moves
set moving {}
dict for {inst pins} $movable {
    dict set moving [[$inst findITerm [lindex $pins 1]] getNet] 1
}
set gates     {}
dict for {inst pins} $movable {
    lassign $pins input_pin output_pin
    set input [$inst findITerm $input_pin]
    if {[lsearch -exact $tap_nets [$input getNet]] < 0} continue
    set leaves [gated_leaves $inst $output_pin]
    if {![llength $leaves]} continue
    set name    [string map {\\ ""} [$inst getName]]
    set arrival [get_property [get_pins $name/$input_pin] arrival_max_rise]
    set target  [expr {$arrival - ([mean_of $leaves] - $reference)}]
    lassign [$input getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set guesses {}
    set early   0
    for {set reach $clock_tap_radius} {([llength $guesses] < $clock_tap_tries || $early < $clock_tap_early) && $reach < 1000} {set reach [expr {2 * $reach}]} {
        set guesses [list [list 0.0 [$input getNet]]]
        set early   0
        foreach candidate $taps {
            lassign $candidate net tap_x tap_y tap_arrival
            if {[dict exists $moving $net]} continue
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance > $reach} continue
            set estimate [expr {$tap_arrival + $distance * $clock_wire_delay - $target}]
            if {$estimate <= 0} { incr early }
            lappend guesses [list [expr {abs($estimate)}] $net]
        }
    }
    set guesses [lrange [lsort -real -index 0 $guesses] 0 [expr {$clock_tap_tries - 1}]]
    dict set gates $inst [dict create leaves $leaves guesses $guesses best [$input getNet] error 1e9 input $input_pin]
}

# Branches are tried one at a time, since branches tried together pile
# their loads on the same nets and time each other wrongly
dict for {inst entry} $gates {
    set input [$inst findITerm [dict get $entry input]]
    foreach guess [dict get $entry guesses] {
        $input disconnect
        $input connect [lindex $guess 1]
        estimate_parasitics -placement
        set error [offset_error [dict get $entry leaves] $reference $reference_fast]
        if {$error < [dict get $gates $inst error]} {
            dict set gates $inst best [lindex $guess 1]
            dict set gates $inst error $error
        }
    }
    $input disconnect
    $input connect [dict get $gates $inst best]
}

for {set round 0} {$round < $clock_tap_delay_cells} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {inst entry} $gates {
        if {[mean_of [dict get $entry leaves]] - $reference > -$clock_tap_step / 2.0} continue
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [string map {\\ ""} [$inst getName]]/[dict get $entry input]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_gate_delay -net_name clock_gate_delay_net
        incr added
    }
    if {!$added} break
    detailed_placement
}

estimate_parasitics -placement
dict for {inst entry} $gates {
    puts [format "clock branch: %-46s %4d registers  %+6.1f ps from the mean" [$inst getName] \
              [llength [dict get $entry leaves]] [expr {[mean_of [dict get $entry leaves]] - $reference}]]
}

proc pin_arrival {inst} {
    global macro_clock_pin
    set name [string map {\\ ""} [$inst getName]]
    return [get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the tap of
# the ungated tree that brings it closest to the registers' mean arrival plus
# its planned offset. The likeliest taps are each tried and timed.
set db        [ord::get_db]
set reference      [mean_register_arrival CLK_CORE]
set reference_fast [mean_register_arrival CLK_CORE arrival_min_rise]
set taps      [tree_taps [$block findNet $macro_clock_port]]
set index     0
set chosen    {}
foreach {inst old_net} $macro_clocks {
    lassign [[$inst findITerm $macro_clock_pin] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [$db findMaster $clock_tap_buffer] clock_tap_$index]
    set net    [odb::dbNet_create $block clock_tap_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm $macro_clock_pin] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set chosen $inst $buffer
    incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

# Likeliest taps of each SRAM, best first
set ranked {}
dict for {inst buffer} $chosen {
    set name   [string map {\\ ""} [$inst getName]]
    set target      [expr {$reference + [planned_offset $name/$macro_clock_pin]}]
    set target_fast [expr {$reference_fast + [planned_offset $name/$macro_clock_pin]}]
    lassign [$buffer getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    # Near taps first, since long tap wires track the tree badly across
    # corners. The reach grows until there are enough to try, and some of
    # them early, because delay cells can mend an early tap but not a late one.
    set guesses {}
    set early   0
    for {set reach $clock_tap_radius} {([llength $guesses] < $clock_tap_tries || $early < $clock_tap_early) && $reach < 1000} {set reach [expr {2 * $reach}]} {
        set guesses {}
        set early   0
        foreach candidate $taps {
            lassign $candidate net tap_x tap_y arrival
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance > $reach} continue
            set estimate [expr {$arrival + $distance * $clock_wire_delay + $clock_tap_delay - $target}]
            if {$estimate <= 0} { incr early }
            lappend guesses [list [expr {abs($estimate)}] $net]
        }
    }
    if {![llength $guesses]} { utl::error FLOW 21 "no clock tap for $name" }
    set guesses [lrange [lsort -real -index 0 $guesses] 0 [expr {$clock_tap_tries - 1}]]
    dict set ranked $inst [dict create target $target target_fast $target_fast guesses $guesses best "" error 1e9]
}

# Every SRAM tries its next guess in each round, then all are timed at once
for {set try 0} {$try < $clock_tap_tries} {incr try} {
    dict for {inst entry} $ranked {
        set guess [lindex [dict get $entry guesses] $try]
        if {$guess eq ""} continue
        set input [[dict get $chosen $inst] findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $guess 1]
    }
    estimate_parasitics -placement
    dict for {inst entry} $ranked {
        set guess [lindex [dict get $entry guesses] $try]
        if {$guess eq ""} continue
        set name  [string map {\\ ""} [$inst getName]]
        set error [offset_error [get_pins $name/$macro_clock_pin] [dict get $entry target] \
                       [dict get $entry target_fast]]
        if {$error < [dict get $entry error]} {
            dict set ranked $inst best [lindex $guess 1]
            dict set ranked $inst error $error
        }
    }
}
dict for {inst entry} $ranked {
    set input [[dict get $chosen $inst] findITerm A]
    $input disconnect
    $input connect [dict get $entry best]
}

# Delay cells ahead of each SRAM's buffer make up what an early tap lacks
for {set round 0} {$round < $clock_tap_delay_cells} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {inst entry} $ranked {
        set lateness [expr {[pin_arrival $inst] - [dict get $entry target]}]
        if {$lateness > -$clock_tap_step / 2.0} continue
        set buffer [dict get $chosen $inst]
        lassign [$buffer getLocation] x y
        set input [get_pins [$buffer getName]/A]
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $input \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_tap_delay -net_name clock_tap_delay_net
        incr added
    }
    if {!$added} break
    detailed_placement
}
global_connect

estimate_parasitics -placement
set reference [mean_register_arrival CLK_CORE]
dict for {inst buffer} $chosen {
    set name [string map {\\ ""} [$inst getName]]
    set offset [expr {[pin_arrival $inst] - $reference}]
    set planned [planned_offset $name/$macro_clock_pin]
    puts [format "clock tap: %-34s planned %6.1f ps  estimated %6.1f ps  on %s" \
              $name $planned $offset [[[$buffer findITerm A] getNet] getName]]
    if {abs($offset - $planned) > $clock_tap_step} {
        utl::warn FLOW 22 "$name is clocked [format %.1f [expr {$offset - $planned}]] ps off its planned offset"
    }
}

# ============================================================================
# Late offsets on registers
# ============================================================================

# A register group planned late gets delay cells ahead of its clock pins on
# every leaf net that reaches it. Early register groups would need taps of
# their own, which no group asks for.
estimate_parasitics -placement
foreach entry $clock_offsets {
    lassign $entry group pattern offset
    if {[string match */$macro_clock_pin $pattern] || $offset == 0} continue
    if {$offset < 0} { utl::error FLOW 23 "register group $group cannot be planned early" }
    set leaves {}
    foreach pin [all_registers -clock CLK_CORE -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $pattern $name]} continue
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $name
    }
    set cells [expr {max(1, round($offset / double($clock_tap_step)))}]
    dict for {net pins} $leaves {
        for {set cell 0} {$cell < $cells} {incr cell} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pins] \
                -buffer_name offset_$group -net_name offset_$group
        }
    }
    puts "clock offset: $group late by $cells delay cells on [dict size $leaves] leaf nets"
}

detailed_placement

# ============================================================================
# Port budgets after the tree
# ============================================================================

# Port budgets now count from the mean arrival at each domain's registers
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_groups {CLK_CORE CLK_DMP CLK_DEC}
foreach group {CLK_CORE CLK_DMP CLK_DEC} {
    report_checks -path_delay max -group_path_count 1 -to [get_clocks $group] -format full_clock_expanded
}

write_stage $::env(FLOW_OUT)
