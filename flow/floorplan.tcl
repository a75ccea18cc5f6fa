# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, keep-outs, grid and scan swap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_netlist $::env(FLOW_NETLIST)
read_constraints func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# ============================================================================
# Outline
# ============================================================================

# Cells and macros of the trial netlist over the core give 48%, long side
# north-south. Core sizes snap to whole sites and rows.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]

puts [format "outline: cells %.1f um2, macros %.1f um2, 48%% gives a core of %.3f x %.3f um" \
          $cell_area $macro_area $core_width $core_height]
# The outline is frozen with the RTL; a test may still give its own
lassign $core_size core_width core_height
if {[info exists ::env(FLOW_CORE_SIZE)]} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
}
puts [format "outline: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ============================================================================
# Tracks
# ============================================================================

source $platform_dir/openRoad/make_tracks.tcl

# Every third M7 track belongs to the SoC bus: the layer's grid is rebuilt as
# two patterns of three times the pitch, which leaves the third track out.
set m7      [[ord::get_db_tech] findLayer $reserved_layer]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] m7_first m7_count m7_pitch
set y_patterns {}
for {set index 0} {$index < [$m7_grid getNumGridPatternsY]} {incr index} {
    lappend y_patterns [$m7_grid getGridPatternY $index]
}
odb::dbTrackGrid_destroy $m7_grid

set m7_grid [odb::dbTrackGrid_create $block $m7]
set step    [expr {$reserved_every * $m7_pitch}]

for {set kept 0} {$kept < $reserved_every - 1} {incr kept} {
    set count [expr {($m7_count - $kept + $reserved_every - 1) / $reserved_every}]
    $m7_grid addGridPatternX [expr {$m7_first + $kept * $m7_pitch}] $count $step
}
foreach pattern $y_patterns {
    $m7_grid addGridPatternY {*}$pattern
}

# ============================================================================
# Macros
# ============================================================================

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set banks [instances_of $bank_master]
set accumulators [instances_of $accumulation_master]
if {[llength $banks] != 16 || [llength $accumulators] != 2} {
    utl::error FLOW 10 "expected 16 banks and 2 accumulation buffers, found [llength $banks] and [llength $accumulators]"
}

# Macro pins are M4 stubs at the M4 pitch, so each origin is snapped to
# put them on M4 tracks and the macro is placed there exactly.
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] m4_first m4_count m4_pitch
set m4_first [microns $m4_first]
set m4_pitch [microns $m4_pitch]

proc lowest_pin_centre {master} {
    set lowest ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$lowest eq "" || $centre < $lowest} { set lowest $centre }
    }
    return [microns $lowest]
}

proc on_m4_tracks {y first_pin flipped height {round floor}} {
    global m4_pitch m4_first
    set pin [expr {$flipped ? $height - $first_pin : $first_pin}]
    set offset [expr {$m4_first - $pin}]
    set steps [expr {($y - $offset) / $m4_pitch}]
    set steps [expr {$round eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * $m4_pitch + $offset}]
}

set bank_lib     [[ord::get_db] findMaster $bank_master]
set bank_width   [microns [$bank_lib getWidth]]
set bank_height  [microns [$bank_lib getHeight]]
set bank_pin     [lowest_pin_centre $bank_lib]
set pair_width   [expr {2 * $bank_width + $bank_channel}]
set tier_width   [expr {$bank_pairs_per_tier * $pair_width}]
if {$tier_width > $core_width} {
    utl::error FLOW 11 "a tier of banks ($tier_width um) is wider than the core ($core_width um)"
}
set tier_x0 [expr {$core_x0 + floor(($core_width - $tier_width) / 2.0 / $site_width) * $site_width}]

# Bank n sits in the south tier for n < 8, else in the north tier. In a pair
# the west bank is mirrored so that both face the channel with their pins;
# north banks are also flipped so that clock, address and enable pins lie
# next to the logic band.
set channels {}
for {set index 0} {$index < [llength $banks]} {incr index} {
    set bank  [lindex $banks $index]
    set tier  [expr {$index / 8}]
    set slot  [expr {$index % 8}]
    set pair  [expr {$slot / 2}]
    set east  [expr {$slot % 2}]
    set x [expr {$tier_x0 + $pair * $pair_width + $east * ($bank_width + $bank_channel)}]
    if {$tier == 0} {
        set y [on_m4_tracks $core_y0 $bank_pin 0 $bank_height ceil]
        set orientation [expr {$east ? "R0" : "MY"}]
    } else {
        set y [on_m4_tracks [expr {$core_y1 - $bank_height}] $bank_pin 1 $bank_height]
        set orientation [expr {$east ? "MX" : "R180"}]
    }
    place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
    if {!$east} {
        lappend channels [list [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $bank_channel}] [expr {$y + $bank_height}]]
    }
}

