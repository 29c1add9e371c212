Integration
===========

frondelite-ct is delivered to the adapter top as one hard macro, placed once
for each port. It is flat inside, with its own clock trees, power grid up to
M9 and 22 SRAM macros, and it is timed at the top through a Liberty model of
its ports. This guide gives what the top needs to place, route, power and
time it. The behaviour at the ports is specified in the interface
specification, and the internal structure in the plan.

Every figure marked *to be filled from the released run* depends on the
layout that is released with the final outline, and is read from that run's
views. All other figures name the run they come from.

Views
-----

``make views`` writes the views from the routed, repaired database
(``eco.odb`` with its SPEF and GDS) into ``build/frondelite_ct/views``. It
reads the database as it stands and never starts the layout flow; ``make
eco`` comes first where the database is to be rebuilt. A view is written
again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``frondelite_ct.gds``
     - the flow's GDS merge, copied
   * - abstract
     - ``frondelite_ct.lef``
     - ``flow/views.tcl``
   * - timing model, func mode, at SS, TT and FF
     - ``frondelite_ct_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``flow/views_timing.tcl``, one session for each corner
   * - SDC that the models were written from
     - ``frondelite_ct.model.sdc``
     - the func SDC without its ``set_driving_cell`` line
   * - netlist without physical cells
     - ``frondelite_ct.v``
     - ``flow/views.tcl``
   * - netlist with physical cells and supply connections
     - ``frondelite_ct.pg.v``
     - ``flow/views.tcl``
   * - parasitics
     - ``frondelite_ct.spef``
     - the flow's extraction, copied
   * - SDC of the block for the top, by mode and corner
     - ``sdc/frondelite_ct.MODE.CORNER.sdc``
     - ``flow/views_timing.tcl``
   * - clock arrival at the registers, by corner
     - ``clocks.CORNER.rpt``
     - ``flow/views_timing.tcl``
   * - straps above the signal layers
     - ``straps.rpt``
     - ``flow/views.tcl``

The kit's extraction rules hold a single corner, so one SPEF serves SS, TT
and FF. Each model is written in a session that has only its own corner
loaded, because a session with several corners gives the fast model the slow
corner's clock to output. The model SDC leaves out ``set_driving_cell``,
which the model would otherwise count into every arc through the clock
port's driver.

The memory macros have a typical view only, which the block's SDC derates by
10% at every corner. Every timing figure of the views therefore rests on the
typical SRAM timing and is an estimate at SS and FF.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - *to be filled from the released run* (planned 463.32 x 115.83 um)
   * - core inside the die
     - *to be filled from the released run*
   * - origin
     - the south-west corner of the die, at (0, 0) of the abstract
   * - orientation
     - R0 only
   * - placement grid
     - a multiple of the site width (0.054 um) in x and of the row height (0.270 um) in y

The north edge carries no pins and is meant to abut the neighbouring block.
The north macro row of the block is flush with its core's north edge, so
nothing of the top may reach into the die from that side. The signal pins are
on the lower half of the west and east edges and around the middle of the
south edge. R0 is the only orientation that keeps the transmit scheduler and
the completion engine on the west and the clock entry on the south.

The abstract blocks M1 to M7 over the whole die. M8 carries the block's
horizontal supply straps, which the abstract gives as obstructions, and M9
its vertical straps, which are the supply pins. The top may route over the
block on M8 and M9 between the straps.

Pins
----

The tables are generated from the abstract by ``make pin-table``. They are
written again for each released abstract.

.. include:: integration_pins.rst

Clocks
------

``clk`` enters at the middle of the south edge on M5 and ``ring_clk`` 1 um
east of it. Each drives its own tree inside the block, so the top delivers
each clock to its pin only.

