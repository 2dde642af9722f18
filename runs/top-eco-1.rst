top-eco-1: ECO stage and the closing sign-off runs
==================================================

The top's last whole sign-off run (top-signoff-2) missed hold at FF by
0.45 ps on ``tex_tag[11]`` into ``u_input_buffer.capture_q[523]``, and
correlation-1 traced the flow's optimism on that path to its port reference
pin and extraction. This run added the ECO stage between routing and finish
at both levels, rebuilt both with ``make tile`` and ``make top`` (8 threads),
and ran the whole sign-off of the tile (tile-signoff-2) and then of the top
(top-signoff-3) from a clean clone at commit fceca25.

ECO stage
---------

``make eco-tile`` and ``make eco-top`` read the routed database, extract it
with the flow's rules, read the constraints after the parasitics, and repair
with the router's repair of a routed database by cell sizes, threshold swaps
and hold cells alone, with the margins of correlation-1 (``flow/psu/eco.tcl``,
``flow/psu_tile/eco.tcl``). Each writes ``eco.odb``, its log, and
``reports/eco_before_summary.txt``, ``eco_summary.txt``, ``eco_classes.txt``
and ``eco_changes.txt``. The finish stage starts from ``eco.odb``.

On the tile the stage had nothing to fix: the flow read 22.8 ps of setup at
SS and 9.4 ps of hold at FF, above every margin, and no cell changed. On the
top it changed one cell::

    resized hold20539 BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R

``hold20539`` is the hold buffer ahead of ``capture_q[523]``. One round of
incremental routing followed, with no router DRC marker and no wiring fault.
Overflow is a measure of global routing: the incremental routes reported
none, and the router refuses a global-route check of a routed database, so
the stage's end is judged by the detailed router's check and the wiring
check.
The equivalence check reads the final netlist, which holds the change.

=====================================  =============  =============
top, flow's extraction                 before ECO     after ECO
=====================================  =============  =============
setup WNS at SS                        9.2 ps         9.2 ps
hold WNS at SS                         13.4 ps        13.4 ps
hold WNS at FF                         1.4 ps         3.7 ps
``capture_q[523]`` hold at FF          1.4 ps         4.2 ps
cells, SLVT                            55,917, 17.4%  55,917, 17.4%
hold cells, share of cell area         3.0%           3.0%
router DRC markers                     0              0
=====================================  =============  =============

The flow's own reading before the ECO is 1.4 ps here and 0.8 ps in
top-route-2, because the stage reads the constraints after the parasitics
and so picks a reference pin on the extracted tree.

Sign-off before and after
-------------------------

======================================  ==================  ==================
top, sign-off                           top-signoff-2       top-signoff-3
======================================  ==================  ==================
setup at SS, func                       +13.0 ps            +13.0 ps
hold at FF, func and shift              -0.45 ps            +2.2 ps
hold at TT                              +4.7 ps             +5.8 ps
hold at SS                              +11.7 ps            +11.7 ps
``capture_q[523]`` hold at FF           -0.45 ps            +3.3 ps
worst hold endpoint at FF               ``capture_q[523]``  ``capture_q[525]``
verdict                                 FAIL (slack)        FAIL (stale rows)
======================================  ==================  ==================

top-signoff-3 passed every check, and the slack check then failed only on
the two rows in ``signoff/pending`` under which nothing failed any more::

    fail pending/hold/func/FF: nothing fails under the pending row psu:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row psu:slack:hold/shift/FF: remove the row
    SIGNOFF FAIL psu (not signed off): 28 passed; failed: slack; ...

The rows were removed. tile-signoff-2 ended::

    SIGNOFF PASS psu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the new outline goal (die area 1,959.6 um2 against 2,050). The top's
die area of 68,662.7 um2 is inside its goal of 69,500. The texel endpoints
read 1 to 2 ps less in sign-off than in the flow after the ECO (4.1 against
2.2 ps on ``capture_q[525]``, 4.2 against 3.3 ps on ``capture_q[523]``),
within the 2.5 ps common margin.

SRAM paths
----------

The SRAM has a typical view alone, derated by 10%, so these figures are
estimates. ``make sram-margin`` takes them from top-signoff-3 apart from the
rest (ps):

======  ======  ============  =====  =====
mode    corner  paths         setup  hold
======  ======  ============  =====  =====
func    SS      SRAM inputs   36.0   65.1
func    SS      read data     184.5  89.0
func    SS      other paths   13.0   11.7
func    FF      SRAM inputs   312.0  11.8
func    FF      read data     326.2  124.4
func    FF      other paths   105.8  2.2
======  ======  ============  =====  =====

The closing setup rests on the SRAM estimate only where the write data into
``g_ram[2]`` leave 36 ps at SS, and the closing hold at FF nowhere: the SRAM
inputs keep 11.8 ps there against 2.2 ps elsewhere. Shift mode gives the
same hold figures, and its setup has over 9 ns on these paths.

Correlation after the ECO
-------------------------

``make correlate-top`` and ``make correlate-tile`` on these layouts against
top-signoff-3 and tile-signoff-2 give the same table as correlation-1 within
0.1 ps, with the port hold at FF now at +2.2 ps in sign-off. Its session
still reads the constraints ahead of the parasitics, as the route stage
does, so the reference-pin offset of correlation-1 remains in that table.

Not run here: sign-off's faults check, which lists no entry, and the typical
corner in the flow, which the ECO does not repair.
