Command-done interrupt ECO
==========================

Revision 0x03 of Schorl-PSU adds the CMD_DONE interrupt at IRQ_STATUS[4]. It
is set one ``pclk`` cycle after STATUS.CMD_BUSY falls, that is when a
command's handshake has returned to rest. IRQ_ENABLE[4] enables it,
``apb_irq`` takes it into its OR, and a write of 1 clears it. ID reads
0x50530304. Only the APB register file changes. The behaviour at the ports is
given in the Schorl-PSU interface, sections Interrupt and Revisions.

The change is made as an ECO on the release 2.0 top. ``rtl/`` and ``tb/`` keep
their 2.0 content, and the ECO's changes to them are patches in this folder.
``make eco-source`` copies the RTL and the bench to
``build/psu_cmd_done/src/``, applies every patch, and writes the patched
copy's design description there with the runs of ``bench_runs.txt`` added.

==================  =========================  ===============================================
file                applies to                 content
==================  =========================  ===============================================
``rtl.patch``       ``rtl/psu_apb_regs.sv``    CMD_DONE, its enable, the register that holds
                                               CMD_BUSY of the last cycle, ``apb_irq`` over
                                               five bits and the revision in ID
``tb.patch``        ``tb/psu_tb.sv``           revision 0x03 expectations, a model of
                                               CMD_DONE and the run ``cmd_done``
``bench_runs.txt``  design description         runs added to the released ones, one
                                               plusargs entry a line
==================  =========================  ===============================================

Running
-------

::

   make eco-source
   make eco-bench         # all 12 runs of the patched bench, each must end in BENCH PASS
   make eco-bench-bad     # cmd_done on the 2.0 RTL, must fail a CMD_DONE check
   signoff run signoff/psu_cmd_done.toml --only bench,coverage,mutants --out DIR
   signoff run signoff/psu_cmd_done_regs.toml --only mutants --out DIR

``make eco-bench`` builds the bench as sign-off does (``bench.mk``), with the
one generated file that holds every run's sequence compiled without
optimisation. The build and the 12 runs took 2 min 11 s here (33 minutes
before, when that file was optimised). ``make eco-bench-bounds-bad`` runs
``cmd_done`` on two bad copies of the patched RTL (section The cmd_done run).

Changes to the released runs
----------------------------

The eleven released runs keep their stimulus and timing, and no register
access is added to them. The expectations change where revision 0x03
differs:

- ID reads 0x50530304.
- ``apb`` reads all five bits of IRQ_ENABLE back. Its whole read of IRQ_STATUS
  after the write of 0x7 expects CMD_DONE at 1, since the boot load's commands
  set it and that write leaves bit 4 alone.
- ``drain`` keeps writing 0xF where it cleared every bit, now under the name
  IRQ_SNAPSHOT. Its three whole reads of IRQ_STATUS that follow such a clear
  leave bit 4 to the model, because the boot commands' CMD_DONE is still set.
- The DRAIN model's copy of IRQ_ENABLE has five bits, so that its check of
  ``apb_irq`` with DRAIN enabled alone stays exact.

The CMD_DONE model
------------------

The bench predicts IRQ_STATUS[4] from the APB port alone, in every run.

- An accepted COMMAND write opens a command. A STATUS read that shows
  CMD_BUSY at 0, or the acceptance of the next command, closes it, and the
  bit must then read 1.
- A write of 1 to bit 4 with no command open makes the bit 0 until the next
  command. One while a command is open leaves the bit unpredicted.
- An APB reset clears the bit and the enable. If a command is open, its fall
  may come inside the reset or just after it, so the model leaves that to
  the ``cmd_done`` run.
- Every read of IRQ_STATUS is checked against a prediction where there is
  one, and bits 31:5 must read 0. Every read of IRQ_ENABLE must equal the
  last write's bits 4:0.
- ``apb_irq`` must be 1 two cycles after CMD_DONE is known set and enabled,
  and 0 where it is known clear and enabled alone.
- STATUS must never show CMD_BUSY at 1 with no command open.

