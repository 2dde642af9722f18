bench-gaps-1: the bench gaps of release 2.1 closed before the next base
======================================================================

Release 2.1 left four parts of the bench open: no run made a stray beat, no
counter reached bit 15 of the read data, the interface's derived bounds of
revision 0x03 were not tested, and short ``presetn`` pulses were not probed.
The next base holds the bench fixed, so these were closed first. No layout
changed: the tile, the 2.0 top and the ECO top rebuild from their stamps
without a stage run, and their routed DEFs are release-8's (59336a68,
c725a002, d9e15ea9).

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

The run simulates 29 us (about 41,000 cycles) in about 3 s. By hand, with
sign-off's gate-level build of each netlist and the source added, it passed
from four random starts on the 2.0 top's synthesized and final netlists and
on the tile's final netlist in the RTL top, 7 to 13 s a run. No make target
runs it on the netlists yet.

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
(tile 247 and 66, top 972 and 357), and the eleven runs take 22.3 s together
at RTL in sign-off (20.6 s at the tile).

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
``signoff -j`` sharing out the cores; the stray run's checks (about 8
minutes) follow the tile's bench. The layout lane's steps sum to about 17
minutes and the function lane's to about 20, so the run should end near 21
minutes. The stage stamps are now written under the process number, since
two make runs that stamped one stage at once failed in a trial here. Step
times after the change were not measured in this job: the machine was
running the sign-off below.

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 82fd0bc, on the
release's build folder (its stamps unchanged, so no layout stage ran), took
85.6 min: ``psu_tile`` SIGNOFF PASS (27 passed), ``psu`` SIGNOFF PASS (29),
``psu_cmd_done`` SIGNOFF PASS (30), own scripts 28 of 28. The four new
targets ran in the same clone: bench-stray, bench-stray-bad, eco-bench (12
of 12 runs) and eco-bench-bounds-bad all as required. ``runs/signoff.csv``
is recorded from it.

Not checked
-----------

- A whole ``make signoff`` from an empty build folder, and the hand-off
  manifest written again from a clean tree.

- The stray run on the netlists by a make target, and on the ECO top's
  netlists at all.
- CI's step times after the change.
