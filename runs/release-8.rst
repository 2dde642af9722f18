release-8: the release run of release 2.1
=========================================

Release 2.1 was rebuilt from a fresh clone with an empty ``build/``, as a
new user would::

    make signoff
    make handoff

First pass, commit 1a69155
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` built the tile, the 2.0 top and the
ECO top, signed off all three and ran the 28 own scripts in 97 minutes at 8
threads, beside a CI trial of a later commit and the bench's builds. The
tile and the 2.0 top passed, and every own script passed, but the ECO top
failed three checks::

    psu_tile: SIGNOFF PASS psu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    psu: SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    psu_cmd_done: SIGNOFF FAIL psu_cmd_done (not signed off): 27 passed; failed: gatesim, size, equiv
    own scripts: 28 passed, 0 failed

    ERROR equiv        0 of 1 items passed, 82 s
            error run: files.synth: there is no file build/psu_cmd_done/synth.v

The ECO top's sign-off reads the synthesis of the patched RTL, and no target
of the release build made it: only ``equiv-eco``, an own script that runs
after the sign-offs, did. In the working build it had been made by hand.
Commit b448b50 adds ``synth-eco`` to the release build. ``record`` was not
applicable because the run wrote the figures.

The routed DEFs are release-7's for the tile and the 2.0 top (md5
``59336a68``, ``c725a002``), and the ECO top's DEF (``d9e15ea9``) is the
one of the working build of cmd-done-1, so the route stage repeats exactly
at 8 threads. The ECO top's own scripts printed::

    CHECK masks_psu_cmd_done PASS only metal and via shapes differ: 2068 added, 958 removed on 9 layers
    CHECK spares_psu_cmd_done PASS 48 groups, 6 items, 16 used spares, 0 reach figures over the plan's limit reported
    CHECK scan_shift_psu_cmd_done PASS 12 chains of 193 to 3152 flops, 41799 bits compared
    CHECK equiv_eco PASS in 14 s, golden_x dont_care
    CHECK flat_timing PASS flat setup 4.8 ps, hold 4.8 ps
    CHECK flat_signoff PASS worst flat hold func 5.3 ps, shift 5.3 ps; 7136 endpoints worse by over 1 ps than
        sign-off, largest -11.4 ps, listed; inside the tiles func 9.3 ps against the tile's 9.3
    CHECK views_psu PASS SS shift: 1585 port arcs judged, worst off by 2.1 ps on scan_out[11] output setup
    CHECK ir_sum_eco PASS 1.54% (tile 0.24% pass, top 1.29% pass, limit 3%)
    CHECK array_skew_eco PASS 19.7 ps on clk over 34254 register pins (limit 120 ps, 72.5 ps with OCV)

Second pass, commit b448b50
---------------------------

In the same clone, updated to b448b50 (which changes only the release
build's list of targets and comments), the ECO top was signed off again
with ``signoff run signoff/psu_cmd_done.toml --record``; ``synth.v`` was
there from the first pass's ``equiv-eco``, built by the rule that b448b50
now runs first. It passed every check, gate simulation, size and
equivalence among them, in 46 minutes beside a second fresh clone's run::

    SIGNOFF PASS psu_cmd_done: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed

Its figures equal cmd-done-1's working build: setup +4.4 ps at SS, hold
+5.3 ps at FF, power 132.741 mW, drop 1.29%, 38 nets rerouted and no cell
added, removed, moved or resized. ``runs/signoff.csv`` is this clone's, with
the figures of the first pass for the tile and the 2.0 top and of the second
for the ECO top.

``make handoff`` then wrote release 2.1's 24 files (``runs/handoff_manifest.tsv``):
the tile's files, the ECO top's as ``psu``, both spare maps and the mask
list. The manifest names b448b50 as not clean, since ``runs/signoff.csv``
had just been written.

Third pass, a fresh clone of b448b50
------------------------------------

A second fresh clone of b448b50 with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` whole, in 106 minutes at 8 threads beside the
second pass, and then ``make handoff``::

    psu_tile: SIGNOFF PASS psu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    psu: SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    psu_cmd_done: SIGNOFF PASS psu_cmd_done: 30 passed; not applicable: antenna, rebuilt, faults, record
    own scripts: 28 passed, 0 failed

The three routed DEFs (``59336a68``, ``c725a002``, ``d9e15ea9``), the
``runs/signoff.csv`` that it wrote and every file hash of its package equal
the second pass's.

A CI trial of commit 7e284c9 (the release's scripts before
the b448b50 fix, which CI does not use) from a fresh clone with an empty
home folder ended ``20 passed, 0 failed`` in 46 minutes, beside the first
pass; the 2.0 release's trial took 30 minutes on a quiet machine, and the
ECO's steps add about six.