The model checked a prediction in every run: 34 reads in ``cmd_done``, 22 in
``drain``, 16 in ``port_reset``, 8 in ``apb`` and one or two in the others,
among them the read at the end of every run.

The cmd_done run
----------------

``cmd_done`` (``+test=cmd_done``) boots like the other runs. Most of its checks
stream transfers back to back with ``apb_psel`` held, one every two cycles,
with CMD_DONE enabled alone. ``apb_irq`` then gives the setting cycle t
exactly (it rises in cycle t+2), and each read is held against it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - stimulus
     - checked
   * - ID, IRQ_STATUS after the boot load, writes of ones, of bits 31:5 and
       of 0 to bit 4
     - ID, CMD_DONE set by the boot commands, IRQ_ENABLE holds bits 4:0,
       bits 31:5 read 0, a write of 0 keeps the bit, IRQ_ENABLE[4] masks
       it, ``apb_irq`` follows one cycle after each write
   * - a load of 7 beats and two blocks, then three APB resets of 8 edges,
       each with a read of a counter in its first cycle and a STATUS read
       after
     - LOAD_BEATS, BLOCKS_IN and RECORDS_OUT read 0 in the first cycle after
       the reset, and the snapshot fields of STATUS still read 0 in the
       cycle that ends at edge 8
   * - a COMMAND write set up inside an APB reset
     - it completes after the reset without ``apb_pslverr``, and its fall
       sets CMD_DONE
   * - ENTER_LOAD and LEAVE_LOAD in turn, each followed by alternating reads
       of STATUS and IRQ_STATUS that start 0 to 3 cycles later
     - CMD_BUSY falls once, CMD_DONE is set in a cycle t with a STATUS read
       of 1 before t and 0 at or after it, every IRQ_STATUS read returns
       the bit as set from t+1 on, ``apb_irq`` stays high, and over the
       commands the setting cycle falls 1, 2, 3 and 4 cycles after the last
       STATUS read that showed CMD_BUSY at 1, so both the read at t-1 and the
       read at t occur
   * - ENTER_LOAD, LEAVE_LOAD, and ENTER_LOAD just after four blocks were
       accepted, each followed by STATUS reads back to back from 0 or 1 cycle
       later, until each kind has had a read at the wait and one a cycle
       before it
     - every STATUS read set up 5 cycles or more after the first cycle in
       which IRQ_STATUS[4] reads 1 shows LOAD_MODE at the new value or
       CHANGE_PENDING, and the waiting ENTER_LOAD shows CHANGE_PENDING at the
       wait; the value of the read a cycle earlier is printed
   * - a command followed by writes of 1 to IRQ_STATUS[4] back to back
     - ``apb_irq`` is high for 2 cycles where a clear completed in the
       setting cycle (the event wins) and for 1 where it did not, and both
       occur
   * - a COMMAND write of both bits, then reads
     - ``apb_pslverr``, CMD_BUSY, CMD_DONE and ``apb_irq`` stay 0
   * - ENTER_LOAD, then LEAVE_LOAD written back to back until one is
       accepted
     - each write is refused exactly while its setup cycle comes before t,
       a refused write completes in cycle t and CMD_DONE is still set, and
       after a clear no refused write sets it again
   * - ENTER_LOAD with ``rst_n`` falling in its setup cycle, reads during
       the core reset, release with a block on offer and a STATUS read in
       the first ``pclk`` cycle after
     - the same timing as a normal command while STATUS.CORE_RESET reads 1,
       CMD_DONE still set after the release, LOAD_MODE stays 0, the block
       is taken at edge 25 and scored
   * - LEAVE_LOAD with ``presetn`` falling in its setup or access cycle for 3
       edges, with a write of 1 to IRQ_STATUS[4] as the first transfer after
       the reset
     - the write completes at edge 6, CMD_DONE reads 0 after it and in the 8
       reads that follow, and ``apb_irq`` stays 0 with IRQ_ENABLE[4] set again
   * - LEAVE_LOAD with ``presetn`` falling in its setup cycle for 3 and 4
       edges, and in its access cycle for 3 and 6 edges, each with an
       IRQ_STATUS read set up in the first cycle after edge 1
     - CMD_DONE reads 1 after the resets of 3 edges, including the read in
       the first cycle, and 0 after the others, IRQ_ENABLE reads 0, and
       ``apb_irq`` follows IRQ_ENABLE[4] when it is set again
   * - ENTER_LOAD with both resets falling in its setup cycle, ``presetn``
       for 3 edges and released first
     - CMD_DONE reads 1 in the first cycle after the APB reset, STATUS shows
       CORE_RESET, the command is dropped (LOAD_MODE stays 0)
   * - LEAVE_LOAD with both resets falling in its access cycle, the core
       reset released first, ``presetn`` for 8 edges
     - the block on offer is taken at edge 25, IRQ_STATUS reads 0 in the
       first cycle after the APB reset and stays 0

