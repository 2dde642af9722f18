======================
Schorl-PSU release 1.1
======================

Schorl-PSU is the ASTC partition-seed search unit of a mobile GPU's texture
encoder, built in ASAP7 for 1.41 GHz as the tile ``psu_tile``, placed 16
times, and the top ``psu`` with the control logic and three pattern SRAMs.
Release 1.1 is commit e6a995a. The commits after it change only documents
and run records. It holds the tile of release 1.0 and the top of revision
0x02, made as a functional ECO on release 1.0's routed top. How the block
goes into a chip is in the Schorl-PSU integration notes.

What changed since 1.0
======================

- **DRAIN interrupt (revision 0x02).** IRQ_STATUS[3] is set when a new
  status snapshot shows STATUS.IDLE at 1 where the one before showed 0,
  IRQ_ENABLE[3] enables it, ``apb_irq`` includes it and a write of 1 clears
  it. ID[15:8] reads 0x02. The interface document's Interrupt and Revisions
  sections give the behaviour and every difference from 0x01, and the
  design review's rows E1 to E9 the hazards that its review found.
- **Made as an ECO.** ``rtl/`` and ``tb/`` keep 1.0's content, and
  ``make tile top`` still builds 1.0's layouts byte for byte. The RTL and
  testbench changes are patches in ``eco/drain_irq/`` that the build
  applies to a copy. ``make eco`` synthesizes the patched RTL, compares it
  with the released netlist by function, and patches the difference into a
  copy of the released top's routed database: 34 cells added beside their
  loads, 12 removed, no released cell moved or resized, 129 nets rerouted,
  the two new flops clocked from their nearest ``pclk`` leaf buffers and
  stitched into chain 11, which grows from 188 to 190 flops
  (eco-drain-irq-1). Its sign-off configuration,
  ``signoff/psu_drain_irq.toml``, has the top's locked limits, a
  ``[frozen]`` table on the released top's routed DEF and goals set from the
  edit.
- **Repeatable hand-off hashes.** The GDS is written without dates, and the
  package holds each sign-off SPEF with its ``*DATE`` line replaced by
  ``*DATE ""``, so a rebuild repeats every hash of the manifest. The
  manifest's header says which hash covers what.
- **Views check.** The optimistic ``scan_out[11]`` arc of 1.0 was the
  check's error, not the view's: the check now reads the view's nominal arcs
  with sign-off's derate and takes the reference arrivals as sign-off does,
  and every output arc agrees within 2.2 ps (top-views-2). The tolerances
  tightened to 5 ps.
- **Flat hold on sign-off's parasitics.** ``make signoff`` times hold at FF
  flat with sign-off's own SPEF of both levels and lists every endpoint
  that reads more than 1 ps worse than in the top's sign-off
  (flat-signoff-1), or, inside a tile, than in the tile's own sign-off
  (release-6).

Sign-off
========

The release run release-6 rebuilt every level from a fresh clone of commit
e6a995a with an empty ``build/`` and ran ``make signoff``, which signs off
each level with the installed sign-off command (``signoff`` 1.6d) and runs
the project's own checks, and then ``make handoff``:

=============  ==========  =====================================================
level          run         verdict
=============  ==========  =====================================================
psu_tile       release-6   SIGNOFF PASS psu_tile: 28 passed; not applicable:
                           frozen, macros, antenna, rebuilt, levels, faults
psu (1.0)      release-6   SIGNOFF PASS psu: 30 passed; not applicable:
                           frozen, antenna, rebuilt, faults
psu_drain_irq  release-6   SIGNOFF PASS psu_drain_irq: 31 passed; not
                           applicable: antenna, rebuilt, faults
=============  ==========  =====================================================

======================================  =======================  ===========  ============  ============
target                                  limit                    tile         top 1.0       top 1.1
======================================  =======================  ===========  ============  ============
setup at SS, func                       slack >= 0               +25.8 ps     +13.0 ps      +13.0 ps
hold at SS, TT and FF, both modes       slack >= 0               +9.5 ps      +2.2 ps       +2.2 ps
setup at SS, shift                      slack >= 0               +48.6 ps     +205.0 ps     +204.3 ps
throughput, block_cycles x lanes        192 at most                           48 x 4 = 192  48 x 4 = 192
static drop, worst net                  0.5% tile, 2.5% top      0.29%        1.37%         1.37%
power at TT, workload                                            4.961 mW     134.2 mW      134.0 mW
DRC markers beyond a stock block's      none                     none         none          none
LVS (traced metal and vias)             clean                    clean        clean         clean
lines and branches covered              90%                      100%, 100%   100%, 100%    100%, 100%
mutants caught, overall and in control  85%, 70%                 96.7%, 80%   90%, 100%     93.3%, 100%
placed cells                                                     10,459       56,006        56,028
cells added, removed, moved (ECO)       34, 12, 0                                           34, 12, 0
nets rerouted (ECO)                     150 at most                                         129
die area                                69,500 um2 top           1,959.6 um2  68,662.7 um2  68,662.7 um2
======================================  =======================  ===========  ============  ============

