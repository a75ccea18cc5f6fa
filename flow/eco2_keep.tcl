# ----------------------------------------------------------------------------
# eco2_keep.tcl : new wires kept off the bounded reset paths
# ----------------------------------------------------------------------------

# The max-delay paths from the reset ports may lose no slack against
# release 1.1, and a new wire routed beside one of their released nets adds
# coupling that does. While the touched nets are routed, the free tracks
# beside every wire of those nets carry routing obstructions, which are
# taken out again after. A track that holds any metal within a spacing of
# the obstruction is left open there, so no standing wire meets one and
# none is moved. A spacing rule on the nets themselves does not serve,
# because the router keeps to the rules of the nets it routes and not to
# those of the wires it only loads.
set bounded_paths {
    rst_dec_n  polar_valid
    rst_dec_n  ldpc_valid
    rst_core_n polar_valid
    rst_core_n ldpc_valid
    rst_core_n dmp_ready
    rst_dmp_n  dmp_ready
}
set keep_away_paths  50
set keep_away_window 5.0
set keep_away_tracks 2
set keep_away_bin    1000

# Nets of the worst paths between each pair of ports, and of those within
# keep_away_window of the worst. The shift mode does not time these paths,
# so its session reads the nets that the functional session found last.
proc bounded_nets {} {
    global bounded_paths keep_away_window keep_away_paths flow_mode stage_dir
    if {$flow_mode ne "func"} {
        set channel [open $::env(FLOW_BOUNDED)]
        set names [read $channel]
        close $channel
        return $names
    }
    set names {}
    foreach {from to} $bounded_paths {
        set paths [find_timing_paths -path_delay max -corner SS -from [get_ports $from] -to [get_ports $to] \
                       -group_path_count $keep_away_paths -endpoint_path_count $keep_away_paths]
        if {![llength $paths]} { utl::error FLOW 82 "no path from $from to $to" }
        set worst [get_property [lindex $paths 0] slack]
        foreach path $paths {
            if {[get_property $path slack] > $worst + $keep_away_window} continue
            foreach point [get_property $path points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net ne ""} { dict set names [get_full_name $net] 1 }
            }
        }
    }
    set names [lsort [dict keys $names]]
    set channel [open $stage_dir/bounded_nets.txt w]
    puts $channel [join $names \n]
    close $channel
    return $names
}

# Wire and via shapes of a net as {level xmin ymin xmax ymax}, a via on
# both of its metal layers
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list [[$via getBottomLayer] getRoutingLevel] {*}$box]
            lappend shapes [list [[$via getTopLayer] getRoutingLevel] {*}$box]
        } else {
            lappend shapes [list [[$shape getTechLayer] getRoutingLevel] {*}$box]
        }
    }
    return $shapes
}

proc bins_of {level x0 y0 x1 y1} {
    global keep_away_bin
    set bins {}
    for {set x [expr {$x0 / $keep_away_bin}]} {$x <= $x1 / $keep_away_bin} {incr x} {
        for {set y [expr {$y0 / $keep_away_bin}]} {$y <= $y1 / $keep_away_bin} {incr y} {
            lappend bins $level,$x,$y
        }
    }
    return $bins
}

