======================
Schorl-PSU release 2.0
======================

Schorl-PSU is the ASTC partition-seed search unit of a mobile GPU's texture
encoder, built in ASAP7 for 1.41 GHz as the tile ``psu_tile``, placed 16
times, and the top ``psu`` with the control logic and three pattern SRAMs.
Release 2.0 is the next base of the block: revision 0x02 in the RTL, spare
cells in both levels, and both levels rebuilt from the RTL and signed off.
It is commit 636950a; the commits after it change only documents and run
records.
The outlines, pins and pin order of both abstracts are release 1.0's. How
the block goes into a chip is in the Schorl-PSU integration notes.

Earlier releases
================

=======  ========  ========  ===================================================
release  revision  commit    made as
=======  ========  ========  ===================================================
1.0      0x01      d6c816b   both levels from the RTL (release run release-3)
1.1      0x02      e6a995a   1.0's tile and a functional ECO on 1.0's routed top
                             (release runs release-4 to release-6)
2.0      0x02      636950a   both levels from the RTL, with spare cells
=======  ========  ========  ===================================================

Release 1.0 and 1.1 rebuild from their own commits, in a worktree with an
empty ``build/``:

.. code-block:: text

   git worktree add ../psu-1.1 e6a995a    # or d6c816b for release 1.0
   cd ../psu-1.1 && make signoff && make handoff

release-6 is the record of that rebuild for release 1.1: the routed DEFs
and every sign-off figure were release-5's, and the package's hashes too,
but for the note that names the commit.

What changed since 1.1
======================

- **Revision 0x02 in the RTL.** ``rtl/`` is 1.0's RTL with the drain
  interrupt change and nothing else, and ``tb/`` has the ``drain`` run, so
  the bench has eleven runs at both levels. The change is the one that 1.1
  signed off as an ECO. The interface document keeps its Revisions section.
- **Spare cells.** Both levels carry spare groups of 18 LVT cells (inverters,
  buffers, NAND, NOR, AOI, OAI, XOR, XNOR and two scan flops) with their
  inputs tied low by a tie cell per row and their outputs open, so that
  the next change of a few gates can be metal-only: 10 groups in each tile
  and 48 at the top, 1.8% and 1.6% of the cell area. The specification's
  section on spare cells and ECO provisions derives the mix, count,
  placement, reach and cost, and the design review's rows SP1 to SP14 give
  the hazards that its review found. A stage after global placement places
  them, and the floorplan check holds the finished layouts to the plan.
- **The 1.1 ECO leaves main.** ``eco/drain_irq/``, the ECO's make targets,
  its patch and compare scripts and its sign-off configuration rebuild from
  release 1.1's commit. The timing ECO stages of both levels stay.
- **Hand-off.** The package holds each level's spare-cell map
  (``LEVEL/LEVEL_spares.tsv``) and one SPEF a level, which serves SS, TT and
  FF, since sign-off extracts one set of parasitics and writes it under each
  corner's name; the manifest says so.
