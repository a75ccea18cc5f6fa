# ----------------------------------------------------------------------------
# eco2_change.tcl : ECO 2 netlist edits on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] offsets.tcl]
source [file join [file dirname [info script]] scan.tcl]
source $::env(FLOW_CHANGE)

set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set added_cells {}
set removed_cells {}
set removed_handles {}
set touched_nets {}

# Net that a reference of the change list names
proc eco2_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        tap { set net [eco2_reset_tap [lrange $reference 1 end]] }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        net  { set net [$block findNet $name] }
        port { set net [[$block findBTerm $name] getNet] }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { utl::error FLOW 70 "the change reads $name, which the layout lacks" }
            set net [[$inst findITerm $pin] getNet]
        }
        default { utl::error FLOW 71 "the change holds a constant, which needs a tie cell: $reference" }
    }
    if {$net eq "NULL"} { utl::error FLOW 72 "no net for $reference" }
    return $net
}

# Of the reset nets that carry the level a new load needs, the one whose
# bounded paths from the reset ports to the output ports keep the most
# slack, so that the tap costs those paths nothing. A net on no such path
# is taken at once.
proc eco2_reset_tap {names} {
    global block
    set resets [get_ports {rst_core_n rst_dmp_n rst_dec_n}]
    set outputs [get_ports -filter "direction == output" {dmp_* ldpc_* polar_*}]
    set best {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" && [$block findBTerm $name] ne "NULL"} { set net [[$block findBTerm $name] getNet] }
        if {$net eq "NULL"} { utl::error FLOW 83 "no reset net $name in the layout" }
        set path [lindex [find_timing_paths -path_delay max -from $resets -through [get_nets [$net getName]] \
                              -to $outputs -group_path_count 1 -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        puts "eco2: reset tap candidate [$net getName], bounded slack $slack"
        if {$slack eq "none"} { return $net }
        if {![llength $best] || $slack > [lindex $best 0]} { set best [list $slack $net] }
    }
    return [lindex $best 1]
}

proc eco2_connect {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLOW 73 "[$inst getName] has no pin $pin" }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}

proc eco2_supplies {inst} {
    foreach pin {VDD VSS} {
        [$inst findITerm $pin] connect [[ord::get_db_block] findNet $pin]
    }
}

# ============================================================================
# New registers and gates
# ============================================================================

# New registers take the scan twin that the floorplan swap gives such flops
set registers {}
foreach entry $eco2_registers {
    lassign $entry name master pins peers
    regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour
    set scan_master [$db findMaster [dict get $scan_flop_map $kind]_$flavour]
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pair $pins {
        lassign $pair pin reference
        eco2_connect $inst $pin [eco2_net $reference]
    }
    eco2_supplies $inst
    lappend registers [list $inst $peers]
    lappend added_cells $inst
}

set new_cells {}
foreach entry $eco2_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pair $pins {
        lassign $pair pin reference
        eco2_connect $inst $pin [eco2_net $reference]
    }
    eco2_supplies $inst
    lappend new_cells $inst
    lappend added_cells $inst
}

# ============================================================================
# Rewiring
# ============================================================================

set released_nets {}
foreach entry $eco2_rewires {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLOW 74 "the change rewires $name, which the layout lacks" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend released_nets [$old getName]
        dict set touched_nets [$old getName] 1
    }
    $iterm disconnect
    eco2_connect $inst $pin [eco2_net $reference]
}

# Nets driven anew keep their loads; the released driver is cut loose onto a
# net of its own, which the sweep below removes with its dead inputs
set dead_count 0
foreach entry $eco2_redrives {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLOW 78 "the change drives $net_name anew, but $name is missing" }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $net_name} { utl::error FLOW 79 "$name/$pin does not drive $net_name" }
    $iterm disconnect
    set dead [odb::dbNet_create $block eco2_dead_$dead_count]
    incr dead_count
    $iterm connect $dead
    lappend released_nets [$dead getName]
    dict set touched_nets $net_name 1
}

# ============================================================================
# Dead logic
# ============================================================================

