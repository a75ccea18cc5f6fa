# ----------------------------------------------------------------------------
# eco2_report.tcl : ECO 2 timing report of a routed stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco2_touched.tcl]

# ============================================================================
# Worst slack of each clock group
# ============================================================================

puts ""
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 \
                              -sort_by_slack] 0]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            puts [format "%s group %-9s %s no path" $kind $clock $flow_corner]
            continue
        }
        puts [format "%s group %-9s %s %9.1f  %s -> %s" $kind $clock $flow_corner [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ============================================================================
# Bounded reset paths
# ============================================================================

if {$flow_mode eq "func"} {
    puts ""
    foreach from {rst_dec_n rst_core_n rst_dmp_n} {
        foreach to {polar_valid ldpc_valid dmp_ready} {
            set path [lindex [find_timing_paths -path_delay max -from [get_ports $from] -to [get_ports $to]] 0]
            if {$path eq ""} continue
            puts [format "bounded %-10s -> %-11s %s slack %8.2f" $from $to $flow_corner [get_property $path slack]]
        }
        set path [lindex [find_timing_paths -path_delay max -from [get_ports $from]] 0]
        puts [format "bounded %-10s -> %-11s %s slack %8.1f  %s" $from any $flow_corner [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]]]
    }
}

# ============================================================================
# Hold ends under the margin
# ============================================================================

# Each end under the ECO hold margin, and whether a cell or net of either
# ECO lies on its worst path
read_touched $::env(FLOW_TOUCHED)
puts ""
set released 0
foreach end [hold_ends "" $eco_hold_margin] {
    lassign $end pin slack clock touched start
    if {!$touched} { incr released }
    puts [format "hold end %s %-9s %6.2f  %-8s %s -> %s" $flow_corner $clock $slack \
              [expr {$touched ? "touched" : "released"}] $start $pin]
}
puts "hold ends under $eco_hold_margin ps at $flow_corner: $released on released paths"

# ============================================================================
# Transitions
# ============================================================================

# Pins under case analysis carry no transition in the timer, so the scan
# enable and clock select nets are reported with it lifted
unset_case_analysis [get_ports $static_ports]
puts ""
report_check_types -max_slew -max_capacitance -violators
puts [format "transition slack %s %.1f ps" $flow_corner [sta::max_slew_check_slack]]
