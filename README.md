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

Release 2.1 is revision 0x03 (the CMD_DONE interrupt, IRQ_STATUS[4], and
0x03 in ID[15:8]) made as a metal-only ECO on release 2.0's routed top with
its spare cells; the tile is 2.0's. `rtl/` stays revision 0x02 and equal to
the locked RTL, and the change is a patch in `eco/cmd_done/` that the build
applies to a copy. Figures are from the release run `runs/release-8.rst`: a
fresh clone at commit 1a69155 with an empty `build/`, built and signed off
by `make signoff`, which ran the whole sign-off of the tile, the 2.0 top and
the ECO top and the project's own checks on the same layouts; its ECO top
sign-off stopped on a missing synthesis of the patched RTL, which b448b50
adds to the release build, and the ECO top was signed off again in that
clone at b448b50. A whole `make signoff` of b448b50 from a second fresh
clone then gave the same verdicts, the same routed DEFs, the same recorded
figures and the same hand-off hashes. Figures that touch the SRAM rest on
its typical-only view and are estimates.

The bench was extended after the release (`runs/bench-gaps-1.rst`): a stray
run with injected result beats, on the RTL and on the six netlists that
sign-off simulates, APB-reset checks in `apb_reset`, and the derived bounds
of revision 0x03 in `cmd_done`. `rtl/` and every layout are unchanged. The
coverage and mutant rows below come from the whole `make signoff` of commit
70352df in that record, from a fresh clone with an empty `build/` (SIGNOFF
PASS at all three levels, 34 of 34 own scripts, routed DEFs equal to
release-8's, `runs/signoff.csv` rewritten byte for byte, and the hand-off
manifest written again from that clean clone); every other figure is
release-8's and equal in that run.

| target | limit | tile | 2.0 top | ECO top (2.1) |
|---|---|---|---|---|
| core clock, setup at SS (func) | 709 ps, slack >= 0 | +31.9 ps | +4.6 ps | +4.4 ps |
| hold at SS, TT and FF, both modes | slack >= 0 | +9.3 ps | +5.3 ps | +5.3 ps |
| shift mode, setup at SS | 10 ns, slack >= 0 | +49.9 ps | +222.5 ps | +222.5 ps |
| flat timing across both levels, SS and FF | slack >= 0 | | setup +4.9 ps, hold +4.8 ps | setup +4.8 ps, hold +4.8 ps |
| hold at FF, flat on sign-off's parasitics of both levels | slack >= 0 | +9.3 ps inside the tiles | +5.3 ps | +5.3 ps |
| throughput, block_cycles x lanes | <= 192, lanes 2 to 4 | | 48 x 4 = 192 | 48 x 4 = 192 |
| static drop per rail | 0.5% tile, 2.5% top, 3% summed | 0.24% | 1.29% (sum 1.54%) | 1.29% (sum 1.54%) |
| array skew at register pins, flat | 120 ps | | 19.7 ps | 19.7 ps |
| SLVT share of cells | <= 32% | 14.0% | 22.4% | 22.4% |
| hold buffers, share of cell area | < 7% | 5.27% | 3.59% | 3.59% |
| longest inter-tile net | channel + 2 um = 11.94 um | | 9.98 um | 9.98 um |
| die area (outline goal) | 2,050 um2 tile, 69,500 um2 top | 1,959.6 um2 | 68,662.7 um2 | 68,662.7 um2 |
| ECO: cells added, removed, moved, resized | 0 each | | | 0, 0, 0, 0 |
| ECO: nets rerouted | 38, the nets whose pins the edit changes | | | 38 |
| ECO: mask layers changed | metal and via only | | | M1 to M5, V1 to V4 |
| spare cells, groups and reach | plan of the specification | 10 groups, 200 cells, reach 15.9 um (18) | 48 groups, 960 cells, reach 44.8 um (46 reader, 40 others) | 16 used, 944 free; register file 31.4 um to a complete group (40) |
| router DRC, overflow | 0 | 0, 0 | 0, 0 | 0, 0 |
| kit DRC beyond a stock block's | none | none | none | none |
| LVS (traced pins and wells) | clean | clean | clean | clean |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught | 85% overall, 70% in control | 96.7%, 80% | 93.3%, 100% | 90.0%, 100% |
| cells | about 18,000 tile, 30,000 top | 10,572 placed | 57,879 placed | 57,879 placed |

