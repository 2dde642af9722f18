Own checks
==========

Sign-off measures most of the specification's targets. The checks here cover
the rest, and the equivalence of each level's last netlist with its RTL. Each
one prints a single line ``CHECK name PASS|FAIL figure`` and exits non-zero
when it fails, and also when an input is missing or cannot be read. The make
targets are in ``tools/checks.mk``, and their work files go to
``build/checks/``.

A level's last netlist is written from its newest database (``final``,
``route``, ``cts``, then ``place``), or is the synthesized one while the level
has no layout. Layout checks read the DEF of the same stage.

============================  ===========================  ===============================  ================================
check                         target                       reads                            limit
============================  ===========================  ===============================  ================================
reset values at the ports     ``xcheck-rtl``,              RTL, tile and top netlists       no unknown control output in the
                              ``xcheck-tile``,                                              200 pclk cycles after reset, and
                              ``xcheck-top``                                                IRQ_STATUS[4:0] 0 after the
                                                                                            first transfer's clear
scan shift                    ``scan-shift-tile``,         stitched netlists                every chain shifts in exactly
                              ``scan-shift-top``                                            its length
inter-tile nets               ``intertile-nets``           top DEF, tile LEF                channel + 2 um, one layer
cell mix                      ``cell-mix-tile``,           DEF, cell and macro LEFs         SLVT at most 32% of cells, hold
                              ``cell-mix-top``                                              buffers under 7% of cell area
array skew                    ``array-skew``               flat clock report of the top     120 ps
IR drop of both levels        ``ir-sum``                   both sign-off reports            3% summed
flat timing                   ``flat-compare``             flat timing reports, the top's   no negative slack unless listed
                                                           sign-off report
top timing views              ``check-views-top``          the top's views, its sign-off    each compared arc within the
                                                           timing                           stated tolerance
flat hold at FF on            ``flat-signoff``             both levels' sign-off SPEF and   no negative slack, endpoints
sign-off's parasitics                                      both levels' sign-off tables     over 1 ps worse listed
flow gate                     ``scripts/flow_gate.py``     a level's stage summary          slack >= 0, router DRC 0
spare cells                   ``check-spares``             both levels' final DEFs, cell    the plan's groups, mix, names,
                                                           and macro LEFs, spare plans      ties, open outputs, clocks and
                                                                                            reach
abstracts against a release   ``compare-lef``              both levels' LEFs and those of   same SIZE, ORIGIN, pins, pin
                                                           an earlier release               order and pin shapes
stray beats injected          ``bench-stray``,             RTL, bench with the stray        run ``stray`` passes, and fails
                              ``bench-stray-bad``          source, two bad copies           on each bad copy with a STRAY
                                                                                            check
stray beats on the netlists   ``bench-stray-gates``,       the four netlists that sign-off  run ``stray`` passes on each from
                              ``bench-stray-gates-bad``    simulates, Liberty functions,    four starts, and fails on the bad
                                                           a bad copy of the top's          copy with a STRAY check
                                                           routed netlist
bounds of revision 0x03       ``bench-bounds-bad``         copies of the RTL with a late    run ``cmd_done`` fails on each
                                                           snapshot, a late CMD_DONE or     copy with the check of its bound
                                                           the 0x02 register file
resets at the ports           ``reset-check``,             RTL, both final netlists,        no transfer from the first edge
                              ``reset-check-gates``,       Liberty functions, a copy of     after the fall to the stated
                              ``reset-check-bad``          the RTL with the change of 3.0   release edge, first transfer
                                                           undone                           exactly there
reset pins to ports           ``reset-timing``,            the top's final database and     186 ps to ``tex_ready``,
                              ``reset-timing-bad``         SPEF, the tile's timing views    326 ps to ``seed_valid``,
                                                                                            5,979 ps to ``apb_pready``
IDLE during a load            ``load-idle``,               RTL at both ``LANES``, the       IDLE 0 in every STATUS read
                              ``load-idle-gates``,         top's final netlist, two bad     inside a back-to-back load,
                              ``load-idle-bad``            copies of the RTL                DRAIN after each load; on the
                                                                                            RTL the core's idle term 0 at
                                                                                            every edge of each beat
