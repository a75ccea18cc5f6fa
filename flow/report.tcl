# ----------------------------------------------------------------------------
# report.tcl : extracted timing of a routed stage at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ============================================================================
# Summary
# ============================================================================

puts "corner $flow_corner mode $flow_mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_groups [lmap clock [all_clocks] {get_name $clock}]

# ============================================================================
# Bank and buffer paths
# ============================================================================

if {$flow_mode eq "func"} {
    set banks   [get_cells -filter "ref_name==$bank_master"]
    set buffers [get_cells -filter "ref_name==$accumulation_master"]

    puts "\nbank read, setup"
    report_checks -path_delay max -from $banks -group_path_count 1 -format full_clock_expanded
    puts "\nbank read, hold"
    report_checks -path_delay min -from $banks -group_path_count 1 -format full_clock_expanded
    puts "\nbank write, setup"
    report_checks -path_delay max -to $banks -group_path_count 1
    puts "\nbank write, hold"
    report_checks -path_delay min -to $banks -group_path_count 1
    puts "\naccumulation loop, setup"
    report_checks -path_delay max -from $buffers -to $buffers -group_path_count 1 -format full_clock_expanded
    puts "\naccumulation loop, hold"
    report_checks -path_delay min -from $buffers -to $buffers -group_path_count 1
}

# ============================================================================
# Worst paths
# ============================================================================

puts "\nworst setup"
report_checks -path_delay max -group_path_count 3
puts "\nworst hold"
report_checks -path_delay min -group_path_count 3

# ============================================================================
# Worst three paths of each clock group
# ============================================================================

puts "\nworst paths by clock group"
foreach delay {max min} {
    set rows {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        lappend rows [list $clock [get_property $path slack] \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set printed {}
    foreach row [lsort -real -index 1 [lsort -unique $rows]] {
        lassign $row clock slack from to
        if {[dict exists $printed $clock] && [dict get $printed $clock] >= 3} continue
        dict incr printed $clock
        puts [format "path %s %-9s %8.1f  %s -> %s" $delay $clock $slack $from $to]
    }
}
