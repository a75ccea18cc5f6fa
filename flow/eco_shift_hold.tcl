# ----------------------------------------------------------------------------
# eco_shift_hold.tcl : scan shift hold on the routed wires
# ----------------------------------------------------------------------------

# The shift stage repairs hold on estimated wires, so a few shift paths
# miss hold once routed. The misses are found on the extracted wires at
# this session's corner, and each scan input among them
# gets a delay buffer. A functional input or an output port gets one only
# if its func setup slack at SS, listed by eco_tight.tcl, leaves room for it.

if {$flow_mode ne "scan_shift"} {
    utl::error FLOW 40 "the shift hold change runs in mode scan_shift, not $flow_mode"
}

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

proc shift_hold_misses {margin} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    return $names
}

set tight {}
foreach name [split [read [open $::env(FLOW_TIGHT)]] \n] {
    if {$name ne ""} { dict set tight $name 1 }
}

set added 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set misses [shift_hold_misses $eco_hold_margin]
    set chosen {}
    foreach name $misses {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
            if {$pin eq "" || [dict exists $tight $name]} {
                if {$round == 1} { puts "shift hold: $name left, short of setup in func" }
                continue
            }
        } elseif {[get_property $pin lib_pin_name] ne "SI" && [dict exists $tight $name]} {
            if {$round == 1} { puts "shift hold: $name left, short of setup in func" }
            continue
        }
        lappend chosen $pin
    }
    if {![llength $chosen]} break
    foreach pin $chosen {
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
            -buffer_name eco_hold_${flow_corner}_$added -net_name eco_hold_net_${flow_corner}_$added
        incr added
    }
    puts "shift hold round $round at $flow_corner: [llength $misses] misses, [llength $chosen] buffered"
}
puts "shift hold: $added delay buffers at $flow_corner"
