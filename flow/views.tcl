# ----------------------------------------------------------------------------
# views.tcl : parasitics, timing models and constraints for hand-off
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set views_dir $::env(VIEWS_OUT)
set work_dir  [file join $views_dir work]
file mkdir $work_dir

# The signed-off constraints of a mode, less the lines that name a driving
# cell. The timing model would otherwise count the driver of each clock port
# into every arc, and the top brings its own drivers.
proc undriven_constraints {mode} {
    global work_dir
    set channel [open constraints/uci_demux.$mode.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set path [file join $work_dir uci_demux.$mode.undriven.sdc]
    set channel [open $path w]
    puts $channel [join $kept \n]
    close $channel
    return $path
}

set step $::env(VIEWS_STEP)

# ============================================================================
# One corner: parasitics and timing model
# ============================================================================

if {$step eq "corner"} {
    load_stage $::env(FLOW_IN).odb
    set ::clock_tree_built 1

    set spef [file join $views_dir uci_demux_$flow_corner.spef]
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    read_sdc [undriven_constraints func]
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name uci_demux_$flow_corner -cell_name uci_demux \
        [file join $views_dir uci_demux_$flow_corner.lib]

# ============================================================================
# One mode: constraints with the budgets resolved
# ============================================================================

# Port budgets count from the register nearest the mean clock arrival. Both
# corners of the sign-off timing are loaded, so that one register serves the
# slow and the fast corner alike.
} elseif {$step eq "sdc"} {
    set corners {SS FF}
    load_stage $::env(FLOW_IN).odb $corners
    set ::clock_tree_built 1
    foreach corner $corners {
        read_spef -corner $corner [file join $views_dir uci_demux_$corner.spef]
    }

    source scripts/write_handoff_sdc.tcl
    write_handoff_sdc constraints/uci_demux.$::env(VIEWS_MODE).sdc \
        [file join $views_dir uci_demux.$::env(VIEWS_MODE).sdc] $corners

} else {
    utl::error FLOW 50 "unknown VIEWS_STEP $step"
}
