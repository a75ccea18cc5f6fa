# ----------------------------------------------------------------------------
# settings.tcl : layout settings of uci_demux, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Setup
# ============================================================================

set design_top            uci_demux
set platform_dir          $::env(FLOW_HOME)/platforms/asap7
set library_dir           $platform_dir/lib/NLDM
set threshold_flavours    {L SL R}
set bank_master           fakeram_256x128
set accumulation_master   fakeram7_64x256
set site_name             asap7sc7p5t
set tap_master            TAPCELL_ASAP7_75t_L

# Fractional drives as the platform bars them; no scan twin for DFFHQx4 and
# the falling-edge flops; scan flops, clock gates and lockup latches only by
# the flow and RTL
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DHL* DLL*}

# ============================================================================
# Floorplan
# ============================================================================

# Outline: cells and macros over the core, long side north-south
set core_utilization      0.48
set core_aspect           1.5
set core_margin           2.16

# Frozen outline, in um: 48% of the cells and macros of the netlist at RTL
# freeze (cells 15,096.7 um2, macros 25,583.9 um2), snapped to sites and rows.
# Die (0, 0) to (242.028, 360.990), 87,369.7 um2; core (2.160, 2.160) to
# (239.868, 358.830). The floorplan reports the size that 48% of the current
# netlist would give beside it.
set core_size             {237.708 356.670}

# Bank tiers: four facing pairs, pins across a channel, backs abutting
set bank_channel          15.0
set bank_pairs_per_tier   4

# Rows between the accumulation buffers and the east edge, for port registers
set east_port_strip       20.0
set accumulation_gap      2.0

# Keep-outs around macros, and the rows that taps need beside them
set macro_halo_x          1.08
set macro_halo_y          1.08
set tap_distance          25

# Routing: signals on M2 to M7, every third M7 track left to the SoC bus
set signal_layers         M2-M7
set clock_layers          M4-M7
set reserved_layer        M7
set reserved_every        3

# Pins
set pin_layers_horizontal M4
set pin_layers_vertical   M5
set pin_keep_out_macros   2.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width            0.018
set strap_m5_width        0.12
set strap_m5_spacing      0.072
set strap_m5_pitch        10.8
set strap_m5_offset       0.300
set strap_m6_width        0.288
set strap_m6_spacing      0.096
set strap_m6_pitch        10.8
set strap_m6_offset       0.513
set mesh_width            1.6
set mesh_spacing          1.0
set mesh_pitch            21.6
set macro_strap_pitch     5.4
set cut_pitch_mesh        0.114
set cut_pitch_thin        {0.08 0.08}

# M7 straps are one track wide and sit on the two kept tracks of a group of
# three (x = 0.016 and 0.080 um past a multiple of 0.192 um), so the SoC
# bus track between the groups stays open. The offset runs from the core
# edge at x = 2.160 um, 0.048 um past such a multiple, to the strap's centre.
set strap_m7_width        0.032
set strap_m7_spacing      0.032
set strap_m7_pitch        1.152
set strap_m7_offset       1.120
set m8_resistance         8.4e-3
set m9_resistance         8.9e-3

# ============================================================================
# Placement
# ============================================================================

set placement_density     0.62
set placement_padding     1
set channel_soft_blockage 1

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count      32
set scan_chain_limit      1000
set scan_flop_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep_out         {\.stage\\?\[[0-9]+\\?\]\$}
set scan_lockup_latch     DLLx1_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffer          {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer     BUFx24_ASAP7_75t_SL
set clock_wire_layer      M5
set clock_max_skew        60
set clock_max_slew        55
# Left to itself the tree builder filled leaf clusters up to 64 sinks, and a
# small change of the power grid then took CLK_CORE from 328 to 397 ps
set clock_cluster_size    24
set clock_mux_master      AO22x2_ASAP7_75t_SL
set clock_gate_master     ICGx5_ASAP7_75t_SL
set macro_clock_pin       clk

# SRAM clock pins: a buffer each, fed from the tap of the CLK_CORE tree that
# meets the planned offset, within reach; rounds of estimates correct the
# first guess of wire and buffer delay
set macro_clock_port      clk_core
set clock_tap_buffer      BUFx16f_ASAP7_75t_SL
set clock_tap_radius      60
set clock_tap_delay       20
set clock_tap_tries       16
set clock_tap_early       4
set clock_wire_delay      0.5
set clock_delay_buffer    BUFx2_ASAP7_75t_SL
set clock_tap_step        14
set clock_tap_delay_cells 5

# Scan clock: a root at the port, a buffer for each functional domain and
# one beside each clock mux copy, then delay cells until every copy's
# registers are clocked together
set scan_clock_port       scan_clk
set scan_clock_buffer     BUFx12_ASAP7_75t_SL
set scan_clock_rounds     12
set scan_clock_reach      30

# ============================================================================
# Repair and routing
# ============================================================================

set repair_corners        {SS FF}
set port_buffer           BUFx4_ASAP7_75t_R
set unbuffered_ports      {clk_core clk_dmp clk_dec scan_clk scan_mode scan_en}
set static_ports          {scan_mode scan_en}
set setup_margin          0.0
set hold_margin           5.0
set routing_adjustment    0.3

# Fill every row; each threshold flavour has its own implant, so fill
# cells come in all three. Decap cells leave gate cuts at their edges that
# the deck rejects (GCUT.AUX.1).
set filler_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ============================================================================
# Engineering change
# ============================================================================

# Scan shift hold on the routed database, one corner a session
set eco_hold_margin       10.0
set eco_hold_rounds       3
set eco_hold_buffer       BUFx2_ASAP7_75t_R
set eco_setup_reserve     100.0
