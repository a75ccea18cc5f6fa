# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, repair and fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(FLOW_IN).odb $repair_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set reports [file dirname $::env(FLOW_OUT)]

# ============================================================================
# Global routing and repair
# ============================================================================

# Stops on overflow, which a detailed route would not clear
global_route -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas
global_connect

# ============================================================================
# Detailed routing and fill
# ============================================================================

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
check_antennas

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_groups {CLK_CORE CLK_DMP CLK_DEC}

# Written before any extraction, which drops the router's patches
write_stage $::env(FLOW_OUT)
write_verilog $::env(FLOW_OUT).v
