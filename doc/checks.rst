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
scan shift of the ECO top     ``scan-shift-eco``           ECO netlist, tile netlist, list  as ``scan-shift-top``, with the
                                                           of used spares                   used spare flops on the chains
spare cells of the ECO top    ``check-spares-eco``         ECO DEF, LEFs, spare plan, list  used spares connected, the rest
                                                           of used spares                   as ``check-spares``
masks of the ECO top          ``compare-masks``            both tops' GDS, the kit's        only metal and via shapes of
                                                           KLayout layer properties         the top cell differ
stray beats injected          ``bench-stray``,             RTL, bench with the stray        run ``stray`` passes, and fails
                              ``bench-stray-bad``          source, two bad copies           on each bad copy with a STRAY
                                                                                            check
stray beats on the netlists   ``bench-stray-gates``,       the six netlists that sign-off   run ``stray`` passes on each from
                              ``bench-stray-gates-bad``    simulates, Liberty functions,    four starts, and fails on the bad
                                                           a bad copy of the top's          copy with a STRAY check
                                                           routed netlist
bounds of revision 0x03       ``eco-bench-bounds-bad``     patched RTL with a late          run ``cmd_done`` fails on each
                                                           snapshot or a late CMD_DONE      copy with the check of its bound
============================  ===========================  ===============================  ================================

``make checks`` runs them all, with the equivalence of both levels. The
checks of an ECO level are in ``eco.mk``, and in ``tools/eco_checks.mk``
where they run the simulator or the router.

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
0. On the revision 0x03 RTL and netlist a read in place of that first write
returns IRQ_STATUS[4] unknown (the handshake's X reaches the bit at edge 4,
as the interface allows a 1 there) and ``apb_irq`` 0, and on 2.0 it returns
0. The CHECK line gives ID, IRQ_STATUS[4:0] after the clear and ``apb_irq``.

It runs on the RTL, on the top RTL with the tile netlist, on the top
netlist with the tile netlist, and on the ECO top's netlist
(``xcheck-eco``). Netlists use the kit's cell models without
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
input: the patched RTL with ``cmd_done_late_set.patch`` applied, whose
CMD_DONE path is two cycles later, reads IRQ_STATUS as ``000000X0`` after
the first transfer's clear and must fail on IRQ_STATUS[4] (``make
xcheck-powerup-bad``, run by ``check-scripts``).

Bench checks on bad copies
--------------------------

These build the bench with Verilator as sign-off does (``bench.mk``) on a
copy of the RTL with a patch from ``tests/cases/checks`` applied, and pass
only when the named run fails with a ``BENCH FAIL`` line of the check that
the copy is meant to break. Any other outcome, a patch that does not apply
or a build that fails, fails the target. The patches are
``stray_uncounted``, ``stray_irq_never``, ``cmd_done_snapshot_late`` and
``cmd_done_late_set``.

==============================  ==========================================  ===========================================
bad copy                        change                                      the failure required
==============================  ==========================================  ===========================================
stray uncounted                 the collector never counts a stray beat     ``stray``: first failure names STRAY_BEATS
STRAY never set                 IRQ_STATUS[2] never sets                    ``stray``: first failure names STRAY
snapshot late                   the status snapshot reaches the APB side    ``cmd_done``: a STATUS read five cycles
                                one round later                             after CMD_DONE without the command's effect
CMD_DONE late                   CMD_BUSY reaches CMD_DONE two cycles later  ``cmd_done``: CMD_DONE after the clear by the
                                                                            first transfer after an APB reset
==============================  ==========================================  ===========================================

``make bench-stray`` runs ``stray`` with the source on the clean RTL, which
must pass with 32,814 beats counted. Sign-off's own bench runs ``stray``
without the source (testbench notes, section Stray beats).

