eco-mutants-1: a mutant draw kept to the ECO's register file
============================================================

Sign-off's standard draw of 30 mutants (and 20 in control logic) over the
patched RTL put none on the DRAIN bit or its enable (eco-signoff-1). To
judge the patched bench where the change is, the draw was kept to the top
module and ``psu_apb_regs``: a scratch copy of
``signoff/psu_drain_irq.toml`` with a ``[[mutants.keep]]`` entry, which
simulates a module as written, for every other module that the design
instantiates, run with ``--only mutants``. The copy is not committed,
since it is the project's configuration plus those entries.

First draw, with the bench of eco-signoff-2: 26 of 30 caught, 19 of 20 in
control logic. Survivors:

- ``psu_apb_regs.sv:103``: the reset value of ``snap_idle_q`` inverted.
- ``psu.sv:375``: ``blocks_in == records_out`` stuck at 1 in the core's
  IDLE, so IDLE no longer waits for the records owed.
- ``psu_apb_regs.sv:204``: ``apb_penable & pready_q`` stuck at 0 in
  ``start`` (drawn twice, once as control logic).
- ``psu_apb_regs.sv:171``: the read of STRAY_BEATS never selected.

Each got a better test in the ``drain`` run of ``eco/drain_irq/tb.patch``,
written from the interface document:

- A STATUS read set up in the cycle in which an APB reset ends, on an idle
  core, must show LOAD_MODE, IDLE and CHANGE_PENDING at 0, since the
  snapshot fields read 0 until the second snapshot arrives.
- With records held back, STATUS.IDLE and DRAIN are read again once both
  sweeps have ended (one sweep and 300 cycles later), when only the records
  owed keep IDLE at 0. The first read, after one sweep, came while the
  second sweep still ran, which is why the mutant had survived it.
- In the back-to-back writes with ``apb_psel`` held, ``apb_pready`` must be
  0 in every setup cycle, because it is 1 for one cycle a transfer.

Second draw, the same seed: 29 of 30 caught, 20 of 20 in control logic::

    note: survivor 16 (all): ...psu_apb_regs.sv:171: the arm 'read_value = snap_stray_beats_q;' is never taken, ...

STRAY_BEATS stays 0 in every run, so a read that returns 0 changes nothing
at the ports. A monitor on the collector's stray mark never fired in the
eleven runs, the 19 core resets of ``core_reset`` included, nor with seven
more core resets of 1 to 3 cycles in mid-traffic. The specification's core
reset holds the top in reset until the reset wave has passed the last
tile, which leaves no request outstanding for a late beat. This survivor is
listed in ``eco/drain_irq/README.rst`` and not tested.

The standard draw still passes with the new checks (28 of 30, control 20 of
20, the same two survivors as before, both outside the ECO's logic), the
eleven runs take 12 to 15 s together, and the ``drain`` run still fails on
the 1.0 RTL (10 errors, the ID first). The bench's short core resets of 1 to
3 cycles, tried only in the scratch hunt for strays, broke the bench's own
acceptance and record checks, which the released runs never exercise.
