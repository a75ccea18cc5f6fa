# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, chain stitching and lockup latches
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLOW 20 "the design has no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ============================================================================
# Swap
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and flavour: both store D and
# drive QN, so the function is unchanged while scan_en is low. Synchronizer
# stages (the registers of sync_cell) stay out of the chains, so that no chain
# passes through or ends on one; flops with an asynchronous clear have no
# scan twin.
proc swap_scan_flops {} {
    global scan_flop_map scan_keep_out
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> kind flavour]} continue
        if {![dict exists $scan_flop_map $kind]} continue
        if {[regexp $scan_keep_out [$inst getName]]} continue
        set master [$db findMaster [dict get $scan_flop_map $kind]_$flavour]
        if {$master eq "NULL"} { utl::error FLOW 21 "no scan twin for $name" }

        set old_name [$inst getName]
        set scan [odb::dbInst_create $block $master ${old_name}__scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        # Until the chains are stitched each flop shifts its own output
        set own [[$inst findITerm QN] getNet]
        if {$own ne "NULL"} { [$scan findITerm SI] connect $own }
        foreach pin {VDD VSS} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        odb::dbInst_destroy $inst
        $scan rename $old_name
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    tie_gate_test_enables $enable
}

# Clock gates pass the clock while scan_en is high, so that every chain
# shifts through gated branches too.
proc tie_gate_test_enables {enable} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $enable} {
            $pin disconnect
            $pin connect $enable
            incr moved
        }
    }
    puts "scan: $moved clock gate test enables tied to scan_en"
}

# ============================================================================
# Stitching
# ============================================================================

proc scan_flops_by_domain {} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[llength $clocks] != 1} {
            utl::error FLOW 22 "scan flop [$inst getName] has [llength $clocks] functional clocks"
        }
        dict lappend domains [get_name [lindex $clocks 0]] $inst
    }
    return $domains
}

# Shares the chains out over the domains: each first gets the chains that
# keep it at scan_chain_limit elements a chain, then each further chain goes
# to the domain with the longest chains, so that shifting takes the least
# time. Lockup latches count as elements.
proc chains_per_domain {sizes} {
    global scan_chain_count scan_chain_limit
    set shares {}
    set given 0
    dict for {domain size} $sizes {
        set need [expr {max(1, int(ceil($size / double($scan_chain_limit))))}]
        dict set shares $domain $need
        incr given $need
    }
    if {$given > $scan_chain_count} {
        utl::error FLOW 23 "the domains need $given chains of at most $scan_chain_limit elements, over $scan_chain_count"
    }
    while {$given < $scan_chain_count} {
        set longest ""
        set load 0.0
        dict for {domain size} $sizes {
            set each [expr {$size / double([dict get $shares $domain])}]
            if {$each > $load} { set longest $domain; set load $each }
        }
        dict incr shares $longest
        incr given
    }
    return $shares
}