``make bench-stray-gates`` runs ``stray`` with the source on the synthesized
and routed netlists of the tile, the 2.0 top and the ECO top, as sign-off's
gate simulation places them (a netlist within the other level's RTL), from
sign-off's four starts. The cells are functional models that Yosys writes
from the kit's RVT Liberty; the kit's own Verilog models ran 40 times slower
in Verilator and, from the all-ones start, stalled the tile's netlist, so
they are not used. The bench's model of ICGx1 stands for the clock gate,
which Liberty gives no function. ``make bench-stray-gates-bad`` runs it on
the 2.0 top's routed netlist with the D pin of the collector's ``stray_q``
register tied to 0, and passes only when the first failure names STRAY or
STRAY_BEATS.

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
that is not a spare or that the netlist lacks fails the check. Unlisted spare flops are still left
out, and one found on a chain fails the check with its name. Without the
option the results are those of release 2.0.

``make scan-shift-eco`` runs the bench on the ECO top with
``flow/psu_cmd_done/used_spares.txt`` and writes the scan description of the
ECO top to ``build/checks/psu_cmd_done/scan_chains.rst``. The release 2.1
edit splices three spare flops into chain 11 (``pclk``) between
``u_apb_regs.u_sync.sync_q[1]`` and ``u_apb_regs.snap_stray_beats_q[1]``,
so that chain grows from 190 to 193 flops and now inverts. The target reads
``build/psu_cmd_done/final.v``, and ``ECO_STAGE=edit`` reads the netlist
that the edit writes before routing.

Bad inputs:

- ``tests/cases/checks/scan_spares.v``, a chain through a used spare flop
  beside an unused group, without the list (the spare is on a chain
  unlisted), with ``scan_spares_off_chain.txt`` (a listed flop is on no
  chain) and with ``scan_spares_unknown.txt`` (a listed flop is not in the
  netlist). With ``scan_spares_used.txt`` the case must pass
  (``make scan-shift-spares-bad``).
- The ECO netlist without the list, and with the list plus
  ``spare_g02_sdfhx1_0``, which the edit left off the chains
  (``make scan-shift-eco-bad``).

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
late rising clock arrivals over the register pins given, at the slow corner.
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

``make check-spares-eco`` runs it on the ECO top. On the edited DEF of
release 2.1 (16 spares used in groups 0 to 2, all on ``pclk``) it passes,
and the APB register file's reach to a complete group is 31.43 um (groups 3
and 4) against 40 um, with no miss.

Bad inputs, generated by ``make_cases.py`` with two groups on ``clk`` and
``plan_used.txt``: ``used_tied.def`` (an input of a used NAND2 still on its
tie net), ``used_untied.def`` (an unlisted NOR2 with an input on a signal
net), ``used_open.def`` (a used flop that drives nothing) and
``used_unknown.txt`` (a NAND4, which no group holds) must fail on those
items. ``used_good.def`` must pass with a ``MISS`` line for the complete
group, since its only complete group is beyond the unit's reach
(``make check-spares-eco-bad``).

The spare-cell map of the ECO top (``make spare-map-eco``) is written by the
same script as the released top's, with ``USED_SPARES`` naming the list. It
then has a last column ``use``, with the use from the list or ``free``.
Without ``USED_SPARES`` the maps are byte for byte those of release 2.0. A
listed name that is not a spare of the layout stops the script before the
map is written, which ``make spare-map-eco-bad`` checks on the released
top.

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

Masks of an ECO
---------------

A metal-only ECO must leave every base layer as it was.
``scripts/compare_gds_layers.py`` reads the released top's GDS and the ECO
top's with KLayout's Python module (``PYTHON_EXE``) and fails when:

- an instance that the top places with a name (a standard cell, SRAM or
  tile) is new, gone, or placed with another cell or transformation, or an
  unnamed instance that is not a via differs;
- a cell below the top differs in its shapes on any layer or in its
  instances, or is in one file only;
- a shape of the top cell itself differs on a layer that is neither metal
  nor via.

Layer names come from the kit's KLayout layer properties. A layer whose name
is ``Mn`` or ``Vn`` (any purpose, such as pin or label) is a metal or via
layer. Every other layer, and any layer that the file does not name, is a
base layer. The router's vias are cells placed without a name and holding
metal and via shapes alone, so each via instance counts as shapes of the top
on its layers. The script prints a table of the top's shapes for each layer
and datatype (before, after, added, removed), and names the first
differences when it fails. It takes about a minute on the full top.

``make compare-masks`` compares ``build/psu/final.gds`` with
``build/psu_cmd_done/final.gds``. Until the ECO top has its GDS, it was run
on copies of the released top that ``make_cases.py --from`` had edited: an
M2 box added and one power-grid via array removed passed (1 shape added,
10,571 removed on M1, M2 and V1), and an Active box added to the top cell
failed.

Bad inputs: ``tests/cases/checks/masks/make_cases.py`` writes a small top to
``build/checks/cases/masks`` and three edits of it that must fail (an
instance moved by one site, an Active box in the top cell, a Gate box in a
child cell) and one that must pass (an M2 box added and a via removed).
No GDS is kept in the repository (``make compare-masks-bad``).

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
``scan-shift-spares-bad``, ``check-spares-eco-bad`` and
``compare-masks-bad``. ``scan-shift-eco-bad`` and ``spare-map-eco-bad``
need the built tops and are run by hand. The inputs are in
``tests/cases/checks``. Each is hand-written or generated by a script beside
it, and each bad one says on its first line that it is deliberately bad.
