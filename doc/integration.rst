Integration
===========

frondelite-ct is delivered to the adapter top as one hard macro, placed once
for each port. It is flat inside, with its own clock trees, power grid up to
M9 and 22 SRAM macros, and it is timed at the top through a Liberty model of
its ports. This guide gives what the top needs to place, route, power and
time it. The behaviour at the ports is specified in the interface
specification, and the internal structure in the plan.

The layout described here is release 1.4's, laid out again from RTL that
holds release 1.3's function, the ``REVISION`` field and the repairs of the
acknowledgment and issue paths, with 36 groups of spare cells for later
metal-only changes (Change since release 1.3). Its outline and pins are those
of releases 1.2 and 1.3. The layout handed off is that of run r16 (commit
fbb7dc7), and every figure of this guide is measured on it unless another
run or release is named with the figure.

Views
-----

``make views`` writes the views from the routed, repaired database
(``repair.odb`` with its SPEF and GDS) into ``build/frondelite_ct/views``. The
database is a prerequisite of the views, so where an input of the layout flow
has changed, make rebuilds the database first. A view is written again only
when the content of one of its inputs changes.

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

The outline, as the abstract and database give it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 463.32 x 115.83 um (53,666 um2)
   * - core inside the die
     - 459.00 x 111.51 um, from (2.16, 2.16) to (461.16, 113.67), 413 rows of 8,500 sites
   * - origin
     - the south-west corner of the die, at (0, 0) of the abstract
   * - orientation
     - R0 only
   * - placement grid
     - a multiple of the site width (0.054 um) in x and of the row height (0.270 um) in y

The north edge carries no pins and is meant to abut the neighbouring block.
The north macro row of the block is flush with its core's north edge, so
nothing of the top may reach into the die from that side. The signal pins are
on the lower half of the west edge (2.700 to 57.900 um from the south-west
corner) and of the east edge (2.508 to 14.316 um), and around the middle of
the south edge (201.708 to 261.648 um). The side pins moved south in
release 1.2 with the stations and credit stages (Change since release 1.1).
R0 is the only orientation that keeps
the transmit scheduler and the completion engine on the west and the clock
entry on the south.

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

``clk`` enters at the middle of the south edge on M5 (x = 231.660 um) and
``ring_clk`` 1.008 um east of it, also on M5 (x = 232.668 um). Each drives
its own tree inside the block, so the top delivers each clock to its pin
only.