# A released net that no pin reads any more goes, with its driving gate,
# and so on back through that gate's inputs. Registers, macros and the clock
# tree stay. Hold buffers of the release are marked dont-touch, and the mark
# is cleared once such a buffer drives nothing.
proc eco2_sweep {net} {
    global removed_cells touched_nets
    if {[$net isSpecial] || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]} return
        # A full adder stays while its other output is read
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {![$iterm isOutputSignal] || $other eq "NULL" || $other eq $net} continue
            if {[llength [$other getBTerms]]} return
            foreach load [$other getITerms] {
                if {[$load isInputSignal]} return
            }
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
        dict set ::removed_handles $inst 1
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    dict unset touched_nets [$net getName]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    foreach name [lsort -unique $inputs] {
        set input [[ord::get_db_block] findNet $name]
        if {$input eq "NULL"} continue
        dict set touched_nets $name 1
        eco2_sweep $input
    }
}

foreach name [lsort -unique $released_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { eco2_sweep $net }
}

# ============================================================================
# Dropped registers
# ============================================================================

# A register that the patched RTL no longer holds goes once only the scan
# chain reads it, directly or through the hold pads of its scan link. Its
# scan successor, or the scan output, takes the register's own scan input,
# and its data cone is swept. Registers that read each other go in turn, as
# the sweep frees them.
# A scan input, a lockup latch, or a buffer (a hold pad of a scan link) that
# feeds only those
proc eco2_scan_load {iterm} {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$load getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} { return 1 }
    if {$pin eq "D" && [string match scan_lockup_* [$load getName]]} { return 1 }
    if {$pin ne "A" || ![regexp {^(BUF|HB)} $master]} { return 0 }
    set output [[$load findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} { return 0 }
    foreach other [$output getITerms] {
        if {[$other isInputSignal] && ![eco2_scan_load $other]} { return 0 }
    }
    return 1
}

proc eco2_drop {inst} {
    global touched_nets removed_cells removed_handles
    set output [[$inst findITerm QN] getNet]
    set scan_loads {}
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            set pin [[$iterm getMTerm] getName]
            if {[eco2_scan_load $iterm]} {
                lappend scan_loads $iterm
            } else {
                return 0
            }
        }
    }
    set source [[$inst findITerm SI] getNet]
    # a hold buffer on the scan link keeps its DoNotTouch once moved over
    foreach iterm $scan_loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        eco2_connect $load [[$iterm getMTerm] getName] $source
        $load setDoNotTouch $kept
    }
    if {$output ne "NULL"} {
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $source
        }
    }
    dict set touched_nets [$source getName] 1
    set data [[$inst findITerm D] getNet]
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    dict set removed_handles $inst 1
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        dict unset touched_nets [$output getName]
        $output setDoNotTouch 0
        odb::dbNet_destroy $output
    }
    if {$data ne "NULL"} { eco2_sweep $data }
    return 1
}

# Their data inputs are cut first, since a counter or flag reads its own
# output through its data cone
set waiting {}
foreach name $eco2_dropped {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLOW 84 "the change drops $name, which the layout lacks" }
    lappend waiting $inst
}
foreach inst $waiting {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    [$inst findITerm D] disconnect
    dict set touched_nets [$data getName] 1
    eco2_sweep $data
}
set progress 1
while {$progress && [llength $waiting]} {
    set progress 0
    set still {}
    foreach inst $waiting {
        set name [$inst getName]
        if {[eco2_drop $inst]} {
            puts "eco2: $name removed, its scan link closed"
            set progress 1
        } else {
            lappend still $inst
        }
    }
    set waiting $still
}
foreach inst $waiting { utl::error FLOW 85 "[$inst getName] is dropped, but its output is still read" }

