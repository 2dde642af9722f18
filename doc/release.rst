======================
Schorl-PSU release 1.0
======================

Schorl-PSU is the ASTC partition-seed search unit of a mobile GPU's texture
encoder, built in ASAP7 for 1.41 GHz as the tile ``psu_tile``, placed 16
times, and the top ``psu`` with the control logic and three pattern SRAMs.
Release 1.0 is commit d6c816b. The commits after it change only documents
and run records. It holds the RTL frozen at commit
6b61a98, the flow of both levels with the ECO stage between routing and
finish, the top's own abstract and timing views, and the scripts that sign
off both levels and write the hand-off package. How the block goes into a
chip is in the Schorl-PSU integration notes.

Sign-off
========

The release layout is the one that ``make tile`` and ``make top`` build,
ECO stage included. The release run release-3 rebuilt it from a fresh clone
of commit d6c816b with an empty ``build/`` and ran ``make signoff``, which
signs off each level with the installed sign-off command (``signoff`` 1.6d)
and runs the project's own checks, and then ``make handoff``:

========  ==========  ========================================================
level     run         verdict
========  ==========  ========================================================
psu_tile  release-3   SIGNOFF PASS psu_tile: 28 passed; not applicable:
                      frozen, macros, antenna, rebuilt, levels, faults
psu       release-3   SIGNOFF PASS psu: 30 passed; not applicable: frozen,
                      antenna, rebuilt, faults
========  ==========  ========================================================

The runs tile-signoff-2 and top-signoff-3 had signed off the same layouts
(the routed DEFs are byte for byte the same) and give the same figures; the
top's run there failed only on two rows of ``signoff/pending`` that the ECO
stage had made stale, which were then removed.

The tile's ECO stage changed no cell. The top's resized one hold buffer on
``tex_tag[11]``, which closed the hold miss of top-signoff-2 there (run
record top-eco-1).

======================================  =======================  ===========  ============
target                                  limit                    tile         top
======================================  =======================  ===========  ============
setup at SS, func                       slack >= 0               +25.8 ps     +13.0 ps
hold at SS and FF, both modes           slack >= 0               +9.5 ps      +2.2 ps
setup at SS, shift                      slack >= 0               +48.6 ps     +205.0 ps
throughput, block_cycles x lanes        192 at most                           48 x 4 = 192
static drop, worst net                  0.5% tile, 2.5% top      0.29%        1.37%
clock latency of ``clk`` at SS                                   138.0 ps     390.5 ps
power at TT, workload                                            4.961 mW     134.2 mW
DRC markers beyond a stock block's      none                     none         none
LVS (traced metal and vias)             clean                    clean        clean
lines and branches covered              90%                      100%, 100%   100%, 100%
mutants caught, overall and in control  85%, 70%                 96.7%, 80%   90%, 100%
synthesized cells                       36,000 tile, 60,000 top  8,720        38,844
placed cells                                                     10,459       56,006
die area                                69,500 um2 top           1,959.6 um2  68,662.7 um2
======================================  =======================  ===========  ============

Figures that touch the SRAM rest on its typical-only view and are
estimates. The top's power and drop count each tile with the 4.961 mW of
tile-signoff-2, and each SRAM with its Liberty's power plus 4 mW. The top's
DRC covers 143 of the die's 714 windows (see Known weaknesses).

``make signoff`` ran every own check on the release layout, and all 13
passed (release-3):

==========================  =================================================  ===================
check                       result                                             target
==========================  =================================================  ===================
inter-tile nets             PASS, longest 9.98 um against 11.94 um, one layer  ``intertile-nets``
cell mix, tile              PASS, SLVT 16.1%, hold buffers 5.53% of cell area  ``cell-mix-tile``
cell mix, top               PASS, SLVT 17.4%, hold buffers 2.99% of cell area  ``cell-mix-top``
array skew                  PASS, 25.4 ps (78.5 ps with OCV) against 120 ps    ``array-skew``
scan shift                  PASS, 8 tile chains, 12 top chains                 ``scan-shift-*``
reset values at the ports   PASS on the RTL and the top's netlist              ``xcheck-*``
equivalence                 PASS, both levels' final netlists                  ``equiv-*``
static drop of both levels  PASS, 1.66% against 3%                             ``ir-sum``
flat timing, both modes     PASS, worst setup +9.1 ps, hold +2.8 ps            ``flat-compare``
top's timing views          PASS at SS, TT and FF                              ``check-views-top``
SRAM paths (estimates)      worst setup +36.0 ps at SS, hold +11.8 ps at FF    ``sram-margin``
==========================  =================================================  ===================

Closed
======

Each item below passed in release-3.

- The full RTL of both levels at ``LANES`` = 4, the testbench with its ten
  runs, coverage and mutants at both levels, and the simulation of both
  netlists.
- Both levels routed with no router violation, and the GDS of both levels
  with no DRC marker beyond a stock block's in the windows that sign-off
  checks, and clean LVS as far as it traces.
- Setup and hold of both modes at SS, TT and FF, with sign-off's own
  extraction, with positive slack at every endpoint. The hold miss of
  top-signoff-2 (-0.45 ps at FF on ``tex_tag[11]``) is closed by the ECO
  stage: that endpoint reads +3.3 ps, and the worst +2.2 ps
  (``tex_tag[13]``).
- Static drop of both levels within their shares (0.29% and 1.37%) and the
  3% sum (1.66%).
