release-11
==========

The release run of release 3.1 with the corrected bench of the lock:
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 43d4760
with an empty ``build/`` (a link to a new cache folder), at 8 threads. It
took 100 minutes: 11 for both layouts, 42 for the two sign-off runs and
the rest for the own checks.

Commit 43d4760 takes ``tb/psu_tb.sv`` from the lock, empties
``signoff/pending``, drops the configurations that measured coverage and
mutants on ten runs, and gives the bound check ``cmd_done_late_set`` the
phrase of the check that now catches it. No input of the layout changed,
and the routed DEFs equal release-10's: md5 ``076e6838`` for the top and
``610efcf8`` for the tile.

.. code-block:: text

   psu_tile: SIGNOFF PASS psu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
             levels, faults, record
   psu: SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own scripts: 27 passed, 0 failed

Each level's ``gatesim`` passed 24 of 24 items: the twelve runs on the
synthesized and the final netlist, each from the starts seed1, seed2, seed3
and ones. ``bench`` passed at both levels with all twelve runs, so sign-off
measured coverage and drew mutants on them.

==========================================  ============  ============
figure (sign-off)                           tile          top
==========================================  ============  ============
setup at SS, func, 667 ps                   +36.5 ps      +5.0 ps
hold, worst of SS, TT, FF and both modes    +9.2 ps       +5.0 ps at FF
setup at SS, shift                          +60.5 ps      +153.6 ps
recovery at the synchronizers, SS           n/a           +665.2 ps
power at TT, workload                       5.188 mW      142.8 mW
static drop                                 0.39%         1.37%
placed cells                                10,798        58,796
cell area                                   1,515.0 um2   8,367.2 um2
wire length                                 46,184 um     435,394 um
die                                         1,959.6 um2   68,662.7 um2
coverage, lines and branches (twelve runs)  100%, 100%    100%, 100%
mutants, overall and control (twelve runs)  96.7%, 80%    90.0%, 100%
==========================================  ============  ============

The physical and timing figures equal release-10's, as the layouts do.
Coverage and the mutant scores on twelve runs equal those on ten, and the
survivors are the same mutants: in the tile, reset values that the next
sweep clears (``u_labels.active_q``, ``u_chain.req_valid_q``,
``u_chain.pat_valid_q``), the shadow label flag stuck at 1 and a stage's
valid held in the lanes' busy term; at the top, a tile's ``stage_valid_q``
reset value, a lane clock gate's test enable stuck at 1, and ``~ram_we``
stuck at 1 in the core's idle term, which ``make load-idle`` catches.

Own checks, as ``make signoff`` printed them (first CHECK line of each):

.. code-block:: text

   intertile-nets        PASS longest 9.98 um against 9.94 + 2 um, 3654 nets checked
   cell-mix-tile         PASS SLVT 20.5% of 10798 cells, hold buffers 5.58% of 1515.0 um2
   cell-mix-top          PASS SLVT 26.2% of 58796 cells, hold buffers 3.46% of 8367.2 um2 in 3555 cells
   array-skew            PASS 85.7 ps on clk over 34255 register pins (130.2 ps with OCV)
   scan-shift-tile       PASS 8 chains of 196 to 197 flops, 1705 bits compared
   scan-shift-top        PASS 12 chains of 191 to 3152 flops, 41802 bits compared
   xcheck-rtl, -top      PASS 3152 samples of the control outputs known after reset
   equiv-tile, -top      PASS in 8 s and 19 s
   ir-sum                PASS 1.75% (tile 0.39%, top 1.37%, limit 3%)
   flat-compare          PASS flat setup 8.9 ps, hold 5.0 ps; over 5 ps: shift/SS setup -5.2 ps
   flat-signoff          PASS worst flat hold func 5.0 ps, shift 5.0 ps; 6599 endpoints worse by
                         over 1 ps than sign-off, largest -40.7 ps, listed
   check-views-top       PASS at SS, TT and FF, worst off by 5.9 ps on seed_ready input hold
   check-spares          PASS at both levels
   bench-stray           PASS run stray: 32814 stray beats sent
   bench-stray-bad       FAIL as expected on both copies
   bench-bounds-bad      FAIL as expected on all three copies; cmd_done_late_set: BENCH FAIL
                         IRQ_STATUS.CMD_DONE in the first cycle after an APB reset of 3 edges
                         from the next cycle of a command (cycle 22567)
   bench-stray-gates     PASS 4 of 4 netlists, each from 4 starts
   bench-stray-gates-bad FAIL as expected
   reset-check           PASS 55 cases in 3 runs
   reset-check-old       PASS release 2.1's resets fail: 32 of 55 cases failed
   reset-check-gates     PASS 55 cases in 3 runs
   reset-timing          PASS least margin 10.8 ps on rst_n to tex_ready at ss (175.2 of 186 ps)
   load-idle             PASS 8 of 8 runs, 13 cases each, LANES 4 2
   load-idle-bad         FAIL as expected on both copies; load_idle_3_0 first: CASE load100_start0,
                         core IDLE term 1 one edge after the last accepted load beat
   load-idle-gates       PASS 4 of 4 runs, 13 cases each, LANES 4

``--record`` wrote the run's figures to ``runs/signoff.csv``, which they
left unchanged, since every recorded figure equals release-10's. ``make
handoff`` then wrote release 3.1's package from the same clone, without
``--allow-open``, with both verdicts PASS in the manifest
(``runs/handoff_manifest.tsv``).

Before the run, in the working build on the same layout: ``signoff run
--only lock,design,bench`` passed all twelve runs at both levels, and
``make bench-bounds-bad`` with the phrase of the earlier check for
``cmd_done_late_set`` (the clear by the first transfer after an APB reset)
stopped with ``CHECK bench_bounds_cmd_done_late_set ERROR exit 0, no failure
of its check``, since the copy no longer fails that check.

A CI trial of b312ef0, from a fresh clone with an empty home and an empty
CI cache folder, passed its 22 steps in 1,341 s (22 min 21 s), among them
``mutants-top`` and ``mutants-tile`` on ``signoff/psu.toml`` and
``psu_tile.toml`` with all twelve runs (both PARTIAL with coverage and
mutants passed) and ``bench-bounds`` with all three bad copies caught.