Figures that touch the SRAM rest on its typical-only view and are
estimates. The tops' power and drop count each tile with the 4.961 mW of
the tile's run, and each SRAM with its Liberty's power plus 4 mW. The 1.1
workload is 310 ns longer, since each run of the patched bench ends with a
read of IRQ_STATUS, so its average power reads 0.2 mW lower. DRC covers 143
of the top's 714 windows (see Known weaknesses).

``make signoff`` ran every own check on the release layouts, and all 24
passed (release-6). The SRAM estimates of the last row were taken after it
on the same build. Where a check has an ECO twin, the second figure is the
ECO top's:

==========================  ======================================================  ==============================
check                       result                                                  target
==========================  ======================================================  ==============================
inter-tile nets             PASS, longest 9.98 um against 11.94 um, one layer       ``intertile-nets``, ``-eco``
cell mix, tile              PASS, SLVT 16.1%, hold buffers 5.53% of cell area       ``cell-mix-tile``
cell mix, tops              PASS, SLVT 17.4%, hold buffers 2.99%, both tops         ``cell-mix-top``, ``-eco``
array skew                  PASS, 25.4 ps (78.5 ps with OCV) against 120 ps, both   ``array-skew``, ``-eco``
scan shift                  PASS, 8 tile chains, 12 top chains (chain 11: 188,      ``scan-shift-*``
                            190)
reset values at the ports   PASS on the RTL and both tops' netlists                 ``xcheck-*``
equivalence                 PASS, the tile's and both tops' final netlists, the     ``equiv-*``
                            ECO top's against the patched RTL
static drop of both levels  PASS, 1.66% and 1.65% against 3%                        ``ir-sum``, ``-eco``
flat timing, both modes     PASS, worst setup +9.1 ps, hold +2.8 ps and +2.6 ps     ``flat-compare``, ``-eco``
flat hold at FF on          PASS, +2.2 ps in both modes and both tops; 7,086        ``flat-signoff``,
sign-off's parasitics       endpoints over 1 ps worse listed, at most 7.4 ps;       ``flat-signoff-psu_drain_irq``
                            inside the tiles +9.5 ps, as in the tile alone
views of both tops          PASS at SS, TT and FF, worst 9.6 ps and 6.6 ps          ``check-views-top``, ``-eco``
SRAM paths (estimates)      worst setup +36.0 ps at SS, hold +11.8 ps and +11.7 ps  ``sram-margin``, ``-eco``
                            at FF
==========================  ======================================================  ==============================

Closed
======

Each item below passed in release-6.

- The full RTL of both levels at ``LANES`` = 4 (1.0) and revision 0x02 as a
  patch, the testbench with its ten runs, coverage and mutants at both
  levels, and the patched testbench's eleven runs, coverage and mutants on
  the patched RTL.
- Every level routed with no router violation, and the GDS of every level
  with no DRC marker beyond a stock block's in the windows that sign-off
  checks, and clean LVS as far as it traces.
- Setup and hold of both modes at SS, TT and FF, with sign-off's own
  extraction, with positive slack at every endpoint of every level.
- The ECO: equivalence of its netlist with the patched RTL, its ``[frozen]``
  table (nothing changed but the listed cells) and its goals.
- Static drop of every level within its share, and the 3% sum.
- Crossings, structure, equivalence with the RTL, electrical limits, clocks
  and constraints of every level, and the outline goals.
- The abstracts and timing views of the tile and both tops, and release
  1.1's hand-off package with its manifest (``runs/handoff_manifest.tsv``).
- The project's own checks in the table above.

Open
====

Nothing. ``signoff/pending`` holds no row.

Known weaknesses
================

These are known from tests, probes and reasoning, and each limits what the
figures above say.

- **No spare cells.** Neither level holds spare cells, so the ECO of
  revision 0x02 placed its 34 new cells on the base layers, in free rows
  beside their loads, and its GDS differs from 1.0's in every layer. No
  later change can be made metal-only. A further ECO will again need new
  masks for the base layers.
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
  counter's read is untested at the ports. The patched bench takes
  about 13 minutes to build outside sign-off, so ``make eco-bench`` is not
  run in CI, where sign-off's own bench runs on the patched copy.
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

   make tile top     # both levels of release 1.0, synthesis to GDS
   make eco          # the release 1.1 top, from the 1.0 top's database
   make signoff      # brings the build up to date, signs off the tile,
                     # the 1.0 top and the ECO top, then runs every own check
   make handoff      # release 1.1's package in build/handoff, manifest in runs/

``make signoff`` takes about 5 minutes for the tile's sign-off and 15 to 20
for each top's, after the build. The last lines of its output give each
level's verdict and the count of the project's own checks that passed.
Each level's verdict is also the last line of ``build/signoff/LEVEL.log``.
The tile is signed off first, because each top's run reads the tile's
report. ``SIGNOFF_FLAGS=--record`` adds each run's figures to
``runs/signoff.csv``. ``make handoff`` stops unless the reports of the
tile and the ECO top say PASS and every part is the file that sign-off read.
Release 1.0's package is written with ``HANDOFF_RELEASE=1.0
HANDOFF_TOP=psu HANDOFF_VIEWS_CHECK=check-views-top
HANDOFF_INTERTILE=intertile-nets``.
