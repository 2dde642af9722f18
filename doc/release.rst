======================
Schorl-PSU release 2.1
======================

Schorl-PSU is the ASTC partition-seed search unit of a mobile GPU's texture
encoder, built in ASAP7 for 1.41 GHz as the tile ``psu_tile``, placed 16
times, and the top ``psu`` with the control logic and three pattern SRAMs.
Release 2.1 is revision 0x03, which adds the CMD_DONE interrupt, made as a
metal-only ECO on release 2.0's top with the top's spare cells. The tile is
2.0's. It is commit b448b50; the commits after it change only documents
and run records. The outlines, pins and pin order of both abstracts are
release 1.0's. How the block goes into a chip is in the Schorl-PSU
integration notes.

Earlier releases
================

=======  ========  ========  ===================================================
release  revision  commit    made as
=======  ========  ========  ===================================================
1.0      0x01      d6c816b   both levels from the RTL (release run release-3)
1.1      0x02      e6a995a   1.0's tile and a functional ECO on 1.0's routed top
                             (release runs release-4 to release-6)
2.0      0x02      636950a   both levels from the RTL, with spare cells
                             (release run release-7)
2.1      0x03      b448b50   2.0's tile and a metal-only ECO on 2.0's routed top
                             (release run release-8)
=======  ========  ========  ===================================================

Release 1.0, 1.1 and 2.0 rebuild from their own commits, in a worktree with
an empty ``build/``:

.. code-block:: text

   git worktree add ../psu-2.0 636950a    # e6a995a for 1.1, d6c816b for 1.0
   cd ../psu-2.0 && make signoff && make handoff

release-6 is the record of that rebuild for release 1.1. The 2.0 top that
release 2.1 starts from is rebuilt by this commit's own ``make``, since
``rtl/`` and the scripts that build it are 2.0's.

What changed since 2.0
======================

- **Revision 0x03, CMD_DONE.** IRQ_STATUS[4] is set one ``pclk`` cycle
  after STATUS.CMD_BUSY falls, IRQ_ENABLE[4] enables it, ``apb_irq`` is the
  OR over bits 4:0, and ID reads 0x50530304. The interface document gives
  what software sees in each case, and a driver note for revision 0x02
  drivers. ``rtl/`` stays revision 0x02 and equal to the locked RTL; the
  change is ``eco/cmd_done/rtl.patch`` with the bench's ``tb.patch``, which
  adds the run ``cmd_done`` (twelve runs).
- **Metal-only ECO.** The specification's section Revision 0x03 maps every
  new term onto 16 spares of the APB register file's groups 0 to 2, three
  of them flops, written from the 0x02 netlist before the edit script. The
  edit stage rewires them (``flow/psu_cmd_done/edit.txt``), the route stage
  routes the 38 changed nets with every other net held as fixed wiring, and
  a splice puts their wiring into the 2.0 top's DEF. Sign-off's frozen check
  against the 2.0 top's DEF finds no cell added, removed, moved or resized,
  no change of ports, pins, pin order, outline, clock tree or base layers,
  and 38 nets rerouted, the count that the edit gives. The three flops are
  spliced into chain 11 (193 flops), and the design review's rows CD1 to
  CD9 give the hazards that the review of the change found.
