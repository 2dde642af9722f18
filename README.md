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

Release 1.1 is the tile of release 1.0 and the top of revision 0x02, which
adds the DRAIN interrupt (IRQ_STATUS[3]) and reads 0x02 in ID[15:8]. The
change was made as an ECO on the released top's routed layout: 34 cells
added, 12 removed, none moved (`runs/eco-drain-irq-1.rst`). Figures are from
the release run `runs/release-6.rst`: a fresh clone at commit e6a995a with
an empty `build/`, rebuilt and signed off by `make signoff`, which ran the
whole sign-off of the tile, the 1.0 top and the ECO top and the project's
own checks on the same layouts. Later commits change only documents and run
records. Figures that touch the SRAM rest on its typical-only view and are
estimates.

| target | limit | tile | top 1.0 | top 1.1 (ECO) |
|---|---|---|---|---|
| core clock, setup at SS (func) | 709 ps, slack >= 0 | +25.8 ps | +13.0 ps | +13.0 ps |
| hold at SS, TT and FF, both modes | slack >= 0 | +9.5 ps | +2.2 ps | +2.2 ps |
| shift mode, setup at SS | 10 ns, slack >= 0 | +48.6 ps | +205.0 ps | +204.3 ps |
| flat timing across both levels, SS and FF | slack >= 0 | | setup +9.1 ps, hold +2.8 ps | setup +9.1 ps, hold +2.6 ps |
| hold at FF, flat on sign-off's parasitics of both levels | slack >= 0 | +9.5 ps inside the tiles, as alone | +2.2 ps | +2.2 ps |
| SRAM paths, setup at SS and hold at FF (estimates) | slack >= 0 | | +36.0 ps, +11.8 ps | +36.0 ps, +11.7 ps |
| throughput, block_cycles x lanes | <= 192, lanes 2 to 4 | | 48 x 4 = 192 | 48 x 4 = 192 |
| static drop per rail | 0.5% tile, 2.5% top, 3% summed | 0.29% | 1.37% (sum 1.66%) | 1.37% (sum 1.66%) |
| array skew at register pins, flat | 120 ps | | 25.4 ps | 25.4 ps |
| SLVT share of cells | <= 32% | 16.1% | 17.4% | 17.4% |
| hold buffers, share of cell area | < 7% | 5.5% | 3.0% | 3.0% |
| longest inter-tile net | channel + 2 um = 11.94 um | | 9.98 um | 9.98 um |
| die area (outline goal) | 2,050 um2 tile, 69,500 um2 top | 1,959.6 um2 | 68,662.7 um2 | 68,662.7 um2 |
| ECO goals: cells added, removed, moved, nets rerouted | 34, 12, 0, 150 | | | 34, 12, 0, 129 |
| router DRC, overflow | 0 | 0, 0 | 0, 0 | 0, 0 |
| kit DRC beyond a stock block's | none | none | none | none |
| LVS (traced pins and wells) | clean | clean | clean | clean |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught | 85% overall, 70% in control | 96.7%, 80% | 90%, 100% | 93.3%, 100% |
| cells | about 18,000 tile, 30,000 top | 10,459 placed | 56,006 placed | 56,028 placed |