- **Checks.** ``make check-spares`` (spare groups, ties, open outputs,
  clocks and reach on the final DEFs) and ``make compare-lef`` (both
  abstracts against an earlier release's) are new. The scan checks leave the
  spare flops out of the chains by their prefix.

Sign-off
========

The release run release-7 rebuilt both levels from a fresh clone of commit
636950a with an empty ``build/`` and ran ``make signoff``, which signs off
each level with the installed sign-off command (``signoff`` 1.6d) and runs
the project's own checks, and then ``make handoff``:

=========  ==========  =====================================================
level      run         verdict
=========  ==========  =====================================================
psu_tile   release-7   SIGNOFF PASS psu_tile: 28 passed; not applicable:
                       frozen, macros, antenna, rebuilt, levels, faults
psu        release-7   SIGNOFF PASS psu: 30 passed; not applicable:
                       frozen, antenna, rebuilt, faults
=========  ==========  =====================================================

======================================  =======================  ===========  ============
target                                  limit                    tile         top
======================================  =======================  ===========  ============
setup at SS, func                       slack >= 0               +31.9 ps     +4.6 ps
hold at SS, TT and FF, both modes       slack >= 0               +9.3 ps      +5.3 ps
setup at SS, shift                      slack >= 0               +49.9 ps     +222.5 ps
throughput, block_cycles x lanes        192 at most                           48 x 4 = 192
static drop, worst net                  0.5% tile, 2.5% top      0.24%        1.29%
power at TT, workload                                            4.858 mW     132.7 mW
DRC markers beyond a stock block's      none                     none         none
LVS (traced metal and vias)             clean                    clean        clean
lines and branches covered              90%                      100%, 100%   100%, 100%
mutants caught, overall and in control  85%, 70%                 96.7%, 80%   93.3%, 100%
placed cells, of them spare cells                                10,572, 200  57,879, 960
die area                                69,500 um2 top           1,959.6 um2  68,662.7 um2
======================================  =======================  ===========  ============

Figures that touch the SRAM rest on its typical-only view and are
estimates. The top's power and drop count each tile with the 4.858 mW of
the tile's run, and each SRAM with its Liberty's power plus 4 mW. DRC
covers a sample of the top's windows (see Known weaknesses).
runs/spares-1.rst compares every figure with release 1.1.

``make signoff`` ran every own check on the release layouts, and all 15
passed (release-7):

==========================  ======================================================  ==============================
check                       result                                                  target
==========================  ======================================================  ==============================
inter-tile nets             PASS, longest 9.98 um against 11.94 um, one layer       ``intertile-nets``
cell mix, tile              PASS, SLVT 14.0%, hold buffers 5.27% of cell area       ``cell-mix-tile``
cell mix, top               PASS, SLVT 22.4%, hold buffers 3.59%                    ``cell-mix-top``
array skew                  PASS, 19.7 ps (72.5 ps with OCV) against 120 ps         ``array-skew``
scan shift                  PASS, 8 tile chains, 12 top chains                      ``scan-shift-*``
reset values at the ports   PASS on the RTL and the top's netlists                  ``xcheck-*``
equivalence                 PASS, the tile's and the top's final netlists           ``equiv-*``
static drop of both levels  PASS, 1.54% against 3%                                  ``ir-sum``
flat timing, both modes     PASS, worst setup +4.9 ps, hold +4.8 ps                 ``flat-compare``
flat hold at FF on          PASS, +5.3 ps in both modes; 7,136 endpoints over 1 ps  ``flat-signoff``
sign-off's parasitics       worse listed, at most 11.4 ps; inside the tiles
                            +9.3 ps, as in the tile alone
views of the top            PASS at SS, TT and FF, worst 2.1 ps off                 ``check-views-top``
spare cells                 PASS, 10 groups in the tile, 48 at the top, reach       ``check-spares``
                            within the plan
==========================  ======================================================  ==============================

Abstracts: both 2.0 LEFs have release 1.1's SIZE, pins, pin order and pin
shapes (``make compare-lef``, spares-1), and are byte for byte 1.1's files
(release-7).

Closed
======

Each item below passed in release-7.

- The full RTL of both levels at ``LANES`` = 4 with revision 0x02, equal to
  the locked RTL, and the testbench with its eleven runs, coverage and
  mutants at both levels.
- The spare cells of both levels: the plan in the specification, its hazard
  review, the spare stage and the spare check on the finished layouts.
- Both levels routed with no router violation, the GDS of both with no DRC
  marker beyond a stock block's in the windows that sign-off checks, and
  clean LVS as far as it traces.
- Setup and hold of both modes at SS, TT and FF, with sign-off's own
  extraction, with positive slack at every endpoint of both levels.
- Static drop of both levels within its share, and the 3% sum.
- Crossings, structure, equivalence with the RTL, electrical limits, clocks
  and constraints of both levels, and the outline goals.
- The abstracts and timing views of both levels, and release 2.0's hand-off
  package with its manifest (``runs/handoff_manifest.tsv``) and spare-cell
  maps.
- The project's own checks in the table above.

Open
====

Nothing. ``signoff/pending`` holds no row.

Known weaknesses
================

These are known from tests, probes and reasoning, and each limits what the
figures above say.

- **Spare cells not yet used.** No change has been made with the spares,
  so the plan's use of them is reasoned, not tried. A metal-only change
  must cut each tie at the input's own branch (a tie net routed pin to pin
  could float several inputs at one cut), check hold at FF where it uses a
  spare flop next to gated registers, and tap busy nets through a spare
  buffer (design review SP5, SP7, SP10). Nothing yet compares the base
  layers of a changed GDS with the released one. The core bridge, the reset
  synchronizers and the SRAM read-data registers have no group within
  reach.
- **Reference pin on a spare flop.** The tile's port budgets count from
  ``spare_g03_sdfhx1_0/CLK``, the clock pin nearest the mean arrival
  (design review SP15). A change that takes that flop off the tree must
  check the reference again.
- **Clock power of the spare flops.** The 20 spare flops of each tile and
  the 96 of the top are on the clock and switch every cycle. Sign-off's
  power figure does not isolate them, since placement and the tree changed
  too. The top's clock power rose from 7.675 to 7.715 mW with its 96 spare
  flops (spares-1), and the tile's fell slightly; the review had estimated
  2 to 4 uW a flop.
- **DRAIN can miss short work.** DRAIN is an edge of the snapshot's IDLE.
  A load of up to about 22 back-to-back beats can start and end between two
  snapshots and set nothing, and beats spaced further apart than a snapshot
  round can each set it (interface, Interrupt). Software that must see the
  end of a load reads LOAD_BEATS.
- **Testbench of the DRAIN bit.** The bench cannot aim a clearing write at
  the cycle in which DRAIN is set: it retries up to eight times and judges
  each attempt from ``apb_irq``. Its latency bound of 13 ``pclk`` cycles is
  counted from the last record at the port, with two cycles allowed beyond
  the interface's bound for steps that the ports cannot see. Sign-off's draw
  of 30 mutants put none on the DRAIN bit or its enable. A draw kept to the
  register file and the top module caught 29 of 30 once the bench had three
  more checks (eco-mutants-1). Its survivor, a read of STRAY_BEATS that
  returns 0, is invisible because no run makes a stray beat, so that
  counter's read is untested at the ports.
