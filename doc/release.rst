======================
Schorl-PSU release 3.1
======================

Schorl-PSU is the ASTC partition-seed search unit of a mobile GPU's texture
encoder, built in ASAP7 as the tile ``psu_tile``, placed 16 times, and the top
``psu`` with the control logic and three pattern SRAMs. Release 3.1 is
release 3.0's 1.5 GHz speed grade (``clk`` at 667 ps, revision 0x03) with
the core's IDLE repaired for back-to-back loads, the array skew met over
every register pin, and the reset pins' closing paths built to their
bounds. The top is a new layout; the tile is release 3.0's, rebuilt from the
same files to the same layout. How the block goes into a chip is in the
Schorl-PSU integration notes.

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
3.0      0x03      7bd1e19   both levels from the RTL at 667 ps
                             (release run release-9)
=======  ========  ========  ===================================================

Release 3.1 is built and signed off from commit 43d4760 (release run
release-11). Its layout is that of the release run release-10 (commit
9f0184a); the commits between change the testbench to the corrected one of
the lock, the sign-off configurations, the own load idle check's bench and
the bound check, documents and records, and no input of the layout.

Each earlier release rebuilds from its own commit, in a worktree with an
empty ``build/``:

.. code-block:: text

   git worktree add ../psu-2.1 b448b50    # 636950a for 2.0, e6a995a for 1.1, d6c816b for 1.0
   cd ../psu-2.1 && make signoff && make handoff

Release 2.1's ``make`` builds the 2.0 top from its ``rtl/`` (revision 0x02)
and the ECO top from the patches in its ``eco/cmd_done``. The sign-off's lock
check of an earlier commit compares the worktree with the current locked
copy, which now holds the corrected bench of revision 0x03 (``tb/psu_tb.sv``,
whose APB and record checks expect each port to close at the fall of its
reset). It therefore fails on ``tb/psu_tb.sv`` at the commits of 3.0
(7bd1e19), of 3.1's earlier release run release-10 (9f0184a), of 2.1 and of
2.0; every other check of their sign-off stands as recorded in their
release runs.

What changed since 3.0
======================

At the ports:

- **IDLE during loads.** STATUS.IDLE counts every accepted beat as work,
  load or block, written or discarded, from the edge that accepts it until
  its last word is written or it has gone to the engine, with no cycle
  between. In 3.0 the idle term counted a load beat only through the table
  writer's registered output, so IDLE read 1 in one cycle of every five
  during a back-to-back load, and DRAIN could miss the end of a load of any
  length. A load beat now keeps IDLE at 0 for six edges (five for a beat to
  table 3), and a back-to-back load keeps it at 0 from its first beat to its
  last write (interface, sections Registers and Interrupt).
- Nothing else changes at the ports or in the registers: the revision stays
  0x03 and ID reads 0x50530304.

Inside:

- ``psu_input_buffer`` reports a held beat or a write step (``busy``), and
  the core's idle term takes it and the pattern reader's SRAM write
  register. ``seed_ready`` is the enable of the record count rather than an
  addend, which keeps the count off the seed port's setup path.
