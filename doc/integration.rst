============================
Schorl-PSU integration notes
============================

Schorl-PSU is delivered as one hard block, ``psu``, in ASAP7. It holds the
control logic, three ``fakeram_256x128`` pattern SRAMs and 16 instances of
the hardened tile ``psu_tile``. The chip gives it two clocks, two resets,
supplies and scan control, and connects the texel input, the seed output and
the APB port. The function, floorplan and clocking are described in the
Schorl-PSU specification, and what is seen at the ports and registers in the
Schorl-PSU interface document.

These notes describe release 3.1: revision 0x03 built from the RTL, with
``clk`` at 667 ps (1.5 GHz) and resets that close the ports at the fall of
their pin. Release 3.0 brought these, and 3.1 repairs IDLE during
back-to-back loads and lays the top out again with the same outline and
pins; the tile is 3.0's. Sign-off figures below are from the release run
release-10 and flow figures from the layout run reset-paths-1 unless a row
names another run. The release notes give the commit and the verdict of
each run, and the interface document what revisions 0x02 and 0x03 change
for software.

For a chip that took release 3.0, release 3.1 changes only STATUS.IDLE and
the DRAIN interrupt during loads (interface, sections Registers and
Interrupt), the clock latencies and port timing figures below, and the
top's masks other than the pins and the tile.

For a chip that took release 2.1, release 3.0 changes:

- ``clk`` runs at 667 ps. The port budgets keep their values in ps, so the
  chip's side of each ``clk`` port has 42 ps less of its cycle.
- The fall of ``rst_n`` closes ``tex_ready`` and ``seed_valid`` at once, and
  the fall of ``presetn`` closes ``apb_pready``, for a pulse of any length
  (see Resets). The three-cycle minimum of 2.1 is gone.
- Scan chains 8 to 10 hold 2,882 flops each and chain 11 holds 191, and only
  chain 11 inverts (table below).
- The outline (504.576 x 136.080 um), every pin's place and the pin order
  are unchanged, and so is the tile's outline.
- Every mask layer is new. The package's ``psu`` files are built from
  ``rtl/`` again and hold no mask comparison.

Outline and pins
================

The block is 504.576 x 136.080 um, 68,662.7 um2 (``DIEAREA`` of the routed
DEF, and the top's sign-off), the outline of release 1.0. The control region
keeps release 1.0's 134.352 um, and the floorplan stops rather than widen it
(specification, section Control region). The array (359.856 um), the east
margin (10.368 um) and the height are as planned. Signals route on M2 to M7,
and M8 and M9 carry the power mesh.

The abstract ``psu.lef`` has the same outline and pins as the DEF. Every
signal pin is 0.024 um wide and reaches 0.24 um into the block. Places are
pin centres from the lower left corner:

====================  ====================================  =====  =====  ====================  =============
interface             ports                                 side   layer  place (um)            pitch (um)
====================  ====================================  =====  =====  ====================  =============
texel input           ``tex_*``, 530                        west   M4     y 69.084 to 135.036   0.096, 0.144
core clock and reset  ``clk``, ``rst_n``                    west   M4     y 68.268, 67.788
seed output           ``seed_*``, 198                       west   M4     y 1.164 to 66.876     0.288, 0.336
APB                   ``pclk``, ``presetn``, ``apb_*``, 84  north  M5     x 1.308 to 50.220     0.576, 0.624
scan inputs           ``scan_en``, ``scan_in``, 13          north  M5     x 125.724 to 133.068  0.576, 0.624
scan outputs          ``scan_out``, 12                      south  M5     x 125.724 to 133.020  0.624, 0.672
supplies              ``VDD``, ``VSS``                      die    M9     straps, 1.6 um wide   24.8 each net
====================  ====================================  =====  =====  ====================  =============

On the west edge the texel pins run from the top down as ``tex_ready``,
``tex_valid``, ``tex_tag[0:15]`` and ``tex_data[0:511]``, and the seed pins
as ``seed_valid``, ``seed_ready`` and ``seed_data[0:195]``. On the north edge
``pclk`` and ``presetn`` come first from the west, then the APB ports in
alphabetical order with each bus from bit 0, and ``scan_en`` comes before
``scan_in[0:11]``. Neighbouring pins of a group are spaced at one of the two
pitches given. The scan pins stand above and below the gap west of tiles 0
and 15. The M9 straps run the full height of the block, 20 for VDD from
x = 16.4 um and 21 for VSS from x = 4.0 um.

Clocks
======

==========  ==========  ==========  =============================================
clock       func        shift       drives
==========  ==========  ==========  =============================================
``clk``     667 ps      10 ns       core logic, tiles and SRAMs
``pclk``    10 ns       10 ns       APB registers, asynchronous to ``clk``
==========  ==========  ==========  =============================================

Every crossing between the two clocks is inside the block, so the chip needs
no relation between them. The block builds its own trees from the two clock
pins, and the latency from pin to register lies inside it. Sign-off
(release-10) reads these mean arrivals of the rising edge at the top's
own registers in func, in ps. The tiles' registers and the SRAM clock pins
are not in the mean, and the texel capture registers are. Shift gives the
same figures.

==========  ======  ======  ======
clock       SS      TT      FF
==========  ======  ======  ======
``clk``     374.0   274.9   221.3
``pclk``    66.8    49.9    41.4
==========  ======  ======  ======

The top's registers are clocked about 48 ps later at SS than in release 3.0,
closer to the tiles' registers. The sign-off report's ``clock_skew_ns`` is
70.8 ps, a figure for which the report names no corner. The 529 texel
capture registers are clocked 44.1 ps (SS) and 29.5 ps (FF) ahead of the
mean arrival at the top's registers on purpose (specification, section Port
budgets, Texel capture window; flat timing of reset-paths-1), and sign-off's
port skew check leaves them out as listed registers. Across the array, at
every register pin of the top and all 16 tiles, the capture registers
included, the flat clock report of the routed top gives 85.7 ps at SS
(130.2 ps with 5% OCV) against the specification's 120 ps (``array-skew``,
release-10). The spare flops are sinks of these trees.

