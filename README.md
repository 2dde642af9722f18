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
(tile, commit 2d8dad8) and `runs/top-signoff-1.rst` (top, commit 1040096),
and from the project's own checks on the same layouts. Figures that touch the
SRAM rest on its typical-only view and are estimates.

| target | limit | tile | top |
|---|---|---|---|
| core clock, setup at SS (func) | 709 ps, slack >= 0 | +25.8 ps | +5.4 ps |
| hold at SS and FF, both modes | slack >= 0 | +9.5 ps | +4.2 ps |
| shift mode, setup at SS | 10 ns, slack >= 0 | passes | +198.7 ps |
| throughput, block_cycles x lanes | <= 192, lanes 2 to 4 | | 48 x 4 = 192 |
| static drop per rail | 0.5% tile, 2.5% top, 3% summed | 0.29% | 1.24% (sum 1.53%) |
| array skew at register pins, flat | 120 ps | | 24.3 ps (77.3 ps with OCV) |
| SLVT share of cells | <= 32% | 16.1% | 18.6% |
| hold buffers, share of cell area | < 7% | 5.5% | 3.7% |
| longest inter-tile net | channel + 2 um = 11.94 um | | 9.98 um, one layer |
| utilization at the start | 68% tile, 62% top | 68% (76% routed) | 62% (64% routed) |
| router DRC, overflow | 0 | 0, 0 | 0, 0 |
| kit DRC beyond a stock block's | none | none | 1,017 markers in 2 rules (open) |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught | 85% overall, 70% in control | 93%, 75% | 90%, 90% |
| cells | about 18,000 tile, 30,000 top | 10,459 placed | 57,071 placed |

All levels together hold 224,415 placed cells (16 tiles of 10,459 and the
top's 57,071), against the 318,000 first estimated: the tile scores its 24
relabelings as the best of six partition-pair splits, which needs about half
the planned logic, and `LANES` is already at 4, the top of its range. The
specification's Sizing section gives the counts.

## Status

The tile is signed off: its last whole run ends SIGNOFF PASS. The top is
not signed off yet. Its last whole run (`runs/top-signoff-1.rst`) failed
DRC on two rule classes in the power via stacks, and structure, crossings
and record for configuration entries that have since been added. What is
open stands in `signoff/pending`:

- DRC at the top: 900 markers of the M6 maximum width and 117 of the V7
  enclosure by M7, in the power grid's via stacks.
- Flat timing across both levels misses by 3.2 ps (setup at SS, texel
  capture) and 1.7 ps (hold at FF, two outputs), because the flat run counts
  the port budgets from the mean clock of all registers, tiles included.
  Sign-off, which counts from the top's own registers, passes the same paths.

Closed: the full RTL of both levels at `LANES` = 4, the testbench with its
ten runs, coverage and mutants at both levels, both levels placed and routed
with no overflow and no router DRC, the GDS of both levels, the tile's views,
and the project's own checks (scan shift through every chain, the four-state
reset check, equivalence of each level's last netlist, inter-tile nets,
array skew, cell mix and the floorplan check). The RTL was frozen at commit
6b61a98; the specification's RTL freeze section says what a later change
needs. The SRAM of the platform ships no layout, so its cells are empty in
the top's GDS, as in the stock flow.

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
