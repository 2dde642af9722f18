Drain interrupt ECO
===================

Revision 0x02 of Schorl-PSU adds the DRAIN interrupt at IRQ_STATUS[3]. It is
set when a new status snapshot shows STATUS.IDLE at 1 where the one before
showed 0, IRQ_ENABLE[3] enables it, ``apb_irq`` takes it into its OR, and a
write of 1 clears it. ID reads 0x50530204. The behaviour at the ports is given
in the Schorl-PSU interface, sections Interrupt and Revisions, and the design
in the Schorl-PSU specification, section Revision 0x02.

The change is made as an ECO on the released top. ``rtl/`` and ``tb/`` keep
their 1.0 content, so the 1.0 databases still rebuild unchanged, and the ECO's
changes to them are patches in this folder. ``make eco-source`` copies the RTL
and the bench to ``build/psu_drain_irq/src/``, applies every patch, and writes
the patched copy's design description there.

==================  =========================  ===============================================
file                applies to                 content
==================  =========================  ===============================================
``rtl.patch``       ``rtl/psu_apb_regs.sv``    the DRAIN bit, its enable, ``apb_irq`` over
                                               four bits and the revision in ID
``tb.patch``        ``tb/psu_tb.sv``           revision 0x02 expectations, a model of DRAIN
                                               and the run ``drain``
``bench_runs.txt``  design description         runs added to the released ones, one
                                               plusargs entry a line
==================  =========================  ===============================================

Running
-------

::

   make eco-source
   make eco-bench         # every run of the patched bench, each must end in BENCH PASS
   make eco-bench-bad     # the added runs on the 1.0 RTL, each must fail a DRAIN check
   signoff run signoff/psu_drain_irq.toml --only bench,coverage,mutants

The bench is built with Verilator as the bench notes of 1.0 describe, from the
files of the patched design description, in ``build/psu_drain_irq/bench/``.
Building takes about 13 minutes, because one coroutine holds every run's
sequence, and the eleven runs then take about 10 s. The target prints one line
``CHECK bench test=NAME PASS|FAIL|ERROR`` for each run, with its first failure.

Changes to the released runs
----------------------------

The ten released runs keep their stimulus. A few register accesses are added
for the new checks, and none of them moves the released stimulus in time. The
expectations change where revision 0x02 differs:

- ID reads 0x50530204 in ``boot``, ``workload``, ``apb`` and ``port_reset``.
- ``apb`` reads all four bits of IRQ_ENABLE back. Its whole read of
  IRQ_STATUS after the clear of bits [2:0] expects bit 3 as the model below
  predicts it, which after the boot load is 1.
- ``backpressure`` clears DRAIN once its records are held back, and DRAIN must
  still read 0 when the run checks STATUS.IDLE at 0.
- Every run ends with a read of IRQ_STATUS, which the model checks when it has
  a prediction.

The DRAIN model
---------------

The bench predicts IRQ_STATUS[3] from what it sees at the ports. The core is
quiet once no beat has been on offer and no record owed for 400 ``clk``
cycles, which is well beyond the snapshot lag. A spell of work runs from the
first beat to the next quiet point.

- A spell that holds a block, or at least a table of load beats (64), must
  set DRAIN. A lone block keeps IDLE at 0 for a whole sweep, and a load of
  64 beats for longer than one snapshot round. A shorter load can end unseen.
- A spell that a reset of either domain meets is not predicted, nor is one in
  which DRAIN was cleared after the last record had left.
- A clear of DRAIN, or an APB reset, while the core is quiet leaves nothing
  that could set it, so it must then read 0 until the next beat.
- ``apb_irq`` must be 1 where DRAIN is owed and enabled, and 0 where it must
  be clear and is the only enabled bit.

Every read of IRQ_STATUS is checked against the prediction, and each run
prints how many reads had one.

The drain run
-------------

``drain`` (``+test=drain``) boots like the other runs and then checks the
following.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - stimulus
     - checked
   * - ID read after the boot load
     - 0x50530204
   * - two blocks with their records held back for two sweeps, DRAIN
       enabled alone
     - DRAIN reads 0 once STATUS shows IDLE at 0, and while records are
       held. STATUS.IDLE still reads 0 after both sweeps have ended, when
       only the records owed hold it. ``apb_irq`` stays low while a record
       is owed and rises at most 13 ``pclk`` cycles after the last one leaves
   * - writes to IRQ_STATUS and IRQ_ENABLE with DRAIN set
     - a write of 0 to bit 3 keeps it, a write of 1 clears it,
       IRQ_ENABLE[3] at 0 masks it, and ``apb_irq`` keeps its value in the
       cycle after each write and takes the new one a cycle later
   * - core reset of a quiet core
     - RECORD is set by the counters' drop and DRAIN is not
   * - core reset with three blocks in the core and no record out
     - DRAIN reads 0 next to every STATUS read that shows CORE_RESET, and is
       set afterwards without MODE or RECORD
   * - APB reset of a quiet core, all enables on
     - a STATUS read set up in the cycle of the release shows LOAD_MODE,
       IDLE and CHANGE_PENDING at 0. ``apb_irq`` stays low and IRQ_STATUS
       reads 0 once the kept snapshot has arrived and 24 cycles more
   * - APB reset just after a block is taken
     - IRQ_STATUS reads 0 after the reset, and the block's drain sets DRAIN
   * - writes of 1 to IRQ_STATUS[3] back to back while a block drains
     - ``apb_pready`` is 0 in every setup cycle, and a write in the cycle
       that sets DRAIN loses to the event (see below)

