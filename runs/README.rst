Runs
====

Each tile run below was made with ``make tile`` and each top run with
``make top`` (8 threads). The placement runs went through floorplan, scan
swap, power grid and placement, and the later ones through the clock tree,
routing, fill and the GDS, with the views for the tile and the flat timing
for the top. WNS and
TNS are setup at the slow corner (SS, 0.63 V, 100 C) and hold is the worse of
SS and FF, all with the flow's constraints. Placement rows have ideal clocks
and no hold repair. Later rows have the built tree, with wires estimated
from the placement or the global routes, or extracted once routed. The
sign-off row is the sign-off command's own extraction and the committed
constraints of both modes. Area counts cells and taps, and utilization is
over the core, with the macros at the top.

==========================  =========  ========  ========  =========  =========  ===  ==========  ===========
run                         stage      WNS (ps)  TNS (ps)  hold (ps)  overflow   DRC  area (um2)  utilization
==========================  =========  ========  ========  =========  =========  ===  ==========  ===========
tile-place-1, as first run  placement  -141.8    -222.6    -45.9      0.10 (gp)  n/a  1,393       71.1%
tile-place-1, after fixes   placement  -3.2      -3.2      -47.0      0.10 (gp)  n/a  1,392       71.1%
tile-cts-1, RVT tree        tree       18.5      0.0       10.0       n/a        n/a  1,495       76.3%
tile-cts-1, SLVT tree       tree       9.3       0.0       10.0       n/a        n/a  1,476       75.3%
tile-route-1, global        global     16.6      0.0       10.0       0          n/a  1,482       75.6%
tile-route-1, detailed      routed     18.8      0.0       8.6        0          0    1,482       75.6%
tile-route-1, sign-off      routed     33.0      0.0       8.0        0          0    1,482       75.6%
tile-route-2, global        global     13.7      0.0       10.0       0          n/a  1,492       76.1%
tile-route-2, detailed      routed     21.5      0.0       9.4        0          0    1,492       76.1%
tile-route-2, sign-off      routed     25.8      0.0       9.5        0          0    1,492       76.1%
top-place-1                 placement  -85.3     -557.7    5.8        n/a        n/a  7,535       62.2%
top-place-2                 placement  -101.3    -5,315.9  6.1        n/a        n/a  7,510       62.8%
top-cts-1                   tree       -31.9     -89.6     4.8        n/a        n/a  8,024       63.6%
top-route-1, global         global     -35.1     -55.0     5.8        0          n/a  8,154       63.8%
top-route-1, detailed       routed     -11.2     -11.2     4.7        0          0    8,154       63.8%
top-route-1, sign-off       routed     -19.1     -20.4     4.3        0          0    8,154       63.8%
top-signoff-1, flow         routed     8.0       0.0       5.0        0          0    8,175       63.7%
top-signoff-1, sign-off     routed     5.4       0.0       4.2        0          0    8,175       63.7%
top-route-2, flow           routed     9.1       0.0       0.8        0          0    8,103       63.6%
top-signoff-2, sign-off     routed     13.0      0.0       -0.45      0          0    8,103       63.6%
tile-eco-1, flow            ECO        22.8      0.0       9.4        0          0    1,492       76.1%
tile-signoff-2, sign-off    ECO        25.8      0.0       9.5        0          0    1,492       76.1%
top-eco-1, flow             ECO        9.1       0.0       3.7        0          0    8,103       63.6%
top-signoff-3, sign-off     ECO        13.0      0.0       2.2        0          0    8,103       63.6%
release-1, tile sign-off    ECO        25.8      0.0       9.5        0          0    1,492       76.1%
release-1, top sign-off     ECO        13.0      0.0       2.2        0          0    8,103       63.6%
release-2, tile sign-off    ECO        25.8      0.0       9.5        0          0    1,492       76.1%
release-2, top sign-off     ECO        13.0      0.0       2.2        0          0    8,103       63.6%
release-3, tile sign-off    ECO        25.8      0.0       9.5        0          0    1,492       76.1%
release-3, top sign-off     ECO        13.0      0.0       2.2        0          0    8,103       63.6%
eco-drain-irq-1, flow       ECO 1.1    9.1       0.0       3.7        0          0    8,105       63.6%
eco-signoff-1, sign-off     ECO 1.1    13.0      0.0       2.2        0          0    8,105       63.6%
eco-signoff-2, sign-off     ECO 1.1    13.0      0.0       2.2        0          0    8,105       63.6%
release-4, tile sign-off    ECO        25.8      0.0       9.5        0          0    1,492       76.1%
release-4, top sign-off     ECO        13.0      0.0       2.2        0          0    8,103       63.6%
release-4, ECO top          ECO 1.1    13.0      0.0       2.2        0          0    8,105       63.6%
release-5, tile sign-off    ECO        25.8      0.0       9.5        0          0    1,492       76.1%
release-5, top sign-off     ECO        13.0      0.0       2.2        0          0    8,103       63.6%
release-5, ECO top          ECO 1.1    13.0      0.0       2.2        0          0    8,105       63.6%
release-6, tile sign-off    ECO        25.8      0.0       9.5        0          0    1,492       76.1%
release-6, top sign-off     ECO        13.0      0.0       2.2        0          0    8,103       63.6%
spares-1, tile sign-off     ECO 2.0    31.9      0.0       9.3        0          0    1,513       77.2%
spares-1, top sign-off      ECO 2.0    4.6       0.0       5.3        0          0    8,273       63.8%
release-7, tile sign-off    ECO 2.0    31.9      0.0       9.3        0          0    1,513       77.2%
release-7, top sign-off     ECO 2.0    4.6       0.0       5.3        0          0    8,273       63.8%
cmd-done-1, ECO top         ECO 2.1    4.4       0.0       5.3        0          0    8,273       63.8%
release-8, tile sign-off    ECO 2.0    31.9      0.0       9.3        0          0    1,513       77.2%
release-8, top sign-off     ECO 2.0    4.6       0.0       5.3        0          0    8,273       63.8%
release-8, ECO top          ECO 2.1    4.4       0.0       5.3        0          0    8,273       63.8%
release-6, ECO top          ECO 1.1    13.0      0.0       2.2        0          0    8,105       63.6%
speed-grade-1, tile 667 ps  routed     19.4      0.0       9.0        0          0    1,530       78%
speed-grade-1, tile s-o     routed     36.5      0.0       9.2        0          0    1,530       78%
speed-grade-1, top first    routed     -15.7     -350.6    0.8        0          0    8,677       64%
speed-grade-1, top capture  routed     8.5       0.0       4.6        0          0    8,291       64%
speed-grade-1, top capture  sign-off   12.5      0.0       4.8        0          0    8,291       64%
speed-grade-1, top resets   routed     15.1      0.0       4.6        0          0    7,990       64%
speed-grade-1, top resets   sign-off   16.1      0.0       4.9        0          0    7,998       64%
speed-grade-1, top outline  routed     4.5       0.0       4.5        0          0    8,039       64%
release-9, first, top s-o   routed     12.1      0.0       3.1        0          0    8,048       64%
speed-grade-1, top spares   routed     23.0      0.0       2.5        0          0    8,053       64%
release-9, tile sign-off    routed     36.5      0.0       9.2        0          0    1,515       78%
release-9, top sign-off     routed     21.9      0.0       2.5        0          0    8,061       64%
idle-skew-1, top sign-off   routed     13.9      0.0       2.8        0          0    8,254       64%
reset-paths-1, top          routed     9.1       0.0       5.0        0          0    8,359       64%
release-10, tile sign-off   routed     36.5      0.0       9.2        0          0    1,515       78%
release-10, top sign-off    routed     5.0       0.0       5.0        0          0    8,367       64%
release-11, tile sign-off   routed     36.5      0.0       9.2        0          0    1,515       78%
release-11, top sign-off    routed     5.0       0.0       5.0        0          0    8,367       64%
==========================  =========  ========  ========  =========  =========  ===  ==========  ===========