- **Short core reset pulses.** A pulse of ``rst_n`` of one or two cycles,
  below the interface's minimum of three, lets the texel port take a beat
  at each of the first two edges after the release, and the reset then
  drops those blocks without a record or a count (short-reset-1). The
  testbench's model assumes the minimum, and no released run drives a
  shorter pulse. Short ``presetn`` pulses were not probed.
- **Tile views on the flow's extraction.** The tile's timing views are
  written on the flow's extraction. Timed flat on sign-off's parasitics of
  both levels, 3,535 hold endpoints at tile inputs read 1 to 5.6 ps worse
  than sign-off's top run, all with 49.8 ps or more of slack (flat-signoff-1),
  and the worst hold of the top is the same either way.
- **The flow's flat timing.** ``make top`` times flat in the router's timer,
  which read up to 27 ps less hold than sign-off on some endpoints. The flat
  check on sign-off's parasitics runs in the open timer that sign-off runs,
  and the router's flat figures are compared only at the worst endpoint.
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
  was 11.8 ps at FF on the write data inputs in 1.0 (top-signoff-3,
  ``make sram-margin``). The platform also has no layout for the SRAM, so
  its three cells are empty in the top's GDS, and DRC and LVS do not see
  inside them.
- **DRC is sampled.** Sign-off's DRC of the top runs the kit's deck on a
  sample of the die's windows (143 of 714 in 1.0, top-signoff-3), and the
  others are not checked. Markers in rules that stock blocks also break are
  counted and not judged (109,690 at the top and 29,212 in the tile in
  release 2.0's sign-off).
- **One reference pin for two corners in the flow.** The flow's timing picks
  one reference pin for the port budgets from SS and FF together, and
  sign-off one for each corner on its own extraction. On the layout of
  top-signoff-2 (1.0) this made the top's port setup at SS read 2.8 ps worse in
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
  next tile clears. The survivors of release 2.0's sign-off (1 in the tile's
  draw of 30, 2 in the top's) are of these kinds.
- **Cell count.** Each tile has about half of its planned 18,000 cells
  (8,720 synthesized, 10,572 placed with 200 spare cells), and all levels
  together hold 227,031 placed cells (16 tiles and the top's 57,879), about
  71% of the
  requirements' first estimate of 318,000. The tile takes the best of the
  24 relabelings as the best of six partition-pair split sums, which needs
  far fewer adders and comparators, and ``LANES`` is already at 4, the top
  of its range. The top is over its plan of 30,000,
  and the clustering engine alone takes about 60% of its cells. The sizes
  are corrected to these figures and never padded (specification, section
  Sizing).
- **Equivalence by simulation in part.** Sign-off's check of the netlist
  against the RTL rests on 20,000 random cycles for a few compare points
  (2 of 31,356 at the top in release 2.0's sign-off), and it compares functional
  mode alone (``scan_en`` at 0, ``scan_out`` not compared). The scan chains
  are covered by the scan shift simulation.
- **Checks with a narrower reach than their name.** LVS on ASAP7 traces the
  GDS's metal and vias to the cells' pins and extracts no device, and at the
  top it traces the tiles to their pins. The crossings check looks at
  structure only and does not search shift mode. Power comes from activity
  without cell delays, so glitch power is left out. One set of RC rules
  serves the slow and the fast corner.

- **Thinner setup margin at the top.** The 2.0 top meets setup at SS with
  +4.6 ps, against +13.0 ps in 1.1. Its worst path is a texel input
  (``tex_data[352]`` into ``u_input_buffer.capture_q[352]``), which holds
  six hold buffers for the port's hold budget at FF, so that setup and hold
  of the port leave about 10 ps between them. Every corner and mode is
  positive.
- **Reach of the pattern reader.** The reader's SRAM enables in the
  channels between the SRAM columns lie up to 44.8 um from the nearest
  ``clk`` group (``ram_ce_q[1]``), over the top's 40 um, and the reader has
  a limit of 46 um. The SRAM columns and their halos leave no place for a
  group there; a group kept at the top end of the first column's west
  side would bring them within 40 um.

Rebuilding and signing off
==========================

From a clean clone at the release commit, with the installed tools and an
empty ``build/`` (a link to a cache folder is fine):

.. code-block:: text

   make signoff      # builds both levels, signs off the tile and the top,
                     # then runs every own check
   make handoff      # release 2.0's package in build/handoff, manifest in runs/

``make signoff`` takes about 5 minutes for the tile's build, 10 for the
top's, 12 for the tile's sign-off and 30 for the top's. The last lines of
its output give each level's verdict and the count of the project's own
checks that passed. Each level's verdict is also the last line of
``build/signoff/LEVEL.log``. The tile is signed off first, because the top's
run reads the tile's report. ``SIGNOFF_FLAGS=--record`` writes each run's
figures to ``runs/signoff.csv``. ``make handoff`` stops unless the reports
of both levels say PASS and every part is the file that sign-off read.
``make compare-lef LEF_BEFORE=DIR`` compares both abstracts with those of
an earlier release in DIR.
