tile-route-2: scan enable feedthrough
=====================================

This run rebuilt the tile with bounds on the scan enable's feedthrough and
buffer tree, wrote the timing views from the shift constraints, and went
through a whole sign-off run. The RTL and synthesis are unchanged, and the
synthesized netlist came out the same as before.

Cause
-----

In shift, ``scan_en`` runs through the ``scan_en_in`` to ``scan_en_out``
feedthroughs of all 16 tiles in series. The flat timing of top-route-1 at SS
showed 452 ps for each tile, and the clock gates' test enables in tiles 12 to
15 missed setup by up to 1.79 ns::

    g_tile[15].u_tile/u_lists.g_working[0].u_gate.u_cell/SE (ICGx1_ASAP7_75t_R) 10166.5 11953.9 -1787.4 (VIOLATED)

The tile took ``scan_en_out`` from a leaf of the enable's buffer tree, behind
eight buffers and hold cells::

     2    7.8   45.8   35.7 5307.0 ^ g_tile[1].u_tile/input378/Y (BUFx2_ASAP7_75t_SL)
     2    1.8   48.2   74.3 5381.3 ^ g_tile[1].u_tile/hold1492/Y (HB2xp67_ASAP7_75t_R)
     ...
    30   37.5  102.2   89.9 5660.7 ^ g_tile[1].u_tile/rebuffer112/Y (BUFx6f_ASAP7_75t_R)
     1    2.5   26.9   62.7 5723.4 ^ g_tile[1].u_tile/output639/Y (BUFx2_ASAP7_75t_R)

Nothing kept it short. The shift constraints left the feedthrough 1,979 ps
between its two port budgets, and the flow's constraints the whole period.
The views were written from the functional constraints, where ``scan_en_in``
is held at 0, so they had no arc from ``scan_en_in`` and no check on it, and
timing at the top with the views could not see the chain.

Fix
---

- The shift constraints bound the feedthrough to 450 ps and the enable tree
  to the clock gates' test enables to 600 ps, both from the clock edge. The
  16 tiles and the top's own enable tree have to fit in what the 4 ns input
  budget leaves of the 10 ns period, and the constraints give that
  derivation. ``set_max_delay`` also counts the 4 ns port budgets, so they
  are added to the bounds.
- The flow's constraints carry the same two bounds, the tree's also to the
  SE pins of the scan flops, so that placement and repair build the
  feedthrough as its own short branch.
- The views are written from the shift constraints, in which ``scan_en_in``
  is free and the scan flops' SE pins are held at 1, as at the top in shift.
  Every other arc of the views came out the same as from the functional
  constraints (compared table by table on the SS view).
- The model gives ``scan_en_out`` its arc but no function, so the top's case
  analysis on ``scan_en`` stopped at tile 0 and left 15 tiles' ``scan_en_in``
  as unconstrained endpoints in functional mode. The view script adds
  ``function : "scan_en_in"`` to the pin and stops unless the written view
  holds the arc and both checks on ``scan_en_in``.

The feedthrough now leaves the enable tree at the input buffer::

     1.2 4153.5 v scan_en_in (in)
    61.1 4214.6 v hold1539/Y (HB2xp67_ASAP7_75t_R)
    25.6 4240.2 v input375/Y (BUFx6f_ASAP7_75t_SL)
    38.4 4278.6 v _16662_/Y (BUFx2_ASAP7_75t_R)
    53.4 4332.0 v output636/Y (HB2xp67_ASAP7_75t_R)
    49.4 4381.4 v rebuffer1465/Y (BUFx3_ASAP7_75t_R)
     0.7 4382.0 v scan_en_out (out)

Why not faster
--------------

Half of that path is hold padding. The two enable ports keep the chain's
hold budgets, so ``scan_en_in`` may change 50 ps before the mean clock
arrival and ``scan_en_out`` must not change before it. With the 8 ps of hold
uncertainty, 58 ps must pass through the tile at FF. The flow's timer also
counts OCV on the reference register's clock (15 ps at FF), and hold repair
keeps its 10 ps margin, so the feedthrough is padded to about 90 ps at FF,
which is 230 ps at SS. In trial runs with tighter bounds, repair built the
feedthrough from one or two buffers (50 to 90 ps at SS), and hold then failed
by 30 to 50 ps at FF. A feedthrough that fast needs a looser hold budget on
the two enable ports in the tile's sign-off configuration. The top leaves
room for one, because in flat timing the enable reaches tile 0 about 300 ps
(SS) and 190 ps (FF) after the clock reaches the tile's registers, and every
later tile sees it later still.

Layout
------

