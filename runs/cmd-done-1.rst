cmd-done-1: revision 0x03 routed in the 2.0 top's spare cells
=============================================================

The edit of ``flow/psu_cmd_done/edit.txt`` was applied to the routed 2.0 top
(``build/psu/final.odb``, DEF md5 c725a002) and its changed nets routed with
every other net held as fixed special wiring (``make eco``, 8 threads). Three
routing runs decided the mapping and the route stage; the third is the one
committed.

Routing
-------

- Run 1 tapped the buffered reset nets (``net2998``, 14 loads, and
  ``net2613``, 17), the read hold's 23-load buffer ``net5566``, two large
  scan enable nets, and used most of group 1's first row. Every tapped net
  is routed again whole, so the router had to find room for 38 nets, some
  of 24 pins, among fixed wires. It stopped after 17 rounds with 104
  violations (92 shorts, 12 end-of-line), most between new and rerouted
  wires at group 1 and around the register file's decode::

      [WARNING DRT-9910] 104 violations are left after 17 rounds; this layout does not close.

- Run 2 took the same signals from small nets next to the groups: the reset
  from the inverter ``_13719_`` (3 loads) and the reset flop's QN
  ``_08761_`` (3), the read hold from the inverter ``_13788_`` (5), and scan
  enable from ``net15605`` (1) and ``net22354`` (2). 35 shorts were left.
  Group 1's first row still held both flops, both inverters, the AOI22 and
  the OAI22 with 20 pins in 4.9 um.
- Run 3 moved the OAI22, one inverter and one NAND2 to group 0, 6 um west,
  next to the read data and ``irq_q`` logic they feed, and the route stage
  calls the router again while it leaves violations (four calls at most).
  The first call left 17 shorts, the second none::

      route: call 1 leaves 17 violations
      route: call 2 leaves 0 violations

The route stage takes about 70 s. The splice replaced the wiring of the 38
changed nets in the edited DEF, and every other net's entry is byte for byte
2.0's. Sign-off's frozen check, started from the 2.0 DEF, agrees::

    PASS  frozen       6 of 6 items passed, 138 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

Timing through the edit
-----------------------

Every new path is in the ``pclk`` domain (10 ns). From
``reports/edit_slack.tsv`` (flow parasitics, worst path through each net,
ps), the tapped nets before and after:

=================  ==============  ==============  ==============  ==============
net                setup SS        hold SS         setup FF        hold FF
=================  ==============  ==============  ==============  ==============
``_13779_``        9136 / 9116     184.2 / 101.6   9568 / 9559     83.2 / 41.3
``_13719_``        9211 / 9151     124.6 / 156.3   9603 / 9576     57.0 / 71.0
``_08761_``        9211 / 9151     59.9 / 71.5     9603 / 9576     23.5 / 28.2
``_13920_``        5493 / 5453     101.4 / 119.8   5745 / 5725     44.6 / 54.2
``_13939_``        5448 / 5436     134.1 / 136.3   5728 / 5721     60.2 / 61.6
``_13733_``        4986 / 4967     186.7 / 166.7   5501 / 5492     86.3 / 77.3
``net12838``       5017 / 5009     137.0 / 125.7   5514 / 5510     62.1 / 59.5
``net8162``        5160 / 5123     188.3 / 176.5   5584 / 5562     86.5 / 83.2
``_13788_``        5329 / 5309     170.4 / 183.5   5658 / 5648     79.0 / 85.6
``_13810_``        5423 / 5419     141.6 / 144.0   5712 / 5709     63.8 / 66.1
``_13829_``        5060 / 5000     134.8 / 163.0   5530 / 5500     62.7 / 77.0
``_00034_``        9399 / 9397     50.2 / 51.0     9693 / 9692     19.0 / 17.6
``net15605``       105.1 / 101.1   untimed         340.1 / 337.7   untimed
``net22354``       100.3 / 94.6    untimed         336.6 / 333.0   untimed
=================  ==============  ==============  ==============  ==============

The scan enable nets are timed in shift only, so their setup is that mode's
(``scan_en`` is a 10 ns input). The smallest hold on any new path is 13.8 ps
at FF, from ``apb_pwdata[4]`` through its new input buffer into
``irq_enable_q[4]``; the used flops' own paths (``reports/used_flops.txt``)
hold by 40.4 to 101.6 ps at SS and by at least 13.8 ps at FF, so none of the
groups' buffers was needed as a hold reserve. The top's figures at the flow's
parasitics are 2.0's: setup +4.7 ps at SS, hold +4.8 ps at FF, no router
DRC, no antenna violation.

Equivalence
-----------

The project's check (``make equiv-eco``) first ended with no answer: with
the three used flops under their spare names, the checker's search found no
relation between the registers within its 300 s budget, with the patched
RTL's synthesis stages as hints, and again within 900 s with both
syntheses' stages::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 268 s

In the checker's copy of the netlist the three flops now carry the names of
the registers they hold (``flow/psu_cmd_done/registers.txt``), and the proof
ends in 15 s; the bad input (the AOI22 of CMD_DONE made an OAI22) fails::

    CHECK equiv_eco PASS in 15 s, golden_x dont_care
    CHECK equiv_eco_bad FAIL exit 1 in 66 s

Sign-off's own equiv (against the synthesized 0x03 RTL) and rtl checks
passed on the spare names.

First sign-off
--------------

``signoff run signoff/psu_cmd_done.toml --only logic,timing,layout,decks``
passed 20 checks (frozen, equiv, rtl, structure, crossings, slack, clocks,
electrical, routing, DRC, LVS among them). Power and IR stopped because the
bench was still revision 0x02's, whose workload run read the new ID on the
ECO netlist::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL ID reads 50530304

Setup at SS was +4.4 ps against 2.0's +4.6 ps on the same path
(``tex_data[352]`` to ``u_input_buffer.capture_q[352]``), with every cell
and wire of the path unchanged: the input budget counts from the register
clock pin nearest the mean clock arrival, and with the three used flops
among the registers that pin is now ``u_cluster_engine.texels[0][455]``
(0.4145 ns) instead of ``s2_pair_distance[397]`` (0.4144 ns).
