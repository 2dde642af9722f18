top-route-2: via stacks of the top's power grid
===============================================

The first DRC run on the routed top of top-route-1 failed two rules that a
stock block never breaks, both in the power grid:

======================  =======  ==================================================
rule                    markers  text
======================  =======  ==================================================
``M6.W.2``              900      Max. vertical width of M6 : 640nm
``V7.M7.EN.1``          117      Min. enclosure of V7 by M7 on at least two
                                 opposite sides : 11nm
======================  =======  ==================================================

Cause
-----

Every marker sits on a via stack from an M5 strap up to an M8 strap. The
grid generator fills the whole crossing with cuts, so under a 1.6 um M8
strap the V5 and V6 arrays had 20 rows at the 78 nm cut pitch, and the M6
landing between them took the height of the array::

    VIA56_20_1_78_78          M5/M6   52.380 19.080  52.500 20.616
    via6_7_120_1600_20_1_78_78        52.413 19.080  52.467 20.616
    via7_8_120_1600_21_1_78_78        52.413 19.048  52.467 20.648

M6 runs horizontally, so a landing 1.536 um tall is 1.536 um wide, against
the rule's 0.64 um. That gave 844 markers on the 0.054 um landings in the
control region and 56 on the 0.366 um landings over the tiles' M5 straps.
In every stack the V7 array had one row more than the V6 array (21 against
20), so its outer cuts stood 28 nm beyond the M7 landing of the stack below.
The M7 of the V7 array is only as wide as its cuts, so such a cut had no
pair of opposite sides enclosed. The deck ran on 143 of the die's 714
windows and marked 117 such cuts there, at four strap heights (19.05, 67.44,
115.82 and 117.38 um). Why the other stacks in those windows, built the
same way, were not marked was not found.

Fix
---

Both ``add_pdn_connect`` commands from M5 to M8 (the control region's and
the tiles' macro grid) now take ``-max_rows 7``. Every stack then has seven
rows of cuts through V5, V6 and V7, centred on the M8 strap, and its M6
landing is 0.522 um tall::

    VIA56_7_1_78_78           M5/M6   52.380 19.587  52.500 20.109
    via6_7_120_1600_7_1_78_78         52.413 19.587  52.467 20.109
    via7_8_120_1600_7_1_78_78         52.413 19.048  52.467 20.648

The M8 straps, their widths and heights over the tiles are unchanged, so
the tile's drop analysis keeps its feed points.

Result
------

The top was rebuilt from the tile up in a scratch build folder with the
change, and the sign-off command ran its drc, ir, grid and routing checks on
it.

The router ended with no violation, and every check passed::

    PASS  grid         7 of 7 items passed, 81 s
    PASS  routing      6 of 6 items passed, 273 s
    PASS  ir           2 of 2 items passed, 512 s
    PASS  drc          3 of 3 items passed, 647 s
            note: the deck ran on 143 of the die's 714 windows; --seed draws others

======================  ===============  ===============
figure                  full arrays      seven rows
======================  ===============  ===============
``M6.W.2`` markers      900              0
``V7.M7.EN.1`` markers  117              0
VDD drop                1.24%            1.36%
VSS drop                1.15%            1.19%
======================  ===============  ===============

The stacks have about a third of their former cuts, which costs 0.12% of
drop on VDD. The worst point moved to the SRAM clock tap (79.16, 132.57 um).

Not checked
-----------

- Timing and the other sign-off groups were not run again on this layout.
  The change touches only the grid's via stacks.
- DRC ran on the sample of 143 windows that the command draws. The other 571
  windows were not checked.
