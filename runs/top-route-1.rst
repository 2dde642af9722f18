top-route-1: routed top, flat timing and sign-off
=================================================

This run took the clock-tree database of top-cts-1 through global routing,
repair on the global routes, detailed routing, fill and the GDS, then
through the flat timing of both modes and a sign-off run of the timing and
layout groups. The top routes signals on M2 to M7. The tile is the routed
tile of tile-route-1, read as its views at the top and as its routed netlist
and parasitics in the flat runs. The SRAM has a typical view alone, so every
figure that touches it is an estimate.

Global routing
--------------

The first routes overflowed 30,887 tracks on 1,708 gcell edges, and the
router's extra passes brought that to none. The east margin, where the
chains turn down and a trial route of top-place-1 peaked at 114%, is no
longer the tightest spot::

    M4             1122702        178808           15.93%             0 /  0 /  0
    M7             1816569        104716            5.76%             0 /  0 /  0
    Total          8409522        738368            8.78%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (92.3, 124.3) (94.6, 126.5) um: 118% of what
    detailed routing can fill; 0.4% of the die is above 100%.

That spot lies in the strip north of the SRAMs, where their clock and the
address nets leave the pin channels. It routed without a violation, so the
margin was left at 10.4 um.

Repair on the global routes
---------------------------

Setup repair with a 10 ps margin moved a sixth of the cells to SLVT (29.8%
of the cells, against 32% allowed) for slack that detailed routing gives
back. A 5 ps margin left 21.0%, with two failing ends fewer. Giving slack back
as leakage afterwards (``repair_timing -recover_power``) was taken back by
the tool inside the incremental route, so the flow keeps the 5 ps margin.

==================================  ==============  ==============
figure at global route               margin 10 ps    margin 5 ps
==================================  ==============  ==============
setup WNS at SS (ps)                -35.1           -35.1
setup TNS at SS (ps)                -58.1           -55.0
hold WNS at SS / FF (ps)            17.7 / 5.5      18.1 / 5.8
SLVT share                          29.8%           21.0%
==================================  ==============  ==============

Detailed routing and fill
-------------------------

The router ended with no violation in 2 minutes 9 seconds on 8 threads,
with 430,142 um of signal wire and 512,448 vias, and its own check found
none again after fill. ASAP7 has no antenna rules.

The first sign-off run failed power and IR (``yosys exited with 1: Cannot
add cell `\clk_array_split' because a signal with the same name was already
created``) and read 618 nets without parasitics. The hand-built trees named
each net after its buffer, which Verilog and SPEF readers take as one
object. The nets are now named ``<buffer>_out``, and the run that followed
read every net.

The GDS merges the tile's GDS. The platform ships no layout for
``fakeram_256x128``, so the three SRAM cells stay empty, as in the stock
flow (``--allow-empty 'fakeram_.*'``).

Flat timing
-----------

Each mode and corner ran in its own session with the 16 tiles read as their
routed netlist and parasitics (``make flat-timing-top``, about 7 s each).

======================  ===========  ===========  ================================
run                     setup WNS    hold WNS     worst ends
======================  ===========  ===========  ================================
func at SS              -32.8        13.1         texel capture, ``seed_ready``
func at FF              70.3         -5.0         ``scan_out[8]``, ``scan_out[9]``
shift at SS             -1,787.4     13.1         clock gate enables in tiles 12-15
shift at FF             440.1        -5.0         ``scan_out[8]``, ``scan_out[9]``
======================  ===========  ===========  ================================

- Flat, the port budgets count from the mean arrival over all 33,830
  registers, of which 25,200 are inside the tiles and arrive 27 ps (SS) and
  38 ps (FF) later than the top's own. The texel and ``seed_ready`` paths and
  the two scan outputs fail against that later mean alone. Sign-off, which
  reads the tiles as macros and leaves them out of the mean, passes them.
- In shift, ``scan_en`` runs through the 16 tiles' feedthroughs in series,
  about 375 ps each at SS, after its 4 ns input budget. The clock gates'
  test enables in the last four tiles then miss by up to 1.8 ns. The tile's
  timing view has no arc from ``scan_en_in`` to ``scan_en_out``, so timing
  at the top with the views cannot see it.

The array clock report holds the late and early arrival of every register
clock pin of ``clk``:

=================================  ===========  ===========
array figure                       SS           FF
=================================  ===========  ===========
skew at register pins              49.1 ps      58.6 ps
skew with OCV                      96.3 ps      88.3 ps
skew inside the tiles alone        20.9 ps      23.6 ps
tile clock pins                    264.8-276.3  185.5-196.5
=================================  ===========  ===========

The longest net between neighbouring tiles is 9.98 um, against the 9.94 um
channel plus 2 um (``CHECK intertile_nets PASS``, 261 turn nets left out).

Supply bumps
------------

With bumps on a 49.6 um grid for each net and VSS rows only at 43 and 93 um,
VSS dropped 2.59% at the die's lower edge (``drop/VSS: 2.5919 % (at most
2.5), 18.1 mV at clkbuf_leaf_0_clk (37.53, 2.7)``), against 1.10% on VDD.
The bump rows now stand 19.6 um apart, VDD and VSS in turn, so that each
net is fed every 39.2 um across the rows, with VSS rows 9 um from both
edges.

================  ===================  ===================
net               rows at 43 / 93 um   rows 19.6 um apart
================  ===================  ===================
VDD drop          1.10%                1.18%
VSS drop          2.59%                1.18%
================  ===================  ===================

Sign-off
--------

The sign-off command ran the timing and layout groups on the routed top
with the committed configuration and the bump feed points above. Every
check passed but ``slack``::

    FAIL  slack        35 of 36 items passed, 180 s
            fail setup/func/SS: -0.019102 ns (at least 0), scan_in[1] to
            g_tile[0].u_tile/scan_in[1]; 2 of 22121 endpoints miss, by 0.02041 ns in all
    SIGNOFF FAIL psu (not signed off): 13 passed; failed: slack; not applicable: antenna

=====================================  ===========  ===========
figure                                 flow         sign-off
=====================================  ===========  ===========
setup WNS at SS, func (ps)             -9.3         -19.1
setup WNS at FF, func (ps)             97.0         98.1
hold WNS at SS (ps)                    19.1         18.9
hold WNS at FF (ps)                    4.7          4.3
clock skew at the top (ps)             n/a          31.6
clock latency at SS (ps)               n/a          364.7
port skew (ps)                         n/a          8.8
clock slew (ps)                        n/a          35.8
power at TT (mW)                       n/a          131.9
static drop, worst net                 n/a          1.18% (VDD)
router violations                      0            0
=====================================  ===========  ===========

Both miss only on ``scan_in[0]`` and ``scan_in[1]``, which run from their
pins on the north edge through one buffer into tile 0. Their 320 ps budget
counts from the control registers' mean clock, which arrives about 108 ps
after tile 0's clock pin (the tile's own latency, less the 22 ps by which the
control registers lead after extraction). With the tile view's 211 ps before
its pin, 21 ps of uncertainty and 36 ps through the port, the buffer and the
wire, 13 ps are left, and the 5% OCV on the 640 ps of clock latency that the
two sides do not share takes 32 ps. The two budgets together take 540 ps of
the 709 ps period as if the clocks had no latency, so this needs a decision
on the constraints of these pins rather than layout.

Not checked
-----------

- DRC and LVS were not run. The SRAM cells in the GDS are empty.
- The tile's GDS in the merge is older than its routed database and views
  of the same day, since the tile was being rebuilt during this run.
- The tile's drop analysis has not been run again with the landing heights
  of top-place-2.
