# ----------------------------------------------------------------------------
# clock.tcl : clock trees, port budgets after the tree, timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Trees
# ============================================================================

# The tree builder would otherwise spend skew on timing
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -max_skew $clock_max_skew

set_propagated_clock [all_clocks]
detailed_placement

# Port budgets now count from the mean arrival at each domain's registers
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_groups {CLK_CORE CLK_DMP CLK_DEC}
foreach group {CLK_CORE CLK_DMP CLK_DEC} {
    report_checks -path_delay max -group_path_count 1 -to [get_clocks $group] -format full_clock_expanded
}

write_stage $::env(FLOW_OUT)