Rows from speed-grade-1 on are at 667 ps; the ones before are at 709 ps. In
them area is the cell area of the flow's summary (sign-off's for the 3.0
sign-off row) and utilization the flow's, rounded.

Overflow is the global placer's final density overflow (gp) on placement
rows and the global router's count of edges over capacity on the others. DRC
counts the router's own markers. In the RVT tree row, setup is from before
hold repair.

The picture ``psu_tile_place.png`` is generated by ``make picture-tile`` from
the placed DEF. It shows the cells, the M4 pins on the west and east edges and
the M5 straps. ``psu_tile_route.png`` is the routed tile, from
``make route-picture-tile``. ``psu_place.png`` and ``psu_route.png`` are the
placed and the routed top, from ``make picture-top`` and
``make route-picture-top``, the routed one with its M6 and M7 wires.
``psu_cmd_done_eco.png`` is the APB corner of release 2.1's ECO top, drawn
by that release's ``make picture-eco``: cells only, the 16 spares that the
change uses outlined, and the wiring of its 38 changed nets drawn by layer
(M1 and M2 blue, M3 red, M4 orange, M5 green). The ECO rows are the sign-off's
own extraction of the ECO top; its area and utilization are 2.0's, since no
cell changed. The routed tile picture is release 3.0's and 3.1's, the routed top's
release 3.1's.

