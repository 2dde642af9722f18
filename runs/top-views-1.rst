top-views-1: the top's own timing views
=======================================

The chip integration needs an abstract and timing views of the whole block.
``flow/psu/views.tcl`` writes them as the tile's are written: one corner a
session, from the shift constraints less ``set_driving_cell``, with the
tile's view of the same corner. ``make check-views-top`` compares each view's
worst port arcs with top-signoff-3 on the same port paths, with the driver
delays, slews and reference-pin arrivals read from sign-off's own reports.

First views
-----------

Written on the flow's extraction, the views read the block's input hold
constraints too low: against sign-off, the expected hold slack on
``tex_tag[11]`` was 20.4 ps above sign-off's at SS and 8.4 ps at FF. The
same session, timed path by path, put the capture clock of
``capture_q[523]`` at 242.3 ps at FF where sign-off has 251.8 ps: the flow's
extraction reads the clock tree earlier (flat-timing-1 gives 5 to 6 ps on
the mean). A view that gives the integrator a smaller hold constraint than
sign-off found is unsafe, so the views now read sign-off's own SPEF of each
corner, and ``make views-top`` runs after the top's sign-off.

Figures
-------

Difference of sign-off's slack from the slack that the view and the port
budget give, worst over the judged arcs (ps; positive where the view is
the safer):

======  ===========  ==========  ============  ===========  ======
corner  input setup  input hold  output setup  output hold  judged
======  ===========  ==========  ============  ===========  ======
SS      9.6          5.7         +29.2         +30.2        1,584
TT      4.8          4.1         +21.9         +22.6        1,583
FF      4.3          3.1         +17.4         +17.9        1,583
======  ===========  ==========  ============  ===========  ======

Every output arc but one reads less slack in the view than in sign-off, by
one amount per corner and check across the 245 outputs. Sign-off removes
the clock reconvergence pessimism of the tree that the launching register
shares with the reference pin, which a view cannot carry: timed on
sign-off's SS parasitics, the hold path to ``tex_ready`` gets 36.3 ps of
that credit. The exception is ``scan_out[11]``, the pclk chain's output,
which reads 16 ps (setup) and 18 ps (hold) more slack in the view at SS. Its
path runs through nine slew buffers (554 ps) and shares only the pclk root
with the reference pin (6.3 ps of credit); the cause of the difference was
not found. The check allows 12 ps either way on inputs, 20 ps above
sign-off and 40 ps below it on outputs::

    CHECK views_psu PASS SS shift: 1584 port arcs judged, worst off by 30.2 ps on tex_ready output hold
    CHECK views_psu PASS TT shift: 1583 port arcs judged, worst off by 22.6 ps on scan_out[8] output hold
    CHECK views_psu PASS FF shift: 1583 port arcs judged, worst off by 17.9 ps on seed_data[4] output hold

On the slow view written under the fast name (``make check-views-top-bad``)
the FF corner fails with 532 input setup arcs and every output arc beyond
tolerance, off by up to 290 ps.

Not judged: 2 inputs with no port budget (the resets), 15 or 16 input setup
and 12 input hold arcs whose port has no path in sign-off's list, and one
port whose worst endpoint sign-off lists under another start.
