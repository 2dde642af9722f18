release-5: the release run of release 1.1
=========================================

Release 1.1 holds the tile of release 1.0 and the top of revision 0x02, which
``make eco`` builds from the 1.0 top's routed layout. The release run is a
fresh clone of commit 308b12c with an empty ``build/``. It repeats
release-4 (commit 5d2da4d) after the patched bench gained the three checks
of eco-mutants-1, which changed no layout::

    make signoff
    make handoff

``make signoff`` built every level (``make tile top eco flat-timing-eco``),
signed off the tile, the 1.0 top and the ECO top in turn, and ran the 24
own scripts on the layouts that each judges. Times (8 threads, a CI trial
running beside it for the first 20 minutes): the build 4 minutes, the tile's
sign-off 7, the 1.0 top's 15, the ECO top's 18, the own scripts 12 and the
package half a minute, an hour in all. It ended with exit status 0::

    psu_tile: SIGNOFF PASS psu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    psu: SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    psu_drain_irq: SIGNOFF PASS psu_drain_irq: 31 passed; not applicable: antenna, rebuilt, faults
    own scripts: 24 passed, 0 failed

The routed DEFs of the tile and the 1.0 top are byte for byte those of
release-3 (md5 ``4b1bcef0`` tile, ``1f48f84c`` top), so ``make tile top``
still builds release 1.0. The ECO top's DEF (``6c19f9c4``) is the one of
eco-signoff-2 and release-4, and every figure of the three reports is that
of release-4, the simulation time aside, the ECO top's mutants (28 of 30,
control 20 of 20) and coverage included. The GDS and the packaged SPEF of the ECO top and the tile have
the same SHA-256 in this run as in the separate build, so the manifest's
hashes now repeat.

The ECO top's own scripts::

    intertile-nets-eco passed: CHECK intertile_nets PASS longest 9.98 um (_12482_) against 9.94 + 2 um, 3654 nets checked, ...
    cell-mix-eco passed: CHECK cell_mix_psu_drain_irq PASS SLVT 17.4% of 56028 cells (limit 32%), hold buffers 2.99% of 7976.2 um2 ...
    array-skew-eco passed: CHECK array_skew_eco PASS 25.4 ps on clk over 33848 register pins (limit 120 ps, 78.5 ps with OCV), ...
    scan-shift-eco passed: CHECK scan_shift_eco PASS 12 chains of 190 to 3152 flops, 41802 bits compared
    xcheck-eco passed: CHECK xcheck PASS 3025 samples of the control outputs known after reset
    equiv-eco passed: CHECK equiv_eco PASS ...
    ir-sum-eco passed: CHECK ir_sum_eco PASS 1.65% (tile 0.29% pass, top 1.37% pass, limit 3%)
    flat-compare-eco passed: CHECK flat_timing PASS flat setup 9.1 ps, hold 2.6 ps; over 5 ps: func/SS clk mean arrival -6.1 ps, ...
    flat-signoff-psu_drain_irq passed: CHECK flat_signoff PASS worst flat hold func 2.2 ps, shift 2.2 ps; 7086 endpoints worse by over 1 ps than sign-off, largest -7.4 ps, listed
    check-views-eco passed: CHECK views_psu PASS SS shift: 1584 port arcs judged, worst off by 6.6 ps on apb_pwdata[3] input hold ...

The 1.0 top's scripts gave release-3's lines, and the two that are new in
1.1 passed on it too: ``flat-signoff`` (worst flat FF hold +2.2 ps in both
modes, the 7,086 endpoints of both modes that read more than 1 ps worse
listed, at most 7.4 ps, flat-signoff-1) and ``check-views-top`` with the
corrected check (worst 9.6 ps, an input, top-views-2). The ECO's views check
reads ``apb_pwdata[3]``, the input that the ECO brought into use, 6.6 ps
off sign-off on hold at SS, within the 12 ps of inputs.

``make handoff`` wrote release 1.1's 25 files and its manifest
(``runs/handoff_manifest.tsv``, release 1.1, revision 0x02, commit 308b12c,
clean tree). Every file hash equals release-4's but that of
``constraints.rst``, which names the commit, with the ECO top's files named ``psu``. After the run,
``make sram-margin-eco`` on release-4's build gave the ECO top's SRAM
estimates: +36.0 ps setup at SS and +11.7 ps hold at FF (1.0: +11.8).

Not run here: ``make eco-bench`` (the patched bench outside sign-off,
13 minutes to build), which passed its eleven runs in a separate build,
and ``make ci``, run as a trial from the same commit beside this run:
21 passed, 0 failed, in 1,154 s with the flow's stages already built.