============================  ===========================  ===============================  ================================

``make checks`` runs the checks of the RTL, the netlists and the layouts,
with the equivalence of both levels. The bench checks are in ``bench.mk``.

Reset values at the ports
-------------------------

The bench ``tests/xcheck_tb.sv`` starts the unit from X and keeps every data
input unknown for the whole run. The core reset is held for 10 pclk cycles,
which lets it reach tile 15 and return. The APB reset is held for three
sampled edges, the interface's minimum, and released on its own, because
that is the power-up case in which the command handshake may still settle
after the reset. From the release of each reset to 200 pclk cycles after the
core's (about 2,800 clk cycles) the bench samples ``tex_ready`` and
``seed_valid`` at each falling edge of ``clk``, and ``apb_pready``,
``apb_irq`` and, while ``apb_pready`` is 1, ``apb_pslverr`` at each falling
edge of ``pclk``. Any X or Z fails the run, and so does ``apb_irq`` at 1.
The other inputs stay idle: no valid, ``seed_ready`` at 1 and ``scan_en`` at
0, and no command is written.

The APB transfers test the power-up case of revision 0x03. The first
transfer after the APB reset, set up in the cycle after edge 1, writes 1 to
every bit of IRQ_STATUS and must complete at edge 6. IRQ_STATUS[4:0] must
then read known and 0, and with IRQ_ENABLE[4] set next, ``apb_irq`` must stay
0. On the RTL a read in place of that first write returns IRQ_STATUS[4]
unknown (the handshake's X reaches the bit at edge 4, as the interface
allows a 1 there) and ``apb_irq`` 0. The CHECK line gives ID,
IRQ_STATUS[4:0] after the clear and ``apb_irq``.

It runs on the RTL, on the top RTL with the tile netlist, and on the top
netlist with the tile netlist. Netlists use the kit's cell models without
their timing. Those models exist for RVT only, so a copy of the netlist names
each LVT and SLVT cell by its RVT twin.

Note that RTL simulation takes an unknown ``if`` condition as false, which
hides a missing reset whose X reaches a port only through a branch. With the
tile's own reset flop left undriven in a copy of its netlist, the RTL top
still passed, and the top netlist failed at ``tex_ready``. The gate-level runs
are therefore the ones that count.

Bad input: ``tests/cases/checks/xcheck_bad.patch`` takes the reset off the
output buffer's record count in a scratch copy of the RTL, and ``seed_valid``
stays unknown (``make xcheck-bad``). The power-up case has its own bad
input: a copy of the RTL with ``cmd_done_later_set.patch`` applied, whose
CMD_DONE path is four cycles later, reads IRQ_STATUS[4] unknown after the
first transfer's clear and must fail on it (``make xcheck-powerup-bad``, run
by ``check-scripts``). A copy two cycles later no longer fails since release
3.0: the synchronizer asserts with the pin, so the power-up reset lasts two
cycles longer and covers the late path.

Bench checks on bad copies
--------------------------

These build the bench with Verilator as sign-off does (``bench.mk``) on a
copy of the RTL with a patch from ``tests/cases/checks`` applied, and pass
only when the named run fails with a ``BENCH FAIL`` line of the check that
the copy is meant to break. Any other outcome, a patch that does not apply
or a build that fails, fails the target. The patches are
``stray_uncounted``, ``stray_irq_never``, ``cmd_done_snapshot_late``,
``cmd_done_late_set`` and ``cmd_done_absent``.

==============================  ==========================================  ===========================================
bad copy                        change                                      the failure required
==============================  ==========================================  ===========================================
stray uncounted                 the collector never counts a stray beat     ``stray``: first failure names STRAY_BEATS
STRAY never set                 IRQ_STATUS[2] never sets                    ``stray``: first failure names STRAY
snapshot late                   the status snapshot reaches the APB side    ``cmd_done``: a STATUS read five cycles
                                one round later                             after CMD_DONE without the command's effect