A write completes every second ``pclk`` cycle at best, so the bench cannot
aim a write at the cycle in which DRAIN is set. Instead it streams writes of
1 to bit 3 while a block drains, with DRAIN enabled alone. ``apb_irq`` then
shows the bit one cycle late, high for one cycle when the next write clears
it, and for two when a write completed in the setting cycle and lost. Each
attempt is judged against the write pattern that was seen. The block's start
is moved by a cycle between attempts, and the run fails unless some write
meets the setting cycle within eight attempts. In our runs two attempts were
needed, one meeting the setting cycle and one missing it. Because
``apb_psel`` stays at 1 between these writes, the stream also checks that
``apb_pready`` is 1 for one cycle a transfer and never in a setup cycle, as
the Schorl-PSU interface requires (section Transfers).

The STATUS read after the quiet APB reset is timed so that the snapshot
fields must still read 0 although the core is idle. Its data is registered
at most five ``pclk`` edges after the release, and the first kept snapshot
comes a whole handshake round (at least 4 ``pclk`` cycles) after the dropped
one, which cannot be taken before the APB logic leaves reset.

Results
-------

The bench was run through sign-off with ``--only bench,coverage,mutants``,
and the patched bench was built on the 1.0 RTL with the simulator options
that sign-off uses. ``make eco-bench`` and ``make eco-bench-bad`` were not
run again after the checks for the register file's mutants were added.

=========================  ===================================================
check                      result
=========================  ===================================================
sign-off bench             pass, 11 runs, 48.00 cycles per block, 12 to
                           15 s for the runs
patched bench, 1.0 RTL     ``drain`` fails as required (10 errors, see below)
sign-off coverage          lines 972 of 972, branches 357 of 357
sign-off mutants           28 of 30 caught (1 equivalent, 1 set aside),
                           control logic 20 of 20
=========================  ===================================================

On the 1.0 RTL the first failures of ``drain`` are::

   BENCH FAIL ID: read 50530104 from 000, expected 50530204 under ffffffff (cycle 1611, 1142.3 ns)
   BENCH FAIL apb_irq low with DRAIN owed and enabled (cycle 1830, 1297.3 ns)
   BENCH FAIL apb_irq low with DRAIN owed and enabled (cycle 4792, 3397.3 ns)
   BENCH FAIL two blocks held back: no DRAIN interrupt after the last record (cycle 5095, 3612.3 ns)
   BENCH FAIL IRQ_STATUS.DRAIN reads 0 after a spell of work has drained (cycle 5130, 3637.3 ns)

``apb_irq`` rose 5 ``pclk`` cycles after the last record in the first drain
of ``drain`` and 8 in the drain across the APB reset. The model checked a
predicted DRAIN in every run except ``port_reset``, whose last spell meets APB
resets, and eight times in ``apb`` and in ``drain``.

The two surviving mutants are outside the ECO's logic: the engine's arbiter
comparing two passes of one block the other way round, and the reset value of
a tile's lane stage valid. Both are among the mutants that the 1.0 bench
notes list as invisible at the ports. Two mutants of the draw fell in
``psu_apb_regs`` (the snapshot compare after an APB reset and CMD_BUSY), and
both were caught. None fell on the DRAIN bit or its enable, so the draw says
little about them beyond the coverage figures.

Mutants of the register file
----------------------------

Few mutants of the standard draw fall in ``psu_apb_regs``, so we also drew
mutants from the top module and the register file alone, leaving every other
module unchanged. Before the checks above were added, that draw left four of
30 mutants alive, and one more among the 20 of the control logic. The checks
added to ``drain`` catch all but one of them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - mutant
     - result
   * - ``start`` taken in the access cycle as well (``apb_penable`` or the
       whole ``apb_penable & pready_q`` stuck at 0), so ``apb_pready`` is 1
       in the setup cycle of a back-to-back transfer
     - caught, ``apb_pready`` high in the setup cycle of a back-to-back
       write
   * - ``blocks_in == records_out`` stuck at 1 in the core's IDLE
     - caught, STATUS.IDLE reads 1 with the sweeps ended and two records
       held back
   * - reset value of the snapshot's IDLE inverted
     - caught, STATUS reads 00000008 before the first kept snapshot after
       the APB reset
   * - the read of STRAY_BEATS returns 0
     - survives

After the checks the draw catches 29 of 30 mutants, and 20 of 20 in the
control logic. One of its mutants fell on the clear of IRQ_STATUS, which it
applies in every cycle that addresses the register, and ``drain`` catches
it.

The survivor is invisible at the ports because STRAY_BEATS never leaves 0.
A stray beat is a result beat for which no request is outstanding. The core
stays in reset until the reset wave has passed the last tile, so no beat sent
before a reset reaches the restarted collector (Schorl-PSU specification,
section Core reset). We watched the collector's stray mark in all eleven
runs, among them ``core_reset`` with 19 core resets, five of them in
mid-traffic with result requests in flight, and in a trial with seven more
resets of one to three cycles in mid-traffic. It was never set, so every read
of STRAY_BEATS returns 0 with or without the mutant.

Not checked
-----------

- The race of a clearing write with the setting cycle depends on retries. The
  timing of the status snapshot is not given at the ports, so a run could in
  principle miss the cycle in all eight attempts and fail.
- The latency bound of 13 ``pclk`` cycles is counted from the last record
  at the port. The interface gives 10 cycles to IRQ_STATUS and one more to
  ``apb_irq`` from IDLE rising in the core, which the bench cannot see, so
  the bench allows two cycles more for the steps from the port to IDLE and
  for the phase of the two clocks.
- A load of fewer than 64 beats is not predicted, because the interface lets
  a short load go unseen.
- The runs on netlists (sign-off gatesim) were not run for the ECO.
- A read of STRAY_BEATS with a value other than 0, because no stimulus that
  we found produces a stray beat.
