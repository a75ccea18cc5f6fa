# ----------------------------------------------------------------------------
# eco2_hold.tcl : hold pads at the ends of touched paths
# ----------------------------------------------------------------------------

# The repair command pads every end under its margin, released ones too, so
# the touched ends are padded here instead. Each touched end under the
# margin at FF gets a buffer at its pin, the fastest flavour that reaches
# the margin, and a second one where the slowest falls short. A pad that
# would leave the end under eco_setup_reserve at SS is taken out again and
# the end is named. Pads are timed on the extracted wires around them, so a
# small guard is kept, and each round is routed and extracted before the
# next one checks again.
set pad_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set pad_guard   0.5
set pad_chain   3

set hold_pads   {}
set padded_nets {}
set pad_count   0

proc end_slack {pin delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [get_property $path slack]
}

proc pin_iterm {name} {
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# One buffer ahead of a pin, named for this session
proc add_pad {iterm} {
    global pad_masters pad_count flow_mode
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell [lindex $pad_masters 0] -load_pins [get_pins $name] \
        -buffer_name eco2_hold_pad -net_name eco2_hold_net
    set pad [driver_inst [$iterm getNet]]
    if {$pad eq "NULL" || ![string match BUF* [[$pad getMaster] getName]]} {
        utl::error FLOW 81 "no pad ahead of $name after insert_buffer"
    }
    # The command numbers its names across the whole block; each pad is
    # named by session and count instead
    $pad rename eco2_hold_${flow_mode}_$pad_count
    [$iterm getNet] rename eco2_hold_net_${flow_mode}_$pad_count
    incr pad_count
    return $pad
}

# Takes a pad out and puts its load back on the pad's input net
proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    odb::dbInst_destroy $pad
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set db [ord::get_db]
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set short {}
    foreach end [hold_ends FF $eco_hold_margin] {
        lassign $end name slack clock touched start
        if {!$touched} {
            if {$round == 1} { puts [format "hold pad: %s left at %.2f ps, a released path from %s" $name $slack $start] }
            continue
        }
        set iterm [pin_iterm $name]
        if {$iterm eq "NULL"} {
            puts [format "hold pad: %s left at %.2f ps, not a cell pin" $name $slack]
            continue
        }
        lappend short [list $iterm $name $slack]
    }
    if {![llength $short]} break

    global_route -start_incremental
    set padded 0
    foreach entry $short {
        lassign $entry iterm name slack
        set setup_before [end_slack [get_pins $name] max SS]
        lappend padded_nets [[$iterm getNet] getName]
        set pads {}
        set reached 0
        for {set count 1} {$count <= $pad_chain && !$reached} {incr count} {
            set pad [add_pad [expr {[llength $pads] ? [[lindex $pads end] findITerm A] : $iterm}]]
            lappend pads $pad
            foreach master $pad_masters {
                $pad swapMaster [$db findMaster $master]
                if {[end_slack [get_pins $name] min FF] >= $eco_hold_margin + $pad_guard} {
                    set reached 1
                    break
                }
            }
        }
        set hold [end_slack [get_pins $name] min FF]
        set setup [end_slack [get_pins $name] max SS]
        if {$setup < $eco_setup_reserve && $setup < $setup_before} {
            foreach pad [lreverse $pads] { remove_pad $pad }
            puts [format "hold pad: %s left at %.2f ps, a pad would leave %.1f ps of setup at SS" $name $slack $setup]
            continue
        }
        foreach pad $pads {
            lappend hold_pads "[$pad getName] [[$pad getMaster] getName] $name"
            lappend padded_nets [[[$pad findITerm Y] getNet] getName]
            touch_cell [$pad getName]
            touch_net [[[$pad findITerm Y] getNet] getName]
        }
        incr padded
        puts [format "hold pad: %s %.2f -> %.2f ps at FF, setup %.1f -> %.1f ps at SS, %s" $name $slack $hold \
                  $setup_before $setup [join [lmap pad $pads {[$pad getMaster] getName}] " + "]]
    }
    detailed_placement
    global_route -end_incremental
    route_touched
    puts "hold pad round $round in $flow_mode: [llength $short] touched ends under $eco_hold_margin ps, $padded padded"
    write_db $stage_dir/padded_$round.odb
}

set left 0
foreach end [hold_ends FF $eco_hold_margin] {
    lassign $end name slack clock touched start
    puts [format "hold pad: %s at %.2f ps after padding, %s" $name $slack [expr {$touched ? "touched" : "released"}]]
    incr left
}
puts "hold pad: [llength $hold_pads] pads in $flow_mode, $left ends under $eco_hold_margin ps at FF"