- The top's register tree is trimmed to 15 ps ahead of the tiles' registers
  on the clock tree stage's estimates, and the texel capture lead aims at
  60 ps instead of 70, so that the array skew over every register pin, the
  capture registers included, is within 120 ps (123.3 ps on 3.0's layout).
- Every layout stage of the top from global placement on times the paths
  from the reset pins through the synchronizers' clear arcs to
  ``tex_ready``, ``seed_valid`` and ``apb_pready``, 10 ps inside the
  bounds of the reset timing check, so that placement puts the port-reset
  flops beside ``rst_n`` (reset-paths-1).
- Own checks: ``make load-idle`` (IDLE and DRAIN through back-to-back loads
  of 100, 27 and 30 beats, on the RTL, the top's final netlist and a copy
  with 3.0's idle term), and the array skew counted over every register
  pin.

What 3.0 changed since 2.1
==========================

At the ports:

- **Clock.** ``clk`` is 667 ps (1.5 GHz); ``pclk`` stays 10 ns. The port
  budgets are absolute and unchanged (texel 460 ps, seed 320 ps, APB 4 ns),
  so the texel capture has 667 - 460 - 21 = 186 ps before setup and derates,
  against 228 ps at 709 ps.
- **Resets.** Each reset pin closes the ports of its domain as soon as it
  falls: ``rst_n`` takes ``tex_ready`` and ``seed_valid`` to 0 and
  ``presetn`` takes ``apb_pready`` to 0, within the closing times of the
  interface (at most 646 ps before a ``clk`` edge, 9.98 ns before a ``pclk``
  edge). No transfer completes at an edge at which the reset is low, for a
  pulse of any length down to 100 ps, and a record on offer is withdrawn.
  The release is unchanged: the first texel beat is taken at ``clk`` edge 25
  and an APB transfer set up after ``pclk`` edge 1 completes at edge 6. The
  interface's minimum of three cycles is gone; in 2.1 pulses of one or two
  cycles let beats and APB writes complete and then be dropped or undone
  (short-reset-1, short-presetn-1, design review V1 and V2).
- **Latency and throughput** are unchanged in cycles: 48 cycles a block at
  the ports, labels within 96, and the same record order.
- **Revision 0x03** is the function of release 2.1, now in the RTL: ID reads
  0x50530304 and CMD_DONE is IRQ_STATUS[4].

Inside:

- The reset synchronizers assert with the pin (four DFFASRHQNx1 flops, off
  the scan chains) and release on the second edge that samples it high. The
  handshake flops stay scan flops, and each port output is its flop ANDed
  with the synchronizer's output.
- The 529 texel capture registers hang from a clock branch of their own,
  about 49 ps (SS) and 36 ps (FF) ahead of the mean arrival, so that the
  texel inputs meet hold at FF with one delay cell on 57 of the 529 inputs,
  against about four on each before (speed-grade-1). They are
  listed under ``[[timing.offset]]``.
- Placement keeps the port buffers, which setup repair otherwise removed once
  the texel inputs had no hold cells.
- No engine stage was added: after the capture branch the engine's worst
  path has +29.0 ps at SS in sign-off, and the schedule stays at a block every 32 cycles
  with labels out in 75.
- The ECO top, its patches and its flow are gone from main.

Sign-off
========

The release run release-11 rebuilt both levels from a fresh clone of commit
43d4760 with an empty ``build/`` and ran ``make signoff``, which signs off
each level with the installed sign-off command (``signoff`` 1.6d) and runs
the project's own checks. The routed DEFs are equal to those of release-10
(the layout run reset-paths-1 for the top, release-9's tile).

==================  ==========  =====================================================
level               run         verdict
==================  ==========  =====================================================
psu_tile            release-11  SIGNOFF PASS psu_tile: 27 passed; not applicable:
                                frozen, macros, antenna, rebuilt, levels, faults,
                                record
psu                 release-11  SIGNOFF PASS psu: 29 passed; not applicable: frozen,
                                antenna, rebuilt, faults, record
==================  ==========  =====================================================

``signoff/pending`` is empty. All twelve bench runs pass on the RTL and on
the synthesized and final netlists of both levels from all four starts.
``record`` was not applicable because the run wrote the figures of
``runs/signoff.csv``.

=======================================  =======================  ============  ============
target                                   limit                    tile          top
=======================================  =======================  ============  ============
setup at SS, func, 667 ps                slack >= 0               +36.5 ps      +5.0 ps
hold at SS, TT and FF, both modes        slack >= 0               +9.2 ps       +5.0 ps
setup at SS, shift                       slack >= 0               +60.5 ps      +153.6 ps
recovery of the reset synchronizers      slack >= 0                             +665.2 ps
throughput, block_cycles x lanes         192 at most                            48 x 4
static drop, worst net                   0.5% tile, 2.5% top      0.39%         1.37%
power at TT, workload                                             5.188 mW      142.8 mW
DRC markers beyond a stock block's       none                     none          none
LVS (traced metal and vias)              clean                    clean         clean
bench runs passing, RTL and netlists     12 of 12                 12 of 12      12 of 12
lines and branches covered               90%                      100%, 100%    100%, 100%
mutants caught, overall and in control   85%, 70%                 96.7%, 80%    90.0%, 100%
placed cells, of them spare cells                                 10,798, 200   58,796, 960
=======================================  =======================  ============  ============

Figures that touch the SRAM rest on its typical-only view and are estimates.
The top's power and drop count each tile with the 5.188 mW of the tile's run,
and each SRAM with its Liberty's power plus 4 mW. DRC covers a sample of the
top's windows (see Known weaknesses).

``make signoff`` ran every own check on the release layouts, and all 27
passed (release-11):

==========================  ======================================================  ==========================
check                       result                                                  target
==========================  ======================================================  ==========================
inter-tile nets             PASS, longest 9.98 um against 11.94 um                  ``intertile-nets``
cell mix                    PASS, SLVT 20.5% and 26.2%, hold buffers 5.58% and      ``cell-mix-tile``,
                            3.46% of cell area                                      ``cell-mix-top``
array skew                  PASS, 85.7 ps (130.2 ps with OCV) against 120 ps over   ``array-skew``
                            every register pin (release-9's layout 123.3 ps)
scan shift                  PASS, 8 tile chains, 12 top chains of 191 to 3,152      ``scan-shift-tile``,
                            flops                                                   ``scan-shift-top``
reset values at the ports   PASS on the RTL and the top's netlist                   ``xcheck-rtl``, ``xcheck-top``
equivalence                 PASS at both levels                                     ``equiv-tile``, ``equiv-top``
static drop of both levels  PASS, 1.75% against 3%                                  ``ir-sum``
flat timing, both modes     PASS, worst setup +8.9 ps, hold +5.0 ps                 ``flat-compare``
flat hold at FF on          PASS, +5.0 ps in both modes; inside the tiles +9.2 ps   ``flat-signoff``
sign-off's parasitics
views of the top            PASS at SS, TT and FF, worst 5.9 ps off                 ``check-views-top``
spare cells                 PASS, reach 15.6 um (tile) and 30.5 um (top)            ``check-spares``
stray run                   PASS on the RTL and the four netlists (32,814 beats),   ``bench-stray``,
                            and its bad copies fail                                 ``bench-stray-gates`` and
                                                                                    their ``-bad`` targets
bounds of revision 0x03     all three bad copies fail on the check of their bound   ``bench-bounds-bad``
reset check                 PASS, 55 of 55 cases on the RTL and the final           ``reset-check``,
                            netlists; 32 of 55 fail on release 2.1's resets         ``reset-check-gates``,
                                                                                    ``reset-check-old``
reset pins to ports         PASS, 175.2, 206.7 and 264.3 ps at SS against 186,      ``reset-timing``
                            326 and 5,979 ps
IDLE during loads           PASS, 8 of 8 runs on the RTL and 4 of 4 on the top's    ``load-idle``,
                            final netlist; release 3.0's idle term fails            ``load-idle-gates``,
                                                                                    ``load-idle-bad``
==========================  ======================================================  ==========================

A CI trial of b312ef0, from a fresh clone with an empty home and an empty
CI cache, ran its 22 steps green in 22 min 21 s (release-11).

Closed
======

Each item below passed in release-11.

- The bench's reset cases at the ports: with the corrected bench of the
  lock, ``port_reset``, ``cmd_done`` and ``core_reset`` pass on the RTL and
  on both netlists of both levels from every start, coverage and mutants
  are measured on all twelve runs, and the bound check
  ``cmd_done_late_set`` is caught.

- STATUS.IDLE and the DRAIN interrupt through back-to-back loads
  (``load-idle``), and the array skew over every register pin.
- Setup and hold of both modes at SS, TT and FF at 667 ps with sign-off's
  own extraction at both levels, recovery of the reset synchronizers at
  every corner, flat timing and flat hold across the levels, drop,
  crossings, structure, electrical limits, clocks and constraints.
- The RTL's equivalence with both netlists, and all twelve of the bench's
  runs on the RTL and both netlists from every start.
- The reset check on the RTL and the final netlists, its failure on 2.1's
  resets, and the pin-to-port timing of the resets.
- The abstracts and timing views of both levels, and the hand-off package
  with its manifest (``runs/handoff_manifest.tsv``) and spare-cell maps.

Open
====

Nothing that sign-off or the own checks measure: ``signoff/pending`` is
empty. The known weaknesses below stand.

Known weaknesses
================

These are known from tests, probes and reasoning, and each limits what the
figures above say.

- **Closing in the middle of a cycle.** A port closes within its closing
  time of the pin's fall, which can be in the middle of the partner's cycle.
  A fall inside the window closes the port at that edge or the next, and the
  partner can see the handshake change inside its setup window. The partners
  take the same reset pins, so such a transfer is abandoned on both sides
  (design review V3). ``tex_ready``'s closing path has 10.8 ps to its bound at
  SS.
- **Runt pulses.** A reset pulse shorter than 100 ps can leave the
  synchronizer's second flop metastable. The netlist runs have no delays, so
  this is not simulated (design review V5).
- **Texel window.** The capture registers' lead is set from the register
  tree's nets at SS, and the lead at FF follows from it. To keep the array
  skew within 120 ps the lead is smaller than in 3.0 (44.1 ps at SS and
  29.5 ps at FF after extraction), so 520 of the 529 texel inputs carry one
  or two hold cells and the five worst setup paths of the top are texel
  inputs, from +5.0 ps (``tex_tag[12]``) to +9.4 ps at SS. The worst texel
  hold is +5.5 ps at FF and +8.0 ps at TT. A chip whose texel source lands
  later than the 460 ps budget has no margin here.
- **Thin hold margin at the top.** The top's worst hold is +5.0 ps at FF,
  on the scan input of ``u_input_buffer.hold_q[0][205]``.

- **CMD_DONE and the snapshot.** CMD_DONE says that the handshake ended,
  not that the command took effect: a command dropped by a core reset sets
  it too, and the snapshot can show the new LOAD_MODE after it. The
  interface gives a wait of five cycles before reading STATUS for the
  effect, derived from the snapshot's documented latency. The ``cmd_done``
  run tests a read at that wait, and the read a cycle earlier showed the
  effect as well in all 20 cases, so simulation has not shown whether the
  bound is tight (bench-gaps-1). After any APB reset, power-up included, IRQ_STATUS[4]
  can read 1 without a command, and software clears it before enabling it.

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
  A load of up to about 19 back-to-back beats can start and end between two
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

- **Stray beats outside sign-off's bench.** Sign-off's bench may not reach
  inside the design, so its ``stray`` run sends no beat, and the standard
  mutant draw, which builds a flat top, cannot take the stray source. The
  injection runs in ``make bench-stray`` and its bad copies, in the
  register-file draws, and on the four netlists that sign-off simulates in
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
  shift period. Timed flat on release 3.0's layout (``make top``), the enable
  reached the last clock gate of tile 15 with 1,812.8 ps to spare at SS; it
  was not measured again on 3.1's top.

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
  next tile clears. The survivors of release 3.1's draws on all twelve runs
  (release-11: 1 of 30 and 4 of 20 in the tile's draws, 3 of 30 in the
  top's) are of these kinds but one: the top's idle term without the
  reader's SRAM write register, which leaves IDLE at 1 one cycle early at
  the end of a load. The
  bench's STATUS reads see that cycle only when a snapshot round loads in
  it. ``make load-idle`` catches it by following the core's term at every
  edge, and its bad copy ``load_idle_ram_we`` shows that (checks document,
  IDLE during a load).

- **Cell count.** Each tile has about half of its planned 18,000 cells
  (8,839 synthesized, 10,798 placed with 200 spare cells), and all levels
  together hold 231,564 placed cells (16 tiles and the top's 58,796), about
  72% of the requirements' first estimate of 318,000. The tile takes the best of the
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

Rebuilding and signing off
==========================

From a clean clone at the release commit, with the installed tools and an
empty ``build/`` (a link to a cache folder is fine):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record   # builds both levels, signs off each, runs every own check
   make handoff                          # release 3.1's package in build/handoff, manifest in runs/

``make signoff`` took 100 minutes in release-11's fresh clone at 8 threads.
The last lines of its output give each level's verdict and the count of the
project's own checks that passed; it ends with a non-zero status unless both
levels pass and every own check passes. Each verdict is
also the last line of ``build/signoff/NAME.log``. The tile is signed off
first, because the top's run reads its report. ``SIGNOFF_FLAGS=--record``
writes each run's figures to ``runs/signoff.csv``. ``make handoff`` stops
unless the reports say PASS, or OPEN with ``--allow-open``, and every part is
the file that sign-off read; the manifest then records the verdicts.