Every APB reset is released with a read or write set up in the cycle after
edge 1, so the run times 11 APB releases and 3 core releases.

The read a cycle before the wait showed the command's effect in every case
(20 early reads over five clock periods), and the latest effect came 4 cycles
after IRQ_STATUS[4] first read 1, so in simulation the wait of five cycles
holds with a cycle to spare. On a copy whose status snapshot reaches the APB
side a round later (``tests/cases/checks/cmd_done_snapshot_late.patch``) the
run fails, and the released bench passes that copy::

   BENCH FAIL ENTER_LOAD: STATUS reads 00000008, set up 6 cycles after IRQ_STATUS.CMD_DONE first reads 1, without the command's effect (cycle 8776, 6222.3 ns)

On a copy whose CMD_DONE is set two cycles late
(``cmd_done_late_set.patch``) the clear by the first transfer loses::

   BENCH FAIL IRQ_STATUS.CMD_DONE after a clear as the first transfer after an APB reset of 3 edges from the setup cycle of a command: read 00000010 from 01c, expected 00000000 under 00000010 (cycle 18381, 13032.3 ns)

The older reads in the first cycle after resets of 3 and 4 edges also fail on
that copy. The APB reset cases rest
on the handshake as the specification gives it: the request falls at the
first edge of the logic reset, the core's acknowledge follows within three
``clk`` cycles, and the APB side sees it two ``pclk`` edges later.

Results
-------

=====================================  =======================================================
check                                  result
=====================================  =======================================================
``make eco-bench``                     12 runs, each ends in BENCH PASS
``make eco-bench-bad`` (2.0 RTL)       ``cmd_done`` fails as required, 10 errors
sign-off bench                         pass, 12 runs, 48.00 cycles per block, 25.2 s
                                       of simulation for the runs
sign-off coverage                      lines 974 of 974, branches 357 of 357
sign-off mutants                       27 of 30 caught, control logic 20 of 20
register file mutants, default draw    29 of 30 caught, control logic 20 of 20
register file mutants, seed 2          28 of 30 caught, control logic 19 of 20
                                       (1 proved equivalent)
register file mutants, seed 3          30 of 30 caught, control logic 20 of 20
                                       (1 proved equivalent)
=====================================  =======================================================

On the 2.0 RTL the first failures of ``cmd_done`` are::

   BENCH FAIL ID: read 50530204 from 000, expected 50530304 under ffffffff (cycle 1611, 1142.3 ns)
   BENCH FAIL IRQ_STATUS.CMD_DONE reads 0 after CMD_BUSY was seen to fall (cycle 1689, 1197.3 ns)
   BENCH FAIL IRQ_STATUS.CMD_DONE after the boot load: read 00000009 from 01c, expected 00000010 under 00000010 (cycle 1696, 1202.3 ns)
   BENCH FAIL IRQ_ENABLE reads 0000000f, expected 0000001f with CMD_DONE's enable in bit 4 (cycle 1773, 1257.3 ns)
   BENCH FAIL IRQ_ENABLE holds five bits, CMD_DONE in bit 4: read 0000000f from 020, expected 0000001f under ffffffff (cycle 1780, 1262.3 ns)