# The change stage unlocks its held cells after legalization; removed ones
# leave that list
set standing [lmap inst $standing {expr {[dict exists $removed_handles $inst] ? [continue] : $inst}}]

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, new cells
# taking part as they settle; detailed placement then finds the free sites.
# Nets of more than 40 pins are passed over while the cell has others, since
# their mean lies far from any one load.
proc eco2_centre {inst fanout} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > $fanout} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placing $added_cells
foreach fanout {40 100000} {
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $placing {
            set centre [eco2_centre $inst $fanout]
            if {$centre eq ""} continue
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $placing {
    if {[$inst getPlacementStatus] eq "NONE"} { utl::error FLOW 75 "[$inst getName] has no placed neighbour" }
}

# A reset tap stands beside the driver of the net that it reads, so the
# released reset net gains a pin and only a short stub of wire
foreach inst $added_cells {
    if {![string match eco2_reset_buffer_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set spot {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set spot [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        set spot [lrange [$bterm getFirstPinLocation] 1 2]
    }
    if {![llength $spot]} { utl::error FLOW 82 "no driver for the reset net [$net getName]" }
    $inst setLocation {*}$spot
    puts "eco2: [$inst getName] reads [$net getName] beside its driver"
}

# ============================================================================
# Clock and scan enable
# ============================================================================

proc eco2_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A leaf net of its own clock that drives no register or SRAM of a planned
# offset group
proc eco2_balanced_leaf {net} {
    global clock_offsets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        foreach entry $clock_offsets {
            if {[string match [lindex $entry 1] $pin]} { return 0 }
        }
    }
    return 1
}

set scan_enable [port_net scan_en]
set home_leaf {}
set leaf_joins {}
foreach entry $registers {
    lassign $entry inst peers
    set best ""
    foreach name $peers {
        set peer [$block findInst $name]
        set clock [[$peer findITerm CLK] getNet]
        set clocks [get_property [get_pins $name/CLK] clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "CLK_CORE"} continue
        if {![eco2_balanced_leaf $clock]} continue
        set distance [eco2_distance $inst $peer]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $peer $clock] }
    }
    if {$best eq ""} { utl::error FLOW 76 "no balanced CLK_CORE leaf among the peers of [$inst getName]" }
    lassign $best distance peer clock
    dict set home_leaf $inst $clock
    dict lappend leaf_joins [$clock getName] $inst
    set enable [[$peer findITerm SE] getNet]
    if {$enable eq "NULL"} { set enable $scan_enable }
    eco2_connect $inst SE $enable
}

set eco_leaf_loads 24

# A leaf takes new registers up to eco_leaf_loads sinks, the clock tree's own
# leaf size. The rest go, in groups of that size, onto copies of its buffer,
# and the copies, as many as the parent drives, onto copies of the parent's
# buffer on the grandparent net, because a released buffer of the tree
# loaded beyond its size would delay every released register under it.
proc eco2_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    return $sinks
}

proc eco2_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A copy of a tree buffer, placed at the mean of the cells it drives
proc eco2_tree_copy {driver input loads} {
    global block added_cells touched_nets clock_copies
    set copy [odb::dbInst_create $block [$driver getMaster] eco2_clock_buffer_$clock_copies]
    set net [odb::dbNet_create $block eco2_clock_net_$clock_copies]
    $net setSigType CLOCK
    incr clock_copies
    eco2_connect $copy A $input
    eco2_connect $copy Y $net
    eco2_supplies $copy
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load inst pin
        eco2_connect $inst $pin $net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    lappend added_cells $copy
    dict set touched_nets [$input getName] 1
    puts "eco2: [$copy getName] copies [$driver getName] for [llength $loads] loads"
    return $copy
}

set clock_copies 0
set leaf_copies {}
dict for {leaf_name insts} $leaf_joins {
    set leaf [$block findNet $leaf_name]
    set sinks [eco2_sinks $leaf]
    set waiting {}
    foreach inst $insts {
        if {$sinks < $eco_leaf_loads} {
            eco2_connect $inst CLK $leaf
            incr sinks
            puts "eco2: [$inst getName] clocked from $leaf_name"
        } else {
            lappend waiting [list $inst CLK]
        }
    }
    if {![llength $waiting]} continue
    set driver [eco2_driver $leaf]
    if {$driver eq ""} { utl::error FLOW 84 "no buffer drives the leaf $leaf_name" }
    set parent [[$driver findITerm A] getNet]
    for {set first 0} {$first < [llength $waiting]} {incr first $eco_leaf_loads} {
        set group [lrange $waiting $first [expr {$first + $eco_leaf_loads - 1}]]
        dict lappend leaf_copies [$parent getName] [eco2_tree_copy $driver $parent $group]
    }
}

# The leaf copies of a parent move onto copies of its buffer, unless a clock
# gate drives it
dict for {parent_name copies} $leaf_copies {
    set parent [$block findNet $parent_name]
    set driver [eco2_driver $parent]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set fanout [expr {[eco2_sinks $parent] - [llength $copies]}]
    set grandparent [[$driver findITerm A] getNet]
    for {set first 0} {$first < [llength $copies]} {incr first $fanout} {
        set group [lmap copy [lrange $copies $first [expr {$first + $fanout - 1}]] {list $copy A}]
        foreach load $group { [[lindex $load 0] findITerm A] disconnect }
        eco2_tree_copy $driver $grandparent $group
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# The scan flop whose output reaches a scan input through buffers alone
proc eco2_scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Each new flop goes into the nearest link between two balanced CLK_CORE
# flops that its home leaf clocks, so that the chain's order by place holds
set fetch_pattern [lindex [lsearch -index 0 -inline $clock_offsets fetch] 1]
foreach entry $registers {
    set inst [lindex $entry 0]
    set clock [dict get $home_leaf $inst]
    set best ""
    foreach sink [$clock getITerms] {
        set next [$sink getInst]
        if {$next eq $inst || ![string match SDFH* [[$next getMaster] getName]]} continue
        set previous [eco2_scan_source [$next findITerm SI]]
        if {$previous eq "" || $previous eq $inst} continue
        if {[string match $fetch_pattern "[string map {\\ {}} [$previous getName]]/CLK"]} continue
        set cost [expr {[eco2_distance $previous $inst] + [eco2_distance $inst $next] - [eco2_distance $previous $next]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $previous $next] }
    }
    if {$best eq ""} {
        puts "eco2: [$inst getName] left off the scan chains, no link on its leaf"
        eco2_connect $inst SI [[$inst findITerm QN] getNet]
        continue
    }
    lassign $best cost previous next
    set link [[$next findITerm SI] getNet]
    eco2_connect $inst SI $link
    [$next findITerm SI] disconnect
    eco2_connect $next SI [[$inst findITerm QN] getNet]
    dict set touched_nets [$link getName] 1
    puts "eco2: [$inst getName] stitched between [$previous getName] and [$next getName]"
}

# Chain table in the form that flow/scan.tcl writes, walked from each scan input
proc eco2_chain_next {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
        set following {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    return [list flop [[$inst findITerm QN] getNet] $inst]
                }
                if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                    return [list latch [[$inst findITerm Q] getNet]]
                }
                if {[regexp {^(BUF|HB|INV)} $master]} { lappend following [[$inst findITerm Y] getNet] }
            }
        }
        set queue $following
    }
    return {}
}