Reference of the port budgets
-----------------------------

The budgets at the pins count from a reference pin, the register clock pin
nearest the mean arrival of its clock, and not from the clock pin. Sign-off
times each corner in a session of its own, so each corner has its own
reference pin (effective constraints of release-10, func and shift alike):

========  ======  ======================================================
clock     corner  reference pin
========  ======  ======================================================
``clk``   SS      ``u_cluster_engine.texels[1][185]``
``clk``   TT      ``u_cluster_engine.u_datapath.s3_texels[115]``
``clk``   FF      ``u_cluster_engine.label_set[0][0][28]``
``pclk``  SS      ``u_apb_regs.irq_status_q[2]``
``pclk``  TT      ``u_apb_regs.snap_stray_beats_q[6]``
``pclk``  FF      ``u_apb_regs.prdata_q[8]``
========  ======  ======================================================

Counted from the clock edge at the block's clock pin, a budget is therefore
the block's budget plus the arrival above at that corner. The constraints take
the reference from the procedure ``at_mean_arrival`` of the sign-off
installation's SDC helper, which a chip flow must provide or replace with the
same reference. Chip timing that reads the block flat must also keep the top's
registers alone in the mean, as the flow's flat timing does. On earlier
layouts (top-route-1, tile-route-2) a mean over the tiles' registers as well
put the reference later, and the texel and ``seed_ready`` paths then missed
although they pass with the tiles read as macros. The release layout was not
timed that way.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each pin goes only to the asynchronous clear of its two-flop
synchronizer (two DFFASRHQNx1 flops in each domain, off the scan chains).
The fall closes the ports of the domain at once, through that clear and one
gate, and the release needs the domain's clock running: the synchronizer
lets go at the second edge that samples the pin high. A pulse may last any
number of cycles, or less than one, but at least 100 ps. The two resets may
be asserted and released in any order, and each domain then behaves as if
reset alone. The closing time of each port and the edge at which it first
accepts a transfer afterwards are given in the interface document, sections
Ports and Resets.

In the constraints the reset pins are bounded to 667 ps of wire, with no
clock latency and no hold check. Sign-off's recovery check at the clear
pins passes with at least +665.2 ps at every corner (release-10). Its timer
does not follow a path through a clear arc, so ``make reset-timing`` times
each pin to its port on the routed top of the release layout, with the
flow's parasitics (release-10), in ps. The layout stages time the same
paths, 10 ps inside the bounds.

===============================  =====  =====  =====
path                             SS     FF     bound
===============================  =====  =====  =====
``rst_n`` to ``tex_ready``       175.2  101.1  186
``rst_n`` to ``seed_valid``      206.7  111.8  326
``presetn`` to ``apb_pready``    264.3  129.9  5,979
===============================  =====  =====  =====

Constraints and budgets
=======================

============  ===============================  ===================================
mode          top                              tile
============  ===============================  ===================================
functional    ``constraints/psu.func.sdc``     ``constraints/psu_tile.func.sdc``
scan shift    ``constraints/psu.shift.sdc``    ``constraints/psu_tile.shift.sdc``
============  ===============================  ===================================