The top balances its own registers against the block's registers. The block's
port budgets count from the mean arrival of the clock at its registers, so
that mean is the insertion that the top balances against. It is written into
the top's SDC of each corner as ``set_clock_latency -source``, and the model
gives the spread through its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The views' clock reports
(``clocks.CORNER.rpt``) are taken from the routed block in func mode, midway
between the early and late arrival at each register clock pin, without
memories and clock gates, and count from the clock pin. The flow's own timing
reports put the SDC's driving cell on the clock ports and so read 6 to 23 ps
later.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean insertion (ps)
     - earliest to latest (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 21,606
     - 282.8
     - 266.9 to 309.4
     - 42.5
   * - ``clk``
     - TT
     - 21,606
     - 212.7
     - 200.8 to 233.8
     - 33.0
   * - ``clk``
     - FF
     - 21,606
     - 173.5
     - 163.1 to 191.2
     - 28.1
   * - ``ring_clk``
     - SS
     - 253
     - 117.1
     - 107.6 to 120.5
     - 12.9
   * - ``ring_clk``
     - TT
     - 253
     - 86.1
     - 80.5 to 88.6
     - 8.1
   * - ``ring_clk``
     - FF
     - 253
     - 69.0
     - 65.2 to 71.1
     - 5.9

The model's clock tree arcs, for a rising edge at zero input slew, are these.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - ``min_clock_tree_path`` (ps)
     - ``max_clock_tree_path`` (ps)
   * - ``clk``
     - SS
     - 257.90
     - 318.24
   * - ``clk``
     - TT
     - 194.70
     - 239.80
   * - ``clk``
     - FF
     - 158.76
     - 195.62
   * - ``ring_clk``
     - SS
     - 105.81
     - 125.56
   * - ``ring_clk``
     - TT
     - 79.25
     - 91.81
   * - ``ring_clk``
     - FF
     - 64.22
     - 73.35

The specification bounds the insertion at 350 ps and the skew at 80 ps at
every corner. Counted with the driving cell and over the memory clock pins
too (``make check-targets``, which reads all 21,628 ``clk`` pins and all 253
``ring_clk`` pins), the latest arrival and the largest skew are these. The
largest slew at a register clock pin is 52.8 ps on ``clk`` and 40.3 ps on
``ring_clk``, against a limit of 60 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latest arrival (ps)
     - largest skew (ps)
   * - ``clk``
     - SS
     - 332.7
     - 42.5
   * - ``clk``
     - TT
     - 247.8
     - 33.0
   * - ``clk``
     - FF
     - 200.6
     - 28.1
   * - ``ring_clk``
     - SS
     - 135.2
     - 12.9
   * - ``ring_clk``
     - TT
     - 97.7
     - 8.1
   * - ``ring_clk``
     - FF
     - 77.4
     - 5.9

A top that balances to an earlier layout of the block (a placed or
clock-tree database) can miss hold against the routed one, so the balancing
is done with the released views.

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
exceptions with ``-to``. ``cpl_data[63:59]`` are tied to zero and have no
arcs, and neither has ``scan_in`` in the func model. The two resets carry a
setup arc against their clock that stands for the block's ``set_max_delay``
bound, and the top times them as asynchronous inputs by the bound above.

``check-handoff`` compares each arc of each model, at zero slew and the
SDC's load of 4 fF, with the worst path that ``report_checks`` gives at the
port on the routed block, in func mode, at the same corner and from the same
SDC. The tolerance at a port is 0.007 ps for printed figures, the error bound
of the linear interpolation along the load axis of the table, taken from the
curvature of its neighbouring entries, and 0.25% of the figure. The last term
covers the derate: flat timing derates every stage of a path, where the top
derates a model arc as one cell. On the views of run r16 every arc of the
three models is within its tolerance, and the nearest to it is the late
clock-to-output arc of ``ring_out[2]`` at FF (0.262 ps against 0.413 ps).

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
     - the core is in reset from the third ``clk`` edge after the fall to the third edge after the rise; every queue is emptied, every tag freed and every outstanding operation dropped without a completion; ``issue_ready``, ``ack_ready``, ``desc_valid`` and ``cpl_valid`` are low at the fourth edge after the fall through the third edge after the rise; every class returns to strict; the ring node keeps running with its registers
   * - ``ring_rst_n``
     - at least 4 ``ring_clk`` cycles
     - the ring registers return to their defaults and ``ring_out`` sends the idle byte; the core keeps running with its configuration and takes the default (every class strict) within 16 ``ring_clk`` cycles of the rise

After a core reset the block holds issue: ``issue_ready`` stays low until a
write of 1 to ``CTRL.RESUME`` reaches the core, so that acknowledgments of
the operations dropped by the reset can drain first. Acknowledgments are
taken during the hold and every one of them is dropped and counted.
``STATUS.HOLD`` shows the hold, and the core takes ``CLASS_MODE`` again with
the ``CTRL`` write that ends it. Both resets are applied at power-up, so the
hold follows power-up too, and at power-up ``ring_rst_n`` must be low for at
least four ``ring_clk`` cycles before ``rst_n`` rises.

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
comes from sign-off's power run on the released layout, at TT, with the
memories at their stated power. The static drop comes from sign-off's IR
check.

.. list-table::
   :header-rows: 1

   * - rail
     - power at the workload
     - current at 0.7 V
     - static IR drop
   * - VDD
     - 58.0 mW
     - 83 mA
     - 1.67%, 11.7 mV
   * - VSS
     - return of the same current
     - 83 mA
     - 1.49%, 10.4 mV

The figures are those of run r16's sign-off, whose workload is the
testbench's workload run with seed 1 in func mode. Release 1.2 drew 57.5 mW
(82 mA) at the workload (run r10).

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
its centre 6 um (a quarter pitch) from the core's south-west corner and
8.16 um from the die's. The supply pins are the M9 straps.

Under them, rails of 0.018 um on M1 and M2 follow every row, and straps on
M3, M6 and M7 lift the rails to M8. On every strap layer the straps alternate
VSS and VDD at half the pitch of a net, and the first is VSS, a quarter of
that pitch from the core's south-west corner at (2.16, 2.16). The positions
below are strap centres in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - first VSS strap
     - first VDD strap
   * - M3
     - vertical
     - 0.090
     - 6
     - x 3.66
     - x 6.66
   * - M6
     - horizontal
     - 0.288
     - 12
     - y 5.16
     - y 11.16
   * - M7
     - vertical
     - 0.544
     - 12
     - x 5.16
     - x 11.16
   * - M8
     - horizontal
     - 1.6
     - 24
     - y 8.16
     - y 20.16
   * - M9
     - vertical
     - 1.6
     - 24
     - x 8.16
     - x 20.16

Over each memory, vertical M5 straps of 0.216 um, 1.5 um apart for each net,
pick up the macro's M4 supply bars and meet the M6 straps.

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

The latencies are measured on the routed netlist of run r16 (commit
fbb7dc7) with seed 1 (``make check-latency``), with the ready inputs high
and no other traffic. The fenced operation is measured in the testbench's
fences run and every other path in its ring run.

.. list-table::
   :header-rows: 1

   * - path
     - design
     - bound
     - routed netlist
   * - issue transfer to descriptor transfer
     - T+4
     - T+6
     - T+4
   * - oldest acknowledgment to completion, lowest bank
     - T+8
     - T+9
     - T+8
   * - oldest acknowledgment to completion, highest bank
     - T+8
     - T+9
     - T+8
   * - fenced operation to an empty queue, issue to descriptor
     - T+10
     - T+6
     - T+10, a listed miss
   * - credit feedthrough
     - T+3
     - exactly T+3
     - T+3, no miss in 42,020 cycles

Estimates and what was not run
------------------------------

* Every timing figure rests on the typical-only views of the memories,
  derated by 10%, and is an estimate at SS and FF.
* The views were checked against flat timing of the block, not at a top.
  The top's SDC files were read back by the timer on the block, but have not
  served a top run.
* The abstract has no antenna figures, since the kit has no antenna rules.
* No timing model is written for shift mode.
* The latencies were measured with one seed of the ring and fences runs.
* The sign-off's DRC deck ran on 113 of the die's 564 windows in run r16,
  and the other windows were not checked.

Change since release 1.1
------------------------

Release 1.2 changes the floorplan of the hub only; the RTL, the outline, the
edges that carry each port, the grid and the constraints are those of
release 1.1. The queue tables each face a channel of their own, the walkers start on
their own head tables with their order buffers in the lower half of the
logic band, and the bus stations and credit stages stand in thin regions at
the south edge of their windows (Plan, Floorplan). The placer puts the side
pins next to the logic that they feed, so most of them moved south:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - release 1.1 (um from the south-west corner)
     - release 1.2
   * - ``issue_valid``, ``issue_ready``, ``issue_data``
     - west
     - 31.788 to 41.676
     - 5.648 to 13.548
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - east
     - 32.272 to 37.740
     - 6.444 to 10.476
   * - ``credit_out``
     - west
     - 33.808 to 36.624
     - 2.700 to 5.580
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - west
     - 29.072 to 57.900
     - 45.420 to 57.900
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - east
     - 29.292 to 40.592
     - 2.508 to 14.316
   * - ``credit_in``
     - east
     - 34.832 to 37.392
     - 3.472 to 6.060
   * - south pins
     - south
     - 201.708 to 261.648
     - 201.708 to 261.648, each within 1.6 um of its old place

The clock arrives later and spreads wider than in release 1.1: the latest
arrival of ``clk`` at SS rose from 312.9 to 334.2 ps and the skew from 47.1
to 57.1 ps (``make check-targets``). A top built on the views of release 1.1
is balanced again with the views of this release.

Change since release 1.3
------------------------

Release 1.4 is a new base layout from the same outline, pins and
constraints. Its RTL holds release 1.3's ``ACK_DROP_SOURCES`` and
``CTRL.DROP_CLEAR``, which release 1.3 added by an ECO, and ``ID`` gains the
``REVISION`` field (interface specification, Register ring). The RTL also
repairs three defects of the acknowledgment and issue paths. Every
acknowledgment is judged by the state of its tag at its transfer, through a
stale flag that it carries while it waits. The class mode is sampled when
the word is taken at the issue port, and ``ISSUE_COUNT`` counts transfers at
the port (interface specification, Normal operation, Where requests meet
and Register ring). The layout adds 36 groups of spare cells for metal-only
changes (Plan, Release 1.4), the walkers' order buffers start in the lower
four fifths of the logic band instead of the lower half, and the power
grid's via stacks from the M6 to the M3 straps have two rows of cuts instead
of five. Every cell is placed and routed afresh, so the timing model changes
on every port, and a top takes the views of this release for its sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - ``ID``
     - 0x4354_0001
     - 0x4354_0014, ``REVISION`` 0x14 in bits 7:0, each bit one tie cell that a metal-only change can move
   * - registers and ``CTRL``
     - ``ACK_DROP_SOURCES`` at 0x28 and ``DROP_CLEAR`` by ECO
     - the same, from the RTL
   * - acknowledgment outcome
     - taken from the tag's state when the acknowledgment reaches the head of its bank's queue, so an acknowledgment that waited behind a completion backlog could complete the operation that later got its tag
     - taken from the tag's state at the acknowledgment's transfer
   * - class mode of an operation
     - the ``CLASS_MODE`` bit as the word leaves the issue buffer, so a write could reach a waiting word
     - the ``CLASS_MODE`` bit at the edge at which the word is taken at ``issue``
   * - ``ISSUE_COUNT``
     - words leaving the issue buffer
     - transfers at ``issue``
   * - abstract and pin table
     - 396 pins
     - unchanged: the floorplan draws release 1.2's pin shapes from the pin table, the 396 pins of the two abstracts are equal and ``make pin-table`` writes the same tables
   * - spare cells
     - none
     - 550 cells in 36 groups (80 ``SDFHx1`` flops, 74 on ``clk`` and 6 on ``ring_clk``, off the scan chains), inputs tied, outputs open
   * - scan chains
     - 16 chains, 1,429 to 1,450 ``clk`` flops each, 241 on chain 15; chains 0, 2, 4, 6, 10, 12 and 15 invert
     - 16 chains, 1,435 ``clk`` flops each on chains 0 to 13 and 1,436 on chain 14, 241 on chain 15; every chain but chain 14 inverts
   * - ``clk`` registers, latest arrival and skew at SS, in the views' clock report
     - 21,476, 307.7 and 57.0 ps
     - 21,606 (74 of them spare flops), 309.4 and 42.5 ps
   * - ``ring_clk`` registers, latest arrival and skew at SS, in the views' clock report
     - 247, 120.6 and 15.8 ps
     - 253 (6 of them spare flops), 120.5 and 12.9 ps
   * - timing model, clock to output at SS
     - as released
     - 812 arcs, the largest change -134.0 ps (``credit_out[10]``)
   * - timing model, setup and hold at SS
     - as released
     - 300 and 296 arcs, the largest changes +208.7 ps (``issue_data[10]``) and +57.4 ps (``credit_in[35]``)
   * - timing model, ``clk`` and ``ring_clk`` minimum period at SS
     - 1,151.1 and 974.0 ps
     - 1,117.2 and 805.9 ps
   * - timing model, scan ports at SS
     - as released
     - 64 arcs, the largest change +143.3 ps (``scan_out[11]``), shift mode only

The figures of this table come from the views of run r16 (commit fbb7dc7)
set against those of release 1.3, rebuilt at the release 1.3 tag with
``make layout``, ``make eco`` and ``make eco-views``, whose ``repair.def``
and ``eco.def`` are byte for byte those of runs r10 and r11. The models were
compared with ``flow/model_changes.py`` for each corner, the clocks with the
clock reports of the views, the scan chains with the scan reports of the two
layouts, the spare cells with run r16's spare report, and the pins with the
two abstracts and the tables that ``make pin-table`` writes from them. At
TT and FF the largest changes are smaller (clock to output -88.9 and
-64.1 ps, setup +146.2 and +121.5 ps, hold +29.6 and +22.7 ps). The large
setup change is on the class bits ``issue_data[10:9]``, which now select
the class's ``CLASS_MODE`` bit ahead of the input register. The arcs stay
within the port budgets, which the sign-off's timing of run r16 meets.

Change since release 1.2
------------------------

Release 1.3 adds the read-only register ``ACK_DROP_SOURCES`` at 0x28 and the
``CTRL`` bit 1 ``DROP_CLEAR`` (interface specification, Register ring, Drop
sources). It is a functional ECO on the routed database of release 1.2
(``make eco``, Plan, ECO: acknowledgment drop sources): 131 cells are added
in free sites of the ring logic, no cell is removed, resized or moved, and
the 38 new flops join leaf nets of the existing clock trees and the scan
chains 7, 8 and 15. The outline, the pins, their order and shapes, the grid,
the keep-outs and the constraints are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - registers
     - 0x00 to 0x24
     - ``ACK_DROP_SOURCES`` at 0x28 added; ``ID`` unchanged (0x4354_0001)
   * - ``CTRL``
     - bit 0 ``RESUME``
     - bit 1 ``DROP_CLEAR`` added; both read as 0
   * - abstract and pin table
     - 396 pins
     - unchanged: the pin sections of the two abstracts are equal and ``make pin-table`` writes the same tables
   * - scan chains 7, 8 and 15
     - 1,430, 1,429 and 230 flops
     - 1,450, 1,436 and 241 flops; chain 8 no longer inverts and chain 15 now does; the other chains unchanged
   * - ``ring_clk`` registers and latest arrival at SS
     - 236, 119.3 ps
     - 247, 120.6 ps
   * - ``clk`` latest arrival and skew at SS
     - 307.7 and 57.0 ps in the model
     - unchanged
   * - timing model, ``rst_n`` to its bound at SS
     - 195.4 ps
     - 212.4 ps (it also feeds the reset select of the new registers)
   * - timing model, ``ring_in[1]`` setup and hold at SS
     - 139.4 and 28.9 ps
     - 154.7 and 18.9 ps (it also feeds the ``CTRL`` write decode of the new request)
   * - timing model, other ports
     - as released
     - ``ring_in``, ``ring_out`` and ``ring_rst_n`` within 6.0 ps, ``scan_out[9]`` and ``scan_out[15]`` within 1.4 ps, every other port within 0.1 ps at every corner

The figures of this table come from the views and own checks of run r11's
changed database (``make eco-views`` and ``make eco-checks`` at the release
1.3 tag), which are byte for byte those of the working tree from which the
table was written.

Every changed arc is on the register ring's ports, whose budgets are 5 ns,
on the two reset ports or on two scan outputs. A top takes the views of this
release for its sign-off.

Known weaknesses
----------------

Since release 1.0 a walker takes strict acknowledgments without completion
room, so a completion backlog no longer lowers ``ack_ready``. The change was
reviewed in the plan before its RTL, added to the walk model and tested, and
the one-class rate is 100 in every phase on seeds 1 to 4 (run r07).

These weaknesses remain, each listed where it is measured:

* Two mutants survive the mutation run. One of the completion queue is proven
  equivalent by k-induction by the open model checker (``make
  proof-mutants``). One of the fence release line is taken as equivalent by
  an argument, without a proof, because it acts on places of the line that no
  tag of its source can reach (runs r09 and r10, the testbench's Mutants section).
* If every acknowledgment goes to one walker while many of its queues are
  marked, the serves can take half of its report slots and ``ack_ready`` can
  fall until the marks are served (Plan, Walk). A relaxed report waits for
  completion room and can hold its bank's ack credits behind a completion
  backlog (Plan, Completion). Neither case is among the rates the
  specification asks for.
* An acknowledgment is counted as a drop a few ``clk`` cycles after its
  transfer, less than one ``ring_clk`` cycle, unless it waits behind
  acknowledgments whose relaxed completions cannot leave while ``cpl_ready``
  is low. It is then counted once those completions find room, at the latest a
  few ``clk`` cycles after they have left on ``cpl_data``. With ``cpl_ready``
  high, completions that come faster than ``cpl_data`` carries them can cause
  the same wait until their backlog has drained. Until then ``ACK_DROPS`` and
  ``ACK_DROP_SOURCES`` do not show it, and it can set its bit after a
  ``CTRL.DROP_CLEAR`` written after its transfer (interface specification,
  Register ring, Drop sources). The drop itself follows the tag's state at the
  transfer.
* The walk unit test fails one unreached coverage point (Unit tests, Listed
  miss).
* The descriptor of a fenced operation to an empty queue leaves at T+10,
  beyond the bound of T+6 (Latencies), a miss that ``signoff/pending`` lists.
* The SPEF serves all corners from one rule set, and the memories have a
  typical view only, so paths through the macros and the views are
  estimates (Estimates and what was not run).
* ``ID`` was unchanged in release 1.3, so software cannot tell a release 1.2
  block from a release 1.3 block that has seen no drop. Release 1.4 reads
  0x4354_0014.
* The ``drop_sources`` testbench run places the core's take of a ``CTRL``
  write from the rise of ``issue_ready`` and counts a drop 3 or 5 ``clk``
  edges after its acknowledgment, as the RTL gives them with the block idle
  and no completion backlog; a change of that pipeline needs those numbers
  changed with it.
* The design review of release 1.3's ECO came after the first version of its
  RTL patch, not before it; no finding changed the RTL (Design review, Drop
  sources ECO). Release 1.4's review came before its RTL and flow changes.
* The first global route leaves 5 gcell edges one track over, and 5 remain
  after the repairs, none on the hub's band (run r16, attempt 8).
  ``signoff/pending`` keeps the row open, and detailed routing ends with no
  violation. The count moves from one placement to the next (0 to 18 over
  the placements of attempt 7, 17 on release 1.4's earlier base).
* The worst setup path at SS in the sign-off's timing of run r16 has
  +39.7 ps, from ``cpl_ready`` to the count of completion queue 0. The chase
  loop, the worst path of the earlier bases (release 1.2: +27.2 ps, release
  1.4's earlier base: +15.4 ps), has +94.2 ps, from bank 6's link macro to a
  forwarding register of bank 5.
* The static drop on VSS (Power) is slightly above release 1.2's 1.47%,
  within the 3% limit. The via stacks from the M6 to the M3 straps have two
  rows of cuts since attempt 7.
* The spare cells are off the scan chains, so their 3,340 fault sites (0.30%
  of the 1,108,890 cell pin faults in run r16) are not tested, and a
  metal-only change with them is limited to a few register bits and some
  dozens of gates in one place (Plan, Release 1.4, What the spares serve).
* Release 1.4's whole sign-off (run r16) and its release run ended SIGNOFF
  PASS, but the release is not tagged while the fence row of
  ``signoff/pending`` has no attempt behind it (README, Releases).
