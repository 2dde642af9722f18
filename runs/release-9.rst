release-9
=========

The release run of release 3.0: ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty ``build/`` (a link to a new cache folder), at 8
threads, beside other runs on the machine.

First pass, commit 905d7ad
--------------------------

The first pass built both levels and signed them off, and stopped being the
release on four findings, each fixed before the second pass:

- Both levels ended SIGNOFF OPEN with every open item on the pending list
  (tile 23 passed, top 24 passed; open: bench, coverage, mutants, gatesim and,
  at the top, levels, since the tile's own verdict is OPEN). The top met
  667 ps at +12.1 ps setup at SS and +3.1 ps hold at FF, 140.58 mW at TT.
- ``psu_tile_passing`` and ``psu_passing`` ended FAIL although their coverage
  and mutants passed: the pending rows were keyed ``psu*``, which also named
  these two configurations, and sign-off fails a row under which nothing
  fails (``nothing fails under the pending row psu*:coverage:run``). The rows
  now name ``psu`` and ``psu_tile``.
- ``check-spares`` failed at the top: the engine's reach was 46.14 um against
  40 um, to ``s3_texels[47]`` between the SRAM columns at (75.6, 135.9).
  The spare stage now moves a group to the farthest register while that
  lowers the worst distance (top only).
- ``check-views-top`` stopped on a ``recovery`` line of sign-off's timing
  table (the reset synchronizers' clear pins), which the check did not know.
- CI's floorplan step (a trial at 5c7fc72) stopped because the floorplan check
  read the utilization aim that the outline change had taken out of the
  floorplan script.

The pass was stopped in its own checks after ``bench-bounds-bad``; the 18
checks that had run before passed but for the two above.

Second pass, commit 7bd1e19
---------------------------

The second pass ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of 7bd1e19 with an empty ``build/`` in 60 minutes. The routed DEFs are the
working build's (md5 ``75eb7ba4`` for the top, ``610efcf8`` for the tile,
which is the tile of the first route at 667 ps).

.. code-block:: text

   psu_tile: SIGNOFF OPEN psu_tile (not signed off): 23 passed; open: bench, coverage, mutants,
             gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   psu: SIGNOFF OPEN psu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim,
             levels; not applicable: frozen, antenna, rebuilt, faults, record
   psu_tile_passing: SIGNOFF PARTIAL psu_tile_passing (not signed off): 2 passed
   psu_passing: SIGNOFF PARTIAL psu_passing (not signed off): 2 passed
   own scripts: 24 passed, 0 failed

Every open item is a row of ``signoff/pending``: the locked bench's runs
``port_reset`` and ``cmd_done`` (and ``core_reset`` from the seed3 netlist
start), coverage and mutants of the standard configurations, which sign-off
does not measure while a run fails, and at the top the levels check, since
the tile's verdict is OPEN. ``make signoff`` therefore ended with status 2.

==========================================  ============  ============
figure (sign-off)                           tile          top
==========================================  ============  ============
setup at SS, func, 667 ps                   +36.5 ps      +21.9 ps (``tex_data[444]``)
hold, worst of SS, TT, FF and both modes    +9.2 ps       +2.5 ps at TT (``tex_data[434]``)
setup at SS, shift                          +60.5 ps      +193.3 ps
recovery at the synchronizers, SS           n/a           +665.1 ps
power at TT, workload                       5.188 mW      140.9 mW
static drop                                 0.39%         1.35%
placed cells                                10,798        56,510
cell area                                   1,515.0 um2   8,061.4 um2
die                                         1,959.6 um2   68,662.7 um2
coverage, lines and branches (ten runs)     100%, 100%    100%, 100%
mutants, overall and control (ten runs)     96.7%, 80%    93.3%, 100%
==========================================  ============  ============

The worst setup path by unit at SS in func, from the top's sign-off:

========================================  ===========  ==========================================
unit                                      setup (ps)   endpoint
========================================  ===========  ==========================================
input buffer (texel capture)              +21.9        ``capture_q[444]``
engine datapath                           +29.0        ``s2_pair_distance[7]``
result collector                          +32.8        ``slot_q[0][40]``
divider                                   +40.1        ``stage_remainder[0][20]``
SRAM inputs                               +73.2        ``g_ram[2]`` ``wd_in[53]``
pattern reader                            +73.9        ``pat_data_q[54]``
engine control                            +81.0        ``centroid[1][5][13]``
tile inputs                               +102.0       ``g_tile[8]/fwd_in_req_hop[1]``
========================================  ===========  ==========================================

The mutant survivors are of the kinds that the testbench notes list as
invisible at the ports: in the tile, reset values that the next sweep
clears (``u_labels.active_q``, ``u_chain.req_valid_q``) and the shadow
label flag; at the top, a tile's ``stage_valid_q`` reset value and a lane
clock gate's test enable stuck at 1.

Own checks, as ``make signoff`` printed them (first CHECK line of each):

.. code-block:: text

   intertile-nets        PASS longest 9.98 um against 9.94 + 2 um, 3654 nets checked
   cell-mix-tile         PASS SLVT 20.5% of 10798 cells, hold buffers 5.58% of 1515.0 um2
   cell-mix-top          PASS SLVT 22.0% of 56510 cells, hold buffers 2.47% of 8061.4 um2
   array-skew            PASS 73.2 ps on clk over 33725 register pins (118.4 ps with OCV);
                         529 pins clocked apart on purpose left out, 95.3 to 103.5 ps ahead
   scan-shift-tile       PASS 8 chains of 196 to 197 flops, 1705 bits compared
   scan-shift-top        PASS 12 chains of 191 to 3152 flops, 41803 bits compared
   xcheck-rtl, -top      PASS 3152 samples of the control outputs known after reset
   equiv-tile, -top      PASS in 5 s and 9 s
   ir-sum                PASS 1.74% (tile 0.39%, top 1.35%, limit 3%)
   flat-compare          PASS flat setup 22.8 ps, hold 2.4 ps
   flat-signoff          PASS worst flat hold func 3.6 ps, shift 3.6 ps; 6581 endpoints worse by
                         over 1 ps than sign-off, largest -40.7 ps, listed
   check-views-top       PASS, worst off by 7.7 ps on apb_pwdata[3] input hold
   check-spares          PASS at both levels (top reach: engine 30.75 um)
   bench-stray           PASS run stray: 32814 stray beats sent
   bench-stray-bad       FAIL as expected on both copies
   bench-bounds-bad      FAIL as expected on snapshot_late and absent;
                         MISS bench_bounds_cmd_done_late_set listed: not caught
   bench-stray-gates     PASS 4 of 4 netlists, each from 4 starts
   bench-stray-gates-bad FAIL as expected
   reset-check           PASS 55 cases in 3 runs
   reset-check-old       PASS release 2.1's resets fail: 32 of 55 cases failed
   reset-check-gates     PASS 55 cases in 3 runs
   reset-timing          PASS least margin 28.2 ps on rst_n to tex_ready at ss (157.8 of 186 ps)

``flat-signoff`` lists 6,581 endpoints that read worse flat than in the
top's sign-off, the worst by 40.7 ps, all with positive slack; they were
not examined one by one in this run.

``--record`` wrote the run's figures to ``runs/signoff.csv``. ``make handoff
HANDOFF_FLAGS=--allow-open`` then wrote release 3.0's package from the same
clone, with both verdicts in the manifest (``runs/handoff_manifest.tsv``).

A CI trial of 7bd1e19, from a fresh clone with an empty home and beside the
release run, passed its 20 steps in 823 s (13 min 43 s), and one of 5a03ebd,
after the records, in 761 s (12 min 41 s). An earlier trial of
5c7fc72 had failed only its floorplan step, on the check's reading of the
floorplan script (679 s).
