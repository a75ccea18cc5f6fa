# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for uci_demux at the slow corner
# ----------------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set out_dir    $::env(SYNTH_OUT)
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
set threads    [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set platform   $::env(FLOW_HOME)/platforms/asap7
set libraries  $platform/lib/NLDM

# ============================================================================
# Libraries
# ============================================================================

# LVT first: it sets the time unit and gives the flops. RVT and SLVT follow,
# so that the leakage price decides between the flavours.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach file [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] {
            if {[string match *250407* $file]} continue
            read_liberty $file
        }
    }
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Fractional drives, as the platform bars them
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7*}
# DFFHQx4 and the falling-edge flops have no scan twin
set_dont_use -quiet {DFFHQx4_* DFFLQ*}
# Scan flops come from the layout's swap, clock gates only from the RTL
set_dont_use -quiet {SDF* ICG*}
# No latches
set_dont_use -quiet {DHL* DLL*}

# ============================================================================
# Design
# ============================================================================

set_thread_count $threads

# Registers keep their RTL names and polarity, so that sign-off's register
# check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff constraints/uci_demux.func.sdc

# ============================================================================
# Synthesis
# ============================================================================

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
