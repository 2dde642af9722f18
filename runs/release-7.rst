release-7: the release run of release 2.0 at 636950a
====================================================

Release 2.0 was rebuilt from a fresh clone of commit 636950a with an empty
``build/``, as a new user would::

    make signoff
    make handoff

``make signoff`` built both levels, signed off the tile and the top, and
ran the 15 own scripts in 50 minutes at 8 threads, beside a CI run of the
same commit. It ended with exit status 0::

    psu_tile: SIGNOFF PASS psu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    psu: SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own scripts: 15 passed, 0 failed

The routed DEFs are byte for byte those of spares-1 (md5 ``59336a68``
tile, ``c725a002`` top), and every figure of both sign-off reports equals
spares-1's but the simulation time, so the ``record`` check passed against
``runs/signoff.csv`` at both levels. The own scripts printed spares-1's
lines::

    CHECK array_skew PASS 19.7 ps on clk over 34254 register pins (limit 120 ps, 72.5 ps with OCV)
    CHECK ir_sum PASS 1.54% (tile 0.24% pass, top 1.29% pass, limit 3%)
    CHECK flat_timing PASS flat setup 4.9 ps, hold 4.8 ps
    CHECK flat_signoff PASS worst flat hold func 5.3 ps, shift 5.3 ps; 7136 endpoints worse by over 1 ps than
        sign-off, largest -11.4 ps, listed; inside the tiles func 9.3 ps against the tile's 9.3
    CHECK spares_psu_tile PASS 10 groups, 9 items

``make handoff`` wrote release 2.0's 23 files in under two minutes, with
the spare-cell map and one SPEF for each level (``runs/handoff_manifest.tsv``,
commit 636950a, clean tree). Both abstracts have the SHA-256 of release
1.1's (``6af726d9`` tile, ``989b0657`` top): the spare cells changed nothing
that the abstracts hold.

A first try of this run from a clone outside the project's workspace was
stopped after the tile's sign-off: there, sign-off found no lock to compare
and reported ``lock`` as not applicable (27 passed). This run was made
beside the workspace, where the lock is compared.

The CI run of the same commit, from a fresh clone with an empty home
folder, ended ``14 passed, 0 failed`` in 29 minutes 44 seconds.
