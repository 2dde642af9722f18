top-views-2: the cause of the optimistic scan_out[11] arc
=========================================================

top-views-1 left ``scan_out[11]`` reading 16 ps (setup) and 18 ps (hold)
more slack in the top's SS view than in sign-off, for a cause not found,
and explained the 17 to 30 ps of pessimism on every other output by clock
reconvergence credit. Both figures came from the views check, not from the
views. The release-3 views and sign-off reports were used unchanged.

Measurements
------------

A timing session that loads sign-off's own database, SS SPEF and shift
constraints, with the SPEF read again after the constraints, reproduces
sign-off's slack on ``scan_out[11]`` exactly (setup 5,410.91 ps, hold
486.68 ps). A session with the inputs of ``flow/psu/views.tcl`` writes a
library byte for byte equal to the released ``psu_ss.lib``. The path is the
same in both: ``snap_load_beats_q[31]``, nine slew buffers and the output
buffer, with cell and wire delays within 0.1 ps.

- The view's clock-to-output arcs hold nominal delays. With the
  constraints' global derates removed, all input setup and hold tables
  change and none of the 490 output arc tables does. At a 0 ps clock slew
  and 10 fF, the late table of ``scan_out[11]`` is the timed arrival over
  1.05 (589.3 against 589.1 ps) and the early table the early arrival over
  0.95. A timer derates these arcs like any cell's: the top's sign-off
  scales the tile's ``clk`` to ``scan_out[0]`` arc by exactly 1.0500.
- Sign-off counts an output budget from the reference pin's late arrival in
  setup and from its early arrival in hold, with no reconvergence credit
  (0.0 ps on ``scan_out[11]``, ``apb_prdata[0]`` and ``tex_ready``). The
  check did the reverse. The two arrivals lie 55.0 ps apart for ``clk`` and
  11.7 ps for ``pclk`` at SS (40.8 and 8.5 at TT, 32.4 and 6.7 at FF).

The check's error on an output was therefore the reference spread less 5%
of the arc: 11.7 - 27.7 = -16.0 ps on ``scan_out[11]`` at SS, the ``pclk``
output with the longest arc (about 620 ps), and 55.0 - 28.4 = +26.6 ps on
``tex_ready``. Output load, the clock port's driver, the launch clock, the
mode and case analysis, and the SPEF corner were each ruled out by
measurement. Sign-off's SS, TT and FF SPEF files are one extraction.

Fix
---

``scripts/check_views.py`` now multiplies the view's arc by sign-off's
derate of the launch (1.05 late, 0.95 early) and takes the late reference
arrival for setup and the early one for hold. The views are unchanged. Every
output arc then agrees with sign-off within 2.2 ps at SS, TT and FF. The
largest part is the 1.4 ps wire from the ``pclk`` port to its first buffer,
which sign-off counts into the port driver's delay and the view into its
arc. The tolerances follow: 12 ps below sign-off on inputs as before, 5 ps
below on outputs (was 40), and 5 ps above sign-off on any arc (was 20).

==========  ==============  ==============  ==============
corner      output setup    output hold     input, worst
==========  ==============  ==============  ==============
SS before   +29.2 / -16.0   +30.2 / -18.2   9.6
SS after    2.2             1.5             9.6
TT after    2.2             1.5             4.8
FF before   +17.4 / -6.2    +17.9 / -9.3    4.3
FF after    2.2             1.6             4.3
==========  ==============  ==============  ==============

(worst difference in ps; before, the most pessimistic and the most
optimistic output arc)::

    CHECK views_psu PASS SS shift: 1584 port arcs judged, worst off by 9.6 ps on apb_paddr[8] input setup (tolerance 12 ps on inputs, 5 ps on outputs, 5 ps above sign-off)
    CHECK views_psu PASS TT shift: 1583 port arcs judged, worst off by 4.8 ps on scan_en input setup (tolerance 12 ps on inputs, 5 ps on outputs, 5 ps above sign-off)
    CHECK views_psu PASS FF shift: 1583 port arcs judged, worst off by 4.3 ps on scan_en input setup (tolerance 12 ps on inputs, 5 ps on outputs, 5 ps above sign-off)

The slow view under the fast name still fails at FF, with 533 input setup
arcs and every output arc beyond tolerance (``scan_out[11]`` off by
307.6 ps).

Not checked: func mode (the views are written and judged in shift), and
whether sign-off derates the tile's input check arcs.