All levels together hold 223,372 placed cells in release 1.1 (16 tiles of
10,459 and the top's 56,028), against the 318,000 first estimated: the tile
scores its 24 relabelings as the best of six partition-pair splits, which
needs about half the planned logic, and `LANES` is already at 4, the top of
its range. The specification's Sizing section gives the counts.

## Status

Release 1.1 is signed off at commit e6a995a and rebuilds from a worktree at
that commit with `make signoff`; the figures above are from that release run
(`runs/release-6.rst`). Release 2.0 is in progress on main and is not signed
off:

- `rtl/` and `tb/` hold revision 0x02 (the drain interrupt rolled in), and
  the bench has eleven runs. The function checks of sign-off (lock, design,
  bench, coverage, mutants) pass at both levels on it.
- Placement now runs in three stages (global placement with scan
  stitching, spare cells, repair and detailed placement). The spare stage
  places 10 groups in the tile and 48 at the top; the tile builds through
  GDS with them. The top has not yet been built with spares, and neither
  level has been signed off with them.
- Open: the spare-cell plan in the specification, its check in the
  floorplan check, the spare-cell maps in the hand-off package, the removal
  of the release 1.1 ECO stage (`make eco`, `eco-bench` and
  `signoff/psu_drain_irq.toml` still apply the 0x02 patches, which no longer
  apply to `rtl/`), and the sign-off and release run of 2.0.

Release 1.1, as released:

Closed: the full RTL of both levels at `LANES` = 4, frozen at commit 6b61a98
(the specification's RTL freeze section says what a later change needs); the
testbench with its ten runs, coverage and mutants at both levels, and the
eleventh run of revision 0x02; both levels placed, clock-tree built, routed,
repaired by the ECO stage and streamed to GDS with no overflow, no router
DRC and no DRC marker beyond a stock block's; the drain interrupt as a
functional ECO on the routed top, proved equal to the patched RTL, with its
own sign-off configuration and `[frozen]` table; the tile's and both tops'
abstracts and timing views; flat timing of both modes at SS and FF across
the levels, and flat hold at FF on sign-off's own parasitics; the
correlation of the flow's timing with sign-off's (`runs/correlation-1.rst`);
and the project's own checks (scan shift through every chain, the
four-state reset check, equivalence of each level's last netlist, inter-tile
nets, array skew, cell mix, the flat IR sum, the views check and the
floorplan check).

Open: nothing in `signoff/pending`. The release notes list the known
weaknesses, among them the lack of spare cells (the ECO's cells sit on the
base layers, and no later change can be metal-only), the SRAM's
typical-only view and missing layout (its cells are empty in the top's GDS,
so DRC does not see inside them), DRC of the top by sampled windows, and
core reset pulses shorter than the interface's three cycles, which drop the
beats taken just after the release (`runs/short-reset-1.rst`).

## Building and testing

Everything is rebuilt from the committed files by `make`. The build folder is
`build/` (a link to a cache folder is fine, and is never committed).

| target | what it makes |
|---|---|
| `make tile` | tile: synthesis, floorplan, scan swap, power grid, placement, clock tree, routing, ECO, GDS, views |
| `make top` | top: the same stages with the tile as a macro, then flat timing over both levels |
| `make eco-tile`, `make eco-top` | a level up to its ECO stage on the routed database |
| `make eco` | the release 1.1 top: the patched RTL synthesized, its edit patched into a copy of the 1.0 top's routed database, routed incrementally, finished and streamed to GDS |
| `make eco-bench` | the patched testbench's eleven runs on the patched RTL (`make eco-bench-bad`: on the 1.0 RTL, where they must fail) |
| `make signoff` | every level, the whole sign-off of the tile, the 1.0 top and the ECO top, their views and every own check, with each level's verdict |
| `make handoff` | release 1.1's hand-off package in `build/handoff` from the signed-off layouts, with its manifest |
| `make checks` | the project's own checks (see `doc/checks.rst`) |
| `make ci` | the test command: every CI step in order, ending with `N passed, N failed` |

A release is reproduced from a clean clone with an empty `build/` by
`make signoff` and then `make handoff`. The top's views are written from its
sign-off parasitics, so they follow the top's sign-off.

`make ci` is what `.ci/run` calls. It runs the sign-off command on the
function checks (lock, design, bench, coverage, mutants) of both levels and,
without the mutants, of the patched copy, the flow of both levels through detailed routing and
the ECO stage with a gate on router DRC and slack, the drain interrupt ECO
on the routed top with the same gate, `signoff run --early` on each placed
level, the equivalence of each level's last netlist with its RTL (the ECO
top's with the patched RTL), the floorplan and scan check and the own
targets. A miss passes CI only when `signoff/pending` lists
it.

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
| `eco/` | the patches of each ECO to the RTL and testbench, with their notes |
| `release.mk`, `reports.mk`, `eco.mk` | make includes for `make signoff`, `make handoff`, the timing reports and the patched copy |
