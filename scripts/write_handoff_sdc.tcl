# ----------------------------------------------------------------------------
# write_handoff_sdc.tcl : signed-off constraints as standalone SDC
# ----------------------------------------------------------------------------

# Each command of the project SDC runs in the loaded design in its order,
# so that the clock arrival helpers see what sign-off sees. The written
# copy keeps every comment and command, with the helper's source line left
# out and each helper call replaced by the words that it returned.

proc handoff_escape {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# Port names, a whole bus as NAME[*]
proc handoff_ports {ports} {
    set names {}
    set buses {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            lappend names $name
        }
    }
    dict for {base bits} $buses {
        if {[llength $bits] == [llength [get_ports "$base\[*\]"]]} {
            lappend names "$base\[*\]"
        } else {
            foreach bit [lsort -integer $bits] { lappend names "$base\[$bit\]" }
        }
    }
    return "\[get_ports {[join [lsort -dictionary $names] { }]}\]"
}

proc handoff_reference {words corners} {
    set rendered {}
    foreach {option value} $words {
        if {$option eq "-reference_pin"} {
            set value "\[get_pins {[handoff_escape [get_full_name $value]]}\]"
        }
        lappend rendered $option $value
    }
    return [join $rendered { }]
}

# Commands and comment lines of an SDC file, in order
proc handoff_items {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set items {}
    set buffer ""
    foreach line $lines {
        if {$buffer eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend items [list text $line]
            continue
        }
        append buffer $line \n
        if {[info complete $buffer]} {
            lappend items [list command [string trimright $buffer]]
            set buffer ""
        }
    }
    if {$buffer ne ""} { error "$path ends inside a command" }
    return $items
}

proc write_handoff_sdc {source target corners} {
    set items [handoff_items $source]

    # The source's own banner gives way to the copy's
    while {[llength $items] && [lindex $items 0 1] ne ""} {
        set items [lrange $items 1 end]
    }
    set last_clock -1
    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lindex $items $index] kind text
        if {$kind eq "command" && [regexp {^(create_clock|set_clock_uncertainty)\s} $text]} {
            set last_clock $index
        }
    }

    set rule [string repeat - 76]
    set lines [list "# $rule" \
        "# [file tail $target] : hand-off constraints, resolved on the final layout" \
        "# $rule" "" \
        "set_units -time ps -capacitance fF"]
    set renderings {}
    set pending {}

    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lindex $items $index] kind text
        if {$kind eq "text"} {
            lappend lines $text
            continue
        }

        if {[regexp {^source\s} $text]} {
            uplevel #0 $text
            continue
        }

        if {[regexp {^set\s+(\w+)\s+\[(.*)\]$} $text -> name call]} {
            set value [uplevel #0 [list set $name [uplevel #0 $call]]]
            if {[regexp {^at_mean_arrival\s+(\S+)} $call -> clock]} {
                set means {}
                foreach corner $corners {
                    lappend means [format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]]
                }
                lappend pending "# Budgets of $clock count from the clock pin of the register nearest" \
                    "# its mean arrival at every corner ([join $means {, }])."
                dict set renderings $name [handoff_reference $value $corners]
            } elseif {[string match "*-filter*" $call]} {
                dict set renderings $name [handoff_ports $value]
            } else {
                dict set renderings $name "\[$call\]"
            }
            continue
        }

        uplevel #0 $text

        # Port queries by property become lists of names
        set plain $text
        foreach range [lreverse [regexp -all -inline -indices {\[get_ports -filter [^\]]*\]} $text]] {
            lassign $range first last
            set ports [uplevel #0 [string range $text [expr {$first + 1}] [expr {$last - 1}]]]
            set plain [string replace $plain $first $last [handoff_ports $ports]]
        }
        set map {}
        foreach name [lsort -decreasing -command handoff_by_length [dict keys $renderings]] {
            lappend map "{*}\$$name" [dict get $renderings $name] "\$$name" [dict get $renderings $name]
        }
        lappend lines {*}$pending [string map $map $plain]
        set pending {}

        if {$index == $last_clock} {
            lappend lines "" \
                "# Budgets count from register clock pins, so the clocks are propagated," \
                "# as at sign-off." \
                "set_propagated_clock \[all_clocks\]"
        }
    }

    set text [regsub -all {\n{3,}} [join $lines \n] "\n\n"]
    if {[regexp -line {\$[a-z]|/opt/|/work/|/var/|/home/|^\s*source\s} $text found]} {
        error "write_handoff_sdc: $target still holds '$found'"
    }
    set channel [open $target w]
    puts $channel [string trimright $text]
    close $channel
    puts "write_handoff_sdc: $target"
}

proc handoff_by_length {a b} {
    return [expr {[string length $a] - [string length $b]}]
}
