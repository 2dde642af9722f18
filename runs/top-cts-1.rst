top-cts-1: clock trees, scan enable tree and repair
===================================================

This run took the placement of top-place-2 through the top's clock tree
stage. Both corners are loaded, clock latencies are judged on global routes,
and the SRAM is timed by its typical view derated by 10%, so every figure
that touches it is an estimate.

Clock structure
---------------

The clock enters on the west edge and splits west of the array, at a point
placed so that the trunks to the two rows are equally long (251 um each).
The tree builder builds the registers' tree from the same point, after the
tile and SRAM clock pins have been taken off the net.

==========================  ========  ==========================================
part                        buffers   placement
==========================  ========  ==========================================
feed from the port          2         along the west half, every 100 um at most
split and row trunks        5         west of the launch and link fences
row trees                   30        north and south bands, 8 leaves a row
register tree               330       by the tree builder, 5 levels, 8,630 sinks
delay to the register tree  2         between the split and the tree's root
SRAM tap                    2         one by its source net, one in a pin channel
==========================  ========  ==========================================

Each leaf buffer stands at the band's inner edge over the channel beside its
tile's clock pin and drives 27 um of wire down the channel. The buffers
above stand at the midpoints of the pairs below them, so every tile sees the
same tree. The tiles' registers sit at the pin's arrival plus the tile
view's ``max_clock_tree_path`` (130 ps at SS for a 16 ps slew), and the
register tree is delayed until its mean meets that. The SRAMs are fed from
the output of the register tree's root buffer, 61 to 78 ps ahead of the
registers at SS.

=============================  ===================  ==================
clock point (late, SS)         arrival (ps)         spread (ps)
=============================  ===================  ==================
tile clock pins                289.9 to 301.6       11.7
tiles' registers (view)        419.9 to 431.9       12.0
launch registers               416.7 to 425.2       8.5
link registers                 418.9 to 422.7       3.8
all control registers          mean 420.7           27.4
SRAM clock pins                342.4 to 359.4       17.0
=============================  ===================  ==================

Three findings decided the stage:

- Placement estimates read the array's trunks about 40 ps slower than the
  global routes did, so a balance made on them left the control registers
  57 ps late at the route stage. The balance is now judged on global routes.
- The SRAM tap first hung a 100 um wire on the delay chain, which moved the
  whole register tree 25 ps later after the balance. A buffer beside the
  source net now carries that wire, and the balance is checked again.
- Repair on global routes buffered about a hundred nets between tiles, whose
  channels hold no rows, so the buffers landed in the bands and in the
  control region. Nets between tiles are now kept from repair.

Scan enable
-----------

Placement left ``scan_en`` with 863 buffers of slew repair, strung up to
ten deep towards the engine (-85 ps at placement). They are removed, and a
tree is built by halving the sinks along the longer side of their spread,
leaves of 24 sinks and levels of 8: 512, 64, 8 and 1 buffers. After
sizing, its worst path meets the full-period budget with 33 ps to spare.

Hold on the texel inputs
------------------------

Port budgets count from the mean clock arrival, so each port path carries
the 5% OCV of about 420 ps of latency on both sides. On the texel inputs
(460 ps budget) that leaves about 130 ps at SS for setup against about
50 ps at FF for hold. Hold cells that slow down more than that ratio between
FF and SS cannot fit. Each setting below ran on the same clock-tree database
with the same setup repair before and after hold repair:

=============================  ========  ==============  ==========  =======
hold repair with               margin    texel ends      hold WNS    SLVT
                                         short of setup  at FF (ps)
=============================  ========  ==============  ==========  =======
HB, RVT and SLVT cells         10 ps     314             0.8         11.6%
RVT and SLVT buffers           10 ps     19              -0.3        12.0%
SLVT buffers                   10 ps     33              8.2         18.1%
SLVT buffers                   5 ps      1               4.9         20.4%
=============================  ========  ==============  ==========  =======

The HB delay cells slow down 2.6 times from FF to SS, RVT buffers 2.3 times.
The flow now repairs hold with SLVT buffers and a 5 ps margin, and the
buffers in front of a fenced register or an SRAM input join that fence.

The eight ``scan_in[0]`` to ``scan_in[7]`` inputs run straight into tile 0,
whose view asks 211 ps before its clock pin, on top of the 320 ps that the
constraints give them outside. Repair stopped at them (``RSZ-9934 A few ends
lie far behind all others``) and left an SRAM address path at -48 ps. It now
closes every other end (``set_opt_config -close_reachable 1``), and a last
pass one cell at a time closed the address paths.

Results
-------

==============================  ================  =============
figure                          first tree run    final stage
==============================  ================  =============
setup WNS at SS (ps)            -84.1             -31.9
setup TNS at SS (ps)            -928              -90
failing setup ends              172               13
hold WNS at SS / FF (ps)        26.1 / -0.1       18.0 / 4.8
hold cells, share of area       4.1%              3.3%
SLVT share                      10.2%             19.7%
==============================  ================  =============

The ends left are the three ``scan_in`` inputs of tile 0 and ten texel
inputs within 5 ps, which the route stage repairs again.
