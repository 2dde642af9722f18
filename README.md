# Schorl-PSU

Schorl-PSU is the ASTC partition-seed search unit of a mobile GPU's texture
encoder. It takes 4x4 blocks of RGBA UNORM8 texels, clusters each block with
k-means for two, three and four partitions, scores all 3,072 stored ASTC
partition patterns against those clusterings in 16 identical tiles, and
returns the four best seeds for each partition count to endpoint fitting, in
the order in which the blocks arrived. It is built in ASAP7 as two hardened
levels: the tile `psu_tile`, placed 16 times, and the top `psu` with the
control logic and three 256x128 pattern SRAMs. Release 3.1 is the 1.5 GHz
speed grade (667 ps) of release 3.0, revision 0x03, in the outlines of
earlier releases, with IDLE repaired for back-to-back loads and a new top
layout.

![Routed top: control region and SRAMs at the west end, two rows of eight tiles](runs/psu_route.png)

## Targets and results

Figures are from the release run release-11 (`runs/release-11.rst`): `make
signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 43d4760 with an
empty `build/`, which built both levels, signed each off with the installed
`signoff` command and ran every own check; its figures are in
`runs/signoff.csv`; the layout run behind it is `runs/reset-paths-1.rst`.
Figures that touch the SRAM rest on its typical-only view and are estimates.

| target | limit | tile | top |
|---|---|---|---|
| core clock `clk`, setup at SS (func) | 667 ps (goal; 709 ps the longest allowed), slack >= 0 | +36.5 ps | +5.0 ps |
| hold at SS, TT and FF, both modes | slack >= 0 | +9.2 ps | +5.0 ps (FF) |
| shift mode, setup at SS | 10 ns, slack >= 0 | +60.5 ps | +153.6 ps |
| recovery of the reset synchronizers, every corner | slack >= 0 | | +665.2 ps |
| reset pin to port, through the clear arcs (SS) | 186, 326, 5,979 ps | | 175.2, 206.7, 264.3 ps |
| throughput, block_cycles x lanes | <= 192, lanes 2 to 4 | | 48 x 4 = 192 |
| static drop per rail | 0.5% tile, 2.5% top, 3% summed | 0.39% | 1.37% (sum 1.75%) |
| array skew at register pins, flat, every register pin | 120 ps | | 85.7 ps (130.2 ps with OCV) |
| SLVT share of cells | <= 32% | 20.5% | 26.2% |
| hold buffers, share of cell area | < 7% | 5.58% | 3.46% |
| longest inter-tile net | channel + 2 um = 11.94 um | | 9.98 um |
| die area (outline goal) | 2,050 um2 tile, 69,500 um2 top | 1,959.6 um2 | 68,662.7 um2 |
| spare cells, reach | plan of the specification, 18 um tile, 40 um top | 10 groups, 15.6 um | 48 groups, 30.5 um |
| router DRC, overflow | 0 | 0, 0 | 0, 0 |
| kit DRC beyond a stock block's | none | none | none |
| LVS (traced pins and wells) | clean | clean | clean |
| bench runs passing (of 12), RTL and both netlists | 12 | 12 | 12 |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught, overall and in control | 85%, 70% | 96.7%, 80% | 90.0%, 100% |
| cells | about 18,000 tile, 30,000 top | 10,798 placed | 58,796 placed |

Release 3.0 against 3.1, both from their release runs (release-9,
release-10). The tile is the same layout in both. Power is at TT on the
bench's workload; the top's counts each tile with its own run's power.

| figure | tile 3.0 and 3.1 | top 3.0 | top 3.1 |
|---|---|---|---|
| setup slack at SS | +36.5 ps | +21.9 ps | +5.0 ps |
| hold slack | +9.2 ps | +2.5 ps (TT) | +5.0 ps (FF) |
| `rst_n` to `tex_ready` at SS (bound 186 ps) | | 157.8 ps | 175.2 ps |
| power, TT workload | 5.188 mW | 140.9 mW | 142.8 mW |
| placed cells | 10,798 | 56,510 | 58,796 |
| cell area | 1,515.0 um2 | 8,061.4 um2 | 8,367.2 um2 |
| SLVT share | 20.5% | 22.0% | 26.2% |
| hold buffers, share of cell area | 5.58% | 2.47% | 3.46% |
| array skew, flat, every register pin | | 123.3 ps | 85.7 ps |
| static drop | 0.39% | 1.35% | 1.37% |
| spare reach, worst unit | 15.6 um | 30.75 um (engine) | 30.5 um (engine) |

The top's setup margin fell from +21.9 to +5.0 ps, on the texel input
`tex_tag[12]`. After extraction the capture registers lead the mean clock of
the top's registers by 44.1 ps at SS and 29.5 ps at FF (about 49 and 36 ps
in 3.0), which the array skew needs, so hold at FF asks more delay of the
texel inputs: 520 of the 529 carry one or two hold cells (862 in all,
against one cell on 57 inputs in 3.0), and `tex_tag[12]` takes 54.4 ps from
the port to its capture register at SS.

All levels together hold 231,564 placed cells (16 tiles of 10,798 and the
top's 58,796), against the 318,000 first estimated: the tile scores its 24
relabelings as the best of six partition-pair splits, which needs about half
the planned logic, and `LANES` is already at 4, the top of its range. The
specification's Sizing section gives the counts.

## Status

Release 3.1 is signed off: in release-11 both levels end SIGNOFF PASS, with
every check of the installed `signoff` command passing, coverage and mutants
measured on all twelve bench runs, no row in `signoff/pending`, and all
27 own checks of `make signoff` passing. `make handoff` wrote the package
from the same clone with both verdicts PASS in its manifest
(`runs/handoff_manifest.tsv`).

Open: nothing that sign-off or the own checks measure. The release notes
list the known weaknesses (Known weaknesses), among them the SRAM's
typical-only view and missing layout, the texel inputs' setup margin of
+5.0 ps at SS, and the mutants that survive because no port can see them.

Closed: the bench's reset cases around the ports (the bench of the lock now
expects each port to close at the fall of its reset pin, as the interface
states, and `port_reset`, `cmd_done` and `core_reset` pass on the RTL and
on both netlists of both levels from every start, with the bound check
`cmd_done_late_set` caught); IDLE during loads (every accepted beat counts
as work until its last word is written; `make load-idle` shows IDLE at 0 through loads of 100
beats, DRAIN after loads of 27 to 100 beats, and the core's idle term at 0
at every edge of each beat, where release 3.0's idle term fails); the array
skew counted over every register pin of the top and the tiles again, met at
85.7 ps by trimming the top's register tree to the tiles and the capture
lead to 60 ps (it was 123.3 ps on release 3.0's layout); the reset pins'
closing paths timed in every layout stage of the top and met (175.2 ps to
`tex_ready` against 186 ps); the core clock at 667 ps at both levels in the
same outlines; revision 0x03 in `rtl/`; resets that assert with the pin and
release synchronously, and the project's reset check.

Release 3.1 is commit 43d4760. The commits after it change documents,
records and one comment in `tests/load_idle.mk`.

Releases 3.0, 2.1 and 2.0 rebuild from their own commits (7bd1e19, b448b50
and 636950a) with `make signoff`; the release notes say how, and that the
lock check of those commits, and of 9f0184a (3.1's earlier release run,
release-10), compares with the current bench and fails on it.

## Building and testing

Everything is rebuilt from the committed files by `make`. The build folder is
`build/` (a link to a cache folder is fine, and is never committed).

| target | what it makes |
|---|---|
| `make tile` | tile: synthesis, floorplan, scan swap, power grid, global placement, spare cells, placement, clock tree, routing, ECO, GDS, views |
| `make top` | top: the same stages with the tile as a macro, then flat timing over both levels |
| `make eco-tile`, `make eco-top` | a level up to its ECO stage on the routed database |
| `make reset-check`, `make reset-check-gates`, `make reset-check-old` | the reset check on the RTL, on the final netlists, and on a copy with release 2.1's resets, which must fail |
| `make load-idle`, `make load-idle-gates`, `make load-idle-bad` | the check of IDLE and DRAIN during back-to-back loads on the RTL at both `LANES` (with the core's idle term at every edge), on the top's final netlist, and on two bad copies of the RTL, which must fail |
| `make reset-timing` | the reset pins' paths to the ports on the routed top, at SS and FF |
| `make bench-stray`, `make bench-stray-bad` | the stray run with injected result beats on the RTL, and on two bad copies that must fail it |
| `make bench-stray-gates`, `make bench-stray-gates-bad` | the stray run on the synthesized and routed netlists of both levels, and on a copy of the top's routed netlist that must fail it |
| `make bench-bounds-bad` | the `cmd_done` run on bad copies of the RTL that must fail its bound checks |
| `make signoff` | both levels built, the whole sign-off of each, and every own check, with each verdict |
| `make handoff` | release 3.1's hand-off package in `build/handoff`, with its manifest and spare-cell maps |
| `make check-spares` | the spare cells of both finished layouts against their plan |
| `make compare-lef LEF_BEFORE=DIR` | both abstracts against those of an earlier release |
| `make checks` | the project's own checks (see `doc/checks.rst`) |
| `make ci` | the test command: every CI step in order, ending with `N passed, N failed` |

`make ci` is what `.ci/run` calls. It runs the function steps beside the
layout steps: the sign-off command's lock, design and bench groups of both
levels, coverage and mutants of both levels, the stray run and the
bench's bad copies, the reset check and its bad copy, the flow of both
levels through detailed routing and the ECO stage with a gate on router DRC
and slack, `signoff run --early` on each placed level, the equivalence of
each level's last netlist with its RTL, the floorplan, scan and spare checks,
the own targets, the reset timing and the checks' own bad inputs. A miss
passes CI only when `signoff/pending` lists it.

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, the ASAP7 platform of the flow scripts under `$FLOW_HOME`, KLayout's
Python module for the GDS merge, Verilator, Yosys (the cell models of the
netlist runs of the stray and reset checks), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file (`psu_pkg.sv` holds the shared sizes) |
| `tb/` | the top-level testbench, the SRAM model and the clock-gate cell model |
| `tests/` | the four-state check and the reset check benches, and the vectors and check inputs in `tests/cases/` |
| `model/` | the reference model and the generator of the vectors in `tests/cases/` |
| `constraints/` | sign-off constraints by mode (`func`, `shift`) and the flow's own, for both levels |
| `flow/` | the layout stages of each level and their shared scripts |
| `scripts/` | the project's own checks, the reports, the hand-off package and the CI sequence |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, own checks, integration notes and release notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
| `tools/` | everything that names the tools: make includes, synthesis scripts, equivalence job |
| `release.mk`, `reports.mk`, `bench.mk` | make includes for `make signoff`, `make handoff`, the timing reports and the bench builds |
