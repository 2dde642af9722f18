============================
Schorl-PSU integration notes
============================

Schorl-PSU is delivered as one hard block, ``psu``, of 503.712 x 136.080 um
in ASAP7. It holds the control logic, three ``fakeram_256x128`` pattern SRAMs
and 16 instances of the hardened tile ``psu_tile``. Its signals route on M2 to
M7, and M8 and M9 carry its power mesh. The chip gives it two clocks, two
resets, supplies and scan control, and connects the texel input, the seed
output and the APB port. The function, floorplan and clocking are described
in the Schorl-PSU specification, and what is seen at the ports and registers
in the Schorl-PSU interface document.

Ports and clocks
================

The ports, their widths and their clocks are listed in the interface
document, section Ports, and their places on the outline in the
specification, section Die and pins. Pins on the west edge are on M4, and
those on the north and south edges on M5.

==========  ==========  ==========  =============================================
clock       func        shift       drives
==========  ==========  ==========  =============================================
``clk``     709 ps      10 ns       core logic, tiles and SRAMs
``pclk``    10 ns       10 ns       APB registers, asynchronous to ``clk``
==========  ==========  ==========  =============================================

Every crossing between the two clocks is inside the block, so the chip needs
no relation between them. The block builds its own trees from the two clock
pins. Sign-off reads a ``clk`` latency of 364.7 ps at SS (top-route-1). The
budgets at the pins count from the mean clock arrival at the block's own
registers, not from the clock pin, so chip-level timing must include that
latency.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each goes straight into a two-flop synchronizer in its own domain, so
each needs its clock running to take effect and to be released. They may be
asserted and released in any order, and each domain then behaves as if reset
alone. The shortest reset and the exact clock edge at which each port first
accepts a transfer afterwards are given in the interface document, sections
Ports and Resets. In the constraints the reset pins are bounded to 709 ps of
wire, with no clock latency and no hold check.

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
with 5% OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.
The constraints take their reference arrival from the procedure
``at_mean_arrival`` of the sign-off installation's SDC helper, which a chip
flow must provide or replace with the same reference.

Every input is driven by BUFx4 (RVT) and every output loads 10 fF. The
budgets at the pins, in ps unless marked:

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

Every minimum is 0. ``scan_in[7:0]`` get 100 ps because they run straight
into tile 0, whose own input path takes the rest of the cycle (see the
specification, section Port budgets).

The reference is the mean over the top's registers alone. Read flat, with the
tiles' registers in the mean, the reference moves 27 ps later at SS, and the
texel and ``seed_ready`` paths then miss by up to 32.8 ps, although sign-off,
which reads the tiles as macros, passes them (top-route-1). Chip-level timing
that reads the block flat must keep the top's registers as the reference.

Hand-off views
==============

``make tile`` and ``make top`` write the views into the build folder.

==================  ======  =============  ==============================================
view                level   target         file
==================  ======  =============  ==============================================
GDS                 top     ``make top``   ``build/psu/final.gds``
GDS                 tile    ``make tile``  ``build/psu_tile/final.gds``
abstract (LEF)      tile    ``make tile``  ``build/psu_tile/views/psu_tile.lef``
timing (Liberty)    tile    ``make tile``  ``build/psu_tile/views/psu_tile_ss.lib``,
                                           ``_ff.lib``, ``_tt.lib``
netlist             top     ``make top``   ``build/psu/final.v``
netlist             tile    ``make tile``  ``build/psu_tile/final.v``
SPEF                both    sign-off run   ``build/signoff/psu/parasitics/SS.spef``,
                                           ``FF.spef``, ``TT.spef``, and the same
                                           under ``psu_tile``
constraints         both    committed      ``constraints/`` (see above)
==================  ======  =============  ==============================================

- The top's GDS contains the tile's GDS. Its three SRAM cells are empty,
  because the platform has no layout for ``fakeram_256x128``, so the chip
  must merge its own SRAM layout.
- The netlists leave out taps, decaps and fillers.
- The SPEF files are the sign-off extraction, one per corner, on which the
  signed figures rest. The sign-off command writes them and empties its
  folder at each run. The flow's own extraction is ``final.spef`` beside each
  netlist.
- The tile's timing views are written from its shift constraints, so they
  carry the ``scan_en`` feedthrough (see Scan).
- The top has no abstract or timing view of its own.

Power
=====

VDD and VSS are fed by bumps on the top's M9 straps, at the points that the
top's sign-off configuration lists (``signoff/psu.toml``, ``[power]``). The
power grid stage writes the same list to ``build/psu/reports/supply_bumps.txt``.
The bumps are 16 um pads in rows 19.6 um apart, VDD and VSS in turn, and
49.6 um apart along a row, 30 for VDD and 40 for VSS. Each is fed along the
M9 strap under its pad. The M8 and M9 mesh covers the whole die, and the M8
straps cross the tiles at fixed heights (specification, section Power).

The static drop limit of 3% per rail is shared as 0.5% in the tile and 2.5%
at the top, and both are taken from the bumps inward. Each SRAM is counted
at 4 mW.

=======================  ==========  =============================
figure                   value       run
=======================  ==========  =============================
tile static drop         0.29%       tile-route-2, sign-off
top static drop          1.18%       top-route-1
power at TT              131.9 mW    top-route-1, sign-off
=======================  ==========  =============================

Scan
====

The block has 12 chains of SDFH flops, chain n from ``scan_in[n]`` to
``scan_out[n]``, each within one clock domain. The lengths are those of the
flow's ``reports/scan_chains.txt`` of each level:

=========  ========  ===================================
chains     clock     flops
=========  ========  ===================================
0          ``clk``   3,136 (196 in each of the 16 tiles)
1 to 7     ``clk``   3,152 each (197 in each tile)
8, 9, 10   ``clk``   2,876, 2,877 and 2,877
11         ``pclk``  188
=========  ========  ===================================

``scan_en`` must be held at 0 in functional mode. In shift both clocks run at
10 ns and ``scan_en`` is 1. It reaches tile 15 through the feedthroughs of all
16 tiles in series, which is timed in the shift constraints within the 10 ns
period. The SDFH flops have only an inverted output, so a chain inverts its
data once for each flop and each inverter on it, as the stitched netlist
shows. The constraints cover functional mode and shift, and no separate
capture mode.

SRAM views
==========

The platform's Liberty for ``fakeram_256x128`` is typical only (218 ps clock
to output, 50 ps setup and hold), and timing derates it by 10% at every
corner. Every figure that rests on it is an estimate: the slack of the SRAM
paths, the SRAM clock lead, and the power and drop that count 4 mW per SRAM.
The project's simulations use its own model of the macro
(``tb/models/fakeram_256x128.sv``), because the kit's model ORs each write
into the old word. The chip's SRAM must fit the macro's abstract (16.72 x
84 um, pins on the west edge on M4, M1 to M4 blocked), and the block should
be timed again with its real views.

Open items
==========

The block is not signed off. Every known miss stands in ``signoff/pending``,
and the README's status section gives the state of each level. The runs
record these items as open:

- The top's sign-off run (top-route-1) failed setup in func on
  ``scan_in[0]`` and ``scan_in[1]``. Their budget has since become 100 ps, and
  the top has not been signed off with it.
- DRC and LVS of the top have not been run.
- The top has not been rebuilt or signed off with the tile of tile-route-2,
  whose views carry the ``scan_en`` feedthrough. Timed flat with that tile,
  the top passes shift at SS, and its clock trees still have to be balanced
  to the tile's 10 ps of added latency.