set chains {}
set chained 0
foreach input [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
    set net [port_net $input]
    set flops 0
    set positions {}
    set domain ""
    while 1 {
        set step [eco2_chain_next $net]
        if {$step eq ""} { utl::error FLOW 77 "the chain from $input breaks at [$net getName] after $flops flops" }
        lassign $step kind next flop
        if {$kind eq "port"} break
        if {$kind eq "flop"} {
            incr flops
            if {$domain eq ""} {
                set domain [get_name [lindex [get_property [get_pins [$flop getName]/CLK] clocks] 0]]
            }
        } else {
            lappend positions $flops
        }
        set net $next
    }
    set line "$input -> $next $domain $flops"
    if {[llength $positions]} { append line " lockup [join $positions]" }
    lappend chains $line
    incr chained $flops
}
# Lines in the order of the released table
set order {}
foreach line [split [read [open $::env(FLOW_CHAINS_BASE)]] \n] {
    if {[regexp {^(scan_in\S+) ->} $line -> input]} { dict set order $input [dict size $order] }
}
set chains [lsort -integer -index end [lmap line $chains {list {*}$line [dict get $order [lindex $line 0]]}]]
set chains [lmap line $chains {lrange $line 0 end-1}]
set channel [open $::env(FLOW_CHAINS) w]
puts $channel "# [file tail $::env(FLOW_CHAINS)] : scan chains after ECO 2, walked by flow/eco2_change.tcl"
puts $channel "# input -> output, domain, scan flops, lockup latches after that many flops"
puts $channel [join [lmap line $chains {join $line " "}] \n]
close $channel
puts "eco2: [llength $chains] chains of $chained scan flops"

puts "eco2: [llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $touched_nets] nets touched"