All levels together hold 227,031 placed cells (16 tiles of 10,572 and the
top's 57,879), against the 318,000 first estimated: the tile scores its 24
relabelings as the best of six partition-pair splits, which needs about half
the planned logic, and `LANES` is already at 4, the top of its range. The
specification's Sizing section gives the counts, its section on spare cells
and ECO provisions the spare plan, and its section Revision 0x03 the mapping
of the change onto 16 spares. `runs/cmd-done-1.rst` records the routing of
the change and the slack of every tapped net before and after.

![Revision 0x03 in the APB corner: used spares outlined, new wiring by layer](runs/psu_cmd_done_eco.png)

## Status

Release 2.1 is signed off at commit b448b50 (release run
`runs/release-8.rst`). Earlier releases rebuild from their own commits in a
worktree with `make signoff`: release 1.0 at d6c816b, 1.1 at e6a995a and
2.0 at 636950a. The 2.0 top that 2.1 starts from is rebuilt by this
commit's own `make`.

Closed: revision 0x03 in the 2.0 top's metal and vias alone (sign-off's
frozen check: no cell added, removed, moved or resized, base layers, ports,
pins, pin order, outline and clock tree unchanged, 38 nets rerouted), its
mapping onto the spares in the specification and its hazard review (design
review CD1 to CD9); the patched bench with its twelve runs, coverage and
mutants, also drawn from the register file alone; the equivalence of the
ECO netlist with the patched RTL; the tile and the 2.0 top as in release
2.0; flat timing and flat hold across the levels for both tops; the
project's own checks on every level (scan shift through every chain, with
the three used spare flops on chain 11, the four-state reset check,
equivalence, inter-tile nets, array skew, cell mix, the flat IR sum, the
views checks, the floorplan check, the spare check and the mask
comparison); release 2.1's hand-off package with both spare-cell maps
and the mask list; and, since the release, stray beats counted, signalled
and cleared under injection with STRAY_BEATS past 32,768, the interface's
wait of five cycles after CMD_DONE and the clear by the first transfer after
an APB reset tested at their boundaries, the power-up case in the four-state
check, the stray run on the six netlists that sign-off simulates, each new
check seen to fail on a bad copy, and CI with its steps side by side: 19 min
28 s in the CI run of 2f53233, and 19 min 1 s and 17 min 37 s in trials of
6569ecb and e6344e8 here (`runs/bench-gaps-1.rst`), from 46 min 25 s on a
loaded machine and about 36 quiet.

Open: nothing in `signoff/pending`. The release notes list the known
weaknesses: among them, the metal-only procedure has been tried once, in the
slack-rich `pclk` domain; the tops' setup margin is +4.6 ps (2.0) and
+4.4 ps (2.1) on a texel input; the pattern reader's reach is 44.8 um
against the plan's 40 um elsewhere, which an ECO cannot mend; CMD_DONE says
that a command's handshake ended, not that it took effect; the SRAM's
typical-only view and missing layout; DRC of the top by sampled windows;
core reset pulses shorter than the interface's three cycles
(`runs/short-reset-1.rst`); APB reset pulses, with which a transfer can
complete just before the logic reset and be undone (`runs/short-presetn-1.rst`,
design review V1 and V2, a change for the next base); and the stray run's
injection, which sign-off's own bench may not contain, so that it runs in
own targets and the register-file draws; on the netlists it runs in `make
signoff` and not in CI, with cell models written from Liberty.

## Building and testing