CMD_DONE late                   CMD_BUSY reaches CMD_DONE two cycles later  ``cmd_done``: CMD_DONE in the first cycle
                                                                            after an APB reset of three edges that
                                                                            follows a completed command
CMD_DONE absent                 the register file of revision 0x02          ``cmd_done``: a check that names CMD_DONE
==============================  ==========================================  ===========================================

``make bench-bounds-bad`` builds and runs the three ``cmd_done`` copies. Their
good input is the RTL itself, since ``cmd_done`` is one of sign-off's bench
runs, which passes. The CMD_DONE late copy is caught by the phrase
``IRQ_STATUS.CMD_DONE in the first cycle after an APB reset``: the late
acknowledge of a command completed in the cycle before the fall of
``presetn`` arrives after the APB logic reset of three edges has ended and
sets CMD_DONE. Run once with the phrase of the earlier check, the clear by
the first transfer after an APB reset, which this copy no longer fails, the
target stopped with an ``ERROR`` line.

``make bench-stray`` runs ``stray`` with the source on the clean RTL, which
must pass with 32,814 beats counted. Sign-off's own bench runs ``stray``
without the source (testbench notes, section Stray beats).

``make bench-stray-gates`` runs ``stray`` with the source on the synthesized
and routed netlists of the tile and the top, as sign-off's
gate simulation places them (a netlist within the other level's RTL), from
sign-off's four starts. The cells are functional models that Yosys writes
from the kit's RVT Liberty; the kit's own Verilog models ran 40 times slower
in Verilator and, from the all-ones start, stalled the tile's netlist, so
they are not used. The bench's model of ICGx1 stands for the clock gate,
which Liberty gives no function. ``make bench-stray-gates-bad`` runs it on
the top's routed netlist with the D pin of the collector's ``stray_q``
register tied to 0, and passes only when the first failure names STRAY or
STRAY_BEATS.

Resets at the ports
-------------------

The bench ``tests/reset_check_tb.sv`` holds each reset pin to the
interface's rules (Ports, Resets) and observes the ports alone. It drives
pulses of 1, 2, 3 and 20 sampled edges, which fall and rise 30% of a cycle
after an edge, and a pulse that falls and rises between two edges. Each
pulse meets its domain once idle and once in traffic. In traffic the texel
port is offered a beat in every cycle (data from ``blocks_random.hex``, tags
of the bench's own), ``seed_ready`` is random, and the APB master reads ID,
STATUS and IRQ_ENABLE and writes IRQ_ENABLE back to back. The access that
meets the release is set up in the cycle in which the pin rises, or in the
cycle after edge 1, or is kept up through the pulse. In traffic the fall is
placed in a cycle that would end in a transfer if the port stayed open, so
that a port that closes late is seen.

Edge 1 is the first edge of the domain's clock at which the pin is sampled
high, and after a pulse between edges it is the next edge. The bench checks
at every edge:

====  ====================================================================
rule  requirement
====  ====================================================================
a     From the first edge after the fall to ``clk`` edge 24 no texel beat
      and no record is transferred, and to ``pclk`` edge 5 no APB transfer
      completes.
b     The access that meets the release completes exactly at ``clk`` edge
      25 or ``pclk`` edge 6.
c     The other domain goes on. APB transfers in the 20 ``pclk`` cycles
      after a core reset take no wait state and return ID and the last
      IRQ_ENABLE written, and a texel beat is taken between the fall of
      ``presetn`` and its edge 6.
d     The unit works after the release. Every block accepted after a core
      reset leaves as a record, in order of tags, and after an APB reset
      a write of IRQ_ENABLE reads back and ID reads 0x50530304.
====  ====================================================================

Three runs go side by side, each from seed 1, and each case prints a line
``CASE name PASS|FAIL``. Each run also has a ``power_up`` case, and the
traffic runs end with a drain, so that a pass needs 55 passing cases. A run
that times out or stops fails the check.

================  =====  =====================================================
run               cases  pulses
================  =====  =====================================================
``core_traffic``  15     ``rst_n`` in traffic, access held, at the release
                         or after edge 1
``core_idle``     10     ``rst_n`` with the core idle, then four blocks from
                         the release or after edge 1
``apb``           25     ``presetn`` in traffic (held, release, after) and
                         idle (release, after), with the texel stream running
================  =====  =====================================================

``make reset-check`` runs it on ``rtl/``, and ``make reset-check-gates`` on
``final.v`` of both levels from ``RESET_NETLIST_DIR`` (``$(BUILD)`` by
default), with the cell models of ``bench-stray-gates``. Release 3.0 uses
DFFASRHQNx1 for its reset flops, and ``tests/reset_cell_tb.sv`` first holds
the model of that cell to its asynchronous RESETN and SETN and its QN. A
model in which RESETN acts as SETN fails 4 of its 11 checks. The targets are
in ``tests/reset_check.mk``.

Note that the simulation has no delays, so the time from a fall of the pin
to a closed port is not tested, and a fall close to an edge is not driven.
Record contents are not compared, and the SRAMs are not loaded.

Bad input: ``make reset-check-bad`` runs the check on ``RESET_BAD_RTL``,
by default a copy of ``rtl/`` with ``tests/cases/checks/reset_2_1.patch``,
which undoes the reset change of release 3.0. It must fail. On the RTL and
the final netlists of release 2.1 it fails 32 of the 55 cases on both,
first in ``core_pulse1_traffic_held`` on rule a, a texel beat taken at the
first edge with ``rst_n`` low. ``make reset-check-old`` runs the bad input
and passes only when it fails on cases, not on a build or a run that
stopped; ``make signoff`` and CI run it.

IDLE during a load
------------------

The bench ``tests/load_idle_tb.sv`` enters load mode, clears IRQ_STATUS and
offers load beats back to back with ``tex_valid`` held at 1, tables 0 to 2
at random and about one beat in ten to table 3. It reads STATUS without a
pause during the load. Every read set up more than 12 ``pclk`` cycles after
the first beat was accepted and completed no later than five ``clk`` edges
after the last one must show IDLE at 0, because the snapshot reaches the
registers at most 10 cycles after a change (one more for each late
synchronizer) and a beat keeps IDLE at 0 until its last word is written
(interface, Status snapshot). 25 ``pclk`` cycles after each load DRAIN and
``apb_irq`` must be 1, and LOAD_BEATS must count every beat. A run has a
power-up case and loads of 100, 27 and 30 beats at four start phases, and
it runs at four ``pclk`` phase offsets side by side, because the snapshot
round can keep one phase against the five-cycle beat pattern through a
whole load. In the RTL builds the bench also reads the core's idle term,
the value that the snapshot loads, at every ``clk`` edge: for a beat
accepted at edge E it must be 0 at edges E + 1 to E + 6 (E + 5 for a
discarded beat), the interface's figure. That sees a one-cycle gap at any
phase, where the STATUS reads see it only if the round loads the snapshot
in that cycle. The netlist has no such signal, so the netlist runs check
the STATUS reads alone.

``make load-idle`` runs it on ``rtl/`` at ``LANES`` = 4 and on a copy with
``LANES`` = 2, and ``make load-idle-gates`` on the top's ``final.v`` with
the RTL tile and the cell models of ``bench-stray-gates``. A run counts
only when it ends with its summary line. The targets are in
``tests/load_idle.mk``.

Bad input: ``make load-idle-bad`` runs it on two copies of ``rtl/``, each
of which must fail on a case that names IDLE or DRAIN.
``tests/cases/checks/load_idle_3_0.patch`` restores release 3.0's idle
term: every load case fails at all four offsets (48 cases), the first with
the core's term at 1 one edge after a beat. On the STATUS reads alone it
failed 17 cases, and at one of the four offsets it passed every 100-beat
case. ``tests/cases/checks/load_idle_ram_we.patch`` leaves the reader's
SRAM write register out of the idle term, a mutant that sign-off's draw on
all twelve bench runs leaves standing (release-11): the term is then 1
at the sixth edge after a load's last beat, and 10 of the 12 load cases of
each run fail on it, none on a STATUS read or DRAIN.

Reset pins to ports
-------------------

The fall of ``rst_n`` closes ``tex_ready`` and ``seed_valid``, and the fall
of ``presetn`` closes ``apb_pready``, through the clear arc of the second
synchronizer flop and one gate. Sign-off's timer does not time through clear
arcs, so ``make reset-timing`` times these paths on the routed top with the
arcs enabled (``flow/psu/reset_timing.tcl``), at SS and at FF in a session
each. The session reads the top's final database and SPEF, the tile's timing
views and the functional constraints. It takes back their hold exception on
the reset pins, which would hide the shortest paths. Each path runs from the
fall of the pin through the RESETN pin of the DFFASRHQN flop in both cones
to the fall of the port. Its delay is counted from the pin, so the input's
driving cell is left out, and the longest and shortest paths take the late
and early derates.

Each corner gives a table ``build/psu/reports/reset_timing_CORNER.txt``, one
line a path:

.. code-block:: text

   rst_n tex_ready ss 182.2 148.9

The fields are the pin, the port, the corner and the longest and shortest
delay in ps, or ``none`` where no path was found. The paths themselves are in
``reset_timing_CORNER_paths.txt`` beside it. Their slack is against the
constraints' bound on the pin's wire less the port's output budget, and is
not checked.

``scripts/reset_timing.py`` holds each longest delay to its bound from the
Schorl-PSU specification, section Resets, and ``--bound PORT=PS`` sets
another. It fails on a missing table, a missing path or figure, a figure of
0, a line that it cannot read and a path given twice.

Bad input: ``tests/cases/checks/reset_timing_bad.txt``, a table at SS in
which ``seed_valid`` takes 341 ps, must fail on that path alone (``make
reset-timing-bad``, run by ``check-scripts``). Both targets are in
``tools/reset_timing.mk``.

Scan shift
----------

``scripts/scan_harness.py`` traces every chain of a stitched netlist from its
``scan_in`` bit through buffers, inverters and the SI to QN path of each SDFH
flop to the ``scan_out`` bit of the same index. It fails when a net leads to
no scan input or to more than one, when a chain loops or ends at another
output, and when any scan flop is on no chain. At the tile it also compares
the lengths with the flow's chain report. It then writes a testbench in which
``scan_en`` is 1, both clocks run together at 10 ns and every other input is
0.

The bench shifts random bits into all chains for twice the longest chain plus
16 cycles. Before each rising edge, a chain of length L must show the bit that
was shifted in L edges earlier, inverted once for each flop (SDFH has only
QN) and each inverter on the way.

Bad input: ``tests/cases/checks/scan_bad.v`` is a small netlist in which one
flop has its scan enable tied low.

Spare flops (names starting ``spare_g``) are left out of the count, since
the plan keeps them off the chains. An ECO that puts spare flops to use lists
them in its ``used_spares.txt`` (instance name first on a line, then its use,
``#`` for comments), and ``--used-spares FILE`` makes each listed flop an
ordinary scan flop. It must then be on a chain, and
``scripts/scan_description.py`` also requires its SE pin to follow
``scan_en``. Listed spares that are not flops are ignored, and a listed name
that is not a spare or that the netlist lacks fails the check. Unlisted
spare flops are still left out, and one found on a chain fails the check
with its name. Without the option every spare flop is left out.

Bad inputs for the option: ``tests/cases/checks/scan_spares.v``, a chain
through a used spare flop beside an unused group, without the list (the
spare is on a chain unlisted), with ``scan_spares_off_chain.txt`` (a listed
flop is on no chain) and with ``scan_spares_unknown.txt`` (a listed flop is
not in the netlist). With ``scan_spares_used.txt`` the case must pass
(``make scan-shift-spares-bad``).

Equivalence
-----------

The last netlist of each level is proved equal to its RTL. Registers are not
paired one to one, and the proof holds from any power-up state of the netlist.
The inner stages that synthesis writes guide the search. A run that gives no
answer within 300 s fails, and so does one that finds a difference.

=====================  ==============  =======================================
setting                tile            top
=====================  ==============  =======================================
clocks                 ``clk``         ``clk``, ``pclk``
input held at 0        ``scan_en_in``  ``scan_en``
outputs removed        ``scan_out``    ``scan_out``
control rule           on              off
compared at pins       none            16 tiles, 3 SRAMs
=====================  ==============  =======================================

- The check covers the functional mode only. The scan chains are covered by
  the scan shift check.
- With two clocks the control rule, which looks for pulses on clocks and
  resets, is turned off, so glitches and clock-domain crossings at the top are
  left to sign-off.
- Where the reference holds an x, either value passes. The top's reference
  has one (a constant x in ``psu``), the tile's has none.
- No reset is named. Both reset pins reach the logic only through their
  two-flop synchronizers, behind which every flop has a synchronous reset, and
  the proof needs no assumption about the state the reset leaves.
- When the proof fails on a netlist synthesized from other RTL than the
  current one, the result line says so.

The tile is proved on its own, so at the top each tile is a black box
compared at its pins. The checker is given the tile's slow-corner Liberty view,
in which it is a cell without function, as the SRAM is. The synthesis stages
instantiate the tile too, and they are read with the libraries alone. With the
tile declared only as a box of the reference, every stage was left out
("psu_tile is defined nowhere") and the search had to relate about 8,800
registers unaided, many of them held as complements by the layout's SDFH
flops. That passed in 53 s on one build and gave no answer after 522 s on a
fresh one. With the Liberty view the stages are read, and the top passes in
about 11 s and the tile in about 6 s, each on 4 threads. The check prints the
checker's warning above its result line whenever the stages are left out.

Bad input: a copy of the top's last netlist in which the first XOR2x2 cell is
made an XNOR2x2, written to ``build/checks/psu/netlist_bad.v`` by the bad
input target in ``tools/checks.mk``. The proof must find a difference at an
output, and the check must fail.

Inter-tile nets
---------------

``scripts/intertile_nets.py`` takes every net that joins exactly two tiles.
The east turn, which joins the two rows, and the links to the top, which join
one tile to top cells, are left out. A net that joins two tiles must have no
other pin and must join neighbours in one row. Its length must not exceed the
gap between the two tiles plus 2 um. From a routed DEF the length is that of
the routed wire, and the net must lie on one layer with no via. From a placed
DEF the length is the distance between the two pins, and layers are not
checked, which the result line says.

Bad input: ``tests/cases/checks/intertile_bad.def``, in which one link jogs
onto M5 and runs 12.1 um across a 10 um channel.

Cell mix
--------

``scripts/cell_mix.py`` counts the level's own standard cells. Taps, fillers,
decaps and macros (the SRAMs, and the tiles at the top) are left out. SLVT
cells are those named ``*_ASAP7_75t_SL``. Hold buffers are the instances that
the router's hold repair inserts, which it names ``hold`` and a number, and
every HB delay cell. Synthesis never uses HB cells, but hold repair also
resizes port buffers into them under their old names. The hold share is taken
of the cell area from the LEF sizes, and agrees with the flow's own summary.

Bad input: ``tests/cases/checks/cell_mix_bad.def``, with 36% SLVT cells and
15% of the area in hold buffers.

Array skew
----------

``scripts/array_skew.py`` reads a flat clock report that the top flow writes
to ``build/psu/reports/array_clock.txt``. The script's header gives the
format and the few lines of Tcl that write it. The skew is the spread of the
late rising clock arrivals over every register clock pin of the top and the
16 tiles, at the slow corner.
The spread from the earliest early arrival, which adds the 5% OCV on the
clock network, is printed beside it.

Bad input: ``tests/cases/checks/array_skew_bad.txt``, a hand-written report
with 150 ps between two tiles.

IR drop of both levels
----------------------

The drops of the tile and the top add on the way from a bump to a tile's
cells. ``scripts/ir_sum.py`` takes the ``ir_drop_pct`` figure of the ``ir``
check from ``build/signoff/psu_tile/report.json`` and
``build/signoff/psu/report.json`` and requires their sum to be at most 3%.
Each figure is the worst supply net of its level, so the sum bounds either
rail. The check fails when a report, its ``ir`` check or the figure is
missing.

Bad input: ``tests/cases/checks/ir_top_bad.json``, a hand-written report with
a top drop of 2.71%.

Flat timing
-----------

``make top`` times the top flat in both modes at SS and FF, with the tiles
read as their routed netlist and parasitics (``flow/psu/flat_timing.tcl``).
The port budgets count from the mean clock arrival of the top's own
registers, as in sign-off, where the tiles are timing views: a run-time copy
of the constraints leaves the tiles' registers out of that mean. Each summary
names the reference pin and the worst setup and hold endpoint.
``scripts/flat_compare.py`` puts these figures beside those of the top's
last sign-off run, marks every difference over 5 ps, and fails on negative
flat slack that ``signoff/pending`` does not list under ``flat-timing``, or
on a missing or unreadable report.

Bad input: ``tests/cases/checks/flat_compare/bad``, a flat summary with
-3.2 ps of hold at FF.

Timing views of the top
-----------------------

``scripts/check_views.py`` compares each of the top's timing views with the
top's sign-off timing in the mode that the views are written from and at the
view's corner. For the largest setup and hold constraints on inputs and the
largest and smallest clock-to-output arcs, the slack that the arc and the
port budget give must match sign-off's on the same port path within the
tolerance that the script states. It fails on a port that the view lacks and
on a missing or unreadable file.

Bad input: ``make check-views-top-bad`` writes the slow view under the fast
name, the fault of a session with several corners loaded.

Flat hold on sign-off's parasitics
----------------------------------

``make flat-signoff`` times hold at FF flat in both modes, with the top's
final netlist and its sign-off SPEF and each tile instance with the tile's
sign-off SPEF, and with sign-off's own reference pins for the port budgets
(``flow/psu/flat_signoff.tcl``). ``scripts/flat_signoff.py`` compares every
hold endpoint of the top's sign-off table with its flat slack, and every
register endpoint inside a tile instance with the same endpoint in the
tile's own sign-off table, since a block's hold can read worse in its
parent than alone. It fails on a missing or cut report, a sign-off endpoint
with no flat slack (in any of the 16 instances, for the tile's), a net
without parasitics and any negative flat slack. Endpoints that read more
than 1 ps worse flat than in sign-off are listed, and fail the check only
with ``--fail-worse``. The sessions run in the open timer that sign-off runs (see
``tools/README.rst``).

Bad inputs: ``tests/cases/checks/flat_signoff/cut`` (a report cut mid-line)
and ``tile_short`` (a tile register endpoint that the flat report lacks)
must fail, and ``signoff_better`` and ``tile_better`` (one endpoint 5 ps
better in the top's or the tile's sign-off) must be listed, and fail with
``--fail-worse`` (``make check-flat-signoff-bad``).

Spare cells
-----------

``scripts/check_spares.py`` reads a level's final DEF and holds its spare
cells to the specification's plan (Spare cells and ECO provisions), the
level's ``flow/LEVEL/spares.txt`` and the group's mix in
``flow/common/spare_group.txt``. It fails when:

- a name with the prefix ``spare_`` is outside the scheme
  ``spare_gNN_KIND_N`` or ``spare_gNN_tieR``, the number of groups differs
  from the plan's, or a group misses a cell, has an extra one or a cell of
  the wrong master;
- an input of a spare is floating or on any net but its own row's tie net,
  or a tie net reaches anything but its row's inputs;
- a spare output drives a net with any other pin;
- a spare flop's clock does not reach, through buffers and inverters alone,
  the clock port of its unit (``clk``, or ``pclk`` for the APB register
  file's groups);
- a group's cells are not placed in two adjacent rows within the group's
  width;
- the largest distance from the centre of a register of a named unit to the
  centre of the nearest complete group exceeds the unit's reach.

The scan checks (``check_floorplan.py``'s chain trace and ``scan-shift``)
leave the spare flops out by their prefix, since the plan keeps them off the
chains; this check holds their ties and clock instead.

After an ECO
~~~~~~~~~~~~

``--used FILE`` gives the ECO's list of used spares (instance name first on
a line, then its use). A used spare keeps its place and master, so the
groups, clocks and placement are checked as before. The check then prints a
``USED`` line with each used spare's use, and it fails when:

- a listed name is not a cell of a planned group, is a tie cell, or is
  listed twice;
- an input of a used spare is floating or on a net driven by a tie cell;
- an output of a used spare drives no other pin;
- a spare that is not listed has lost a tie or drives a net, as above.

The rest is reported and fails nothing, because it follows from the cells
that the edit took:

- ``FREE`` lines count the cells left of each kind that the edit used, out of
  the plan's;
- for each unit of the plan, the reach to the nearest group that is still
  complete (no cell used), and to the nearest group that still has a free
  cell of each kind that the edit used. A kind's line is left out where its
  groups are the complete ones. Only groups on the unit's own clock count,
  as before. A figure within the unit's reach is printed as ``MET``, one
  beyond it as ``MISS``, and the result line gives the number of misses.

The used spare flops are not counted as registers of their unit.

Bad inputs, generated by ``make_cases.py`` with two groups on ``clk`` and
``plan_used.txt``: ``used_tied.def`` (an input of a used NAND2 still on its
tie net), ``used_untied.def`` (an unlisted NOR2 with an input on a signal
net), ``used_open.def`` (a used flop that drives nothing) and
``used_unknown.txt`` (a NAND4, which no group holds) must fail on those
items. ``used_good.def`` must pass with a ``MISS`` line for the complete
group, since its only complete group is beyond the unit's reach
(``make check-spares-used-bad``).

After an ECO the spare-cell map is written by the same script, with
``USED_SPARES`` naming the list. It then has a last column ``use``, with the
use from the list or ``free``. A listed name that is not a spare of the
layout stops the script before the map is written, which ``make
spare-map-used-bad`` checks on the top's finished database.

Bad inputs: ``tests/cases/checks/spares/short.def`` (a group without its
NAND3) and ``floating.def`` (one NOR2 input left floating) must fail, and
``good.def`` must pass (``make check-spares-bad``). The three DEFs are
generated by ``make_cases.py`` beside them.

Abstracts against a release
---------------------------

``scripts/compare_lef.py`` compares a level's abstract with that of an
earlier release: the macro's CLASS, ORIGIN and SIZE, its pins in order, and
each pin's direction, use, layers and rectangles. Obstructions may differ.
``make compare-lef LEF_BEFORE=DIR`` runs it on both levels. The bad input
``tests/cases/checks/tile_moved_pin.lef`` moves one pin of ``tile.lef`` up
by 0.2 um and must fail (``make check-compare-lef-bad``).

Flow gate
---------

``scripts/flow_gate.py`` reads a level's stage summary and fails on negative
setup or hold slack at either corner and on markers of the detailed router's
own check, unless ``signoff/pending`` lists the miss. Markers of other kinds,
such as global-route congestion, are reported on lines of their own and not
counted.

Bad inputs: ``tests/cases/checks/flow_gate_bad.txt`` (negative slack and
router DRC) and ``flow_gate_drc_bad.txt`` (router DRC alone).
``flow_gate_good.txt`` carries only congestion markers and must pass.

Tests of the checks
-------------------

``make check-scripts`` runs each check on its bad input, which must fail with
a ``CHECK`` line, and on its good input, which must pass. It also runs
``scan-shift-spares-bad`` and ``check-spares-used-bad``.
``spare-map-used-bad`` needs the built top and is run by hand. The inputs
are in ``tests/cases/checks``. Each is hand-written or generated by a script
beside it, and each bad one says on its first line that it is deliberately
bad.
