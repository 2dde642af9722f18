Top sign-off 1
==============

The routed top of ``make top`` at commit 1040096 (the tile views written
from the shift constraints, the flow bounding the scan enable's paths
through the tiles) went through a whole sign-off run, with the tile's own
passing run found under ``build/signoff/psu_tile``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 29 unread inputs not listed under [[allow]]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 205 crossings with no [[crossing]] entry
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 900 of 'Max. vertical width of M6 : 640nm'
           fail rule/V7.M7.EN.1: 117 of 'Min. enclosure of V7 by M7 on at
           least two opposite sides : 11nm'
   FAIL  mutants      2 of 3 items passed
           fail pending/all: nothing fails under the pending row psu:mutants:all
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL psu (not signed off): 25 passed; failed: mutants, structure,
   crossings, drc, record

==============================  ============  =================================
figure                          value         limit
==============================  ============  =================================
setup slack, func, SS           +5.4 ps       0
hold slack, func and shift, FF  +4.2 ps       0
setup slack, shift, SS          +198.7 ps     0
clock skew at the top           18.9 ps       checked by sign-off's clocks check
clock latency, SS               384 ps
power, TT workload              134.4 mW      (103.2 mW in the macros)
static drop                     1.24%         2.5%
block_cycles x lanes            48 x 4 = 192  192
lines and branches covered      100%, 100%    90%
mutants caught                  90%, 90%      85% overall, 70% in control
synthesized cells, top          38,844        60,000
all levels, logic cells         178,132
placed cells, top               57,071
==============================  ============  =================================

What followed:

- The unread inputs are ``apb_pwdata[31:3]``, which the register map
  ignores, and the crossings are the two reset pins, the handshake
  synchronizers and the held command code and status snapshot. The
  configuration now lists both, and a run of those two checks alone passes.
- The better tests of the mutation survivors now catch enough at the top, so
  the pending row for the score goes.
- The DRC markers lie in the top's power via stacks. They are listed in
  ``signoff/pending`` until the grid is mended.
- ``record`` has no figures of the top yet; the next whole run writes them.

The power figure counts each tile with the 4.96 mW of its own run, so the
top's drop carries the current of all 16 tiles. Figures that touch the SRAM
rest on its typical-only view and are estimates.
