tile-cts-1: clock tree and repair at both corners
=================================================

This run built the tile's clock tree on the placed database of tile-place-1
and repaired setup at SS and hold at SS and FF with both corners loaded. The
tree starts at the clock pin at mid-height on the west edge, with a skew bound
of 15 ps and clock wires estimated on M5. Port buffers were moved from SLVT to
RVT before the tree, and the HB delay cells were freed for hold repair.

First tree
----------

With the cells that the tree builder picks for itself (RVT buffers), the tree
had six levels and a latency of 206 to 210 ps at SS. Every chain input then
missed hold by about 70 ps before repair, and the worst was a scan input::

     -50.0   134.4 v input external delay
      28.3   163.2 v input386/Y (HB1xp67_ASAP7_75t_R)
                   ...
     219.4 ^ g_lane[0].u_lane.partial_best_q[1][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.0   227.4   clock uncertainty
      13.8   241.2   library hold time
             -78.0   slack (VIOLATED)

The input budget counts from the mean clock arrival, so the capture register
sits 35 ps after the reference register at SS. Most of that is the 5% early
and late derate on about 200 ps of unshared clock path inside the tile. A
shorter tree shrinks that term for every chain input at once.

Fix
---

The tree is built from SLVT buffers (BUFx4 to BUFx16f). It has four levels
and 135 to 143 ps of latency at SS, and adds 89 cells to the SLVT count.

=====================================  ===========  ==========
figure                                 RVT tree     SLVT tree
=====================================  ===========  ==========
tree latency at SS (ps)                206 to 210   135 to 143
tree levels                            6            4
clock buffers                          109          89
hold WNS before hold repair (ps)       -77.0        -69.4
hold buffers inserted                  807          706
area added by hold repair              4.5%         4.0%
=====================================  ===========  ==========

After repair with the SLVT tree, with wires estimated from the placement:

===========  ==============  ==============
corner       setup WNS (ps)  hold WNS (ps)
===========  ==============  ==============
SS           9.3             12.4
FF           70.1            10.0
===========  ==============  ==============

The tile has 10,183 cells and 1,461.7 um2 of cell area (75.3% of the core
with the taps), 16.1% of the cells are SLVT, and the hold cells (HB cells and
the buffers of hold repair) take 70.4 um2, 4.8% of the cell area.

Notes
-----

- Most hold buffers sit on the 261 chain inputs and the eight scan inputs,
  which the hop budget leaves 50 ps short before any repair. The rest pad
  short scan hops inside the tile to the 10 ps margin.
- The timer reports over 100 ps between the clock gates' clock pins and
  the last register as skew. That is the gates' own place in the tree. The
  registers behind the gates are balanced with the others, and sign-off
  later measured 12.4 ps of skew over all registers of the routed tile.