The top balances its own registers against the block's registers. The block's
port budgets count from the mean arrival of the clock at its registers, so
that mean is the insertion that the top balances against. It is written into
the top's SDC of each corner as ``set_clock_latency -source``, and the model
gives the spread through its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The figures come from the
routed block in func mode, midway between the early and late arrival at each
register clock pin, without memories and clock gates (``clocks.CORNER.rpt``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - earliest to latest (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - *to be filled from the released run*
     - *to be filled from the released run*
     - *to be filled from the released run*
   * - ``clk``
     - TT
     - *to be filled from the released run*
     - *to be filled from the released run*
     - *to be filled from the released run*
   * - ``clk``
     - FF
     - *to be filled from the released run*
     - *to be filled from the released run*
     - *to be filled from the released run*
   * - ``ring_clk``
     - SS
     - *to be filled from the released run*
     - *to be filled from the released run*
     - *to be filled from the released run*
   * - ``ring_clk``
     - TT
     - *to be filled from the released run*
     - *to be filled from the released run*
     - *to be filled from the released run*
   * - ``ring_clk``
     - FF
     - *to be filled from the released run*
     - *to be filled from the released run*
     - *to be filled from the released run*

The specification bounds the insertion at 350 ps and the skew at 80 ps at
every corner. A top that balances to an earlier layout of the block (a
placed or clock-tree database) can miss hold against the routed one, so the
balancing is done with the released views.

Port budgets
------------

Every data input and every output is registered at its pin. The budget of a
port is the part of the cycle left outside the block, counted from the mean
arrival of the port's clock at the block's registers. The block was timed
against these budgets, and the top's SDC gives them as input and output
delays on the clock with that mean as source latency.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, outside (ps)
     - shift, outside (ps)
   * - ``issue_valid``, ``issue_data``, ``issue_ready``
     - ``clk``
     - 530
     - 2,000
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - ``clk``
     - 650
     - 2,000
   * - ``desc_valid``, ``desc_data``, ``desc_ready``, ``ack_valid``, ``ack_data``, ``ack_ready``
     - ``clk``
     - 470
     - 2,000
   * - ``credit_in``, ``credit_out``
     - ``clk``
     - 410
     - 2,000
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 5,000
     - 2,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - not timed
     - 400
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - not timed
     - 400
   * - ``rst_n``
     - none
     - at most 1,176 to the synchronizer
     - 2,000 on ``clk``
   * - ``ring_rst_n``
     - none
     - at most 10,000 to the synchronizer
     - 2,000 on ``ring_clk``

Every minimum delay is 0. In func mode ``clk`` has a period of 1,176 ps and
``ring_clk`` of 10,000 ps, and in shift mode both run at 10,000 ps. The
uncertainty is 30 ps for setup and 8 ps for hold on both clocks, and the
derates are 5% early and late, 10% on the memories. Paths between the two
clocks are bounded at one core cycle with no hold check, and the resets are
asynchronous with no hold check.

The model carries setup and hold at every timed input, clock to output in an
early and a late arc at every output, and the capacitance of every pin. Its
setup and hold arcs hold the block's derates but no uncertainty, and its
delay tables are nominal, so the top adds its own uncertainty and derates as
for any cell. ``scan_out`` keeps its clock-to-output arcs in the func model,
although func mode does not time it, because the writer leaves out the
exceptions with ``-to``. The two resets carry a setup arc against their
clock that stands for the block's ``set_max_delay`` bound, and the top times
them as asynchronous inputs by the bound above.

``check-handoff`` compares each arc of each model, at zero slew and the
SDC's load of 4 fF, with the worst path that ``report_checks`` gives at the
port on the routed block, in func mode, at the same corner and from the same
SDC. The tolerance at a port is 0.007 ps for printed figures, the error bound
of the linear interpolation along the load axis of the table, taken from the
curvature of its neighbouring entries, and 0.25% of the figure. The last term
covers the derate: flat timing derates every stage of a path, where the top
derates a model arc as one cell. On the development database the difference
stayed within 0.18% on outputs and 0.05% on inputs.

Credit feedthrough
------------------

``credit_in`` enters on the east edge and leaves on the west edge as
``credit_out``. It passes three 48-bit registers (east, middle and west), so
a value sampled on ``credit_in`` at edge T is sampled on ``credit_out`` at
T+3, exactly. No path runs combinationally from port to port, and the model
has no arc between them. The feedthrough has no reset and keeps passing
credits through either reset.

Resets
------

Both resets are active low and asynchronous, and each enters its clock domain
through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - held low for
     - effect when applied alone
   * - ``rst_n``
     - at least 4 ``clk`` cycles
     - the core is in reset from the third ``clk`` edge after the fall to the third edge after the rise; every queue is emptied, every tag freed and every outstanding operation dropped without a completion; ``issue_ready``, ``ack_ready``, ``desc_valid`` and ``cpl_valid`` are low; every class returns to strict; the ring node keeps running with its registers
   * - ``ring_rst_n``
     - at least 4 ``ring_clk`` cycles
     - the ring registers return to their defaults and ``ring_out`` sends the idle byte; the core keeps running with its configuration and takes the default (every class strict) within 16 ``ring_clk`` cycles of the rise

After a core reset the block holds issue: ``issue_ready`` stays low until a
write of 1 to ``CTRL.RESUME`` reaches the core, so that acknowledgments of
the operations dropped by the reset can drain first. Acknowledgments are
taken during the hold and every one of them is dropped and counted.
``STATUS.HOLD`` shows the hold, and the core takes ``CLASS_MODE`` again with
the ``CTRL`` write that ends it. Both resets are applied at power-up, so the
hold follows power-up too, and ``ring_rst_n`` must be low no later than
``rst_n`` rises.

Test
----

``scan_en`` and ``scan_mode`` are low in functional operation, which the func
model assumes, so they carry no arcs there. In shift mode both are high, the
reset synchronizers are bypassed and each domain takes its reset from its
pin. The flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``: chains
0 to 14 hold ``clk`` flops and chain 15 the ``ring_clk`` flops. The scan flops
have an inverted output only, so a chain inverts at each flop; the lengths and
inversions are in the layout's scan report (``scan_chains.rpt``). The top
times the chains with the shift SDC, in which both clocks run at 10 ns and
the scan ports have a budget of 400 ps. No timing model of shift mode is
delivered.

Power
-----

The block has one supply, VDD, with VSS as its ground. Power at the workload
comes from sign-off's power run on r03, at TT, with the memories at their
stated power.

.. list-table::
   :header-rows: 1

   * - rail
     - power at the workload
     - current at 0.7 V
     - static IR drop
   * - VDD
     - 56.1 mW
     - 80 mA
     - 1.66%
   * - VSS
     - return of the same current
     - 80 mA
     - 0.94%

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - stated power (mW)
   * - ``fakeram_256x64`` (record SRAM)
     - 8
     - 2.0
   * - ``fakeram7_256x32`` (link SRAM)
     - 8
     - 1.2
   * - ``fakeregfile_128x64`` (queue tables)
     - 4
     - 1.2
   * - ``fakeregfile_32x46`` (completion queues)
     - 2
     - 0.5
   * - all memories
     - 22
     - 31.4

The drop was taken with the grid fed at its M9 pins, so it is the block's
share of the adapter's budget, against the specification's 3% a rail. The
adapter's own drop down to the M9 pins comes on top of it.

Supply grid
-----------

The block's grid ends in straps of 1.6 um on M8 (horizontal) and M9
(vertical) that the top continues. On each layer the straps alternate VSS
and VDD 12 um apart, so each net repeats every 24 um. The first strap is VSS,
its centre 6 um (a quarter pitch) from the core's south-west corner. The
supply pins are the M9 straps. The grid under them runs rails on M1 and M2,
straps on M5 (0.216 um every 6 um), M6 (0.288 um every 12 um) and M7
(0.544 um every 12 um), and M5 straps over each memory.

The top places the block so that each of its strap centres falls on a strap
of the same net in the top's grid. The strap table of the Pins section gives
the positions inside the block.

Keep-outs and layers
--------------------

The block routes its signals on M2 to M7 and its clock trees on M4 to M7, and
keeps M8 and M9 for the supply. The top places no cell inside the die and
routes nothing on M1 to M7 over it. Wires of the top reach the side pins on
M4 and M6 from the west and east, and the south pins on M5 and M7 from the
south. On M8 and M9 the top may cross the block between the straps, and its
own straps on those layers continue the block's.

Latencies
---------

The latencies are measured on the routed netlist in the testbench's ring run
(``make check-latency``), with the ready inputs high and no other traffic.

.. list-table::
   :header-rows: 1

   * - path
     - design
     - bound
     - routed netlist
   * - issue transfer to descriptor transfer
     - T+4
     - T+6
     - *to be filled from the released run*
   * - oldest acknowledgment to completion, lowest bank
     - T+8
     - T+9
     - *to be filled from the released run*
   * - oldest acknowledgment to completion, highest bank
     - T+8
     - T+9
     - *to be filled from the released run*
   * - credit feedthrough
     - T+3
     - exactly T+3
     - *to be filled from the released run*

Estimates and what was not run
------------------------------

* Every timing figure rests on the typical-only views of the memories,
  derated by 10%, and is an estimate at SS and FF.
* The views were checked against flat timing of the block, not at a top.
  The top's SDC files were read back by the timer on the block, but have not
  served a top run.
* The abstract has no antenna figures, since the kit has no antenna rules.
* No timing model is written for shift mode.
* On the development database the clock pins ``clk`` and ``ring_clk`` reach
  0.24 um below the die, and ``check-handoff`` fails on them (``pins
  inside``). The floorplan now places them inside the die, which takes
  effect at the next floorplan.
* Power and IR drop are sign-off's figures of r03, on the frozen outline.
