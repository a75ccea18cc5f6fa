# ----------------------------------------------------------------------------
# picture.tcl : picture of a layout DEF for the documents
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# Cells and macros; supply wiring and routing hidden
set hidden {}
foreach control {Nets/* Instances/Physical/* Misc/Instances/names} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE)