The four timed commands gave the setting cycle once at each of the four
distances from the last busy read, which fits CMD_BUSY falling in the fifth
cycle after the one that starts at the COMMAND write's completion edge every
time. The clear race met the setting cycle at the first attempt and missed
it at the second, and the first stream of refused writes had one completing
in the setting cycle.

The three survivors of the standard draw are outside the ECO's logic: the
engine's arbiter comparing two passes of one block the other way round, the
reset value of a tile's lane stage valid, and a lane clock gate held open.
All three are among the mutants that the 2.0 bench notes list as invisible at
the ports.

Mutants of the register file
----------------------------

As in release 1.1, we also drew mutants from the top module and the register
file alone. ``signoff/psu_cmd_done_regs.toml`` includes the ECO's
configuration and keeps every other module that the top instantiates as
written. Over the default draw and two more seeds, four mutants fell on
CMD_DONE's own logic (the setting term, the register that holds CMD_BUSY,
enable bit 4 and data bit 4 of the clear), and all were caught. Seven fell on
the status, enable, clear and ``apb_irq`` logic that CMD_DONE shares with
bits 3:0, and only the clear of bit 2 survived (below).

The first bench of this patch caught 26 of 30 (16 of 20 in control logic)
in the seed 2 draw and 28 of 30 (19 of 20) in the seed 3 draw. Its survivors
were all in the register file's released logic, and each got a test in
``cmd_done``:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - mutant
     - test
   * - a snapshot taken in every cycle of a round (``~status_ack_q`` stuck,
       or ``status_ack_q`` cleared whenever no snapshot is taken)
     - snapshot fields of STATUS read 0 in the cycle that ends at edge 8
       after an APB reset
   * - ``snap_keep`` inverted or stuck at 1 for BLOCKS_IN and LOAD_BEATS
     - the counters read 0 in the first cycle after an APB reset
   * - a write taking effect in an access cycle without ``apb_pready``
     - a COMMAND write held by an APB reset completes without an error
   * - bit 2 of LOAD_BEATS stuck at 0
     - the short load gives 199 beats

Since then the stray run (bench notes of 2.0, section Stray beats) runs in
these draws with its source as an extra bench, and catches the read of
STRAY_BEATS returning 0, IRQ_STATUS[2] (STRAY) cleared in every cycle and
bit 15 of the read data stuck at 0, since STRAY_BEATS reaches 32,814. The
draws now give 30 of 30 in each (control 20, 19 and 20 of 20;
bench-gaps-1). One survivor remains:

- ``pslverr_q`` inverted in the cycles without a setup. It then toggles
  while the port is idle, but it is reloaded in every setup cycle, so it is
  still right in every completion cycle. The interface defines
  ``apb_pslverr`` only with ``apb_pready``, so the bench does not check it
  elsewhere.

Not checked
-----------

- Whether the wait of five cycles is tight: simulation never showed the old
  value a cycle before it. The power-up case is in the four-state check
  (Own checks), where IRQ_STATUS[4] reads unknown before the first clear
  and 0 after it.
- The rule for an APB reset with a command is checked at the two edge counts
  around the boundary (3 against 4) and at 6 and 8 edges, and only with the
  reset falling in the setup or access cycle of the command write.
- Simulation never has a synchronizer resolve an edge late. Such an edge
  moves the fall of CMD_BUSY by a cycle. The checks of a normal command hold
  the reads against the fall wherever it comes, but the APB reset cases
  expect the fall two cycles after the request is dropped, so a reset of
  four edges could then set CMD_DONE in silicon as well. Sign-off runs the
  core clock at 709 ps only, and we ran ``cmd_done`` by hand at 0.6, 0.75,
  0.9 and 1.3 ns too, where it passed.
- The draw of the standard mutants put two mutants in ``psu_apb_regs`` and
  none on the CMD_DONE logic, so that logic rests on the register file's
  draws and the coverage figures.
