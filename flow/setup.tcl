# ----------------------------------------------------------------------------
# setup.tcl : libraries, design loading and stage checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# A trial may override settings from a file of its own
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

set flow_corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set flow_mode   [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

# ============================================================================
# Libraries
# ============================================================================

# One corner, or several as named scenes for repair at slow and fast corners
proc read_libraries {corners} {
    global library_dir threshold_flavours bank_master accumulation_master
    set vt_names {L LVT SL SLVT R RVT}
    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} { set scene [list -corner $corner] }
        foreach flavour $threshold_flavours {
            set vt [dict get $vt_names $flavour]
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                foreach file [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
                    if {[string match *250407* $file]} continue
                    read_liberty {*}$scene $file
                }
            }
        }
        # Macro views last, since the first library sets the time unit
        read_liberty {*}$scene $library_dir/$bank_master.lib
        read_liberty {*}$scene $library_dir/$accumulation_master.lib
    }
}

proc read_views {} {
    global platform_dir threshold_flavours bank_master accumulation_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $threshold_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$bank_master.lef
    read_lef $platform_dir/lef/$accumulation_master.lef
}

proc set_parasitics {} {
    global platform_dir m8_resistance m9_resistance dont_use_cells
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    # M8 and M9 carry only the supply mesh; without a resistance the drop analysis stops
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

# ============================================================================
# Design
# ============================================================================

proc load_netlist {netlist} {
    global design_top flow_corner
    read_libraries $flow_corner
    read_views
    read_verilog $netlist
    link_design $design_top
    set_parasitics
}

proc load_stage {database {corners ""}} {
    global flow_corner
    if {$corners eq ""} { set corners $flow_corner }
    read_libraries $corners
    read_db $database
    set_parasitics
}

# Reads one mode's constraints and stops on any object that they name and the
# design lacks, since such a line silently drops its constraint.
proc read_constraints {mode} {
    set file constraints/uci_demux.$mode.sdc
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    set missing [regexp -all -line {^.*(not found|matches nothing|does nothing|no objects? (found|matched)).*$} $text]
    if {$missing} {
        utl::error FLOW 1 "$file names $missing objects that the design lacks"
    }
}

proc write_stage {name} {
    file mkdir [file dirname $name]
    write_db $name.odb
    write_def $name.def
}

# ============================================================================
# Checks
# ============================================================================

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { utl::error FLOW 2 "$open supply pins are not on the grid's nets" }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "illegal macro: $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            puts "illegal macro: $name lies outside the die"
            incr faults
        }
        if {$x0 % $grid || $y0 % $grid} {
            puts "illegal macro: $name is off the manufacturing grid"
            incr faults
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "illegal macro: $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {$faults} { utl::error FLOW 3 "$faults macro placement faults" }
}

# Chain heads and tails are timed in scan_shift; functional mode bounds them
# by set_max_delay alone, which the timer lists as unconstrained.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set faults {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
        if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> label]} {
            if {[regexp {/SI$|^scan_out} $label]} continue
            lappend faults "$kind: $label"
        }
    }
    foreach fault [lrange $faults 0 9] { puts "timing setup: $fault" }
    if {[llength $faults]} {
        utl::error FLOW 4 "[llength $faults] unclocked or unconstrained timing points"
    }
}

# ============================================================================
# Scan clock
# ============================================================================

# Loads that a port reaches through buffers and inverters alone, and the
# cells between. For scan_clk the loads are the scan inputs of the clock mux
# copies.
proc port_loads {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads {}
    set cells {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} {
                if {$inverted} { utl::error FLOW 5 "$port reaches [$inst getName] inverted" }
                lappend loads $iterm
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return [list $loads $cells]
}

# Puts every load of a port back on the port's own net and removes the
# buffers and inverters between, with their output nets.
# Clock muxes and gates named in the RTL, with the tree builder's copies.
# The timing repairs swap the threshold voltage of every cell they time,
# these included: a low-leakage CLK_CORE mux once put 40 ps on every sink.
# They are held at the fast flavour, and out of the repairs, while on is 1.
proc hold_clock_cells {on} {
    set db [ord::get_db]
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(AO22|ICG)x\d+\w*_ASAP7_75t_[A-Z]+$} $master]} continue
        if {![regexp {clock.u_mux$|clock_u_mux$|u_icg$} $name]} continue
        $inst setDoNotTouch 0
        if {$on} {
            set fast [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]
            if {$fast ne $master} { $inst swapMaster [$db findMaster $fast] }
            $inst setDoNotTouch 1
        }
        incr held
    }
    puts "clock cells: $held [expr {$on ? "held" : "released"}]"
}

proc strip_port_net {port} {
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    lassign [port_loads $port] loads cells
    foreach iterm $loads {
        if {[$iterm getNet] eq $root} continue
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $cells {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
    }
    puts "$port: [llength $cells] buffers and inverters removed ahead of [llength $loads] loads"
    return $loads
}

# ============================================================================
# Reports
# ============================================================================

# Worst and total negative setup slack of the paths captured by each clock
proc report_clock_groups {clocks} {
    foreach clock $clocks {
        utl::teeStringBegin
        report_checks -path_delay max -to [get_clocks $clock] -format end -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1
        set text [utl::teeStringEnd]
        set worst 0.0
        set total 0.0
        set count 0
        foreach line [split $text \n] {
            if {[regexp {\s(-[\d.]+)\s+\(VIOLATED\)} $line -> slack]} {
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
                incr count
            }
        }
        puts [format "group %-9s WNS %9.2f ps  TNS %12.2f ps  %6d failing endpoints" $clock $worst $total $count]
    }
}
