r02: first routed layout
========================

The first run through the clock tree, timing repair at the slow and fast
corners, routing, fill, extraction, the GDS merge and the ECO stage. Its RTL
was commit d9e46c5 with the sustained-rate changes then in progress.

The flow's own reports after the ECO stage:

.. code-block:: text

   standard cells (no fill, no taps)              111476
   standard cell area (um2)                      16287.0
   utilization, cells, taps, macros (%)             53.9
   router markers                                      0
   gcell edges over adjusted capacity                231
   func ss    worst slack (ps)  setup 22.1   hold 27.7
   func ff    worst slack (ps)  setup 243.0  hold 9.1
   clk   registers 18990  first 253.7  mean 267.2  last 287.8  skew 34.1  (SS)

A sign-off run of the timing checks alone (slack, clocks, electrical) on this
layout passed setup and hold in both modes at every corner, with 26.7 ps of
setup slack at SS and 7.9 ps of hold at FF, and passed the clock checks. It
failed electrical on 17 pins at SS, with slews of up to 0.336 ns against
0.32 ns on rebuffer cells:

.. code-block:: text

   slack       pass  setup/func/SS 0.026744 ns, cpl_ready to u_cpl.g_queue[1].count[2]
   clocks      pass  slew/func/TT 41.166 ps (at most 60), 0 of 19184 pins over
   electrical  fail  slew/func/SS 17 pins over; worst rebuffer98/A 0.3363 ns (at most 0.32)

Global routing left 231 gcell edges over their adjusted capacity, all small
(two to four tracks) and in the logic band under the queue tables and
banks 5 and 6; detailed routing closed them with no marker. The slew misses
were left to the ECO stage of the next run.

.. image:: r02_final.png
   :alt: routed layout of r02
