tile-route-1: routed tile and sign-off
======================================

This run took the tile of tile-cts-1 through global routing, repair on the
global routes, detailed routing, fill and the GDS, and then through a whole
sign-off run. The tile routes on M2 to M5, with the tree's trunks on M4 and
M5.

Global routing
--------------

With the platform's flat adjustment of 0.25 the global router left five
gcell edges over their adjusted capacity. The layers were unevenly used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2               35734         14171           39.66%             1 /  0 /  2
    M3               58250         24079           41.34%             0 /  1 /  2
    M4               48487         30885           63.70%             1 /  0 /  1
    M5               40455         10403           25.71%             0 /  0 /  0

M4 carries the long horizontal runs to the 523 edge pins, while M5 loses a
fifth of its tracks to the supply straps, which the router already counts as
blockages. One vertical edge between a VSS and a VDD strap, on the clock trunk near the
clock pin, stayed one track over in every setting that kept 20% of M3 or
more::

    violation type: Vertical congestion
        srcs: net:clknet_0_clk net:clknet_leaf_1__01577_ net:net119
        comment: capacity:4 usage:5 congestion:1

Each setting was judged at global routing on the same clock-tree database.

===========================  ==========  ===========  =========  =========  =============
M2 / M3 / M4 / M5            trunks      edges over   M4 usage   M5 usage   WNS at SS (ps)
===========================  ==========  ===========  =========  =========  =============
0.25 / 0.25 / 0.25 / 0.25    M4-M5       5            63.7%      25.7%      -5.6
0.20 / 0.20 / 0.20 / 0.20    M4-M5       1            62.1%      25.4%      -3.4
0.35 / 0.25 / 0.15 / 0.15    M4-M5       3            57.9%      23.3%      -9.3
0.30 / 0.20 / 0.10 / 0.10    M4-M5       1            56.4%      22.8%      4.4
0.30 / 0.20 / 0.10 / 0.10    M3-M5       2            56.4%      22.6%      -9.7
0.30 / 0.20 / 0.10 / 0.10    M2-M5       1            56.0%      22.6%      -4.4
0.30 / 0.20 / 0.10 / 0.00    M4-M5       1            56.4%      19.0%      1.2
0.30 / 0.15 / 0.10 / 0.05    M4-M5       0            56.4%      20.8%      0.9
===========================  ==========  ===========  =========  =========  =============

The last row is the flow's setting. Slack is before repair on the global
routes, which then brought setup to 16.6 ps and hold to 10.0 ps with 183 more
hold buffers (the ends that met hold by less than the 10 ps margin). The
incremental route after repair also ended with no overflow.

Detailed routing and fill
-------------------------

The router ended with no violation after six passes (45,549 um of wire and
90,289 vias), and its own check found none again after the fillers were
placed. ASAP7 has no antenna rules, so the antenna check has nothing to find.

=====================================  ================  ===========
figure                                 after the tree    routed
=====================================  ================  ===========
setup WNS at SS (ps)                   9.3               18.8
hold WNS at SS (ps)                    12.4              13.1
hold WNS at FF (ps)                    10.0              8.6
cells                                  10,183            10,401
cell area (um2)                        1,461.7           1,467.4
SLVT share                             16.1%             16.2%
hold cells, share of cell area         4.8%              5.7%
global routing overflow                n/a               0
router DRC markers                     n/a               0
=====================================  ================  ===========

Routed figures are from the flow's extraction. Cell area with the taps is
1,482 um2, 76% of the 1,959.6 um2 core.

Sign-off
--------

The sign-off command ran on the routed tile with the configuration that adds
both modes, the chain budgets, the scan ports and the supply feed points.
Every check passed but ``record``, which fails because ``runs/signoff.csv``
has no row for the tile yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for psu_tile: run once with --record, and commit it
    SIGNOFF FAIL psu_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=====================================  ===========  ===========
figure                                 flow         sign-off
=====================================  ===========  ===========
setup WNS at SS, func (ps)             18.8         33.0
hold WNS at SS, func (ps)              13.1         13.3
hold WNS at FF, func and shift (ps)    8.6          8.0
clock skew (ps)                        n/a          12.4
clock latency at SS (ps)               n/a          127.4
power at TT (mW)                       n/a          4.8
static drop, worst net                 n/a          0.29% (VSS)
router violations                      0            0
DRC (rules beyond stock blocks)        n/a          0
=====================================  ===========  ===========

Both find the same worst setup path, from ``u_chain.pat_data_q[96]`` to
``fwd_out_pat_data[96]``. Sign-off counts the output budget from a reference
register that the clock reaches about 12 ps later than the flow's, so it
reads 14 ps more slack. The worst hold path at FF is internal
(``stage_k_q[0][0]`` to ``u_chain.pat_data_q[127]``). The drop of 2.0 mV on VSS and 1.5 mV on VDD is within the
tile's 0.5%. Seven mutants survived the bench (reset and enable constants in
the chain and label buffer), which the bars allow. Of the 4,969 compare
points of the check against the RTL, 202 in the lanes rest on random cycles
rather than a proof.

Not checked
-----------

- The drop was computed with the tile fed at assumed landing points of the
  top's M8 straps, 12 um apart for each net, not at the points of a built
  top grid. A second run with the points 18 um apart read 0.41% on VDD and
  0.37% on VSS, still within 0.5%, so the tile's limit holds at either pitch.
- The timing views were written from the routed tile, one corner a session,
  but no top-level run has read them yet.
