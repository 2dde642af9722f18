release-3: the release run of release 1.0
=========================================

After release-2, the router's own commands and options that the layout
scripts named (the ECO stage's routed repair and wiring check, and two
options of the top's clock-tree and route repair) moved into
``tools/layout_hooks.tcl`` as procedures, and the equivalence targets were
renamed ``equiv-tile`` and ``equiv-top``. The same steps then ran from a
fresh clone of commit d6c816b with an empty ``build/``::

    make signoff
    make handoff

Times (8 threads): the build 2 minutes, the tile's whole sign-off 4.5
minutes, the top's 14.5 minutes, the own scripts 1 minute and the package
half a minute.

The routed DEFs of both levels are byte for byte those of release-1 and
release-2 (md5 ``4b1bcef0`` tile, ``1f48f84c`` top), and every figure of
both sign-off reports is the same, the simulation time aside.
``make signoff`` ended with exit status 0::

    psu_tile: SIGNOFF PASS psu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    psu: SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own scripts: 13 passed, 0 failed

The own scripts gave the same lines as in release-1, under the new names for
the equivalence checks::

    equiv-tile passed: CHECK equiv_psu_tile PASS in 5 s, golden_x free
    equiv-top passed: CHECK equiv_psu PASS in 7 s, golden_x dont_care

``make handoff`` wrote the 25 files of the package and its manifest
(``runs/handoff_manifest.tsv``, commit d6c816b, clean tree). The figures in
the README, the release notes and the integration notes are those of this
run.