Records
-------

- ``tile-place-1.rst``: the first placed tile, the scan enable and scan
  output paths, and the constraints and stitching changes that followed.
- ``tile-cts-1.rst``: the clock tree, its latency against hold on the chain
  inputs, and the SLVT tree buffers that followed.
- ``tile-route-1.rst``: the layer adjustments of global routing, the routed
  tile and its sign-off run.
- ``tile-route-2.rst``: the bounds on the scan enable's feedthrough and tree,
  the timing views written from the shift constraints, and the sign-off run.
- ``top-place-1.rst``: the first placed top, its fences and worst paths.
- ``top-place-2.rst``: the row channel that puts the M8 straps at the same
  heights over both rows, and the wider pin fences.
- ``top-cts-1.rst``: the array and register clock trees and their balance,
  the scan enable tree, and hold repair on the texel inputs.
- ``top-route-1.rst``: routing, flat timing, the supply bumps and the
  sign-off run of the timing and layout groups.
- ``top-signoff-1.rst``: the top's first whole sign-off run, on the layout of
  ``make top`` at commit 1040096: the checks that failed
  and what followed.
- ``top-route-2.rst``: the via stacks of the top's power grid, cut to seven
  rows to clear two DRC rules.
- ``top-signoff-2.rst``: the top's second whole sign-off run, on the layout
  of ``make top`` at commit 9386f65, with its one hold miss.
- ``correlation-1.rst``: the flow's slack against sign-off's on the worst
  endpoints of each mode and corner, by path class, which sets the ECO
  stage's margins.
- ``top-eco-1.rst``: the ECO stage at both levels, what it changed on the
  top, and the closing sign-off runs tile-signoff-2 and top-signoff-3 at
  commit fceca25, with the SRAM paths' slack.
- ``flat-timing-1.rst``: flat timing with sign-off's port reference, beside
  the view-based figures of top-signoff-3.
- ``top-views-1.rst``: the top's own timing views, written on sign-off's
  parasitics, and their check.
- ``eco-drain-irq-1.rst``: revision 0x02 (the DRAIN interrupt) as an ECO on
  the released top, its edit, ``[frozen]`` report and sign-off against 1.0
  (eco-signoff-1 and eco-signoff-2).
- ``eco-mutants-1.rst``: a mutant draw kept to the ECO's register file, its
  survivors and the better tests that caught all but one.
- ``flat-signoff-1.rst``: hold at FF, flat on sign-off's parasitics of both
  levels, against the top's sign-off, endpoint by endpoint.
