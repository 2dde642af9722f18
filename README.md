# Schorl-PSU

Schorl-PSU is the ASTC partition-seed search unit of a mobile GPU's texture
encoder. It takes 4x4 blocks of RGBA UNORM8 texels, clusters each block with
k-means for two, three and four partitions, scores all 3,072 stored ASTC
partition patterns against those clusterings in 16 identical tiles, and
returns the four best seeds for each partition count to endpoint fitting, in
the order in which the blocks arrived. It is built in ASAP7 for 1.41 GHz
(709 ps) as two hardened levels: the tile `psu_tile`, placed 16 times, and the
top `psu` with the control logic and three 256x128 pattern SRAMs.

![Routed top: control region and SRAMs at the west end, two rows of eight tiles](runs/psu_route.png)

## Targets and results

Release 2.0 is the next base of the block: revision 0x02 (the DRAIN
interrupt, IRQ_STATUS[3], and 0x02 in ID[15:8]) is in the RTL, both levels
carry spare cells for a later metal-only change, and both levels are rebuilt
from the RTL and signed off, inside release 1.0's outlines, pins and pin
order. Figures are from the release run `runs/release-7.rst`: a fresh clone
at commit 636950a with an empty `build/`, built and signed off by
`make signoff`, which ran the whole sign-off of the tile and the top and the
project's own checks on the same layouts. Later commits change only
documents and run records. Figures that touch the SRAM rest on its
typical-only view and are estimates.

| target | limit | tile | top |
|---|---|---|---|
| core clock, setup at SS (func) | 709 ps, slack >= 0 | +31.9 ps | +4.6 ps |
| hold at SS, TT and FF, both modes | slack >= 0 | +9.3 ps | +5.3 ps |
| shift mode, setup at SS | 10 ns, slack >= 0 | +49.9 ps | +222.5 ps |
| flat timing across both levels, SS and FF | slack >= 0 | | setup +4.9 ps, hold +4.8 ps |
| hold at FF, flat on sign-off's parasitics of both levels | slack >= 0 | +9.3 ps inside the tiles, as alone | +5.3 ps |
| throughput, block_cycles x lanes | <= 192, lanes 2 to 4 | | 48 x 4 = 192 |
| static drop per rail | 0.5% tile, 2.5% top, 3% summed | 0.24% | 1.29% (sum 1.54%) |
| array skew at register pins, flat | 120 ps | | 19.7 ps |
| SLVT share of cells | <= 32% | 14.0% | 22.4% |
| hold buffers, share of cell area | < 7% | 5.27% | 3.59% |
| longest inter-tile net | channel + 2 um = 11.94 um | | 9.98 um |
| die area (outline goal) | 2,050 um2 tile, 69,500 um2 top | 1,959.6 um2 | 68,662.7 um2 |
| spare cells, groups and reach | plan of the specification | 10 groups, 200 cells, reach 15.9 um (18) | 48 groups, 960 cells, reach 44.8 um (46 reader, 40 others) |
| router DRC, overflow | 0 | 0, 0 | 0, 0 |
| kit DRC beyond a stock block's | none | none | none |
| LVS (traced pins and wells) | clean | clean | clean |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught | 85% overall, 70% in control | 96.7%, 80% | 93.3%, 100% |
| cells | about 18,000 tile, 30,000 top | 10,572 placed | 57,879 placed |