# Obstructions beside the wires of the named nets; returns them
proc keep_away_add {names} {
    global block keep_away_tracks bottom_layer top_layer
    set tech [ord::get_db_tech]
    set low  [[$tech findLayer $bottom_layer] getRoutingLevel]
    set high [[$tech findLayer $top_layer] getRoutingLevel]

    # Strips over the neighbouring tracks on each side of each wire
    set strips {}
    set wanted {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach shape [net_shapes $net] {
            lassign $shape level x0 y0 x1 y1
            if {$level < $low || $level > $high} continue
            set layer [$tech findRoutingLayer $level]
            set width [$layer getWidth]
            set space [$layer getSpacing]
            set pitch [$layer getPitch]
            set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
            for {set track 1} {$track <= $keep_away_tracks} {incr track} {
                set near [expr {$space + ($track - 1) * $pitch}]
                if {$along_x} {
                    lappend strips [list $level $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $near + $width}]]
                    lappend strips [list $level $x0 [expr {$y0 - $near - $width}] $x1 [expr {$y0 - $near}]]
                } else {
                    lappend strips [list $level [expr {$x1 + $near}] $y0 [expr {$x1 + $near + $width}] $y1]
                    lappend strips [list $level [expr {$x0 - $near - $width}] $y0 [expr {$x0 - $near}] $y1]
                }
            }
        }
    }
    foreach strip $strips {
        foreach bin [bins_of {*}$strip] { dict set wanted $bin 1 }
    }

    # Metal already in the bins of the strips: wires, vias, special nets,
    # obstructions and blocks
    set metal {}
    foreach net [$block getNets] {
        foreach shape [net_shapes $net] {
            foreach bin [bins_of {*}$shape] {
                if {[dict exists $wanted $bin]} { dict lappend metal $bin $shape }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set shape [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach bin [bins_of {*}$shape] {
                    if {[dict exists $wanted $bin]} { dict lappend metal $bin $shape }
                }
            }
        }
    }
    set solid {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend solid [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set level $low} {$level <= $high} {incr level} {
            lappend solid [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach shape $solid {
        foreach bin [bins_of {*}$shape] {
            if {[dict exists $wanted $bin]} { dict lappend metal $bin $shape }
        }
    }

    # Each strip less the stretches within a spacing of other metal
    set obstructions {}
    foreach strip $strips {
        lassign $strip level x0 y0 x1 y1
        set layer [$tech findRoutingLayer $level]
        set space [$layer getSpacing]
        set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
        set cuts {}
        foreach bin [bins_of {*}$strip] {
            if {![dict exists $metal $bin]} continue
            foreach shape [dict get $metal $bin] {
                lassign $shape other a0 b0 a1 b1
                if {$other != $level} continue
                if {$a1 + $space <= $x0 || $a0 - $space >= $x1 || $b1 + $space <= $y0 || $b0 - $space >= $y1} continue
                lappend cuts [expr {$along_x ? [list [expr {$a0 - $space}] [expr {$a1 + $space}]] \
                                              : [list [expr {$b0 - $space}] [expr {$b1 + $space}]]}]
            }
        }
        lappend obstructions {*}[obstruct_open $block $layer $along_x $x0 $y0 $x1 $y1 $cuts]
    }
    puts "eco2: [llength $obstructions] obstructions beside [llength $names] nets of the bounded reset paths"
    return [keep_away_check $obstructions]
}

# Obstructions that the router's own check finds too near standing metal
# are cut back around each fault, for up to keep_away_rounds rounds, since
# the end-of-line and corner rules reach beyond the plain spacing
set keep_away_rounds 4
set keep_away_guard  2

proc keep_away_check {obstructions} {
    global block bottom_layer top_layer stage_dir keep_away_rounds keep_away_guard
    set tech [ord::get_db_tech]
    set scale [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $keep_away_rounds} {incr round} {
        set report $stage_dir/keep_away_drc.rpt
        detailed_route -check_only -output_drc $report -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 0
        set faults {}
        set channel [open $report]
        set sources ""
        foreach line [split [read $channel] \n] {
            if {[regexp {srcs:(.*)} $line -> sources]} continue
            if {[string match *obstruction* $sources] &&
                [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 name]} {
                lappend faults [list $name {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]]
                set sources ""
            }
        }
        close $channel
        puts "eco2: keep-away round $round, [llength $faults] faults beside [llength $obstructions] obstructions"
        if {![llength $faults]} break

        set kept {}
        foreach obstruction $obstructions {
            set box [$obstruction getBBox]
            set layer [$box getTechLayer]
            set guard [expr {$keep_away_guard * [$layer getPitch]}]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
            set cuts {}
            foreach fault $faults {
                lassign $fault name a0 b0 a1 b1
                if {$name ne [$layer getName]} continue
                if {$a1 + $guard < $x0 || $a0 - $guard > $x1 || $b1 + $guard < $y0 || $b0 - $guard > $y1} continue
                lappend cuts [expr {$along_x ? [list [expr {$a0 - $guard}] [expr {$a1 + $guard}]] \
                                              : [list [expr {$b0 - $guard}] [expr {$b1 + $guard}]]}]
            }
            if {![llength $cuts]} {
                lappend kept $obstruction
                continue
            }
            odb::dbObstruction_destroy $obstruction
            lappend kept {*}[obstruct_open $block $layer $along_x $x0 $y0 $x1 $y1 $cuts]
        }
        set obstructions $kept
    }
    if {[llength $faults]} {
        keep_away_remove $obstructions
        utl::warn FLOW 83 "keep-away obstructions still meet standing metal; routing without them"
        return {}
    }
    return $obstructions
}

# Stretches of start..end outside the cut intervals
proc open_stretches {start end cuts} {
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut from to
        if {$from > $start} { lappend pieces [list $start [expr {min($from, $end)}]] }
        set start [expr {max($start, $to)}]
        if {$start >= $end} break
    }
    if {$start < $end} { lappend pieces [list $start $end] }
    return $pieces
}

# Obstructions on the stretches of a strip that no cut covers, each at
# least two pitches long
proc obstruct_open {block layer along_x x0 y0 x1 y1 cuts} {
    set start [expr {$along_x ? $x0 : $y0}]
    set end   [expr {$along_x ? $x1 : $y1}]
    set made {}
    foreach piece [open_stretches $start $end $cuts] {
        lassign $piece from to
        if {$to - $from < 2 * [$layer getPitch]} continue
        if {$along_x} {
            lappend made [odb::dbObstruction_create $block $layer $from $y0 $to $y1]
        } else {
            lappend made [odb::dbObstruction_create $block $layer $x0 $from $x1 $to]
        }
    }
    return $made
}

proc keep_away_remove {obstructions} {
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}
