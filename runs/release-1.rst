release-1: make signoff and make handoff from a fresh clone
===========================================================

A fresh clone of commit 719e040 with an empty ``build/`` (a link to an
empty cache folder), run as a new user would::

    make signoff
    make handoff

Times on this machine (8 threads): the build of both levels 2.5 minutes,
the tile's whole sign-off 5 minutes, the top's 15 minutes, the own scripts
1.5 minutes and the hand-off package half a minute.

Layouts
-------

The routed DEFs of both levels came out byte for byte the same as those
that tile-signoff-2 and top-signoff-3 signed off (md5 ``4b1bcef0`` tile,
``1f48f84c`` top), and the top's ECO stage made the same single change
(``hold20539`` from SL to R). The GDS files differ only in their header
dates.

Verdicts
--------

::

    psu_tile: SIGNOFF PASS psu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    psu: SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own scripts: 13 passed, 0 failed

Both runs passed their ``record`` check (every main figure within 2% of
``runs/signoff.csv``), the outline goals (tile 1,959.6 um2 against 2,050,
top 68,662.7 um2 against 69,500) and the top's ``levels`` check on the
tile's passing report. ``signoff/pending`` held no row.

==================================  ============  ============
figure                              psu_tile      psu
==================================  ============  ============
setup at SS, func                   +25.8 ps      +13.0 ps
hold, worst of all modes, corners   +9.5 ps       +2.2 ps
setup at SS, shift                  +48.6 ps      +205.0 ps
static drop, worst net              0.29%         1.37%
mutants, overall and control        96.7%, 80%    90%, 100%
placed cells                        10,459        56,006
power at TT, workload               4.96 mW       134.2 mW
==================================  ============  ============

The own scripts::

    intertile-nets   PASS longest 9.98 um against 9.94 + 2 um, 3654 nets checked, left out by rule
                     261 east-turn nets and 537 top links, 0 not on one layer, 0 exceptions
    cell-mix-tile    PASS SLVT 16.1%, hold buffers 5.53% of cell area
    cell-mix-top     PASS SLVT 17.4%, hold buffers 2.99% of cell area
    array-skew       PASS 25.4 ps (78.5 ps with OCV)
    scan-shift-tile  PASS 8 chains of 196 to 197 flops
    scan-shift-top   PASS 12 chains of 188 to 3152 flops
    xcheck-rtl       PASS
    xcheck-top       PASS
    equiv-tile       PASS
    equiv-top        PASS
    ir-sum           PASS 1.66%
    flat-compare     PASS flat setup 9.1 ps, hold 2.8 ps
    check-views-top  PASS at SS, TT and FF, worst 30.2 ps on tex_ready output hold

Fault found
-----------

``make signoff`` printed both verdicts as PASS and then exited with an
error. Its recipe took a level as passed only when the last line of its log
was exactly ``SIGNOFF PASS``, while the command writes the level's name and
counts after it. The match now takes any line that begins with
``SIGNOFF PASS``. The verdicts themselves were not affected.

Hand-off
--------

``make handoff`` wrote 25 files and the manifest to ``build/handoff``. It
ran the views check and the inter-tile report again and checked every part
against the sha256 that sign-off recorded for the file it read. Its
manifest was committed as ``runs/handoff_manifest.tsv`` and has since been
replaced by that of release-2. The chip-level constraints
note and the scan description in the package are generated from the same
run.

Comparison with the documents
-----------------------------

Every figure in both reports equals that of tile-signoff-2 and
top-signoff-3, the simulation time aside, so the figures that the documents
take from those runs hold for this one. Each figure in the README's table of
targets was read against this run's reports and scripts. One difference was
found later, against the hand-off package of this run: the integration notes
gave pclk's mean arrival at TT as 48.5 ps, rounded from a line of sign-off's
timing folder (48.453 ps), where the report's figure and the package give
48.4 ps (48.445 ps). The notes now give 48.4 ps.
