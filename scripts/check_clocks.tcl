# ----------------------------------------------------------------------------
# check_clocks.tcl : clock insertion, skew and planned offsets
# ----------------------------------------------------------------------------
#
# In openroad it measures one corner of a clocked or routed DEF:
#   CHECK_DEF=build/route/uci_demux.def CHECK_CORNER=SS CHECK_ARRIVALS=FILE.csv
#   openroad -exit -no_init -no_splash scripts/check_clocks.tcl
# In tclsh it judges the arrivals of both corners and writes the offset table:
#   tclsh scripts/check_clocks.tcl --judge FOLDER [OFFSETS.tcl]
#   tclsh scripts/check_clocks.tcl --self-test

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

# Targets of the specification, in ps
set insertion_limit 350.0
set skew_limit      80.0
set offset_limit    120.0
set offset_margin   15.0
set corners         {SS FF}
set domains         {CLK_CORE CLK_DMP CLK_DEC}

proc fail {message} {
    puts stderr "check_clocks: FAIL: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ============================================================================
# Planned offsets
# ============================================================================

# A planned offset file (flow/offsets.tcl) sets clock_offsets to a list of
# {group pin_pattern offset_ps}. Without one every bank clock pin and the
# fetch registers are planned at 0 ps, as the plan starts.
proc planned_offsets {file} {
    if {[file exists $file]} {
        namespace eval ::planned [list source $file]
        if {![info exists ::planned::clock_offsets]} {
            fail "$file does not set clock_offsets"
        }
        return [list $file $::planned::clock_offsets]
    }
    set groups {}
    for {set bank 0} {$bank < 16} {incr bank} {
        lappend groups [list bank_$bank "g_bank\\\[$bank\\\].u_bank.u_ram/clk" 0]
    }
    lappend groups [list fetch "u_read_crossbar.fetch_data\\\[*/CLK" 0]
    return [list "" $groups]
}

# ============================================================================
# Measurement, in openroad
# ============================================================================

proc measure {} {
    global root
    foreach name {CHECK_DEF CHECK_CORNER CHECK_ARRIVALS} {
        if {![info exists ::env($name)]} { fail "$name is not set" }
    }
    set def    $::env(CHECK_DEF)
    set corner $::env(CHECK_CORNER)
    if {![file readable $def]} { fail "no database $def" }
    if {$corner ni {SS FF TT}} { fail "unknown corner $corner" }

    set platform $::env(FLOW_HOME)/platforms/asap7
    set libraries $platform/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
            set files [lsearch -all -inline -not $files *250407*]
            if {[llength $files] != 1} { fail "no single $group $vt library at $corner" }
            read_liberty [lindex $files 0]
        }
    }
    # Macro views last, since the first library sets the time unit
    read_liberty $libraries/fakeram_256x128.lib
    read_liberty $libraries/fakeram7_64x256.lib

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $def

    read_sdc [file join $root constraints uci_demux.func.sdc]
    set_propagated_clock [all_clocks]
    # Insertion delay and skew are nominal figures of the tree, without OCV
    unset_timing_derate

    # Routed nets are extracted, placed ones estimated
    source $platform/setRC.tcl
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        set spef [file rootname $::env(CHECK_ARRIVALS)].spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        set parasitics extracted
    } else {
        # Clock wires are estimated on the layer that the flow routes them on
        namespace eval ::flow [list source [file join $root flow settings.tcl]]
        if {[info exists ::flow::clock_wire_layer]} {
            set_wire_rc -clock -layer $::flow::clock_wire_layer
        }
        estimate_parasitics -placement
        set parasitics estimated
    }

    # Sinks: register clock pins and macro clock pins, each once
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach cell [get_cells -filter "ref_name=~fakeram*"] {
        set pin [get_pins [get_full_name $cell]/clk]
        dict set sinks [get_full_name $pin] $pin
    }
    set sinks [dict values $sinks]
    if {[llength $sinks] == 0} { fail "no clock sinks in $def" }

    set channel [open $::env(CHECK_ARRIVALS).part w]
    puts $channel "# corner $corner, parasitics $parasitics, database $def"
    puts $channel "pin,clock,rise_ps"
    set unclocked 0
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            incr unclocked
            if {$unclocked <= 10} { puts "sink [get_full_name $pin] has [llength $clocks] clocks" }
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        puts $channel [format "%s,%s,%.2f" [get_full_name $pin] [get_name [lindex $clocks 0]] $arrival]
    }
    close $channel
    if {$unclocked} { fail "$unclocked sinks without exactly one clock at $corner" }
    file rename -force $::env(CHECK_ARRIVALS).part $::env(CHECK_ARRIVALS)
    puts "check_clocks: [llength $sinks] sinks at $corner ($parasitics parasitics) in $::env(CHECK_ARRIVALS)"
}

