# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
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
# keep it at scan_chain_limit flops a chain, then each further chain goes to
# the domain with the longest chains, so that shifting takes the least time.
proc chains_per_domain {domains} {
    global scan_chain_count scan_chain_limit
    set shares {}
    set given 0
    dict for {domain flops} $domains {
        set need [expr {max(1, int(ceil([llength $flops] / double($scan_chain_limit))))}]
        dict set shares $domain $need
        incr given $need
    }
    if {$given > $scan_chain_count} {
        utl::error FLOW 23 "the domains need $given chains of at most $scan_chain_limit flops, over $scan_chain_count"
    }
    while {$given < $scan_chain_count} {
        set longest ""
        set load 0.0
        dict for {domain flops} $domains {
            set each [expr {[llength $flops] / double([dict get $shares $domain])}]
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

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set domains [scan_flops_by_domain]
    set shares [chains_per_domain $domains]

    # Chains of each domain: consecutive runs of its serpentine
    set chains {}
    dict for {domain flops} $domains {
        set count [dict get $shares $domain]
        set ordered [serpentine $flops [expr {20 * $dbu}]]
        set each [expr {int(ceil([llength $ordered] / double($count)))}]
        for {set index 0} {$index < $count} {incr index} {
            set chain [lrange $ordered [expr {$index * $each}] [expr {($index + 1) * $each - 1}]]
            if {[llength $chain]} {
                set middle 0
                foreach inst $chain { incr middle [lindex [$inst getLocation] 0] }
                lappend chains [list [expr {$middle / [llength $chain]}] $domain $chain]
            }
        }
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
    set inputs  [lsort -integer -index 0 $inputs]
    set outputs [lsort -integer -index 0 $outputs]
    set chains  [lsort -integer -index 0 $chains]

    set report {}
    foreach chain $chains input $inputs output $outputs {
        if {$chain eq ""} {
            utl::error FLOW 25 "fewer chains than scan ports"
        }
        lassign $chain middle domain flops
        set previous [port_net [lindex $input 1]]
        foreach inst $flops {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        drive_port [lindex $output 1] $previous
        lappend report "[lindex $input 1] -> [lindex $output 1] $domain [llength $flops]"
    }
    file mkdir [file dirname $::env(FLOW_OUT)]
    set channel [open $::env(FLOW_OUT).chains w]
    puts $channel [join $report \n]
    close $channel
    puts "scan: [llength $chains] chains stitched"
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
