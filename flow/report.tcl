# ----------------------------------------------------------------------------
# report.tcl : extracted timing of a routed stage at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ============================================================================
# Summary
# ============================================================================

puts "corner $flow_corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_groups {CLK_CORE CLK_DMP CLK_DEC}

# ============================================================================
# Bank and buffer paths
# ============================================================================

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

# ============================================================================
# Worst paths
# ============================================================================

puts "\nworst setup"
report_checks -path_delay max -group_path_count 3
puts "\nworst hold"
report_checks -path_delay min -group_path_count 3