# Accumulation buffers: east end of the band, pins facing west into the
# logic, with a strip of rows behind them for the east port registers.
set buffer_lib    [[ord::get_db] findMaster $accumulation_master]
set buffer_width  [microns [$buffer_lib getWidth]]
set buffer_height [microns [$buffer_lib getHeight]]
set band_y0       [expr {$core_y0 + $bank_height}]
set band_y1       [expr {$core_y1 - $bank_height}]
set buffer_x      [expr {floor(($core_x1 - $east_port_strip - $buffer_width) / $site_width) * $site_width}]
set buffer_pin    [lowest_pin_centre $buffer_lib]
set buffer_y      [on_m4_tracks [expr {($band_y0 + $band_y1 - $accumulation_gap) / 2.0 - $buffer_height}] $buffer_pin 0 $buffer_height]
# A gap between the two buffers keeps the clock pin at the top of the
# lower one clear of the lowest pins of the upper one.
foreach buffer $accumulators {
    place_macro -macro_name $buffer -location [list $buffer_x $buffer_y] -orientation R0 -exact
    set buffer_y [on_m4_tracks [expr {$buffer_y + $buffer_height + $accumulation_gap}] $buffer_pin 0 $buffer_height ceil]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ============================================================================
# Keep-outs
# ============================================================================

# Channels stay open for the bank buses; repair buffers may still land there.
if {$channel_soft_blockage} {
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        create_blockage -region [list [expr {$x0 + $macro_halo_x}] $y0 [expr {$x1 - $macro_halo_x}] $y1] -soft
    }
}

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# ============================================================================
# Pins
# ============================================================================

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# West and east streams only along the band between the tiers
set band_region [format "%.3f-%.3f" [expr {$band_y0 + $pin_keep_out_macros}] [expr {$band_y1 - $pin_keep_out_macros}]]
set_io_pin_constraint -pin_names [port_names dmp_*] -region left:$band_region
set_io_pin_constraint -pin_names [concat [port_names ldpc_*] [port_names polar_*]] -region right:$band_region

# South: each clock with its reset below its own domain, at a channel of the
# south tier (CLK_DMP west, CLK_DEC east). CLK_CORE takes the channel west
# of the centre, where the scan clock also enters: the centre itself lies
# behind two abutting banks, which leave no row for the clock mux.
proc channel_middle {channel} { expr {([lindex $channel 0] + [lindex $channel 2]) / 2.0} }
set south_channels [lrange $channels 0 3]
set clock_x(clk_dmp)  [channel_middle [lindex $south_channels 0]]
set clock_x(clk_core) [channel_middle [lindex $south_channels 1]]
set clock_x(clk_dec)  [channel_middle [lindex $south_channels 3]]
set reset_of(clk_dmp)  rst_dmp_n
set reset_of(clk_core) rst_core_n
set reset_of(clk_dec)  rst_dec_n
foreach clock {clk_dmp clk_core clk_dec} {
    set x $clock_x($clock)
    set_io_pin_constraint -pin_names [list $clock] -region bottom:[expr {$x - 1}]-[expr {$x + 1}]
    set_io_pin_constraint -pin_names [list $reset_of($clock)] -region bottom:[expr {$x + 1}]-[expr {$x + 4}]
}

# Scan ports spread over the south channels, control at the two middle ones
set scan_inputs  [port_names scan_in*]
set scan_outputs [port_names scan_out*]
for {set index 0} {$index < 4} {incr index} {
    lassign [lindex $south_channels $index] x0 y0 x1 y1
    set quarter [expr {[llength $scan_inputs] / 4}]
    set names [concat [lrange $scan_inputs [expr {$index * $quarter}] [expr {($index + 1) * $quarter - 1}]] \
                      [lrange $scan_outputs [expr {$index * $quarter}] [expr {($index + 1) * $quarter - 1}]]]
    set_io_pin_constraint -pin_names $names -region bottom:[expr {$x0 + 1}]-[expr {$x1 - 1}]
}
lassign [lindex $south_channels 1] x0 y0 x1 y1
set_io_pin_constraint -pin_names {scan_clk scan_mode scan_en} -region bottom:[expr {$x0 + 1}]-[expr {$x1 - 1}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# ============================================================================
# Power grid and scan flops
# ============================================================================

source [file join [file dirname [info script]] pdn.tcl]

swap_scan_flops

check_macros
check_supplies

write_stage $::env(FLOW_OUT)
