# ----------------------------------------------------------------------------
# eco2_touched.tcl : cells and nets of ECO 1 and ECO 2, and their paths
# ----------------------------------------------------------------------------

# Cells added and nets changed, from ECO 1's changes.txt and ECO 2's edits
proc read_touched {files} {
    global touched_cells touched_net_names
    set touched_cells {}
    set touched_net_names {}
    foreach file $files {
        if {![file exists $file]} { utl::error FLOW 80 "no record of touched cells and nets in $file" }
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(added|pad)\s+(\S+)} $line -> kind name]} {
                dict set touched_cells $name 1
            } elseif {[regexp {^(rerouted|net new|net)\s+(\S+)} $line -> kind name]} {
                dict set touched_net_names $name 1
            }
        }
        close $channel
    }
    puts "touched: [dict size $touched_cells] cells and [dict size $touched_net_names] nets in $files"
}

proc touch_cell {name} {
    global touched_cells
    dict set touched_cells $name 1
}

proc touch_net {name} {
    global touched_net_names
    dict set touched_net_names $name 1
}

# A path counts as touched where its data part passes a touched cell or
# net. The launching clock pin's net is left out, because the leaf nets
# that clock ECO 1's new registers were routed again for their new sinks.
proc path_touched {path} {
    global touched_cells touched_net_names
    set first 1
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $touched_cells [get_full_name $cell]]} { return 1 }
        if {!$first} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [dict exists $touched_net_names [get_full_name $net]]} { return 1 }
        }
        set first 0
    }
    return 0
}

# Ends under a hold slack at one corner (all loaded ones if empty), each with its slack, its
# capturing clock and whether its worst path is touched
proc hold_ends {corner margin} {
    set ends {}
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach path [find_timing_paths -path_delay min {*}$scene -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                          [expr {$clock eq "" ? "none" : [get_name $clock]}] [path_touched $path] \
                          [get_full_name [get_property $path startpoint]]]
    }
    return $ends
}
