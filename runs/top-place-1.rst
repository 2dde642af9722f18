top-place-1: first placed top
=============================

This run took the top from synthesis through floorplan, scan swap, power grid
and placement, with the tile as a black box. The tile's abstract and timing
views come from the routed tile, one session a corner. The SRAM has a typical
view alone, derated by 10%. Timing is the flow's constraints at SS with wires
estimated from the placement and ideal clocks, before any clock tree or
timing repair, so every figure below is an estimate.

Synthesis gave 38,626 cells (8,818 registers) and 5,716 um2 of standard cell
area, 6,359 um2 after the scan swap. Placement ends with 49,979 standard cells
and 4,462 tap and end cells. The scan chains hold 2,876, 2,877 and 2,877 clk
flops and 188 pclk flops, and chains 0 to 7 pass through all 16 tiles.

Floorplan
---------

=========================  ==========================================
item                       size or place (um)
=========================  ==========================================
die                        501.552 x 138.240
control region             131.328 x 138.240, west of the array
array                      359.856 x 116.640 at (131.328, 10.800)
tile                       36.288 x 54.000, channels 9.936 and 8.640
tiles 0 to 7 (R0)          x = 131.328 + 46.224 i, y = 73.440
tiles 8 to 15 (MY)         x = 131.328 + 46.224 (15 - i), y = 10.800
SRAMs (R0)                 x = 54.864, 79.056, 103.248, y = 51.840
SRAM pin channels, halo    5.312 wide, 1.08 all round
utilization                62.0% of the region less the SRAM block
=========================  ==========================================

Worst paths
-----------

Setup WNS is -85.3 ps and TNS -557.7 ps, hold +5.8 ps with ideal clocks.
Every endpoint below -12.1 ps is reached from ``scan_en``, whose tree so far
comes from slew repair alone. In the sign-off modes ``scan_en`` is held at 0
(func) or timed at 10 ns (shift), so these close with the timing repair of
the clock tree stage. The functional paths that fail are all in the
clustering engine:

===================================================================  =====  ==========
start and end groups                                                 paths  worst (ps)
===================================================================  =====  ==========
``scan_en`` to ``u_datapath.s3_texels`` (SE pins)                    3      -85.3
``scan_en`` to ``g_ram[i].u_ram.rd_data_q`` (SE pins)                many   -27.5
``u_datapath.s4_group_sum`` to ``u_datapath.sums``                   3      -12.1
``u_datapath.s2_pair_distance`` to ``u_datapath.s3_nearest``         2      -7.8
``seed_ready`` to ``u_result_collector.records_out_q``               2      -0.5
===================================================================  =====  ==========

The group sums run through six full adders in series, five of them followed
by a buffer, and arrive at 659.7 ps::

      84.0   84.0 v u_cluster_engine.u_datapath.s4_group_sum[231]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      50.3  161.2 ^ _56135_/SN (FAx1_ASAP7_75t_L)
                    ... five more FAx1, each behind a BUFx2 ...
      20.1  659.7 ^ _56193_/Y (AO21x1_ASAP7_75t_L)
                    required at 647.6 (21.0 uncertainty, 40.4 setup)
             -12.1   slack (VIOLATED)

The hops at the array meet with room: launch register to tile 0 +123.5 ps
setup and +279.3 ps hold, tile 15 to the link register +387.7 and +63.4 ps,
the east turn (tile 7 to tile 8) +174.8 ps, texel capture +165.0 ps,
``tex_ready`` +35.2 ps and the seed outputs +117.0 ps.

Guides and what they changed
----------------------------

With only the SRAMs, pin channels and halos fixed, the placer put the link
register 121 um from tile 15, next to the seed output register, and in an
earlier netlist one texel capture register at the east end of the region
(-72 ps on its 460 ps input budget). The floorplan now fences the launch and
link registers beside tiles 0 and 15 and the texel capture and seed output
registers at their pins, with their port buffers. The router closes a fence to
every other cell, so each is sized to its registers. The first fences, sized
by eye, left the rest of the region too full to legalize.

A fence on the 64-entry tag queue beside the seed pins was tried too, because
the free placement put it in the south-east corner and missed the push from
the texel capture by 54 ps. It pushed the engine's datapath apart and cost
far more, so it was dropped. All three runs below use the same netlist.

========================================  ============  ==============  ============
figure                                    free          with tag fence  final
========================================  ============  ==============  ============
setup WNS (ps)                            -54.0         -137.1          -85.3
setup TNS (ps)                            -1,780        -4,160          -558
worst functional path (ps)                -54.0         -137.1          -12.1
link register to tile 15 (um, mean)       121           5               4
========================================  ============  ==============  ============

Congestion
----------

The placer's estimate puts the top 1% of bins at 1.00 of the target. A trial
global route (not part of the flow) ended with no overflow after two extra
passes, 8.1% of the tracks in use, and its tightest spot in the east margin
where the chains turn down (114% of what detailed routing can fill, 0.2% of
the die above 100%).

What should change
------------------

- Give the clock tree stage timing repair on the ``scan_en`` tree.
- Split the engine's group sums, and register the tag queue's push, which
  passes ``full`` and the engine's ready to 1,024 enables in one cycle.
- Widen the east margin by a few microns, or spread the turn over M3, M5 and
  M7 before routing.
- The clock tree stage must put the SRAM input hold buffers into the pin
  channel groups, because a fence is closed to cells outside it.
- The region is sized for 15% placement growth, measured on this netlist. A
  netlist that meets timing will need less.

Not checked
-----------

Clock tree, hold at FF, static IR drop, routing and sign-off timing were not
run. The early sign-off check stops on the missing ``[[mode]]`` entries with
the committed configuration. With those entries, the tile views and a budget
for the scan ports in functional mode (in a scratch copy) it ends SIGNOFF
PARTIAL.
