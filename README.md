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

Figures are from the whole sign-off runs recorded in `runs/tile-route-2.rst`
(tile, layout of commit 2d8dad8, run again at b013016 with the same result)
and `runs/top-signoff-2.rst` (top, commit 9386f65), and from the project's
own checks on the same layouts. Figures that touch the SRAM rest on its
typical-only view and are estimates.

| target | limit | tile | top |
|---|---|---|---|
| core clock, setup at SS (func) | 709 ps, slack >= 0 | +25.8 ps | +13.0 ps |
| hold at SS and FF, both modes | slack >= 0 | +9.5 ps | -0.45 ps at FF on one texel input (open) |
| shift mode, setup at SS | 10 ns, slack >= 0 | passes | +205.0 ps |
| throughput, block_cycles x lanes | <= 192, lanes 2 to 4 | | 48 x 4 = 192 |
| static drop per rail | 0.5% tile, 2.5% top, 3% summed | 0.29% | 1.37% (sum 1.66%) |
| array skew at register pins, flat | 120 ps | | 25.4 ps (78.5 ps with OCV) |
| SLVT share of cells | <= 32% | 16.1% | 17.4% |
| hold buffers, share of cell area | < 7% | 5.5% | 3.0% |
| longest inter-tile net | channel + 2 um = 11.94 um | | 9.98 um, one layer |
| utilization at the start | 68% tile, 62% top | 70.4% placed | 61.5% placed |
| router DRC, overflow | 0 | 0, 0 | 0, 0 |
| kit DRC beyond a stock block's | none | none | none |
| LVS (traced pins and wells) | clean | clean | clean |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught | 85% overall, 70% in control | 93%, 75% | 90%, 100% |
| cells | about 18,000 tile, 30,000 top | 10,459 placed | 56,006 placed |

All levels together hold 223,350 placed cells (16 tiles of 10,459 and the
top's 56,006), against the 318,000 first estimated: the tile scores its 24
relabelings as the best of six partition-pair splits, which needs about half
the planned logic, and `LANES` is already at 4, the top of its range. The
specification's Sizing section gives the counts.

## Status

The tile is signed off: its last whole run ends SIGNOFF PASS. The top is not
signed off. Its last whole run (`runs/top-signoff-2.rst`) passed every check
but one hold endpoint at FF, 0.45 ps short on `tex_tag[11]` into its texel
capture register, in both modes. That miss stands in `signoff/pending` and
is to be closed by an ECO stage on the routed database.

Closed: the full RTL of both levels at `LANES` = 4, the testbench with its
ten runs, coverage and mutants at both levels, both levels placed and routed
with no overflow and no router DRC, the GDS of both levels with no DRC
marker beyond a stock block's, the tile's views, flat timing of both modes
at SS and FF across the levels, and the project's own checks (scan shift
through every chain, the four-state reset check, equivalence of each level's
last netlist, inter-tile nets, array skew, cell mix, the flat IR sum and the
floorplan check). The RTL was frozen at commit 6b61a98; the specification's
RTL freeze section says what a later change needs. The platform ships no
layout for the SRAM, so its cells are empty in the top's GDS, as in the
stock flow.

## Building and testing

Everything is rebuilt from the committed files by `make`. The build folder is
`build/` (a link to a cache folder is fine, and is never committed).

| target | what it makes |
|---|---|
| `make tile` | tile: synthesis, floorplan, scan swap, power grid, placement, clock tree, routing, GDS, views |
| `make top` | top: the same stages with the tile as a macro, then flat timing over both levels |
| `make checks` | the project's own checks (see `doc/checks.rst`) |
| `make ci` | the test command: every CI step in order, ending with `N passed, N failed` |

`make ci` is what `.ci/run` calls. It runs the sign-off command on the
function checks (lock, design, bench, mutants) of both levels, the flow of
both levels through detailed routing with a gate on router DRC and slack,
`signoff run --early` on each placed level, the equivalence of each level's
last netlist with its RTL, and the floorplan and scan check. A miss passes CI
only when `signoff/pending` lists it. The whole sign-off of a level is
`signoff run signoff/psu_tile.toml` (then `signoff/psu.toml`), run outside
CI.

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
| `scripts/` | the project's own checks and the CI sequence |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and own checks |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
| `tools/` | everything that names the tools: make includes, synthesis script, equivalence job |