- Crossings, structure, equivalence with the RTL, electrical limits, clocks
  and constraints of both levels, and the outline goals (tile 1,959.6 um2,
  top 68,662.7 um2).
- The tile's and the top's abstracts and timing views, and the hand-off
  package with its manifest (``runs/handoff_manifest.tsv``).
- The project's own checks in the table above.
- The flow's timing against sign-off's, measured and used for the ECO's
  margins (correlation-1).

Open
====

Nothing. ``signoff/pending`` holds no row.

Known weaknesses
================

These are known from tests, probes and reasoning, and each limits what the
figures above say.

- **Scan enable feedthrough.** ``scan_en`` reaches tile 15 through the
  feedthroughs of all 16 tiles in series. Each is bounded to 450 ps and takes
  228.7 ps at SS (tile-signoff-2), not the 100 ps or less that a plain buffer
  path would give. The two enable ports keep the chain ports' hold budgets
  (-50 ps at the input, 0 at the output, 8 ps uncertainty), so about 58 ps
  must pass through the tile at FF. With the flow's OCV on the reference
  clock and its repair margin, hold repair pads the path to about 90 ps at
  FF, which is the 230 ps at SS. A faster feedthrough needs a looser hold
  budget on those two ports. The 16 tiles in series still fit the 10 ns
  shift period. Timed flat on the release layout (``make top``), the enable
  reaches the last clock gate of tile 15 with 1,812.8 ps to spare at SS.
- **SRAM views.** The platform's ``fakeram_256x128`` has a typical Liberty
  view alone, which the constraints derate by 10% at every corner. Every SRAM
  slack, the SRAM clock lead, and the power and drop, which count each SRAM
  at its Liberty's power plus 4 mW, are estimates. The worst SRAM hold slack
  is 11.8 ps at FF on the write data inputs (top-signoff-3,
  ``make sram-margin``). The platform also has no layout for the SRAM, so
  its three cells are empty in the top's GDS, and DRC and LVS do not see
  inside them.
- **DRC is sampled.** Sign-off's DRC of the top ran the kit's deck on 143
  of the die's 714 windows (top-signoff-3), and the other 571 were not
  checked. Markers in rules that stock blocks also break are counted and not
  judged (110,653 in 14 rules at the top, 28,967 in 8 rules in the tile).
- **One reference pin for two corners in the flow.** The flow's timing picks
  one reference pin for the port budgets from SS and FF together, and
  sign-off one for each corner on its own extraction. On the layout of
  top-signoff-2 this made the top's port setup at SS read 2.8 ps worse in
  sign-off on average (3.2 ps at worst) and port hold at FF 0.7 ps worse
  (1.4 ps at worst). The ECO stage repairs with margins that cover this
  (3.5 ps more setup on the input ports, 2.5 ps hold on every endpoint), as
  correlation-1 records. The correlation was not measured at TT.
- **Mutants that no port can see.** Sign-off's mutation runs leave survivors
  that change nothing at the ports, so no test of the ports can catch them.
  The testbench notes list them, each applied by hand and run through all
  ten runs with the clean design's results: the engine arbiter's order of
  two passes within one block, a lane clock gate held open or a lane clock
  kept running, and reset values in the tiles that the next sweep or the
  next tile clears. The 5 survivors of tile-signoff-2 and the 3 of
  top-signoff-3 are all of these kinds.
- **Cell count.** Each tile has about half of its planned 18,000 cells
  (8,720 synthesized, 10,459 placed), and all levels together hold 223,350
  placed cells (16 tiles and the top's 56,006), about 70% of the
  requirements' first estimate of 318,000. The tile takes the best of the
  24 relabelings as the best of six partition-pair split sums, which needs
  far fewer adders and comparators, and ``LANES`` is already at 4, the top
  of its range. The top is over its plan of 30,000,
  and the clustering engine alone takes about 60% of its cells. The sizes
  are corrected to these figures and never padded (specification, section
  Sizing).
- **Equivalence by simulation in part.** Sign-off's check of the netlist
  against the RTL rests on 20,000 random cycles for 198 of 4,969 compare
  points in the tile and 6 of 31,350 at the top, and it compares functional
  mode alone (``scan_en`` at 0, ``scan_out`` not compared). The scan chains
  are covered by the scan shift simulation.
- **Checks with a narrower reach than their name.** LVS on ASAP7 traces the
  GDS's metal and vias to the cells' pins and extracts no device, and at the
  top it traces the tiles to their pins. The crossings check looks at
  structure only and does not search shift mode. Power comes from activity
  without cell delays, so glitch power is left out. One set of RC rules
  serves the slow and the fast corner.

Rebuilding and signing off
==========================

From a clean clone at the release commit, with the installed tools and an
empty ``build/`` (a link to a cache folder is fine):

.. code-block:: text

   make tile top     # both levels, synthesis to GDS, ECO stage included
   make signoff      # brings the build up to date, signs off the tile, then
                     # the top, then runs the project's own checks
   make handoff      # the package in build/handoff, manifest in runs/

``make signoff`` takes about 7 minutes for the tile's sign-off and 25 for the
top's, after the build. The last lines of its output give each level's
verdict and the count of the project's own checks that passed. Each level's
verdict is also the last line of ``build/signoff/LEVEL.log``. The tile is
signed off first, because the top's run reads the tile's report.
``SIGNOFF_FLAGS=--record`` adds each run's figures to ``runs/signoff.csv``.
``make handoff`` stops unless both reports say PASS and every part is the
file that sign-off read.