All levels together hold 227,031 placed cells in release 2.0 (16 tiles of
10,572 and the top's 57,879), against the 318,000 first estimated: the tile
scores its 24 relabelings as the best of six partition-pair splits, which
needs about half the planned logic, and `LANES` is already at 4, the top of
its range. The specification's Sizing section gives the counts, and its
section on spare cells and ECO provisions the spare plan.
`runs/spares-1.rst` compares release 2.0 with release 1.1.

![Spare groups of the tile (magenta)](runs/psu_tile_spares.png)

## Status

Release 2.0 is signed off at commit 636950a (release run
`runs/release-7.rst`). Earlier releases rebuild from their own commits in a
worktree with `make signoff`: release 1.0 at d6c816b (release-3) and
release 1.1 at e6a995a (release-6, the record of its rebuild).

Closed: the full RTL of both levels at `LANES` = 4, with revision 0x02
rolled in (`rtl/` equals the locked RTL); the testbench with its eleven runs,
coverage and mutants at both levels; the spare-cell plan in the
specification, its hazard review (design review SP1 to SP14), the spare
stage after global placement and the spare check on both finished layouts;
both levels placed, clock-tree built, routed, repaired by the ECO stage and
streamed to GDS with no overflow, no router DRC and no DRC marker beyond a
stock block's; the abstracts and timing views of both levels, with
1.0's outline, pins and pin order; flat timing of both modes at SS and FF
across the levels, and flat hold at FF on sign-off's own parasitics; the
project's own checks (scan shift through every chain, the four-state reset
check, equivalence of each level's last netlist, inter-tile nets, array
skew, cell mix, the flat IR sum, the views check, the floorplan check and
the spare check); and release 2.0's hand-off package with its spare-cell
maps and one SPEF a level.

Open: nothing in `signoff/pending`. The release notes list the known
weaknesses: among them, no change has yet used the spares (the metal-only
procedure is reasoned, not tried), the top's setup margin is +4.6 ps, the
pattern reader's reach is 44.8 um against the plan's 40 um elsewhere, the
SRAM's typical-only view and missing layout, DRC of the top by sampled
windows, and core reset pulses shorter than the interface's three cycles
(`runs/short-reset-1.rst`).

## Building and testing

Everything is rebuilt from the committed files by `make`. The build folder is
`build/` (a link to a cache folder is fine, and is never committed).

| target | what it makes |
|---|---|
| `make tile` | tile: synthesis, floorplan, scan swap, power grid, global placement, spare cells, placement, clock tree, routing, ECO, GDS, views |
| `make top` | top: the same stages with the tile as a macro, then flat timing over both levels |
| `make eco-tile`, `make eco-top` | a level up to its ECO stage on the routed database |
| `make signoff` | both levels, the whole sign-off of the tile and the top, the top's views and every own check, with each level's verdict |
| `make handoff` | release 2.0's hand-off package in `build/handoff` from the signed-off layouts, with its manifest and spare-cell maps |
| `make check-spares` | the spare cells of both finished layouts against their plan |
| `make compare-lef LEF_BEFORE=DIR` | both abstracts against those of an earlier release |
| `make spare-pictures` | `runs/psu_tile_spares.png` and `runs/psu_spares.png` |
| `make checks` | the project's own checks (see `doc/checks.rst`) |
| `make ci` | the test command: every CI step in order, ending with `N passed, N failed` |

A release is reproduced from a clean clone with an empty `build/` by
`make signoff` and then `make handoff`. The top's views are written from its
sign-off parasitics, so they follow the top's sign-off.

`make ci` is what `.ci/run` calls. It runs the sign-off command on the
function checks (lock, design, bench, coverage, mutants) of both levels, the
flow of both levels through detailed routing and the ECO stage with a gate
on router DRC and slack, `signoff run --early` on each placed level, the
equivalence of each level's last netlist with its RTL, the floorplan, scan
and spare checks, the own targets and the checks' own bad inputs. A miss
passes CI only when `signoff/pending` lists it.

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, the ASAP7 platform of the flow scripts under `$FLOW_HOME`, KLayout's
Python module for the GDS merge, Verilator, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file (`psu_pkg.sv` holds the shared sizes) |
| `tb/` | the top-level testbench, the SRAM model and the clock-gate cell model |
| `model/` | the reference model and the generator of the vectors in `tests/cases/` |
| `constraints/` | sign-off constraints by mode (`func`, `shift`) and the flow's own, for both levels |
| `flow/` | the layout stages of each level and their shared scripts |
| `scripts/` | the project's own checks, the reports, the hand-off package and the CI sequence |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, own checks, integration notes and release notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
| `tools/` | everything that names the tools: make includes, synthesis script, equivalence job |
| `release.mk`, `reports.mk` | make includes for `make signoff`, `make handoff` and the timing reports |