- ``short-reset-1.rst``: core reset pulses of one and two cycles, below the
  interface's minimum, and why the bench's checks failed on them.
- ``top-views-2.rst``: the cause of the views check's optimistic
  ``scan_out[11]`` arc (the check's reference and derate), and the check's
  new tolerances.
- ``release-1.rst``: ``make signoff`` and ``make handoff`` from a fresh
  clone of commit 719e040: SIGNOFF PASS at both levels, every own check
  passing, and the hand-off package.
- ``release-2.rst``: the same from a fresh clone of commit 2ad99c2, after
  the fix to ``make signoff``'s verdict match, ending with exit status 0.
- ``release-3.rst``: the release run of release 1.0, from a fresh clone of
  commit d6c816b, after the router's own commands moved into the tool
  notes' hooks.
- ``release-4.rst``: the first release run of release 1.1, from a fresh
  clone of commit 5d2da4d: the tile, the 1.0 top and the ECO top signed
  off, every own check on each, and the package.
- ``release-5.rst``: the release run of release 1.1, from a fresh clone of
  commit 308b12c, after the bench's three checks of eco-mutants-1.
- ``release-6.rst``: the release run of release 1.1 again, from a fresh
  clone of commit e6a995a, with the flat hold check comparing the endpoints
  inside the tiles.
- ``spares-1.rst``: both levels of release 2.0 rebuilt from the 0x02 RTL with
  spare cells and signed off, what the first runs found, the abstracts
  against 1.1's, and the before-and-after table against release 1.1.
- ``release-7.rst``: the release run of release 2.0, from a fresh clone of
  commit 636950a: SIGNOFF PASS at both levels, the 15 own scripts, and the
  package.
- ``cmd-done-1.rst``: revision 0x03 routed in the 2.0 top's spare cells: the
  three routing runs that decided the mapping, the slack of every tapped net
  before and after, the equivalence attempts and the first sign-off of the
  ECO top.
- ``release-8.rst``: the release run of release 2.1, from a fresh clone of
  commit b448b50: SIGNOFF PASS for the tile, the 2.0 top and the ECO top,
  the own scripts, and the package.
- ``short-presetn-1.rst``: the APB port in the cycles after ``presetn``
  pulses of one and two ``pclk`` cycles, and what a requester sees.
- ``bench-gaps-1.rst``: the bench gaps of release 2.1 closed before the next
  base: the stray run on the RTL and the six netlists, the APB-reset and
  bound checks with their bad copies, the register-file mutant draws before
  and after, CI's step times before and after, and the whole ``make
  signoff`` of commit 70352df from an empty build folder.
  ``handoff_manifest.tsv`` is now this run's, written from the clean clone.
- ``speed-grade-1.rst``: release 3.0 at 667 ps: the first route with the
  current design (the texel capture registers alone failing), the capture
  registers' own clock branch, the port buffers kept, the reset change, and
  the routed top's worst path by unit, with the figures of each run.
- ``release-9.rst``: the release run of release 3.0, from fresh clones: the
  first pass at 905d7ad with its four findings, and the second at 7bd1e19,
  with both levels OPEN on the listed misses alone, coverage and mutants on
  the ten passing runs, every own check, the package and a CI trial.
- ``idle-skew-1.rst``: the top laid out again for IDLE during loads and
  for the array skew over every register pin: the four runs, the trimmed
  register tree and the sign-off in the working build.
- ``reset-paths-1.rst``: the reset pins' closing paths, timed in no stage
  before and 246.2 ps to ``tex_ready`` on idle-skew-1, timed from global
  placement on, and the top laid out again.
- ``release-10.rst``: the release run of release 3.1, from a fresh clone of
  commit 9f0184a: both levels OPEN on the listed misses alone, coverage and
  mutants on the ten passing runs, every own check, the package and a CI
  trial.
- ``release-11.rst``: release 3.1 signed off with the corrected bench, from
  a fresh clone of commit 43d4760: both levels PASS with the same layout as
  release-10, coverage and mutants on all twelve runs, every own check, the
  package and a CI trial.