These are the sign-off constraints. The flow's own (``psu.flow.sdc`` and
``psu_tile.flow.sdc``) leave ``scan_en`` free for repair and serve layout
alone. Setup uncertainty is 21 ps and hold uncertainty 8 ps in both modes,
with 5% OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF,
and sign-off also times TT.

The constraints assume that every input is driven by a BUFx4 (RVT) and that
every output loads 10 fF. The chip must drive and load the pins within
those, or time the block again with its own. The budgets outside the block,
in ps unless marked, every minimum being 0:

=============================================  =====  ===========  ===========
ports                                          mode   input max    output max
=============================================  =====  ===========  ===========
``tex_data``, ``tex_tag``, ``tex_valid``       func   460
``tex_ready``                                  func                460
``seed_*``                                     func   320          320
``apb_*``                                      func   4 ns         4 ns
``scan_in[7:0]``                               func   100
``scan_in[10:8]``, ``scan_out[10:0]``          func   320          320
``scan_in[11]``, ``scan_out[11]``              func   4 ns         4 ns
every port                                     shift  4 ns         4 ns
=============================================  =====  ===========  ===========

``scan_in[7:0]`` get 100 ps because they run straight into tile 0, whose own
input path takes the rest of the cycle (specification, section Port
budgets). In the top's sign-off of release-10 the worst slack in func is
+5.0 ps for setup at SS, on the texel input ``tex_tag[12]``, and +5.0 ps for
hold at FF, on the scan input of ``u_input_buffer.hold_q[0][205]``. The
worst texel hold is +5.5 ps at FF and +8.0 ps at TT, on ``tex_data[67]``.
Away from the texel inputs the worst setup at SS is +16.9 ps, on
``u_cluster_engine.u_datapath.s2_pair_distance[341]``. Shift has +153.6 ps
of setup at SS.

SRAM
====

The platform's Liberty for ``fakeram_256x128`` is typical only (218 ps clock
to output, 50 ps setup and hold), and the constraints derate it by 10% at
every corner instead of 5%. Every figure that rests on it is an estimate:
the slack of the SRAM paths, the SRAM clock lead, and the power and drop
(see Power). ``make sram-margin`` gives the worst SRAM paths of the top's
sign-off (release-10) in func, in ps. Shift has the same hold slack and more
setup slack.

======  ==============  =====  =====  ==================================================
corner  paths           setup  hold   worst pins (setup, hold)
======  ==============  =====  =====  ==================================================
SS      SRAM inputs     58.0   64.3   ``wd_in[76]`` of RAM 2, ``wd_in[76]`` of RAM 0
SS      SRAM read data  113.1  81.1   ``rd_out[43]`` of RAM 1, ``rd_out[120]`` of RAM 2
FF      SRAM inputs     286.2  10.9   ``wd_in[76]`` of RAM 2, ``wd_in[76]`` of RAM 0
FF      SRAM read data  264.3  117.7  ``rd_out[43]`` of RAM 1, ``rd_out[120]`` of RAM 2
======  ==============  =====  =====  ==================================================

RAM i is ``g_ram[i].u_ram.u_macro``. The inputs are the SRAM pins, and read
data runs from the SRAM outputs to the read registers
``g_ram[i].u_ram.rd_data_q``. The SRAM clock is tapped
early to meet the 50 ps hold of the inputs without hold buffers
(specification, section Clock tree), so hold at FF is the tightest SRAM
figure. In this layout the tap leaves the SRAM clock pins 53.6 to 71.9 ps
ahead of the registers at SS (reset-paths-1) instead of the 80 ps aimed at,
and the SRAM inputs keep only +10.9 ps of hold at FF. The margin rests on
the typical view, derated by 10%, so the chip should check it with the
SRAM's own views first.

The platform has no layout for the SRAM, so its three cells are empty in the
top's GDS. Sign-off's DRC and LVS take them as their LEF pins, and nothing
inside them is checked. The chip must merge its own SRAM layout, which must
fit the macro's abstract (16.72 x 84 um, pins on the west edge on M4, M1 to
M4 blocked), and should time the block again with the SRAM's real views. The
project's simulations use their own model of the macro
(``tb/models/fakeram_256x128.sv``), because the kit's model ORs each write
into the old word.

Power
=====

VDD and VSS are fed by bumps on the top's M9 straps. The bumps are 16 um
pads in rows 19.6 um apart, VDD and VSS in turn, 49.6 um apart along a row
over every second strap of their net:

=====  =====  ==================================  ===============================
net    bumps  rows (y, um)                        columns (x, um)
=====  =====  ==================================  ===============================
VDD    30     28.84, 68.04, 107.24                16.4 to 462.8, every 49.6
VSS    40     9.24, 48.44, 87.64, 126.84          28.8 to 475.2, every 49.6
=====  =====  ==================================  ===============================

