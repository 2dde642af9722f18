Tile sign-off 1
===============

The routed tile of ``tile-route-1`` went through a whole sign-off run with
``--record`` (RTL and layout of commit d90606f). It passed every check that
applies, and its figures were written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psu_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

==============================  ==========  ==================================
figure                          value       limit
==============================  ==========  ==================================
setup slack, func, SS           +33.0 ps    0
hold slack, func and shift, FF  +8.0 ps     0
clock skew                      12.4 ps     port registers within 30 ps
clock latency, SS               127 ps
power, TT workload              4.80 mW
static drop                     0.29%       0.5%
synthesized cells               8,720       36,000
placed cells                    10,401
utilization                     75.6%
lines and branches covered      100%, 100%  90%
mutants caught                  93%, 75%    85% overall, 70% in control
==============================  ==========  ==================================

The drop is taken with the tile fed only at the points where the top's M8
straps land, assumed 12 um apart for each net. The DRC check counts 29,073
markers in eight rules that stock blocks also break, and judges none of them.
LVS on ASAP7 traces the GDS's metal and vias to the cells' pins, since the kit
has no LVS deck. The RTL check rests on random cycles for 202 of 4,969 compare
points.

Seven mutants survived, among them ``u_chain.rst_q`` stuck at 0. The bars allow
them, but each still needs a better test.