The bounds change the timing-driven placement, and the global router then
left one to three gcell edges one track over their adjusted capacity in 10
of 14 trials of nearby bounds, which the final checks count as markers
although detailed routing cleared them. The bounds kept are ones that routed
with no edge over. The clock tree now has five levels instead of four, and
its latency rose by 10 ps at SS and 7 ps at FF. The views carry the new
latency, and the top's trees are balanced to the views when it is rebuilt.

=====================================  ===============  ===============
figure                                 tile-route-1     tile-route-2
=====================================  ===============  ===============
feedthrough at SS, shift (ps)          478              230
feedthrough at FF, shift (ps)          229              111
enable to clock gates at SS (ps)       279              333
setup WNS at SS, flow (ps)             18.8             21.5
hold WNS at SS / FF, flow (ps)         13.1 / 8.6       14.4 / 9.4
cells                                  10,401           10,459
cell area (um2)                        1,467.4          1,477.3
SLVT share                             16.2%            16.1%
hold cells, share of cell area         5.7%             5.5%
global routing overflow                0                0
router DRC markers                     0                0
wire (um)                              45,549           45,519
=====================================  ===============  ===============

The feedthrough and enable figures are pin to pin with the late derate,
under the shift constraints and the flow's extraction.

Effect at the top
-----------------

The routed top of top-route-1 was timed with this tile, flat with its netlist
and parasitics, and also with the new views, each mode and corner in a
session of its own. The top's own reports were left as they were.

==========================================  ============  ============
figure                                      before        after
==========================================  ============  ============
flat, each tile, pin to next pin, SS (ps)   452           192
flat, ``scan_en_in`` of tile 15, SS (ps)    11,673        7,794
flat, tile 15 clock gate slack, SS (ps)     -1,787.4      +1,919.2
flat shift at SS, setup WNS (ps)            -1,787.4      +145.8
views, tile 15 ``scan_en_in`` slack, SS     not timed     +1,768.3
views, func and shift WNS and hold          unchanged     unchanged
==========================================  ============  ============

With the views, each tile adds 214 ps to the chain in shift, and the worst
setup and hold of both modes at SS and FF are the same as with the old
views. In functional mode no endpoint is left unconstrained.

Two flat figures moved for the worse, both at ports of the top whose budgets
flat timing counts from a mean that includes the tiles' registers. Their clock
now arrives about 10 ps later, so the texel capture at SS fails on 482
registers instead of 252 (worst -25.7 ps against -32.8 before), and hold at
``scan_out[8]`` at FF reads -11.5 ps instead of -5.0. Sign-off leaves the
tiles out of that mean. Through the views, hold into tile 0's ``scan_in`` at
FF dropped from 20.1 to 7.8 ps.

Sign-off
--------

The whole sign-off run passed::

    PASS  slack        30 of 30 items passed
          output_setup/shift/SS 0.048574 ns (at least 0), scan_en_in to scan_en_out
          setup/shift/SS 0.069493 ns (at least 0), scan_en_in to u_marks_gate.u_cell/SE
          output_hold/shift/FF 0.033316 ns (at least 0), scan_en_in to scan_en_out
    PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: scan_en_in, scan_en_out
    PASS  exceptions   3 of 3 items passed
    SIGNOFF PASS psu_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

=====================================  ===========  ===========
sign-off figure                        before       after
=====================================  ===========  ===========
setup WNS at SS, func (ps)             33.0         25.8
hold WNS at FF, func and shift (ps)    8.0          9.5
clock skew (ps)                        12.4         10.8
clock latency at SS (ps)               127.4        138.0
power at TT (mW)                       4.80         4.96
static drop, worst net                 0.29% (VSS)  0.29% (VDD)
exceptions, endpoints they cover       2, 0         4, 14
=====================================  ===========  ===========

The worst setup path is now an input, ``fwd_in_lbl_data[28]`` into the
shadow labels, where it was ``fwd_out_pat_data[96]``. The 14 endpoints are
``scan_en_out`` and the 13 clock gates.

Not checked
-----------

- A first sign-off run failed bench, coverage, mutants and gatesim on
  ``test=core_reset`` ("texel beat taken at clk edge 1 after the core reset,
  expected edge 25"), from a testbench change that was still being edited and
  not committed. Its layout and timing checks passed as above. The passing
  run used the committed testbench, in a clean copy of the tree with this
  change.
- The top was not rebuilt, and its sign-off was not run with the new views.
- The function on ``scan_en_out`` was tried on the top's synthesis and its
  equivalence check, outside the build. Synthesis gave the same netlist with
  and without it, and the check proved that netlist equal to the RTL either
  way.