Everything is rebuilt from the committed files by `make`. The build folder is
`build/` (a link to a cache folder is fine, and is never committed).

| target | what it makes |
|---|---|
| `make tile` | tile: synthesis, floorplan, scan swap, power grid, global placement, spare cells, placement, clock tree, routing, ECO, GDS, views |
| `make top` | top: the same stages with the tile as a macro, then flat timing over both levels |
| `make eco-tile`, `make eco-top` | a level up to its ECO stage on the routed database |
| `make eco` | the ECO top of revision 0x03: edit, route of the changed nets, splice, finish, GDS (`build/psu_cmd_done`) |
| `make eco-source`, `make eco-bench` | the patched copy of the RTL and bench, and the patched bench's runs |
| `make bench-stray`, `make bench-stray-bad` | the stray run with injected result beats on the RTL, and on two bad copies that must fail it |
| `make bench-stray-gates`, `make bench-stray-gates-bad` | the stray run on the synthesized and routed netlists of the tile, the 2.0 top and the ECO top, and on a copy of the top's routed netlist that must fail it |
| `make eco-bench-bounds-bad` | the `cmd_done` run on two bad copies of the patched RTL that must fail its bound checks |
| `make equiv-eco`, `make compare-masks` | the ECO netlist against the patched RTL, and the ECO top's GDS against 2.0's by layer |
| `make picture-eco` | `runs/psu_cmd_done_eco.png` |
| `make signoff` | the tile, the 2.0 top and the ECO top, the whole sign-off of all three, the tops' views and every own check, with each level's verdict |
| `make handoff` | release 2.1's hand-off package in `build/handoff` from the signed-off tile and ECO top, with its manifest, spare-cell maps and mask list |
| `make check-spares` | the spare cells of both finished layouts against their plan |
| `make compare-lef LEF_BEFORE=DIR` | both abstracts against those of an earlier release |
| `make spare-pictures` | `runs/psu_tile_spares.png` and `runs/psu_spares.png` |
| `make checks` | the project's own checks (see `doc/checks.rst`) |
| `make ci` | the test command: every CI step in order, ending with `N passed, N failed` |

A release is reproduced from a clean clone with an empty `build/` by
`make signoff` and then `make handoff`. The top's views are written from its
sign-off parasitics, so they follow the top's sign-off.

`make ci` is what `.ci/run` calls. It runs the function steps beside the
layout steps. It runs the sign-off command on the
function checks (lock, design, bench, coverage, mutants) of both levels, the
stray run and the bench's bad copies, the
flow of both levels through detailed routing and the ECO stage with a gate
on router DRC and slack, the revision 0x03 ECO through routing with the same
gate, sign-off's frozen check and its equivalence (the patched bench runs in
`make signoff`), `signoff run --early` on each placed level, the
equivalence of each level's last netlist with its RTL, the floorplan, scan
and spare checks, the own targets and the checks' own bad inputs. A miss
passes CI only when `signoff/pending` lists it.

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, the ASAP7 platform of the flow scripts under `$FLOW_HOME`, KLayout's
Python module for the GDS merge, Verilator, Yosys (the cell models of the
stray run on the netlists), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file (`psu_pkg.sv` holds the shared sizes) |
| `tb/` | the top-level testbench, the SRAM model and the clock-gate cell model |
| `eco/` | the revision 0x03 patches of the RTL and the bench, and their notes |
| `model/` | the reference model and the generator of the vectors in `tests/cases/` |
| `constraints/` | sign-off constraints by mode (`func`, `shift`) and the flow's own, for both levels |
| `flow/` | the layout stages of each level and their shared scripts |
| `scripts/` | the project's own checks, the reports, the hand-off package and the CI sequence |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, own checks, integration notes and release notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
| `tools/` | everything that names the tools: make includes, synthesis script, equivalence job |
| `release.mk`, `reports.mk`, `eco.mk` | make includes for `make signoff`, `make handoff`, the timing reports and the ECO's source, bench and checks |
