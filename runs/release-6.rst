release-6: the release run of release 1.1 at e6a995a
====================================================

The release run was repeated on a fresh clone of commit e6a995a with an
empty ``build/``, after the flat hold check had learned to compare the
endpoints inside the tiles with the tile's own sign-off. Nothing that
builds a layout changed since release-5 (commit 308b12c)::

    make signoff
    make handoff

``make signoff`` took 58 minutes at 8 threads, with a scratch bench probe
running beside it, and the package under a minute. It ended with exit
status 0::

    psu_tile: SIGNOFF PASS psu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    psu: SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    psu_drain_irq: SIGNOFF PASS psu_drain_irq: 31 passed; not applicable: antenna, rebuilt, faults
    own scripts: 24 passed, 0 failed

The routed DEFs are byte for byte those of release-5 (md5 ``4b1bcef0``
tile, ``1f48f84c`` 1.0 top, ``6c19f9c4`` ECO top), and every figure of the
three sign-off reports equals release-5's but the simulation time. Every
own script printed release-5's line, and the flat hold checks of both tops
now add the endpoints inside the tiles::

    flat-signoff passed: CHECK flat_signoff PASS worst flat hold func 2.2 ps, shift 2.2 ps; 7086 endpoints
        worse by over 1 ps than sign-off, largest -7.4 ps, listed; inside the tiles func 9.5 ps against the
        tile's 9.5, shift 9.5 ps against the tile's 9.5

=====  ==========  ===================  ========  ===============  ==================
mode   worst flat  worst tile sign-off  compared  worse by over 1  largest difference
=====  ==========  ===================  ========  ===============  ==================
func   9.5         9.5                  50,608    0                -0.01 ps
shift  9.5         9.5                  50,816    0                -0.01 ps
=====  ==========  ===================  ========  ===============  ==================

Each of the 16 instances holds every register endpoint of the tile's
sign-off table (3,163 in func, 3,176 in shift; the tile's other 260 and 261
endpoints are its output ports, which flat timing does not end on). No
endpoint inside a tile reads worse flat in the top than in the tile alone,
on the 1.0 top and the ECO top alike, so the tile's hold margin of +9.5 ps
holds in place. The 7,086 endpoints listed are the tile input pins of
flat-signoff-1, whose cause is unchanged.

``make handoff`` wrote release 1.1's 25 files. Every hash of the manifest
(``runs/handoff_manifest.tsv``, commit e6a995a, clean tree) equals
release-5's but that of ``constraints.rst``, which names the commit.