The drop analysis feeds each bump at five points 4 um apart along its strap
under the pad, with ideal supplies at those points. Those points are the
``[power]`` sources of the top's sign-off configuration, which the power
grid stage also writes to ``build/psu/reports/supply_bumps.txt``. The chip's
bumps must sit at these places, or the drop must be taken again.

The static drop limit of 3% per rail is shared as 0.5% in the tile and 2.5%
at the top, both taken from the bumps inward, and the two add on the way to
a tile's cells. Power is at TT, with the activity of the testbench's
sustained workload (256 blocks at full rate). The top counts each tile
instance with the power of the tile's own run. Each SRAM counts with what
its Liberty gives at that activity (4.18 mW) plus the 4 mW of the sign-off
limits, about 8.2 mW, so the top's drop errs on the high side of the
specification's 4 mW for each SRAM.

==================================  ==============  ==============
figure                              value           run
==================================  ==============  ==============
power of the block at TT, workload  142.8 mW        release-10
16 tiles, 5.188 mW each             83.0 mW         release-10
3 SRAMs                             24.6 mW         release-10
workload                            10,632.6 ns     release-10
energy over the workload            1,517.9 nJ      release-10
static drop, top, worst net         1.37% (9.6 mV)  release-10
static drop, tile, worst net        0.39% (2.7 mV)  release-10
static drop, both levels            1.75% of 3%     ``ir-sum``
==================================  ==============  ==============

The top's worst drop is on VDD, at a clock leaf buffer in the control
region (VSS reads 1.25%).

The activity comes from a simulation without cell delays, so glitch power is
left out. Every power and drop figure is an estimate, because of the SRAM.

Scan
====

The block has 12 chains of SDFH flops, 34,037 flops in all (34,038 in
2.0 and 34,041 in 2.1), chain n from
``scan_in[n]`` to ``scan_out[n]``, each within one clock domain. These are
traced through the routed netlists of both levels by
``scripts/scan_description.py``, whose description ``make handoff`` puts in
the package as ``scan.rst``:

=======  ========  ===================================  ========================
chains   clock     flops                                inverts
=======  ========  ===================================  ========================
0        ``clk``   3,136, 196 in each of tiles 0 to 15  no
1 to 7   ``clk``   3,152 each, 197 in each tile         no
8 to 10  ``clk``   2,882 each in the top                no (9 and 10 in 2.1)
11       ``pclk``  191 in the top (193 in 2.1, 190 in   yes (no in 2.0)
                   2.0)
=======  ========  ===================================  ========================

A chain of L flops shows at its output the bit shifted in L rising edges
earlier, inverted on chain 11, because the SDFH flops have only an
inverted output. The four reset synchronizer flops and the spare flops are
on no chain.

To shift, ``scan_en`` is held at 1 and both clocks run at 10 ns. No other
input needs a constant, and the resets need not be held, since no scan flop
has an asynchronous reset (the four flops that have one are off the
chains). ``scan_en`` reaches the SE pin of every scan flop
and the test enable of all 208 clock gates, so every gated register is
clocked while it is 1. It reaches tiles 1 to 15 through the feedthroughs of
the tiles before them in series. Each feedthrough is bounded to 450 ps and
takes 226.4 ps at SS (release-9). Timed flat on the 3.0 layout, ``scan_en``
reaches the last clock gate of tile 15 with 1,831.0 ps to spare in the 10 ns
period at SS (speed-grade-1). ``scan_en`` must be held at 0 in functional
mode. The constraints cover
functional mode and shift, and no separate capture mode.

Hand-off package
================

``make signoff`` builds the tile and the top from the committed files, runs
the whole sign-off of both, and then the project's own checks on the same layouts (inter-tile
nets, cell mix, array skew, scan shift, reset values, equivalence, the summed
drop, flat timing, flat hold on sign-off's parasitics, the top's views, the
spare cells, the stray-beat and bound checks, the reset check and the reset
timing).
Every step runs even after a failure, and the last lines give each level's
verdict and the count of passing checks.

``make handoff`` then writes release 3.1's package to ``build/handoff``,
with a copy of its manifest in ``runs/handoff_manifest.tsv``. It takes the
tile and the top. It stops
unless both sign-off reports say PASS (``HANDOFF_FLAGS=--allow-open``
writes it anyway and marks each level in the manifest as not signed off).
For each level it holds:

