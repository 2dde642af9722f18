bench-gaps-1: the bench gaps of release 2.1 closed before the next base
=======================================================================

Release 2.1 left four parts of the bench open: no run made a stray beat, no
counter reached bit 15 of the read data, the interface's derived bounds of
revision 0x03 were not tested, and short ``presetn`` pulses were not probed.
The next base holds the bench fixed, so these were closed first. No layout
changed: the tile, the 2.0 top and the ECO top rebuild from an empty build
folder with routed DEFs equal to release-8's (59336a68, c725a002, d9e15ea9).

Changes
-------

- The run ``boot`` became ``stray``. It keeps boot's six blocks and ID read
  and, with ``tb/psu_stray_source.sv`` compiled in, forces stray result
  beats into tile 0's result input (testbench notes, section Stray beats).
  Sign-off's bench holds at most twelve runs, and the patched bench already
  had twelve, so the injection could not be a run of its own.
- ``apb_reset`` gained the APB-reset checks that only the patched bench's
  ``cmd_done`` run had: counters 0 in the first cycle after an APB reset,
  the snapshot fields 0 in the read after it, a COMMAND write held by an
  APB reset, and CMD_BUSY 0 after a reset with no command.
- ``cmd_done`` tests the STATUS read five cycles after IRQ_STATUS[4] first
  reads 1 and the clear by the first transfer after an APB reset of three
  edges.
- The four-state check applies an APB reset of the minimum length on its
  own and clears IRQ_STATUS by the first transfer after it.
- ``make eco-bench`` builds as sign-off does and took 2 min 11 s with its
  12 runs, against 33 minutes.

Sign-off's design check refuses a bench that reaches inside the design::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/psu_stray_source.sv:65 bind psu_tile

so ``design.json`` does not list the source, and sign-off's ``stray`` run
sends no beat. The source runs in ``make bench-stray``, in the bad copies and
in the register-file draws' ``[[extra_bench]]``. The standard draw builds a
flat top with no ``psu_tile`` module to bind to.

The stray run
-------------

``make bench-stray`` on the RTL::

   stray source at psu_tb.dut.g_tile[0].u_tile.u_stray_source
   run stray: 40 strays with blocks in flight, all in by cycle 143 after the first block was taken
   run stray: 32814 stray beats sent
   CHECK bench_stray PASS run stray: 32814 stray beats sent

The run simulates 29 us (about 41,000 cycles) in about 3 s.