# ============================================================================
# Judgement, in tclsh
# ============================================================================

proc read_arrivals {path} {
    set arrivals {}
    set header 0
    foreach line [split [read_text $path] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {$line eq "pin,clock,rise_ps"} { set header 1; continue }
        set fields [split $line ,]
        if {!$header || [llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
            fail "$path: unreadable line '$line'"
        }
        lappend arrivals $fields
    }
    if {[llength $arrivals] == 0} { fail "$path holds no arrivals" }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Returns the faults; fills the offset rows of the table
proc judge_corner {corner arrivals groups rows_name} {
    global insertion_limit skew_limit offset_limit offset_margin domains
    upvar $rows_name rows
    set faults {}

    # Pins of each offset group, the rest by domain
    set grouped {}
    set balanced {}
    set all {}
    foreach entry $arrivals {
        lassign $entry pin clock arrival
        dict lappend all $clock $arrival
        set member ""
        foreach group $groups {
            if {[string match [lindex $group 1] $pin]} { set member [lindex $group 0]; break }
        }
        if {$member eq ""} {
            dict lappend balanced $clock $arrival
        } else {
            if {$clock ne "CLK_CORE"} { lappend faults "$corner: offset pin $pin is clocked by $clock" }
            dict lappend grouped $member $arrival
        }
    }

    # Insertion delay and skew of each domain
    foreach domain $domains {
        if {![dict exists $balanced $domain]} {
            lappend faults "$corner: no balanced sinks of $domain"
            continue
        }
        set insertion [tcl::mathfunc::max {*}[dict get $all $domain]]
        set values [dict get $balanced $domain]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
        puts [format "  %-3s %-9s %6d sinks  insertion %7.1f ps  skew %6.1f ps  %s" \
            $corner $domain [llength [dict get $all $domain]] $insertion $skew $verdict]
        if {$insertion > $insertion_limit} {
            lappend faults [format "clock_insertion %.1f ps on %s at %s (limit %.0f)" $insertion $domain $corner $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend faults [format "clock_skew %.1f ps on %s at %s outside planned offsets (limit %.0f)" $skew $domain $corner $skew_limit]
        }
    }

    # Offsets against the mean of the balanced core sinks
    if {![dict exists $balanced CLK_CORE]} { return $faults }
    set reference [mean [dict get $balanced CLK_CORE]]
    foreach group $groups {
        lassign $group name pattern planned
        if {abs($planned) > $offset_limit} {
            lappend faults "offset group $name is planned at $planned ps, beyond $offset_limit"
        }
        if {![dict exists $grouped $name]} {
            lappend faults "$corner: offset group $name ($pattern) matches no sink"
            dict set rows $name $corner {- - -}
            continue
        }
        set values [dict get $grouped $name]
        set error 0.0
        foreach value $values {
            set error [expr {max($error, abs($value - $reference - $planned))}]
        }
        dict set rows $name pins [llength $values]
        dict set rows $name planned $planned
        dict set rows $name $corner [list [expr {$reference + $planned}] [mean $values] $error]
        if {$error > $offset_margin} {
            lappend faults [format "clock_offset %s off its plan by %.1f ps at %s (limit %.0f)" $name $error $corner $offset_margin]
        }
    }
    return $faults
}

proc write_table {path source rows} {
    global corners
    set rule "========== ===== ======= ======== ======== ======== ======== ======== ========"
    set lines {}
    lappend lines "Clock offset table" "==================" ""
    if {$source eq ""} {
        lappend lines "No planned offset table is committed, so every group is planned at 0 ps."
    } else {
        lappend lines "Planned offsets are read from [file tail $source]."
    }
    lappend lines "Arrivals are nominal, in ps, and offsets count from the mean arrival of the"
    lappend lines "balanced CLK_CORE sinks. The error is that of the worst pin of the group." ""
    lappend lines $rule
    lappend lines [format "%-10s %5s %7s %8s %8s %8s %8s %8s %8s" group pins planned "SS plan" "SS got" "SS err" "FF plan" "FF got" "FF err"]
    lappend lines $rule
    dict for {name row} $rows {
        set cells [list $name]
        foreach key {pins planned} {
            lappend cells [expr {[dict exists $row $key] ? [dict get $row $key] : "-"}]
        }
        foreach corner $corners {
            if {[dict exists $row $corner] && [lindex [dict get $row $corner] 0] ne "-"} {
                foreach value [dict get $row $corner] { lappend cells [format %.1f $value] }
            } else {
                lappend cells - - -
            }
        }
        lappend lines [format "%-10s %5s %7s %8s %8s %8s %8s %8s %8s" {*}$cells]
    }
    lappend lines $rule
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# The same rows for the hand-off, one arrival a cell
proc write_csv {path source rows} {
    global corners
    set lines {}
    set origin [expr {$source eq "" ? "no offset file, every group planned at 0 ps" : [file tail $source]}]
    lappend lines "# generated by scripts/check_clocks.tcl --judge from the measured arrivals ($origin); ps from the mean of the balanced CLK_CORE sinks"
    set header {group pins planned_offset_ps}
    foreach corner $corners {
        lappend header ${corner}_planned_ps ${corner}_achieved_ps ${corner}_error_ps
    }
    lappend lines [join $header ,]
    dict for {name row} $rows {
        set cells [list $name]
        foreach key {pins planned} {
            lappend cells [expr {[dict exists $row $key] ? [dict get $row $key] : ""}]
        }
        foreach corner $corners {
            if {[dict exists $row $corner] && [lindex [dict get $row $corner] 0] ne "-"} {
                foreach value [dict get $row $corner] { lappend cells [format %.1f $value] }
            } else {
                lappend cells "" "" ""
            }
        }
        lappend lines [join $cells ,]
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc judge {folder offsets} {
    global corners
    lassign [planned_offsets $offsets] source groups
    if {$source eq ""} {
        puts "check_clocks: note: no $offsets, so planned offsets are read as 0 ps"
    }
    set faults {}
    set rows {}
    foreach corner $corners {
        set arrivals [read_arrivals [file join $folder clock_arrivals_$corner.csv]]
        lappend faults {*}[judge_corner $corner $arrivals $groups rows]
    }
    write_table [file join $folder offset_table.rst] $source $rows
    write_csv [file join $folder offset_table.csv] $source $rows
    if {[llength $faults]} {
        foreach fault $faults { puts "check_clocks: $fault" }
        fail "[llength $faults] clock targets missed"
    }
    puts "check_clocks: PASS"
}

# The bad case misses each kind of target once
proc self_test {} {
    global root script
    set case [file join $root tests cases checks clocks_bad]
    set expected {
        {clock_insertion 412.0 ps on CLK_CORE at SS}
        {clock_skew 95.0 ps on CLK_DEC at SS}
        {clock_offset bank_3 off its plan by 22.0 ps at FF}
    }
    set scratch [file join $root build checks self_test clocks]
    file delete -force $scratch
    file mkdir $scratch
    foreach corner {SS FF} {
        file copy [file join $case clock_arrivals_$corner.csv] $scratch
    }
    set offsets [file join $case offsets.tcl]
    set status [catch {exec [info nameofexecutable] $script --judge $scratch $offsets 2>@1} output]
    puts [regsub {\nchild process exited abnormally$} $output ""]
    if {!$status} { fail "self-test: the bad case passed" }
    foreach text $expected {
        if {[string first $text $output] < 0} { fail "self-test: no report of '$text'" }
    }
    set csv [file join $scratch offset_table.csv]
    if {![file exists $csv] || [llength [split [string trim [read_text $csv]] \n]] != 4} {
        fail "self-test: no offset table CSV with a comment, a header and both groups"
    }
    if {[catch {exec [info nameofexecutable] $script --judge [file join $scratch missing] $offsets 2>@1} output] == 0} {
        fail "self-test: a missing arrival file passed"
    }
    puts "check_clocks: self-test PASS (the bad case failed as expected)"
}

# ============================================================================
# Entry
# ============================================================================

if {[llength [info commands read_def]]} {
    measure
} elseif {[lindex $argv 0] eq "--judge" && [llength $argv] in {2 3}} {
    set offsets [expr {[llength $argv] == 3 ? [lindex $argv 2] : [file join $root flow offsets.tcl]}]
    judge [lindex $argv 1] $offsets
} elseif {$argv eq "--self-test"} {
    self_test
} else {
    fail "usage: tclsh check_clocks.tcl --judge FOLDER ?OFFSETS.tcl? | --self-test (or run in openroad with CHECK_DEF, CHECK_CORNER, CHECK_ARRIVALS)"
}
