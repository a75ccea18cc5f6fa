..
   ----------------------------------------------------------------------------
   place_trial.rst : first synthesis and placement of the full RTL
   ----------------------------------------------------------------------------

=====================================
Trial synthesis and global placement
=====================================

1. Run
======

The RTL as it stood during integration was synthesized at the slow corner
(SS, 0.63 V, 100 C) and taken through the floorplan, the scan swap, timing
driven global placement, chain stitching and legal placement, which is the
part of the flow that CI runs. Sign-off's early check then read the placed
DEF in both modes. Timing below is at SS with estimated wires and ideal
clocks, before clock tree synthesis and timing repair.

2. Size against fetch width
===========================

One synthesis was run for each legal fetch width, with the parameter set in
synthesis only. The table gives the synthesized netlists.

=============  ========  =========  ==========================  ==============
FETCH_WIDTH    Cells     Registers  Area, cells and macros um2  Synthesis WNS
=============  ========  =========  ==========================  ==============
3              110,166   24,042     41,099                      -170 ps
4              114,157   24,316     41,454                      -226 ps
5              116,866   24,590     41,821                      -243 ps
6              119,394   24,864     42,131                      -345 ps
=============  ========  =========  ==========================  ==============

The macros take 25,584 um2 of each figure. Each step of fetch width costs
about 2,700 cells and 350 um2, which is under 1% of the core.

3. Floorplan and placement
==========================

The placed netlist came from a later state of the RTL than the table above
(108,968 cells, 26,688 registers, synthesis WNS -538 ps). It gave 16,400
um2 of cells, about twice
the plan's estimate, so the 48% outline came out at 241.5 x 362.3 um
instead of 216 x 324 um. The core is therefore taller than 340 um, which is
where the plan asks for columns of four banks to be compared with the tiers
of eight. Only the tiers were built.

The placed design reads as follows.

==================================  ============================
Figure                              Value
==================================  ============================
Core                                241.5 x 362.3 um
Utilization after placement         51.0% (cells, taps, macros)
Scan flops                          26,581 in 32 chains
Synchronizer stages left unscanned  107
Chains by domain                    CLK_CORE 28, CLK_DMP 3, CLK_DEC 1
Longest chain                       857 flops
SLVT share of cells                 8.1%
==================================  ============================

4. Timing after placement
=========================

Setup slack by capture clock at SS, after placement and before the clock
tree, is given below.

==========  =========  ============  =================
Group       WNS        TNS           Failing endpoints
==========  =========  ============  =================
CLK_CORE    -155 ps    -128,064 ps   1,513
CLK_DMP     0          0             0
CLK_DEC     -104 ps    -185 ps       2
==========  =========  ============  =================

The worst CLK_CORE path is 42 cells deep, inside the field address
generator:

::

   Startpoint: u_field_addr_gen.u_data.block_res[0]$_SDFFE_PP0P_
   Endpoint: u_field_addr_gen.queue[73]$_SDFFE_PP0P_
     40.95   40.95 v u_field_addr_gen.u_data.block_res[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
     ...
     61.78  991.04 v _194790_/Y (AO222x2_ASAP7_75t_SL)
    877.20 ^ u_field_addr_gen.queue[73]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
   -38.84  838.36   library setup time
          -155.09   slack (VIOLATED)

The two CLK_DEC failures are the asynchronous port gating from the core
reset pin, bounded at 900 ps less the 500 ps output budget:

::

   Startpoint: rst_core_n (input port)
   Endpoint: polar_valid (output port clocked by CLK_DEC)
          -103.51   slack (VIOLATED)

A later state of the RTL (92,479 cells, 25,272 registers) placed in a core
of 236.5 x 354.8 um at 51.3%, with CLK_CORE at -38 ps (94 endpoints),
CLK_DMP at -62 ps and CLK_DEC at -182 ps. Its CLK_DMP and CLK_DEC failures
are both the core reset reaching a port's valid or ready output, through
the asynchronous clear of the reset copy in the port's domain.

The clock tree and repair step, tried on an earlier netlist of the same
RTL, closed setup at +16 ps and hold at +6 ps on estimated wires, with
insertion delays of 330 ps (CLK_CORE), 222 ps (CLK_DMP) and 272 ps
(CLK_DEC).

5. Checks
=========

Sign-off's early run on the placed DEF passed its constraint, exception
and tap checks in both modes. The floorplan check passed its six groups,
and its own test found every fault planted in
``tests/cases/floorplan_bad.def``. The equivalence check of the placed
netlist against the RTL ended without an answer twice, each after its 25
minute budget: no relation between the registers was found, and 778
registers of the reference have no partner (constant or merged bits, such
as parts of ``u_slot_config.entry_params``). The reference also reads past
the end of some arrays (x), which the second job did not yet allow for.
Equivalence is unproven here.

6. Open
=======

- The field address generator misses the clock by 155 ps at placement.
- rst_core_n reaches dmp_ready, ldpc_valid and polar_valid in the same
  cycle, through the asynchronous clear of the reset copies, and misses the
  900 ps bound by up to 182 ps. The port should close through a
  synchronizer of its own domain instead.
- The clock tree of the later netlist met setup and hold on estimated
  wires (+5.9 ps and +5.0 ps), but CLK_CORE's insertion delay came to
  390 to 399 ps, over the 350 ps limit.
- Routing, extraction and the hold corner were not run.