On the netlists, ``make bench-stray-gates`` (commit 70352df, working build
of release-8's layouts) built each of the six netlists that sign-off
simulates within the other level's RTL, with cell models that Yosys wrote
from the kit's RVT Liberty, and ran ``stray`` from sign-off's four starts::

   CHECK bench_stray_gate_psu_tile_synth PASS build/psu_tile/synth.v, 4 starts: run stray: 32814 stray beats sent
   CHECK bench_stray_gate_psu_tile_final PASS build/psu_tile/final.v, 4 starts: run stray: 32814 stray beats sent
   CHECK bench_stray_gate_psu_synth PASS build/psu/synth.v, 4 starts: run stray: 32814 stray beats sent
   CHECK bench_stray_gate_psu_final PASS build/psu/final.v, 4 starts: run stray: 32814 stray beats sent
   CHECK bench_stray_gate_psu_cmd_done_synth PASS build/psu_cmd_done/synth.v, 4 starts: run stray: 32814 stray beats sent
   CHECK bench_stray_gate_psu_cmd_done_final PASS build/psu_cmd_done/final.v, 4 starts: run stray: 32814 stray beats sent
   CHECK bench_stray_gates PASS 6 of 6 netlists, each from 4 starts

A run took 9 to 22 s and a build 4 to 6 minutes; the six took 20.5 minutes
two at a time beside a sign-off run. A first try with the kit's own Verilog
cell models ran the tile's routed netlist at 80 ns of simulated time a
second (against 3.5 us with the Liberty models) and, from the all-ones
start, made no progress on the first blocks and read STRAY_BEATS as 4 before
any beat; those models are not used. The bad copy ties the D pin of the
collector's ``stray_q`` register in the 2.0 top's routed netlist to 0::

   CHECK bench_stray_gates_bad FAIL as expected: BENCH FAIL STRAY_BEATS after strays while idle: 018 reads 00000000, expected 00000006 under ffffffff (cycle 5433, 3852.3 ns)

A first bad copy that tied the tile's ``res_in_valid`` input buffer to 0
cut the result chain of every tile, since all sixteen share the netlist, so
its first failure was a stall of the first blocks and not a STRAY check; it
was replaced by the copy above before it was committed.

The four-state check's power-up case fails on the patched RTL with
CMD_DONE set two cycles late (``make xcheck-powerup-bad``, commit 61b6694)::

   120000: IRQ_STATUS[4:0] unknown after the clear
   CHECK xcheck FAIL 202 unknown values in 3152 samples, 1 APB errors

Bad copies (``make bench-stray-bad``, ``make eco-bench-bounds-bad``)::

   CHECK bench_stray_bad_stray_uncounted FAIL as expected: BENCH FAIL STRAY_BEATS after strays while idle: 018 reads 00000000, expected 00000006 under ffffffff (cycle 5433, 3852.3 ns)
   CHECK bench_stray_bad_stray_irq_never FAIL as expected: BENCH FAIL IRQ_STATUS.STRAY after strays while idle: read 0000000b from 01c, expected 00000004 under 00000004 (cycle 3572, 2532.3 ns)
   CHECK eco_bench_bounds_cmd_done_snapshot_late FAIL as expected: BENCH FAIL ENTER_LOAD: STATUS reads 00000008, set up 6 cycles after IRQ_STATUS.CMD_DONE first reads 1, without the command's effect (cycle 8776, 6222.3 ns)
   CHECK eco_bench_bounds_cmd_done_late_set FAIL as expected: BENCH FAIL IRQ_STATUS.CMD_DONE after a clear as the first transfer after an APB reset of 3 edges from the setup cycle of a command: read 00000010 from 01c, expected 00000000 under 00000010 (cycle 18381, 13032.3 ns)

Mutants of the register files
-----------------------------

Drawn with ``signoff/psu_regs.toml`` (the 2.0 top) and
``signoff/psu_cmd_done_regs.toml`` (the ECO top), from the top module and
``psu_apb_regs`` alone, all modules caught of 30 and of 20 in control logic.
Before is the bench of release 2.1 (2.0 top: d1a12e4; ECO top: the figures of
release 2.1).

=============  ========  ===============  ===============  ==========================================
top            draw      before           after            survivors after
=============  ========  ===============  ===============  ==========================================
2.0            default   29/30, 20/20     30/30, 20/20     none
2.0            seed 2    27/30, 16/20     30/30, 19/20     ``pslverr_q`` inverted while idle
2.0            seed 3    28/30, 18/20     30/30, 20/20     none (1 proved equivalent)
ECO (0x03)     default   29/30, 20/20     30/30, 20/20     none
ECO (0x03)     seed 2    28/30, 19/20     30/30, 19/20     ``pslverr_q`` inverted while idle (1 proved
                                                           equivalent)
ECO (0x03)     seed 3    30/30, 20/20     30/30, 20/20     none (1 proved equivalent)
=============  ========  ===============  ===============  ==========================================

The 2.0 draws before left, besides the known three (the STRAY_BEATS read or
STRAY clear, read data bit 15, ``pslverr_q``), six survivors in the APB-reset
snapshot, the held COMMAND write, the LOAD_BEATS bit 2 and the reset value of
``cmd_req_q``, which only the patched bench's ``cmd_done`` run had caught.
The new ``apb_reset`` checks catch all of them, and the stray source catches
the STRAY_BEATS read, the STRAY clear and bit 15. ``pslverr_q`` stays, since
the interface defines ``apb_pslverr`` only with ``apb_pready``. The standard
draws of the make signoff run below are unchanged: tile 29/30 and 16/20, 2.0
top 28/30 and 20/20, ECO top 27/30 and 20/20, with the survivors that the testbench
notes list as invisible at the ports. Coverage stays at every line and branch
(tile 247 and 66, top 972 and 357), and the eleven runs took 24.1 s together
at RTL in sign-off (19.5 s at the tile) in that run.

Short presetn pulses
--------------------

Probed in short-presetn-1: no transfer completes while the APB logic is in
reset, but one can complete in the cycle before the logic reset starts and
then be undone, which with a one-cycle pulse hits a transfer set up after
``presetn`` rose (design review V1, V2).

CI
--

Step times of one CI run before the change, from a fresh clone on a loaded
machine (46 min 25 s in all; a quiet run took about 36 minutes), in seconds:

=============  ====  =============  ====  ==============  ====
step           s     step           s     step            s
=============  ====  =============  ====  ==============  ====
model          27    flow-top       512   frozen-eco      155
own-checks     12    gate-top       1     equiv-eco       33
bench-top      960   early-top      207   equiv-eco-bad   79
bench-tile     303   equiv-top      24    floorplan       33
flow-tile      108   eco-source     0     own-targets     119
early-tile     70    flow-eco       123
equiv-tile     15    gate-eco       0
=============  ====  =============  ====  ==============  ====

The two bench steps, 21 minutes one after the other, need no layout, and the
early and frozen sign-off runs (7 minutes) only read what the flow wrote, yet
every step waited for the one before. No synthesis or routed database was
built twice. CI now runs the function steps beside the layout steps, and
each of those three sign-off runs beside the next make step, with
``signoff -j`` sharing out the cores; the stray run's checks follow the
tile's bench. The stage stamps are now written under the process number,
since two make runs that stamped one stage at once failed in a trial here.

After the change, the CI run of commit 2f53233 at the end of the previous
job, with nothing else running on the machine, passed 21 of 21 steps in
1168 s (19 min 28 s). Its step times, with the second at which each began:

=============  ====  =====  =============  ====  =====  ==============  ====  =====
step           s     start  step           s     start  step            s     start
=============  ====  =====  =============  ====  =====  ==============  ====  =====
model          23    0      gate-tile      1     37     flow-eco        18    109
own-checks     14    23     early-tile     159   38     gate-eco        0     127
bench-top      824   37     equiv-tile     9     38     frozen-eco      180   127
bench-tile     544   37     flow-top       41    47     equiv-eco       28    127
bench-stray    583   581    gate-top       0     88     equiv-eco-bad   84    155
flow-tile      0     37     early-top      513   88     floorplan       49    239
                            equiv-top      21    88     own-targets     137   288
                            eco-source     0     109
=============  ====  =====  =============  ====  =====  ==============  ====  =====

The function lane sets the time: the tile's bench and then the stray run's
checks end at 1164 s. The layout lane's make steps ended at 425 s and its
last sign-off run (``early-top``) at 601 s. Its flow steps found their
stages current in CI's build folder (0 to 41 s), where the run before
rebuilt them (743 s in all); with those times, ``early-top`` would have
begun near 670 s and ended near 1190 s, about 20 minutes. ``bench-stray`` took
583 s with two cores a build beside the top's mutants.
``make bench-stray-gates`` is not in CI: its six builds would add about
20 minutes to a lane, and it runs in ``make signoff``.

A CI trial of commit 145822f here, from a fresh clone with an empty home
folder, on a host about half as fast (the model step took 47 s against 23),
ran 1801 s; its own-checks step failed only because the trial's environment
left out ``PYTHON_EXE``, which the mask check needs. The tile's bench (854 s)
and then the stray run's three parts (886 s) ended last. Commit 6569ecb
moves the bound checks' bad copies to the layout lane, after its own
targets, where the cores are free, and gives the stray run three cores a
build. Its CI trial, in the same way with ``PYTHON_EXE`` set (model step
37 s), passed 22 of 22 steps in 1141 s (19 min 1 s):

=============  ====  =====  =============  ====  =====  ==============  ====  =====
step           s     start  step           s     start  step            s     start
=============  ====  =====  =============  ====  =====  ==============  ====  =====
model          37    0      gate-tile      0     66     flow-eco        18    185
own-checks     25    37     early-tile     192   66     gate-eco        0     203
bench-top      961   62     equiv-tile     17    66     frozen-eco      201   203
bench-tile     685   62     flow-top       73    83     equiv-eco       29    203
bench-stray    394   747    gate-top       0     156    equiv-eco-bad   111   232
flow-tile      4     62     early-top      634   156    floorplan       54    343
                            equiv-top      27    156    own-targets     219   397
                            eco-source     2     183    bench-bounds    304   616
=============  ====  =====  =============  ====  =====  ==============  ====  =====

The stray run ends last (1141 s), then the top's bench (1023 s) and the
bound checks (920 s). A trial of e6344e8, which adds the four-state check's
power-up bad input to own-checks, passed 22 of 22 steps in 1057 s (17 min
37 s; model 38 s, own-checks 24 s, bench-top 898 s, bench-tile 626 s and
then bench-stray 369 s, ending at 1057 s).

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 70352df with an
empty ``build/`` (a link to a new folder under /var/cache), at 8 threads, took
123.6 minutes: about 8 minutes to build the tile, the 2.0 top and the ECO top
from synthesis to GDS, then the three sign-offs and the 34 own scripts::

   psu_tile: SIGNOFF PASS psu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   psu: SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   psu_cmd_done: SIGNOFF PASS psu_cmd_done: 30 passed; not applicable: antenna, rebuilt, faults, record
   own scripts: 34 passed, 0 failed

   bench-stray passed: CHECK bench_stray PASS run stray: 32814 stray beats sent
   eco-bench passed: CHECK bench test=stray PASS
   bench-stray-gates-bad passed: CHECK bench_stray_gates_bad FAIL as expected: BENCH FAIL STRAY_BEATS after strays while idle: 018 reads 00000000, expected 00000006 under ffffffff (cycle 5433, 3852.3 ns)

``bench-stray-gates`` passed on all six netlists, with 32,814 beats counted
from each start. The routed DEFs are release-8's (md5 ``59336a68``,
``c725a002``, ``d9e15ea9``). The figures that ``--record`` wrote to
``runs/signoff.csv`` are byte for byte the committed ones. Coverage is 100%
of lines and branches at every level; mutants caught are tile 96.7% (80% in
control), 2.0 top 93.3% (100%), ECO top 90.0% (100%), with the survivors of
release 2.1; the bench's runs took 19.5 s (tile), 24.1 s (2.0 top) and
26.0 s (ECO top) at RTL in sign-off.

``make handoff`` then wrote release 2.1's 24 files from that clone, clean at
70352df. Every file hash of ``runs/handoff_manifest.tsv`` equals release-8's
but that of ``constraints.rst``, which names the commit.

An earlier whole run from an empty build folder, of 2f53233, was stopped
during the 2.0 top's sign-off to take in 70352df; its tile had passed
(SIGNOFF PASS, 27) and its DEFs were the same three.

Not checked
-----------

- ``make bench-stray-gates`` runs in ``make signoff`` and not in CI.
- The kit's own Verilog cell models were not debugged in Verilator; the
  stray run on the netlists uses models written from Liberty, and the
  bench's own ICGx1 model for the clock gates.
