short-presetn-1: APB reset pulses of one and two cycles
=======================================================

Core reset pulses shorter than the interface's minimum were probed in
short-reset-1. This probe does the same for ``presetn``. It ran on the 2.0
RTL (revision 0x02) in a scratch copy, with one scratch run added to the
bench (``short_presetn``, not committed): 75 cases, each a pulse of 1, 2 or
3 ``pclk`` cycles released at a falling edge, with the port idle, with a
read or write set up in the release cycle or in the cycle after edge 1, with
a transfer under way and ``presetn`` falling 0 to 2 cycles after its setup,
with a transfer set up during the pulse, and with ENTER_LOAD written in the
release cycle or 0 to 6 cycles before the pulse. Before each case
IRQ_ENABLE was set to 7 and a block was run, so that IRQ_STATUS held RECORD
and DRAIN and ``apb_irq`` was 1. The run was built in Verilator with
sign-off's options and also run in the four-state simulator, and both gave
the same traces. A shorter set of the cases also ran on the revision 0x03
RTL in the four-state simulator.

Edges are counted as in the interface (section Resets): edge 1 is the first
rising edge at which ``presetn`` is sampled high. One-cycle pulse, each row
the cycle that ends at the edge:

====  =======  ==============  =========  ===============================================  ==========
edge  presetn  port reset      logic      port                                             ``apb_irq``
====  =======  ==============  =========  ===============================================  ==========
0     0        0               0          normal                                           1
1     1        0               0          a transfer set up during the pulse completes     1
2     1        1               0          ``apb_pready`` still 1: a transfer set up in     1
                                          the release cycle completes, no error
3     1        1               1          ``apb_pready`` 0, registers cleared              1
4     1        1               0          ``apb_pready`` 0                                 0
5     1        0               0          ``apb_pready`` 0                                 0
6     1        0               0          a transfer set up after edge 1 completes         0
====  =======  ==============  =========  ===============================================  ==========

With a two-cycle pulse the port reset starts at edge 1, where a transfer set
up during the pulse completes, and the logic reset covers edges 2 and 3. With
three cycles or more the port reset starts while ``presetn`` is still low.

The cause is the reset's two-flop synchronizer and the registered
``apb_pready``. The synchronized level is high for as many cycles as the
pulse, from the second edge after the first low sample, and the logic reset
follows it by one cycle and always ends with the cycle that ends at edge 3.
``apb_pready`` holds the decision of the cycle before, so in the first cycle
of the port reset a transfer can still complete, at edge 3 - L for a pulse of
L cycles, before any register is reset. The logic reset then undoes its
write. A COMMAND write in that slot has already raised the request, which the
core takes: ENTER_LOAD was taken exactly once in all 18 command cases. On the
revision 0x03 RTL the same cases leave IRQ_STATUS[4] set after the reset
where CMD_BUSY falls after it, as the interface's CMD_DONE rule says.

Results:

- No transfer completed while the APB logic was in reset, in any of the 75
  cases. ``apb_pready`` was 0 from the first cycle of the logic reset through
  edge 5, every transfer set up after edge 1 completed at edge 6, IRQ_ENABLE
  and IRQ_STATUS read 0 after every pulse, ``apb_irq`` fell one edge after
  the first logic-reset edge, and ``apb_pslverr`` stayed 0.
- Seven transfers completed in the first cycle of the port reset, before the
  logic reset: with L = 1 a write, a read and a COMMAND set up in the release
  cycle (at edge 2), with L = 2 a write and a read set up one cycle into the
  pulse (edge 1), and with L = 3 the same two at edge 0, with ``presetn``
  still low. Their writes were undone and the reads returned the values from
  before the reset.

The requirement that no port accepts a transfer while the logic behind it is
in reset holds. A transfer that the port completes just before the logic
reset is still lost, and with a one-cycle pulse that transfer was set up
after ``presetn`` had risen again. This is row V1 of the design review, a
change of the APB port for the next base (the first cycle of the port reset
also holds ``apb_pready`` at 0). The case with L = 3 is inherent in a
synchronized reset and is row V2. The interface's sentences on the APB reset
were wrong on this point and are corrected (sections Ports, Resets and
Requests that meet). Release 2.1 is not changed.

Not checked: netlists (the scratch run uses the RTL's names), short pulses
together with a core reset, releases away from a falling edge, and pulses
shorter than one ``pclk`` cycle.
