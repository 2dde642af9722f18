release-2: the release run after the verdict fix
================================================

release-1 ended with both levels signed off, but ``make signoff`` exited
with an error because of its verdict match. With that fixed, the same steps
ran again from a fresh clone of commit 2ad99c2 with an empty ``build/``::

    make signoff
    make handoff

Times (8 threads): the build 3 minutes, the tile's whole sign-off 4.5
minutes, the top's 15 minutes, the own scripts 1.5 minutes and the package
half a minute.

The routed DEFs of both levels are byte for byte those of release-1 (md5
``4b1bcef0`` tile, ``1f48f84c`` top), and every figure of both sign-off
reports is the same, the simulation time aside. ``make signoff`` ended::

    psu_tile: SIGNOFF PASS psu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    psu: SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own scripts: 13 passed, 0 failed

with exit status 0, and ``make handoff`` wrote the 25 files of the package
and its manifest (commit 2ad99c2, clean tree), which was committed as
``runs/handoff_manifest.tsv`` and has since been replaced by that of
release-3. Against release-1 the timing views, netlists, LEFs and constraints
have the same sha256. The GDS files, the SPEF files and the generated
constraints note differ only in the dates and the commit written into them.

