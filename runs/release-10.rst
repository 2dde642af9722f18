release-10
==========

The release run of release 3.1: ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 9f0184a with an empty ``build/`` (a link to a new
cache folder), at 8 threads, beside builds of the own load idle check in
the working tree. It took 107 minutes.

The routed DEFs equal those of the working build: md5 ``076e6838`` for the
top (the layout reset-paths-1) and ``610efcf8`` for the tile, which is
release-9's tile.

.. code-block:: text

   psu_tile: SIGNOFF OPEN psu_tile (not signed off): 23 passed; open: bench, coverage, mutants,
             gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   psu: SIGNOFF OPEN psu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim,
             levels; not applicable: frozen, antenna, rebuilt, faults, record
   psu_tile_passing: SIGNOFF PARTIAL psu_tile_passing (not signed off): 2 passed
   psu_passing: SIGNOFF PARTIAL psu_passing (not signed off): 2 passed
   own scripts: 27 passed, 0 failed

Every open item is a row of ``signoff/pending``: the locked bench's runs
``port_reset`` and ``cmd_done`` (and ``core_reset`` from the seed3 start
on the synthesized and final netlists), coverage and mutants of the
standard configurations, which sign-off does not measure while a run
fails, and at the top the levels check, since the tile's verdict is OPEN.
``make signoff`` therefore ended with status 2. The own checks ran in the
version of 9f0184a; the load idle check's later bench is described below.

==========================================  ============  ============
figure (sign-off)                           tile          top
==========================================  ============  ============
setup at SS, func, 667 ps                   +36.5 ps      +5.0 ps (``tex_tag[12]``)
hold, worst of SS, TT, FF and both modes    +9.2 ps       +5.0 ps at FF (``hold_q[0][205]`` SI)
setup at SS, shift                          +60.5 ps      +153.6 ps
recovery at the synchronizers, SS           n/a           +665.2 ps
power at TT, workload                       5.188 mW      142.8 mW
static drop                                 0.39%         1.37% (VSS 1.25%)
placed cells                                10,798        58,796
cell area                                   1,515.0 um2   8,367.2 um2
wire length                                 46,184 um     435,394 um
die                                         1,959.6 um2   68,662.7 um2
coverage, lines and branches (ten runs)     100%, 100%    100%, 100%
mutants, overall and control (ten runs)     96.7%, 80%    90.0%, 100%
==========================================  ============  ============

Against release-9, the top's setup margin fell from +21.9 to +5.0 ps. The
five worst setup paths at SS are texel inputs (+5.0 to +9.4 ps); the worst
elsewhere is +16.9 ps, on ``u_cluster_engine.u_datapath.s2_pair_distance[341]``
(+29.0 ps in release-9). ``tex_tag[12]`` runs through a hold cell and two
repair buffers to its capture register (54.4 ps from the port at SS), and
520 of the 529 texel inputs carry one or two hold cells (862 cells), where
57 carried one in release-9: the capture registers lead the mean clock by
44.1 ps at SS and 29.5 ps at FF after extraction, against about 49 and
36 ps, since the register tree is trimmed to the tiles for the array skew.

Mutant survivors: in the tile, reset values that the next sweep clears
(``u_labels.active_q``, ``u_chain.req_valid_q``, ``u_chain.pat_valid_q``),
the shadow label flag stuck at 1 and a stage's valid held in the lanes'
busy term (a lane clock kept running); at the top, a tile's
``stage_valid_q`` reset value, a lane clock gate's test enable stuck at 1,
and ``~ram_we`` stuck at 1 in the core's idle term (``rtl/psu.sv``). The
last leaves IDLE at 1 one cycle early at the end of a load, which the
bench's STATUS reads see only when a snapshot round loads in that cycle.
The load idle check's bench now follows the core's term at every edge
(a3a8339) and fails the mutant's copy in 10 of 12 load cases a run.

Own checks, as ``make signoff`` printed them (first CHECK line of each):

.. code-block:: text

   intertile-nets        PASS longest 9.98 um against 9.94 + 2 um, 3654 nets checked
   cell-mix-tile         PASS SLVT 20.5% of 10798 cells, hold buffers 5.58% of 1515.0 um2
   cell-mix-top          PASS SLVT 26.2% of 58796 cells, hold buffers 3.46% of 8367.2 um2 in 3555 cells
   array-skew            PASS 85.7 ps on clk over 34255 register pins (130.2 ps with OCV)
   scan-shift-tile       PASS 8 chains of 196 to 197 flops, 1705 bits compared
   scan-shift-top        PASS 12 chains of 191 to 3152 flops, 41802 bits compared
   xcheck-rtl, -top      PASS 3152 samples of the control outputs known after reset
   equiv-tile, -top      PASS in 8 s and 17 s
   ir-sum                PASS 1.75% (tile 0.39%, top 1.37%, limit 3%)
   flat-compare          PASS flat setup 8.9 ps, hold 5.0 ps; over 5 ps: shift/SS setup -5.2 ps
   flat-signoff          PASS worst flat hold func 5.0 ps, shift 5.0 ps; 6599 endpoints worse by
                         over 1 ps than sign-off, largest -40.7 ps, listed
   check-views-top       PASS at SS, TT and FF, worst off by 5.9 ps on seed_ready input hold
   check-spares          PASS at both levels (top reach: engine 30.48 um)
   bench-stray           PASS run stray: 32814 stray beats sent
   bench-stray-bad       FAIL as expected on both copies
   bench-bounds-bad      FAIL as expected on snapshot_late and absent;
                         MISS bench_bounds_cmd_done_late_set listed: not caught
   bench-stray-gates     PASS 4 of 4 netlists, each from 4 starts
   bench-stray-gates-bad FAIL as expected
   reset-check           PASS 55 cases in 3 runs
   reset-check-old       PASS release 2.1's resets fail: 32 of 55 cases failed
   reset-check-gates     PASS 55 cases in 3 runs
   reset-timing          PASS least margin 10.8 ps on rst_n to tex_ready at ss (175.2 of 186 ps)
   load-idle             PASS 8 of 8 runs, 13 cases each, LANES 4 2
   load-idle-bad         FAIL as expected: load27_start0, DRAIN 0 after a load of 27 beats
   load-idle-gates       PASS 4 of 4 runs, 13 cases each, LANES 4

``--record`` wrote the run's figures to ``runs/signoff.csv``. ``make handoff
HANDOFF_FLAGS=--allow-open HANDOFF_RELEASE=3.1`` then wrote release 3.1's
package from the same clone, with both verdicts in the manifest
(``runs/handoff_manifest.tsv``).

A CI trial of 0864d9b, from a fresh clone with an empty home and an empty
CI cache folder, on a quiet machine, passed its 22 steps in 1,636 s
(27 min 16 s), among them ``reset-timing`` (10.8 ps in hand), ``load-idle``
with the core's term followed (its two bad copies failing as they must) and
``load-idle-gates`` on the release layout's netlist.