# Serpentine order: columns of the given width, walked up and down in turn.
proc serpentine {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Segments of the offset groups in one domain, earliest planned arrival
# first. A flop belongs to the first group whose clock pin pattern matches
# it. A group longer than a chain is cut into pieces.
proc offset_segments {flops column_width} {
    global clock_offsets scan_chain_limit
    set segments {}
    set taken {}
    foreach entry [lsort -real -index 2 $clock_offsets] {
        lassign $entry group pattern offset
        set members {}
        foreach inst $flops {
            if {[dict exists $taken $inst]} continue
            if {[string match $pattern [string map {\\ {}} [$inst getName]]/CLK]} {
                lappend members $inst
                dict set taken $inst 1
            }
        }
        if {![llength $members]} continue
        set ordered [serpentine $members $column_width]
        set pieces [expr {int(ceil([llength $ordered] / double($scan_chain_limit - 4)))}]
        set each [expr {int(ceil([llength $ordered] / double($pieces)))}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set run [lrange $ordered [expr {$piece * $each}] [expr {($piece + 1) * $each - 1}]]
            lappend segments [list ${group}_$piece $run]
        }
    }
    return $segments
}

# Index of the balanced flop that a segment follows: the one that gives the
# shortest links into the segment and back out to the next balanced flop
proc segment_place {locations flops} {
    lassign [[lindex $flops 0] getLocation] first_x first_y
    lassign [[lindex $flops end] getLocation] last_x last_y
    set best 0
    set shortest {}
    for {set index 0} {$index < [llength $locations] - 1} {incr index} {
        lassign [lindex $locations $index] x y
        lassign [lindex $locations $index+1] next_x next_y
        set length [expr {abs($x - $first_x) + abs($y - $first_y) + abs($next_x - $last_x) + abs($next_y - $last_y)}]
        if {$shortest eq {} || $length < $shortest} {
            set shortest $length
            set best $index
        }
    }
    return $best
}

# Transparent while the launching flop's clock is low, so a value launched
# on a rising edge moves on only half a cycle later, whatever the skew to the
# capturing flop. The latch is put on the launching flop, and
# detailed_placement moves it to the nearest free site.
proc lockup_latch {name launch net} {
    global scan_lockup_latch
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_lockup_latch]
    if {$master eq "NULL"} { utl::error FLOW 26 "no lockup latch cell $scan_lockup_latch" }
    set latch [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    foreach pin {VDD VSS} {
        set supply [[$launch findITerm $pin] getNet]
        if {$supply ne "NULL"} { [$latch findITerm $pin] connect $supply }
    }
    $latch setLocation {*}[$launch getLocation]
    $latch setOrient [$launch getOrient]
    $latch setPlacementStatus PLACED
    return $output
}

proc stitch_scan_chains {} {
    global scan_chain_limit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set column_width [expr {20 * $dbu}]
    set domains [scan_flops_by_domain]

    # Offset groups leave the balanced order as segments of their own
    set sizes {}
    set balanced {}
    set segments {}
    dict for {domain flops} $domains {
        set found [offset_segments $flops $column_width]
        set grouped {}
        foreach segment $found {
            foreach inst [lindex $segment 1] { dict set grouped $inst 1 }
        }
        set rest {}
        foreach inst $flops {
            if {![dict exists $grouped $inst]} { lappend rest $inst }
        }
        if {[llength $found] && [llength $rest] < 2} {
            utl::error FLOW 27 "$domain has too few balanced flops around its offset segments"
        }
        dict set balanced $domain [serpentine $rest $column_width]
        dict set segments $domain $found
        dict set sizes $domain [expr {[llength $flops] + 2 * [llength $found]}]
    }
    set shares [chains_per_domain $sizes]

    # Chains of each domain: consecutive runs of its serpentine, with each
    # segment after the balanced flop nearest its ends. A segment is never
    # cut and never starts or ends a chain, so a balanced flop launches into
    # its entry latch and another captures from its exit latch. A chain
    # that a segment would overrun by more than the chain falls short of its
    # share is closed ahead of the segment.
    set chains {}
    dict for {domain ordered} $balanced {
        set locations [lmap inst $ordered { $inst getLocation }]
        set after {}
        foreach segment [dict get $segments $domain] {
            dict lappend after [segment_place $locations [lindex $segment 1]] $segment
        }
        set left      [dict get $shares $domain]
        set remaining [dict get $sizes $domain]
        set elements  {}
        set fill      0
        set held      0
        set index     0
        foreach inst $ordered {
            set following {}
            if {[dict exists $after $index]} { set following [dict get $after $index] }
            incr index
            set need 1
            foreach segment $following {
                incr need [expr {[llength [lindex $segment 1]] + 3}]
            }
            set share [expr {int(ceil($remaining / double($left)))}]
            set over  [expr {$fill + $need - $share}]
            if {$fill && !$held && $left > 1 && $over > 0 &&
                ($over > $share - $fill || $fill + $need > $scan_chain_limit)} {
                lappend chains [list $domain $elements]
                incr left -1
                incr remaining -$fill
                set elements {}
                set fill 0
            }
            lappend elements [list flop $inst]
            incr fill
            set held 0
            foreach segment $following {
                lassign $segment name flops
                lappend elements [list latch scan_lockup_${name}_entry]
                foreach flop $flops { lappend elements [list flop $flop] }
                lappend elements [list latch scan_lockup_${name}_exit]
                incr fill [expr {[llength $flops] + 2}]
                set held 1
            }
        }
        if {$fill} { lappend chains [list $domain $elements] }
    }

    # Ports by position along the south edge, chains by their mean x
    set inputs {}
    foreach name [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
        lappend inputs [list [lindex [[$block findBTerm $name] getFirstPinLocation] 1] $name]
    }
    set outputs {}
    foreach name [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]] {
        lappend outputs [list [lindex [[$block findBTerm $name] getFirstPinLocation] 1] $name]
    }
    set placed {}
    foreach chain $chains {
        lassign $chain domain elements
        if {[llength $elements] > $scan_chain_limit} {
            utl::error FLOW 28 "a $domain chain holds [llength $elements] elements, over $scan_chain_limit"
        }
        set middle 0
        set flops 0
        foreach element $elements {
            lassign $element kind item
            if {$kind ne "flop"} continue
            incr middle [lindex [$item getLocation] 0]
            incr flops
        }
        lappend placed [list [expr {$middle / $flops}] $domain $elements]
    }
    set inputs  [lsort -integer -index 0 $inputs]
    set outputs [lsort -integer -index 0 $outputs]
    set placed  [lsort -integer -index 0 $placed]

    # Links, with a latch wherever the chain enters or leaves a segment
    set report {}
    set latches 0
    foreach chain $placed input $inputs output $outputs {
        if {$chain eq ""} {
            utl::error FLOW 25 "fewer chains than scan ports"
        }
        lassign $chain middle domain elements
        set previous [port_net [lindex $input 1]]
        set flops 0
        set positions {}
        foreach element $elements {
            lassign $element kind item
            if {$kind eq "flop"} {
                set pin [$item findITerm SI]
                $pin disconnect
                $pin connect $previous
                set previous [[$item findITerm QN] getNet]
                set launch $item
                incr flops
            } else {
                set previous [lockup_latch $item $launch $previous]
                lappend positions $flops
                incr latches
            }
        }
        drive_port [lindex $output 1] $previous
        set line "[lindex $input 1] -> [lindex $output 1] $domain $flops"
        if {[llength $positions]} { append line " lockup [join $positions]" }
        lappend report $line
    }
    file mkdir [file dirname $::env(FLOW_OUT)]
    set channel [open $::env(FLOW_OUT).chains w]
    puts $channel "# [file tail $::env(FLOW_OUT)].chains : scan chains, written by flow/scan.tcl"
    puts $channel "# input -> output, domain, scan flops, lockup latches after that many flops"
    puts $channel [join $report \n]
    close $channel
    puts "scan: [llength $placed] chains stitched, $latches lockup latches"
}

# Puts the chain tail on an output port in place of the RTL's constant, and
# removes the tie cells and buffers that drove that constant.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old
    }
    $bterm connect $net
}

proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_net $input }
}