- **Changed masks.** A layer-by-layer comparison of the 2.0 and 2.1 top GDS
  (``make compare-masks``, KLayout's Python module) finds differences on
  nine layers, all metal and via; every base layer and every cell is 2.0's:

  ==========  ============  ============  ============
  layer       shapes 2.0    added         removed
  ==========  ============  ============  ============
  M1          179,783       102           83
  V1          2,321,722     102           83
  M2          637,824       622           322
  V2          303,563       272           87
  M3          533,532       623           228
  V3          125,490       123           49
  M4          217,514       203           91
  V4          95,993        8             6
  M5          116,002       13            9
  ==========  ============  ============  ============

  M6 to M9 and V5 to V8 are unchanged. Sign-off's ``base_layers`` is the
  judge; the list is the hand-off's record (``psu/psu_masks.txt``).
- **Checks.** The scan checks, the floorplan check and the spare check take
  the list of used spares (``flow/psu_cmd_done/used_spares.txt``): those
  three flops count as chain flops, used spares must be wired off their
  ties, unused ones stay tied, and the reach of what remains is reported
  per unit. The equivalence checker's copy of the ECO netlist names the
  three flops as the registers they hold. Each new check has bad inputs.
- **Hand-off.** The package holds the ECO top under the name ``psu``: its
  GDS, netlist, SPEF, abstract and timing views, the tile's unchanged ones,
  both spare maps (the top's with a use column for each spare) and the mask
  list.

Sign-off
========

The release run release-8 rebuilt the tile, the 2.0 top and the ECO top
from a fresh clone of commit 1a69155 with an empty ``build/`` and ran
``make signoff``, which signs off each level with the installed sign-off
command (``signoff`` 1.6d) and runs the project's own checks. The ECO top
was signed off again in the same clone at b448b50 (below), and ``make
handoff`` then wrote the package. A whole ``make signoff`` and ``make
handoff`` from a second fresh clone of b448b50 gave the same verdicts,
routed DEFs, figures and package hashes in 106 minutes:

==============  ==========  =====================================================
level           run         verdict
==============  ==========  =====================================================
psu_tile        release-8   SIGNOFF PASS psu_tile: 27 passed; not applicable:
                            frozen, macros, antenna, rebuilt, levels, faults,
                            record
psu (2.0 top)   release-8   SIGNOFF PASS psu: 29 passed; not applicable:
                            frozen, antenna, rebuilt, faults, record
psu_cmd_done    release-8   SIGNOFF PASS psu_cmd_done: 30 passed; not
                            applicable: antenna, rebuilt, faults, record
==============  ==========  =====================================================

``record`` was not applicable because the run wrote the figures of
``runs/signoff.csv``. The first pass of ``make signoff``, at commit
1a69155, failed the ECO top's equiv, gatesim and size checks on a missing
``synth.v``, since the release build did not make the patched RTL's
synthesis; b448b50 adds it, and the ECO top was signed off again in the
same clone at that commit (release-8).

=======================================  =======================  ===========  ============  ============
target                                   limit                    tile         2.0 top       ECO top
=======================================  =======================  ===========  ============  ============
setup at SS, func                        slack >= 0               +31.9 ps     +4.6 ps       +4.4 ps
hold at SS, TT and FF, both modes        slack >= 0               +9.3 ps      +5.3 ps       +5.3 ps
setup at SS, shift                       slack >= 0               +49.9 ps     +222.5 ps     +222.5 ps
throughput, block_cycles x lanes         192 at most                           48 x 4        48 x 4
static drop, worst net                   0.5% tile, 2.5% top      0.24%        1.29%         1.29%
power at TT, workload                                             4.858 mW     132.7 mW      132.7 mW
DRC markers beyond a stock block's       none                     none         none          none
LVS (traced metal and vias)              clean                    clean        clean         clean
lines and branches covered               90%                      100%, 100%   100%, 100%    100%, 100%
mutants caught, overall and in control   85%, 70%                 96.7%, 80%   93.3%, 100%   90.0%, 100%
cells added, removed, moved, resized     0 each (ECO)                                        0, 0, 0, 0
nets rerouted                            38 (ECO)                                            38
placed cells, of them spare cells                                 10,572, 200  57,879, 960   57,879, 944 free
=======================================  =======================  ===========  ============  ============

Figures that touch the SRAM rest on its typical-only view and are
estimates. The tops' power and drop count each tile with the 4.858 mW of
the tile's run, and each SRAM with its Liberty's power plus 4 mW. DRC
covers a sample of the top's windows (see Known weaknesses). The ECO top's
setup at SS is 0.2 ps below 2.0's on the same path with the same cells and
wires: the input budgets count from the register clock pin nearest the mean
clock arrival, and with three more registers that pin moved by 0.1 ps
(cmd-done-1). Every path through the edit is in the ``pclk`` domain, with
at least 5 ns of setup slack; the smallest hold slack on a changed net is
13.8 ps at FF in the flow's timing (``apb_pwdata[4]`` into
``irq_enable_q[4]``), and the used flops hold by 13.8 to 101.6 ps
(cmd-done-1).

``make signoff`` ran every own check on the release layouts, and all 28
passed (release-8); the 15 of release 2.0 on the tile and the 2.0 top gave
release-7's lines, and the ECO top's gave:

==========================  ======================================================  ==============================
check                       result                                                  target
==========================  ======================================================  ==============================
inter-tile nets             PASS, longest 9.98 um against 11.94 um                  ``intertile-nets-eco``
cell mix                    PASS, SLVT 22.4%, hold buffers 3.59% of cell area       ``cell-mix-eco``
array skew                  PASS, 19.7 ps (72.5 ps with OCV) against 120 ps         ``array-skew-eco``
scan shift                  PASS, 12 chains, chain 11 of 193 flops with the three   ``scan-shift-eco``
                            used spare flops
reset values at the ports   PASS on the ECO top's netlist                           ``xcheck-eco``
equivalence                 PASS, the ECO netlist against the patched RTL           ``equiv-eco``
static drop of both levels  PASS, 1.54% against 3%                                  ``ir-sum-eco``
flat timing, both modes     PASS, worst setup +4.8 ps, hold +4.8 ps                 ``flat-compare-eco``
flat hold at FF on          PASS, +5.3 ps in both modes; inside the tiles +9.3 ps   ``flat-signoff-psu_cmd_done``
sign-off's parasitics
views of the ECO top        PASS at SS, TT and FF, worst 2.3 ps off                 ``check-views-eco``
spare cells                 PASS, 16 used, every unused spare tied, reach within    ``check-spares-eco``
                            the plan
floorplan and chains        PASS, chain 11 with the used spares                     ``check-floorplan-eco``
masks                       PASS, only metal and via shapes differ (9 layers)       ``compare-masks``
==========================  ======================================================  ==============================

Abstracts: the ECO top's abstract has 2.0's outline, pins and pin order,
since the ECO moved no pin.

Closed
======

Each item below passed in release-8.

- Revision 0x03 made in the 2.0 top's metal and vias alone, with sign-off's
  frozen check, the mask comparison and the spare check to show it.
- The RTL of both levels equal to the locked RTL (revision 0x02), and the
  patched copy of revision 0x03 with the bench's twelve runs, coverage and
  mutants, and the equivalence of the ECO netlist with it.
- The tile and the 2.0 top as in release 2.0, signed off again.
- Setup and hold of both modes at SS, TT and FF with sign-off's own
  extraction at every level, flat timing and flat hold across the levels,
  drop, crossings, structure, electrical limits, clocks and constraints.
- The abstracts and timing views of every level, and release 2.1's hand-off
  package with its manifest (``runs/handoff_manifest.tsv``), spare-cell maps
  and mask list.

Open
====

Nothing. ``signoff/pending`` holds no row.

Known weaknesses
================

These are known from tests, probes and reasoning, and each limits what the
figures above say.

- **The metal-only procedure, tried once.** Revision 0x03 is the first
  change made with the spares, in the ``pclk`` domain, where every path has
  nanoseconds to spare. A change in the ``clk`` domain (709 ps) has not been
  tried, and the route stage holds every other net fixed, so a change in a
  crowded place may not route: the first two routing runs of this one did
  not (cmd-done-1). The route stage reroutes each changed net whole rather
  than cutting a tie at its own branch, so a tie net is routed again, not
  cut; the spare check shows that every unused input is still tied. The
  core bridge, the reset synchronizers and the SRAM read-data registers
  have no group within reach.
- **Spares left after 0x03.** Groups 0 and 1 of the APB register file keep
  12 and 10 of their 18 cells and group 1 no flop; the register file's
  reach to a complete group is 31.4 um (limit 40), and to a free flop
  12.0 um.
- **CMD_DONE and the snapshot.** CMD_DONE says that the handshake ended,
  not that the command took effect: a command dropped by a core reset sets
  it too, and the snapshot can show the new LOAD_MODE after it. The
  interface gives a wait of five cycles before reading STATUS for the
  effect, derived from the snapshot's documented latency. The ``cmd_done``
  run tests a read at that wait, and the read a cycle earlier showed the
  effect as well in all 20 cases, so simulation has not shown whether the
  bound is tight (bench-gaps-1). After any APB reset, power-up included, IRQ_STATUS[4]
  can read 1 without a command, and software clears it before enabling it.
- **Equivalence under renamed flops.** The project's equivalence check of
  the ECO netlist renames the three used spare flops, in its own copy, to
  the registers they hold, because under the spare names the checker found
  no relation between the registers within its budget. Sign-off's own
  equivalence and rtl checks pass on the netlist as it is.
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
  returns 0, is caught by the stray run's injected beats (bench-gaps-1).
- **Short core reset pulses.** A pulse of ``rst_n`` of one or two cycles,
  below the interface's minimum of three, lets the texel port take a beat
  at each of the first two edges after the release, and the reset then
  drops those blocks without a record or a count (short-reset-1). The
  testbench's model assumes the minimum, and no released run drives a
  shorter pulse.
- **Short APB reset pulses.** ``apb_pready`` comes from a register, so a
  transfer can complete at the first edge of the port reset and have its
  write undone by the logic reset that follows. With a legal reset this hits
  only a transfer that completes while ``presetn`` is low; a one-cycle pulse
  also hits one set up in the cycle in which ``presetn`` rises, and a COMMAND
  write there is still taken (short-presetn-1, design review V1 and V2). No
  transfer completes while the APB logic is in reset. The next base holds
  ``apb_pready`` at 0 in the first cycle of the port reset.
- **Stray beats outside sign-off's bench.** Sign-off's bench may not reach
  inside the design, so its ``stray`` run sends no beat, and the standard
  mutant draw, which builds a flat top, cannot take the stray source. The
  injection runs in ``make bench-stray`` and its bad copies, in the
  register-file draws, and on the six netlists that sign-off simulates in
  ``make bench-stray-gates`` (with ``make signoff``, not in CI, where its
  builds would take about 20 minutes). Its cell models are written from the
  kit's Liberty and are not the ones that sign-off's gate simulation uses.
- **Read data bit 15 and ``pslverr_q``.** Bit 15 is now read set (STRAY_BEATS
  at 32,814) only where the stray source is compiled in. ``pslverr_q``
  inverted while no transfer is set up survives every draw that puts a
  mutant there: the interface defines ``apb_pslverr`` only with
  ``apb_pready``, so nothing that a requester may read changes.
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
  +4.6 ps, and the ECO top with +4.4 ps, against +13.0 ps in 1.1. Its worst path is a texel input
  (``tex_data[352]`` into ``u_input_buffer.capture_q[352]``), which holds
  six hold buffers for the port's hold budget at FF, so that setup and hold
  of the port leave about 10 ps between them. Every corner and mode is
  positive. It is the first thing that a faster grade must solve.
- **Reach of the pattern reader.** The reader's SRAM enables in the
  channels between the SRAM columns lie up to 44.8 um from the nearest
  ``clk`` group (``ram_ce_q[1]``), over the top's 40 um, and the reader has
  a limit of 46 um. The SRAM columns and their halos leave no place for a
  group there; a group kept at the top end of the first column's west
  side would bring them within 40 um. The next base keeps one there and
  returns to 40 um; an ECO cannot move a cell.

Rebuilding and signing off
==========================

From a clean clone at the release commit, with the installed tools and an
empty ``build/`` (a link to a cache folder is fine):

.. code-block:: text

   make signoff      # builds the tile, the 2.0 top and the ECO top, signs
                     # off all three, then runs every own check
   make handoff      # release 2.1's package in build/handoff, manifest in runs/

``make signoff`` took 106 minutes in release-8's fresh clone of b448b50 at 8
threads, beside other runs; the ECO top's sign-off alone takes about 30. The last lines
of its output give each level's verdict and the count of the project's own
checks that passed. Each level's verdict is also the last line of
``build/signoff/LEVEL.log``. The tile is signed off first, because both
tops' runs read its report. ``SIGNOFF_FLAGS=--record`` writes each run's
figures to ``runs/signoff.csv``. ``make handoff`` stops unless the reports
of the tile and the ECO top say PASS and every part is the file that
sign-off read. Release 2.0's package is written with ``make handoff
HANDOFF_RELEASE=2.0 HANDOFF_TOP=psu HANDOFF_VIEWS_CHECK=check-views-top
HANDOFF_INTERTILE=intertile-nets HANDOFF_ECO=``. The register file's own
mutant draw runs with ``signoff run signoff/psu_cmd_done_regs.toml --only
mutants``.