============  ================================================  ==========================================
part          file in the package                               source
============  ================================================  ==========================================
GDS           ``LEVEL/LEVEL.gds``                               ``build/LEVEL/final.gds``, no dates
netlist       ``LEVEL/LEVEL.v``                                 ``build/LEVEL/final.v``
abstract      ``LEVEL/LEVEL.lef``                               ``build/LEVEL/views``
timing views  ``LEVEL/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``  ``build/LEVEL/views``
parasitics    ``LEVEL/LEVEL.spef``, for SS, TT and FF           sign-off's own extraction, ``*DATE ""``
constraints   ``LEVEL/LEVEL.func.sdc``, ``.shift.sdc``          ``constraints/``
spare cells   ``LEVEL/LEVEL_spares.tsv``                        ``build/LEVEL/reports/spare_map.tsv``
============  ================================================  ==========================================

Here LEVEL is ``psu_tile`` or ``psu``. The manifest names the release and
revision, and each file's sign-off run.

Sign-off extracts one set of parasitics and writes the same file under each
corner's name, so the package holds one SPEF a level for all three corners.
The hand-off checks that the three files are identical, and the manifest
says which corners the file serves.

The spare-cell map lists each spare cell of the level (its group, instance
name, master, lower-left corner in um, orientation, and the net on each
input: the row's tie net, or the clock net of a spare flop). It is written
from the finished database, and the package checks that no input is open.
The specification (Spare cells and ECO provisions) gives the plan.

It also writes ``constraints.rst`` (the clock arrivals, reference pins, port
budgets, resets, crossings and timing exceptions, as sign-off applied them),
``scan.rst`` (the chains above) and ``intertile_nets.txt``, and a
``MANIFEST.tsv`` with the commit, the state of the working tree, both
verdicts, and the size and SHA-256 of every file. Before it copies anything
it checks each part's format, that every file that a sign-off run read is
the same file, and that both layouts are the ones signed off. It runs the
top's views check and the inter-tile net check, and stops on any failure.

- The top's GDS contains the tile's GDS. Its three SRAM cells are empty (see
  SRAM).
- The netlists leave out taps, decaps and fillers. The top's netlist keeps
  the 16 tiles and 3 SRAMs as instances.
- The timing views of both levels are written from the shift constraints,
  one corner a session, so that they carry the ``scan_en`` feedthrough and
  the checks at ``scan_en_in``. Every other arc is as in func.
- The top's views are written after its sign-off run, on that run's
  parasitics (``make views-top``, which ``make signoff`` reaches through the
  views check). ``make check-views-top`` holds each port arc to sign-off's
  slack on the same path, within 12 ps below sign-off on inputs, 5 ps below
  on outputs and 5 ps above on any arc. On the release layout it passes at
  SS, TT and FF (release-10). Every output arc agrees within 2.6 ps, and the
  arc farthest off is the hold of ``seed_ready`` at SS, 5.9 ps off
  sign-off.
- The clock-to-output arcs of both levels' views hold nominal delays, as a
  cell's arcs do, and the chip's timer derates them with its cell derate.
  The input setup and hold arcs already carry the block's 5% OCV. The
  sign-off figures govern.

What the chip must supply
=========================

- ``clk`` at 667 ps and ``pclk`` at 10 ns in func, both at 10 ns in shift,
  with no relation between them. The chip's clock plan must add the block's
  latency above (``clk`` 374.0 ps and ``pclk`` 66.8 ps at SS) to the port
  budgets at each corner.
- ``rst_n`` and ``presetn``, active low, each low for at least 100 ps, and
  released with its clock running. They need no timing relation to the
  clocks.
- Inputs driven and outputs loaded as the constraints assume (BUFx4, 10 fF),
  within the budgets above.
- The 30 VDD and 40 VSS bumps at the places above.
- ``scan_en`` at 0 in func and 1 in shift, the 12 ``scan_in`` and
  ``scan_out`` bits to the chip's scan controller, and both clocks at 10 ns
  while shifting.
- The SRAM's layout in place of the three empty cells, and its own timing
  views.

Open items
==========

``signoff/pending`` is empty: in release-11 both levels end SIGNOFF PASS,
with coverage and mutants measured on all twelve bench runs.

On the release layout the spare check (the engine's reach is 30.5 um
against the 40 um of the specification, section Reach) and the top's views
check pass in release-11, as do all 27 of that run's own checks, the
gate-level reset check and the reset timing among them (see Resets). The
texel inputs keep +5.0 ps of setup at SS and +5.5 ps of hold at FF, and the
SRAM inputs +10.9 ps of hold at FF, on the typical view (see SRAM). The release notes list the known weaknesses that
the integrator should weigh, chief among them the SRAM's typical-only view
and missing layout.
