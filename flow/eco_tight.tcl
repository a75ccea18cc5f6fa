# ----------------------------------------------------------------------------
# eco_tight.tcl : func endpoints too short of setup for a hold delay
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set tight {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_reserve] {
    lappend tight [get_full_name [get_property $path endpoint]]
}
set channel [open $::env(FLOW_OUT) w]
puts $channel [join $tight \n]
close $channel
puts "tight endpoints at $flow_corner: [llength $tight] under $eco_setup_reserve ps of setup slack"
