# ----------------------------------------------------------------------------
# check_views.tcl : flat port timing of the hand-off layout
# ----------------------------------------------------------------------------

# Writes, for one corner, each port's setup and hold requirement, clock to
# output time and reset to output delay as flat timing of the routed layout
# gives them, in the terms of a Liberty model: counted from the edge at the
# block's clock pin, with neither drivers nor input delays added.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set views   $::env(VIEWS_DIR)
set target  $::env(CHECK_TIMING)

load_stage $views/uci_demux.odb
set ::clock_tree_built 1
read_spef $views/uci_demux_$flow_corner.spef

# The hand-off constraints, less their drivers, as the model was written
set channel [open $views/uci_demux.func.sdc]
set lines [split [read $channel] \n]
close $channel
set undriven [file join [file dirname $target] uci_demux.func.undriven.sdc]
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
read_sdc $undriven
set_propagated_clock [all_clocks]

# ============================================================================
# Report parsing
# ============================================================================

# Paths of a full_clock_expanded report: start, group, launch clock, the
# lines before and after the data arrival
proc report_paths {arguments} {
    with_output_to_variable text {
        report_checks {*}$arguments -format full_clock_expanded -digits 3 -no_line_splits
    }
    set paths {}
    set path {}
    set part ""
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
            if {[dict size $path]} { lappend paths $path }
            set path [dict create start $name start_clock "" launch {} capture {}]
            if {[regexp {clocked by (\S+?)\)} $rest -> clock]} { dict set path start_clock $clock }
            set part head
            continue
        }
        if {![dict size $path]} continue
        if {[regexp {^Path Group: (.*)$} $line -> group]} { dict set path group [string trim $group]; continue }
        if {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+([\^v]?)\s*(.*?)\s*$} $line -> delay time edge what]} {
            if {$part eq "head"} { set part launch }
            if {$what eq "data arrival time" && $part eq "launch"} {
                dict set path arrival $time
                set part capture
                continue
            }
            if {$what eq "data required time"} { set part tail; continue }
            if {$part in {launch capture}} {
                dict lappend path $part [list $delay $time $edge $what]
            }
        }
    }
    if {[dict size $path]} { lappend paths $path }
    return $paths
}

proc line_time {lines pattern} {
    foreach line $lines {
        if {[regexp $pattern [lindex $line 3]]} { return [lindex $line 1] }
    }
    return ""
}

proc line_delay {lines pattern} {
    foreach line $lines {
        if {[regexp $pattern [lindex $line 3]]} { return [lindex $line 0] }
    }
    return ""
}

# Time of the last clock network pin, the capturing register's clock pin
proc clock_pin_time {lines} {
    set found ""
    foreach line $lines {
        if {[lindex $line 2] ne ""} { set found [lindex $line 1] }
    }
    return $found
}

proc clock_port {clock} {
    return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# ============================================================================
# Measurement
# ============================================================================

set rows {}
set clocks [lmap clock [all_clocks] { get_name $clock }]
set clock_ports [lmap clock $clocks { clock_port $clock }]
set unclocked {}

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set clocked 0
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach path [report_paths [list -${edge}_from $port -path_delay $side -group_path_count 1]] {
                if {[dict get $path start_clock] eq ""} continue
                set clocked 1
                set group [dict get $path group]
                if {$group ni $clocks} continue
                set launch  [dict get $path launch]
                set capture [dict get $path capture]
                set inside  [expr {[dict get $path arrival] - [line_time $launch "^[regsub -all {[][]} $name {\\&}] \\(in\\)$"]}]
                set latency [expr {[clock_pin_time $capture] - [line_time $capture {^clock \S+ \((rise|fall) edge\)$}]}]
                if {$side eq "max"} {
                    set value [expr {$inside - $latency - [line_delay $capture {^library setup time$}]}]
                    set kind setup
                } else {
                    set value [expr {$latency + [line_delay $capture {^library hold time$}] - $inside}]
                    set kind hold
                }
                lappend rows [list $kind $name [clock_port $group] $edge [format %.3f $value] $group]
            }
        }
    }
    if {!$clocked} { lappend unclocked $port }
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach path [report_paths [list -${edge}_to $port -path_delay $side -group_path_count 1]] {
                set clock [dict get $path start_clock]
                if {$clock eq "" || [dict get $path group] ni $clocks} continue
                set launch [dict get $path launch]
                set value [expr {[dict get $path arrival] - [line_time $launch {^clock \S+ \((rise|fall) edge\)$}]}]
                set kind [expr {$side eq "max" ? "clock_to_output_late" : "clock_to_output_early"}]
                lappend rows [list $kind $name [clock_port $clock] $edge [format %.3f $value] [dict get $path group]]
            }
        }
    }
}

# Resets reach some outputs through gates alone
foreach port $unclocked {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach path [report_paths [list -from $port -${edge}_to [all_outputs] -path_delay max \
                                       -group_path_count 10000 -endpoint_path_count 1]] {
            set launch [dict get $path launch]
            set output [lindex [lindex $launch end] 3]
            if {![regexp {^(\S+) \(out\)$} $output -> output]} continue
            set value [expr {[dict get $path arrival] - [line_time $launch {^input external delay$}]}]
            lappend rows [list combinational_late $output $name $edge [format %.3f $value] [dict get $path group]]
        }
    }
}

set channel [open $target w]
puts $channel "# flat port timing at $flow_corner of $views/uci_demux.odb"
puts $channel "kind,port,related,edge,value_ps,group"
foreach row $rows { puts $channel [join $row ,] }
close $channel
puts "check_views: [llength $rows] flat port times at $flow_corner in $target"
