top-place-2: floorplan for the M8 straps and the pin fences
============================================================

This run repeated the top's floorplan, power grid and placement on the
netlist of top-place-1 with two changes that the later stages asked for. As
in top-place-1, timing is the flow's constraints at SS with ideal clocks and
estimated wires.

M8 straps over the tiles
------------------------

The tile's own drop analysis is fed at the points where the top's M8 straps
land on its M5 straps, so the straps must cross every tile at the same
heights in both rows. In top-place-1 the rows stood 62.64 um apart, which is
no multiple of the 12 um pitch that the tile's feed assumed, and the grid
used an 18 um pitch. Rows step on a 2.16 um grid (rows and M4 tracks), and no
spacing on that grid is a multiple of 12 um within a 10 um channel, so the
floorplan picks the row channel that brings the pitch nearest to it:

======================  ============  ================
row channel (um)        row spacing   M8 pitch (um)
======================  ============  ================
4.32                    58.32         11.664
6.48                    60.48         12.096
8.64 (top-place-1)      62.64         12.528
======================  ============  ================

The power grid reads the pitch back from the placed tiles and lays VDD 3 um
above each tile's lower edge and VSS half a pitch above each VDD strap. The
via stacks that the grid drops onto tile 0 were counted in the final layout
(35 on VDD, 28 on VSS, 7 M5 straps each), at these tile-relative heights,
the same in both rows:

======  ==========================================
net     landing heights in the tile (um)
======  ==========================================
VDD     3.000, 15.096, 27.192, 39.288, 51.384
VSS     9.048, 21.144, 33.240, 45.336
======  ==========================================

The tile's feed points must follow these heights.

Pin fences
----------

The clock tree stage showed that the texel capture registers need hold
buffers on their inputs (about 60 ps at SS, see top-cts-1), and the texel
fence, sized for its registers and port buffers, had no room left for them
(``RSZ-9913 No room was found in the rows for more hold cells``, and 637
texel inputs left up to 66 ps short of hold). The texel and seed fences are
now 2.5 um wider, and the later stages add the hold buffers in front of
fenced registers and SRAM inputs to the fence of their load.

Results
-------

================================  ================  ================
figure                            top-place-1       top-place-2
================================  ================  ================
die (um)                          501.6 x 138.2     503.7 x 136.1
row channel (um)                  8.64              6.48
texel fence width (um)            6.51              9.36
utilization of the region         62.0%             61.8%
setup WNS at SS (ps)              -85.3             -101.3
setup TNS at SS (ps)              -558              -5,316
hold WNS at SS (ps)               5.8               6.1
================================  ================  ================

The worst paths are now the tag queue's push from the texel capture
register of ``tex_tag[1]`` to the 64 queue entries (-101.3 ps), followed by
``scan_en`` into the clustering engine. Both close in the clock tree stage,
where ``scan_en`` gets a tree of its own and repair buffers the push. The
floorplan check passes on the placed DEF.

Not checked
-----------

Placement figures rest on ideal clocks, so nothing here was judged beyond
the floorplan check.
