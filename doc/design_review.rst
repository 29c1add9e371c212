Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second round of cases
came later from a reading of the plan alone. Each finding below was checked
against the plan, and the plan and specification were changed where the case
held. The last column names the testbench run (``+test=NAME`` of the
top-level testbench), model or layout run that covers the case; its state is
given in the run records and in ``signoff/pending``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two appends to one queue in consecutive cycles read the same old tail half, because the table read is registered. The second overwrites the first's link and the first tag leaks with its completion.
     - serious
     - The tail half and pending state of the newest append still in flight are forwarded by queue into the next read (hazard 8).
     - pipeline model; ``one_queue`` (one issue a cycle to one queue, every completion checked, all tags back at the end)
   * - R2
     - A registered ``desc_ready`` or ``cpl_ready`` cannot tell at the transfer edge whether the word left, so the port repeats a word or runs at half rate. A stall of ``issue_ready`` raised from the input register comes a cycle late.
     - serious
     - The ready inputs drive the output registers' load enables directly; ``issue_ready`` and ``ack_ready`` are registered not-full flags of two-entry skid buffers.
     - ``errors`` (ready toggled at random every cycle, no lost or repeated word); ``workload`` (100% rate with ready high); the ready paths timed at SS
   * - R3
     - A strict acknowledgment of the oldest entry needed a second record read at retirement, which made it 10 cycles against the bound of 9.
     - serious
     - The report carries the completion word, so the head retires without a second read.
     - ``ring`` (latency figures for the lowest and highest bank); latency on the routed netlist
   * - R4
     - With walkers split by class, one class over 128 destinations sends every report to one walker, and each park spends a cancelled speculative step, so the rate settles near 50%.
     - serious
     - Walkers split by destination bit 0; no speculative step while a report waits.
     - ``workload``, ``one_class``, ``one_queue`` with acknowledgments in order and at random, each reading 100
   * - R5
     - The head half needed 38 to 40 bits to keep a parked link, against 32.
     - moderate
     - No link in the head half; the acknowledgment's report carries the link word.
     - field tables in the plan (each half 26 or 25 bits); pipeline model
   * - R6
     - A repeated acknowledgment inside the bank's check window, or one for a freed and reserved slot, passed the check and gave a second completion, and reservation did not clear the done bit.
     - serious
     - Drop on a reserved slot and on a done tag, with check and set in one stage (hazard 11); reservation clears free and done; a repeat after reallocation is documented as indistinguishable.
     - ``errors`` (repeat in the window and after the tag was reserved, one completion and one count each)
   * - R7
     - Clock-gated bank vectors never loaded their synchronous reset, so a core reset left tags marked in use.
     - serious
     - The gate wrapper ORs the synchronized reset into the enable.
     - four-state simulation after reset; ``resets`` (reset with tags in use, then 2,048 issues without acknowledgments give 2,048 distinct tags and a stall)
   * - R8
     - A burst of strict acknowledgments to one bank needed a read and a write-back each on the one-port record SRAM and overran its buffer.
     - serious
     - Four ack credits a bank; write-back only for a non-zero status.
     - ``hazards`` (256 strict acknowledgments to one bank in reverse order, 64 with mixed statuses)
   * - R9
     - A tail could be freed on a link read made just before an append's link write reached the bank buffer, orphaning the new tag.
     - serious
     - Hazard 9: a tail is freed only if no link write to it can have been missed; a tail found by a report is always read again.
     - pipeline model; ``hazards`` (ack of a queue's only entry against a new issue to it, offsets -8 to +8 cycles)
   * - R10
     - Both walkers could step into one bank's link port in the same cycle.
     - serious
     - Hazard 10: walker 0 first, walker 1 repeats its step.
     - pipeline model; bank unit test; ``workload``
   * - R11
     - An ICGx1 reaches the 60 ps clock-pin slew limit at about ten flops, and a hand-built trunk leaves gated branches unbuffered.
     - moderate
     - Gated nets handed to the tree builder, gates sized to load.
     - clock tree report after the tree (slew, skew, insertion)
   * - R12
     - The kit's macro views carry clock energy that sign-off adds to the stated macro power, about twice the stated current.
     - moderate
     - The power run reads run-time copies of the views without internal power.
     - own view test; sign-off ``macro_power_mw`` and ``ir_drop_pct``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A word offered while ``issue_ready`` is low was described as taken, so a sender that holds it would have it taken twice.
     - serious
     - The specification states that a transfer happens only at an edge where valid and ready are both high; the input register loads only then.
     - ``errors`` (each word taken exactly once with ready toggling); edge unit test
   * - S2
     - An acknowledgment's link read could miss a link write waiting in the bank's buffer, so the report showed no successor and the successor was lost.
     - serious
     - Every link read, the acknowledgment's included, takes the newest buffered word for its address.
     - bank unit test; ``hazards`` (ack of a queue's only entry against a new issue)
   * - S3
     - A long chase in one bank could overflow the two-entry link write buffer, since no stall covered it.
     - serious
     - The walk unit holds four link-write credits a bank and its append pipeline waits without them; a full buffer takes the port and refuses the chase step, which is repeated.
     - bank unit test (full buffer refuses a step); ``hazards`` (one queue's tags in one bank while others append)
   * - S4
     - A repeated acknowledgment for a held fenced operation was accepted, so the fence was never released and issue stopped for good.
     - serious
     - Each bank keeps a held list of fenced tags whose descriptors have not left, and drops acknowledgments for them.
     - ``errors`` (ack for a held fenced operation)
   * - S5
     - After a core reset, late acknowledgments of dropped operations could complete new operations that reuse their tags.
     - serious
     - After a core reset issue is held until the ring writes ``CTRL.RESUME``; acknowledgments arriving meanwhile find free or reserved tags and are dropped.
     - ``resets``
   * - S6
     - An asynchronously asserted reset reaching synchronous logic around a clock edge could alter a descriptor in flight.
     - serious
     - Both assertion and release pass the two-flop synchronizer, and the reset is timed as an ordinary path in its domain.
     - timing of the reset paths at sign-off; ``resets``

Changes after the review
------------------------

These changes to the plan came from the protocol models and from the
testbench's rate runs. Each was worked through against the same cases as the
rounds above before it went in.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A report that waits long enough can outlive its tag: the chase retires and frees the tag, a new operation of the same queue takes it and becomes the parked head, and the late report retires that operation without an acknowledgment.
     - serious
     - Find-and-clear skips a slot while a report for it is outstanding (at most two a bank).
     - message model, case 1 without the rule; ``hazards`` (late reports behind a stalled completion output); bank unit test
   * - C2
     - An acknowledgment reaching the bank between a tag's allocation and its initial link word reads the previous operation's link word.
     - serious
     - The slot stays reserved until the initial word is in the link buffer; an acknowledgment of an allocated slot waits for it, one of a slot only offered is dropped.
     - message model, case 2 without the rule and a deadlock when the wait is a drop; bank unit test
   * - C3
     - One 92-bit completion row a cycle cannot take a word from each walker, so a single FIFO needs a skid of about twelve entries.
     - moderate
     - Each 32x46 macro is one walker's completion queue, 32 entries with 13 bits a row in flops beside it.
     - edge unit test; ``errors`` (ready toggled); ``workload``
   * - C4
     - At full rate, four link credits a bank and twelve completion credits a walker ran out, and ``issue_ready`` and ``ack_ready`` fell in 4 and 13 cycles of 4,000 in the workload.
     - moderate
     - Six link credits a bank, 32 completion credits a walker, ack credits returned when the acknowledgment leaves the bank's queue, 16 open chases a walker.
     - ``workload`` reading 100 on four seeds; ``one_class`` (in order still below 100, listed)
   * - C5
     - In ``one_queue`` (seed 1, random order) a bank took seven acknowledgments in nine cycles while its record port served write-backs of non-zero statuses and an allocation, and the bank's two report credits came back only every third cycle. Its four ack credits ran out and ``ack_ready`` fell for one cycle.
     - moderate
     - Six ack credits a bank and a six-entry acknowledgment queue in each bank (R8's four credits raised).
     - ``one_queue`` reading 100 on seeds 1 to 4; ack and bank unit tests

Queue depth read
----------------

The queue tables' issue and retire counts had no reader. The plan added a
debug read of one queue's depth through the register ring, and that change
was reviewed by reading the changed plan against the rest of it before its
RTL. The findings below refer to the first draft, in which the sampler read
with the pipelines' forwarding, took one append and one report slot after 16
cycles without a free read port, and claimed an exact value 64 cycles after a
queue's last transfer.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A0 that does not advance still holds its append and still reads the tail macro, so the forced slot freed no read port.
     - moderate
     - No forced slot. The sampler reads only in a cycle in which neither pipeline reads the tables, and waits otherwise.
     - ``ring`` run (depth samples under traffic and at rest)
   * - D2
     - A chase of 300 tags writes the retire count only when it parks or empties the queue, so 64 quiet cycles after the last acknowledgment the value was still 300 while most completions had left.
     - moderate
     - The value is defined only for a queue at rest, after 4,096 cycles without a transfer at the four data ports.
     - ``ring`` run, depth checked against the reference model at rest
   * - D3
     - The bounds rested on the append, which the ports do not show, and an operation held behind ``desc_ready`` low is taken but not appended for any length of time.
     - moderate
     - The defined value is stated in port terms, with ``desc_ready`` and ``cpl_ready`` high through the quiet period.
     - ``ring`` run
   * - D4
     - Up to 12 issued operations, not 9, can be taken and not yet counted.
     - minor
     - The bound is removed with D2; under traffic the value is not defined.
     - none needed
   * - D5
     - Forwarding pending from A1 but the head half from flops gave 4,037 for a queue that had just emptied and been appended to again.
     - moderate
     - No forwarding; the value is defined at rest only, when no write is in flight.
     - ``ring`` run
   * - D6
     - The rate cost rested on a shortest interval between status copies that the documents did not state.
     - minor
     - Sampling costs no slot, so the rates do not depend on the copy interval.
     - ``ring`` run, issue and acknowledgment rates with sampling enabled
   * - D7
     - After a ring reset or a write with ``ENABLE`` clear the core kept its last sample, so ``VALID`` stayed set with a stale value.
     - minor
     - ``VALID`` is cleared with ``ENABLE``, by a ring reset and by a core reset.
     - ``ring`` run, ``resets`` run

Acknowledgment intake
---------------------

In run r05 the one-class rate stayed at 99 because a walker without
completion credits stopped taking reports, so the banks' report slots and ack
credits filled and ``ack_ready`` fell. The plan was changed so that a walker
takes strict reports without completion room and leaves their head hits as
open chases or marks. The changed plan was reviewed once before its RTL by a
reader who had no part in it and got only the requirements and the plan. The
reader worked the chase racing a marked head, a core reset with marks set, a
fence on a marked head, a dropped report whose tag the chase must still find
done, and the further cases below. The findings refer to the first draft of
the change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A strict head hit with order room but without chase room had no rule. Sending its completion and marking the queue would complete the head twice, and sending it without a chase would leave the queue stuck.
     - serious
     - Room means both order room and chase room. A strict report without either sends no completion, and a head hit without chase room marks its queue.
     - walk model (``MARKS``); ``one_class`` and ``hazards`` case 11
   * - M2
     - The draft did not say what a chase does while a retirement waits for an order entry. A step behind a held retirement could park the queue and release a fence, and a later head hit could complete ahead of the held tag.
     - serious
     - Stated that a step is issued only with order room, counting every report, serve and step in flight, so a retirement never waits; chases wait as held steps before their next step.
     - walk model (completions checked in issue order, once each); ``one_class``
   * - M3
     - A serve takes the report slot. With every acknowledgment on one walker and about 100 marks, serves in every cycle would starve the reports, and ``ack_ready`` would fall.
     - serious
     - A serve goes ahead of a report but never follows another serve, so reports keep every other slot. The plan states that the rate holds with acknowledgments spread over both walkers and one queue alone, and that a one-walker backlog of many marked queues can lower ``ack_ready`` until the marks are served.
     - ``one_class`` and ``one_queue`` on seeds 1 to 4; the one-walker case is a listed limitation
   * - M4
     - Room judged when a report is taken and used a cycle later could be counted twice by takes in adjacent cycles.
     - moderate
     - Every report, serve and step in flight counts against order room and chase room (hazard 16).
     - assertions in the walker on the order buffer and the held steps, checked in the testbench runs of r07, which were built with assertions on; ``one_class``
   * - M5
     - A relaxed report behind a full order buffer holds its bank's report slots and then its ack credits, which can stop every acknowledgment, not only that walker's relaxed ones.
     - moderate
     - Stated in Completion as a limitation of mixed traffic under a completion backlog; relaxed completions still leave on arrival.
     - ``workload`` (classes 1 and 3 relaxed) rate 100
   * - M6
     - Read in the order written, a report for the tag of the step at s2 could be taken as a head hit as well as the step's done bit, completing and freeing the tag twice.
     - moderate
     - The report is checked against the step at s2 first and is then never a head hit. With room its completion comes from the report, without room from the step's record read.
     - ``one_class``, where the race without room came six times on seed 1 (r07); walk model
   * - M7
     - A status write-back might not reach the record before the new record reads of a chase at the report's own tag.
     - moderate
     - Stated that writes go ahead of reads at the record port, as the bank already does.
     - ``hazards`` case 11 (random statuses under a backlog)
   * - M8
     - The draft only implied that a speculative step is dropped when the tag before it parks.
     - minor
     - Stated in Walk.
     - walk model
   * - M9
     - The reset list left out held steps, the serve and report stages and the order buffer.
     - minor
     - Listed in hazard 15.
     - ``resets`` (core reset under a completion backlog)
   * - M10
     - The plan did not say that a queue's counts restart when it empties, so a depth after a core reset looked wrong.
     - minor
     - Stated with the head half: an append to an empty queue starts the issue count at 1 and a new head the retire count at 0.
     - ``ring`` run, ``resets``
   * - M11
     - "Parked head, not yet acknowledged" was false for a marked queue, and s1, s2 and held steps were not defined.
     - minor
     - Terms defined in the head half's description and in Walk.
     - none needed

Hub floorplan
-------------

The first global route of run r09 left 293 gcell edges over adjusted
capacity under the queue-table channels. An account of that route's
horizontal demand by source (Plan, Floorplan, Routability) led to a new
floorplan of the hub: the queue tables each face a channel of their own,
the walkers start in boxes of their own with their order buffers in the
lower half of the band, and the bus stations and credit stages stand in the
south rows. The changed Floorplan section, with a paragraph under Chase loop
and a sentence under Power grid, was reviewed once before the layout by a
reader who had no part in it and got only the requirements and the changed
plan. The reader worked the cut-line budget with the new macro places, the
chase loop, the issue and acknowledgment latency bounds, clock insertion and
skew, and the drop. The findings refer to the version sent for review, in
which the walker boxes were 80 um wide and the station regions sized at 50%
density; both were narrowed afterwards by the placement trials of run r10,
and the plan was corrected before the sign-off layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The 2,177-track cut covers only y 20 to 70 um, so moving the stations south takes their share out of the budget by definition, and nothing showed that the south rows could carry it.
     - serious
     - The run record gives the demand of every 10 um band from the south edge up, at the hub, for r09 and for the new floorplan.
     - r10 demand account (run record, rows table)
   * - N2
     - The account table summed to 89% and 96%, and the report slots got no treatment although they now sit between the walkers.
     - moderate
     - The table is completed with the rest of the walk unit and the smaller sources. The report slots start with the rest of the walk unit between the head tables, and the new account counts their crossings.
     - r10 demand account
   * - N3
     - "200 to 244 of about 440" read as the whole of y 40 to 70 um, and the band at y 20 to 30 um was not given.
     - moderate
     - Stated as the mean of each 10 um band over the cut lines; the record gives every band.
     - r10 demand account
   * - N4
     - Mid-south now gathers the middle stations, the middle credit stage, the ring node, the clock root, the south pins and both order buffers, and an exclusive region keeps the root and repeaters out.
     - moderate
     - Each region's x range and height are given. The regions were made taller (20% density, about 4 um) after the trials showed overflow at their mouths with 50%, and the plan says that the root, ring node and repeaters stand above or beside them.
     - r10 placement trials; sign-off clocks and slack
   * - N5
     - The bus-plan windows were cited to another document, and the runs from a south station up to the bank registers are left to the router.
     - moderate
     - The windows are given in the Floorplan section. The runs keep to the bus plan's layers and repeater spacing, which the own bus-plan check measures on the routed layout.
     - own bus-plan check, r10
   * - N6
     - The walker's place was given three incompatible ways, and 80 um boxes centred on head tables 53 um apart overlap over the tail tables.
     - serious
     - One home table gives each box's x and y range. The boxes are 50 um wide and do not overlap; the placer draws each walker towards its own table's pins.
     - r10 placement trials (5, 8 and 15 edges over three seeds)
   * - N7
     - Walker 0 leaning west lands in bank 3's rows, walker 1 in bank 4's, and new crossings of the table group (walker to append pipeline, to the pending vector, the depth sampler's reads of both head tables) were not counted.
     - moderate
     - The banks' homes are the upper half of the band and the order buffers' the lower half. The new account counts every net that crosses the cut, by unit.
     - r10 demand account
   * - N8
     - The chase paragraph added the longer same-bank loop to the slack of a different path. The longest loop is now bank 7 through walker 0, about 454 um, against 383 um between banks 0 and 7, and the step choice's place was unbounded.
     - serious
     - The paragraph now names the same-bank loops through the far walker (454 and 436 um) as the ones to watch, at about 50 ps more than the r09 worst path, and leaves the judgement to the sign-off timing of the new layout, with the timing-driven placer keeping the step choice near the table's pins.
     - sign-off slack at SS, r10
   * - N9
     - The rows of the chase stages were not stated while the order buffers moved down.
     - minor
     - Only the order buffers' home moves down; the rest of the walker starts over the whole band and is placed by timing.
     - sign-off slack, r10
   * - N10
     - The longest new legs, a south station to bank 0's SRAM address and a bank result to head table 1's pins, have no budget.
     - minor
     - Both are one registered stage, timed by sign-off at every corner; the latency bounds are counted in cycles on the routed netlist.
     - sign-off slack; own latency check, r10
   * - N11
     - "Built on M5" named only a vertical layer.
     - moderate
     - The tree is routed on M4 to M7 and estimated with M5's wire values.
     - sign-off clocks, r10
   * - N12
     - Skew was not argued, and the way macros share the register tree's insertion was undefined.
     - moderate
     - The tree's skew aim (40 ps), r09's skew (47.1 ps) and the macro clock rule (a buffer as a sibling of the nearest register's leaf buffer) are given.
     - own clock check (insertion, skew, slew), r10
   * - N13
     - The load moves into the lower half at mid-length without a power figure.
     - minor
     - r09's power (57.4 mW, 34.3 mW in the memories) is given; the drop of the new layout is measured against 3% a rail.
     - sign-off ir, r10
   * - N14
     - The M6 paragraph kept the reason "set by the walk unit under the queue-table channels", which the new floorplan removes.
     - minor
     - Restated as a result of the r09 floorplan (run r08).
     - none needed
   * - N15
     - The origin, M1's use, the table and channel widths and the regions' place in their windows were not stated.
     - minor
     - Coordinates are the die's; M1 carries pins and rails only; the regions' x ranges are given; the macro row's gaps follow from the floorplan script.
     - none needed

Drop sources ECO
----------------

Release 1.3 adds ``ACK_DROP_SOURCES`` and ``CTRL.DROP_CLEAR`` to the frozen
layout as a functional ECO. The changed interface specification (register
table, Drop sources, Where requests meet, Resets) and the plan's ECO section
were reviewed once by a reader who had no part in them and got only the
requirements and the two documents. The RTL patch was written at the same
time from the same decisions, so the review came after its first version and
not before it; no finding changed the RTL, and E3 changed a test. The reader worked a clear and a
drop in one core cycle, a clear with ``RESUME`` after a core reset, a pair of
reads with drops in between, each reset alone in mid-traffic, an access in
the first cycle after each reset, two sources in one cycle, a saturated
count, the wider words across the crossing, and the ECO's cells, clocks,
scan chains and limits, and found no fault in the word widths, the bit order,
the cell count or the crossing of the wider words.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Fill is taken out and placed again, so a frozen comparison that counted fill would see thousands of cells removed and added, and break the ECO's limits on cells added and removed.
     - moderate
     - The frozen check was run on the first ECO database before the limits were set: it counts no fill (131 cells added, none removed, resized or moved, 279 nets rerouted). The limits count logic cells, and the plan says so.
     - sign-off frozen and goals, ECO configuration
   * - E2
     - "The nearest leaf below the clock's root" could put a free-running new flop on the status word's gated leaf in the same box, so its drops and clears would be lost.
     - moderate
     - Each new flop's clock source (port or clock gate) is taken from its clock pin in the patched netlist, and a port's tree is searched down to its clock gates and not below. The configuration word has no clock gate in the netlist.
     - sign-off equiv and frozen clock_tree; the ECO log lists each flop's leaf
   * - E3
     - A read in the first ``ring_clk`` cycle after a ring reset was said to return 0, but the status handshake can be in either phase when the reset ends, so a copy can land before the read takes its value.
     - moderate
     - The specification gives 0 or the core's bits from a copy taken after the reset.
     - drop_sources test, ring reset in mid-traffic
   * - E4
     - The pair read (sources first, count second) fails across a core or ring reset between the reads and once the count has saturated, and "both counted" fails at saturation.
     - moderate
     - Both outcomes now hold only while no reset falls between the reads and the count has not saturated; ``STATUS.HOLD`` shows a core reset.
     - drop_sources test, drop bursts with reads in both orders
   * - E5
     - "The bits that the hold's drops set are gone" after ``RESUME`` with ``DROP_CLEAR`` is false for an acknowledgment taken just before the core takes the write, and the take cycle cannot be seen at the ports.
     - moderate
     - The specification gives the outcome in port terms: drops of acknowledgments before the clear's frame ends are cleared, those more than 16 ``ring_clk`` cycles after it set their bits, those in between may do either.
     - drop_sources test, twelve clears with drops around the take
   * - E6
     - The overflow limit named neither the seed nor how an incremental route is measured, and allowing 5 edges would drop the zero-overflow target.
     - moderate
     - The target stays and its pending row is carried. The seed is the flow's only one (1); the ECO's figure counts the markers of the incremental route together with the 4 that release 1.2's repair route left, with the same adjusted capacity.
     - own congestion check on the ECO database
   * - E7
     - When ``clear_request`` falls was not stated, so a later ``CLASS_MODE`` write could clear the bits again, and a ring reset during a clear in flight had no outcome.
     - minor
     - The request falls when the word that carries it is loaded, so each write clears once; a ring reset during a clear in flight is free.
     - drop_sources test, writes without ``DROP_CLEAR`` keep the bits
   * - E8
     - Cells that connect only to new cells have no start cells to take a mean of.
     - minor
     - They take the mean of the new cells already placed, in up to four passes; the script stops on a cell left unplaced.
     - ECO log (every cell placed, legalized within 7.8 um)
   * - E9
     - ``ID`` is unchanged, so software cannot tell a release 1.2 block (0 at 0x28, ``CTRL`` bit 1 ignored) from a release 1.3 block that has seen no drop.
     - minor
     - Not changed: the ECO keeps to the asked register. The specification and the integration guide say so.
     - none

Release 1.4 base
----------------

The plan's section on release 1.4 (changes after freeze, revision field,
spare groups) and the specification's changes to ``ID`` and Test mode were
read by one reader who had no part in them and had only the requirements and
those two documents. The reader worked a metal-only change of a register
bit, revision changes to 0x15 and 0x2A, a spare flop's hold at each corner,
the grid and its check. The findings below were answered in the plan and
specification before the first RTL or flow change of the release; the last
column names the test, check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A new ``CTRL`` bit with a status bit needs 3 ``ring_clk`` flops, and the block had 2; no change size was stated, and a change like release 1.3's (38 registers, 27 on gated leaves) could not be built from the spares at all.
     - serious
     - The plan states what the spares serve and that a change of release 1.3's size stays a base-layer change. The two ring-node groups hold six flops each (6 on ``ring_clk``), a gated bit takes a select on a free-running leaf, and a ``clk`` spare may move to a ``ring_clk`` leaf by metal.
     - spare check (group mix and clocks), spare report
   * - S2
     - The hold rule left out the sign-off's uncertainty and OCV (up to about 17 ps a side at SS for leaves that part near the root) and SS, the report's 20 um radius missed a source 26 um away, the delay cells were already spoken for, and no setup rule was given.
     - serious
     - A change is decided by timing the changed database with the sign-off's terms, as release 1.3's ECO was. The report gives each spare flop's early and late arrival at SS, TT and FF; delay comes from unused logic cells; a gate added to an existing ``D`` net is timed at SS.
     - spare report of the base's layout run
   * - S3
     - With release 1.3's logic in main's RTL, the ECO's patch and its cone copy have nothing to do, so ``make signoff`` could not rebuild release 1.3 from main.
     - serious
     - Release 1.4 is a new freeze with the outline, pins and limits of release 1.2. The ECO leaves main and is rebuilt from the release 1.3 tag; ``make signoff`` runs the base configuration.
     - release run of release 1.3 at its tag's commit; ``make signoff`` of release 1.4
   * - S4
     - A constant carried into the read logic, or a tie repair in the layout, would keep ``ID`` right with no pin left to move, and no test would see it.
     - serious
     - The spare check holds the eight revision cells from synthesis on: one tie cell of the bit's value, one load in the read logic, ``dont_touch`` and within 10 um of its load in the layout.
     - spare check on the synthesized netlist and the layout, with a bad netlist whose bit is constant
   * - S5
     - The check could pass a grid of 57.4 um pitch, a missing group, a ``ring_clk`` spare on ``clk``, a tie net with other loads, and had no meaning for a leaf before the clock tree.
     - minor
     - The check holds the 36 names to their points and the pitch to 50 um, fixes each group's clock, checks the tie net's driver and loads, and takes the port net before the clock tree; a later change passes its list of used spares.
     - spare check and its bad cases (missing group, wrong clock)
   * - S6
     - The plan said only one top-row point moved and that every point is within 29.5 um of the grid; the corner at x 279.1 um is 30.7 um away, and the nearest point to an over-capacity gcell is 14.2 um from it, not 20.
     - minor
     - The figures are corrected, and the spare report names any group within 5 um of an edge over capacity at the new base's own first global route.
     - spare report of the base's layout run
   * - S7
     - Spare flops off the chains break full scan as the specification words it, and a used spare could stay off its chain.
     - minor
     - The exception is stated in the plan and in the specification's Test mode, with its lost fault sites; a used spare flop must join a chain in the same change, as release 1.3's ECO did.
     - scan check; spare report (fault sites)
   * - S8
     - The layout's netlist holds 80 flops and 470 cells that the RTL lacks, with no rule for equivalence and no reason recorded.
     - minor
     - The spares drive nothing that reaches a port or register, so they lie outside the compared cones; a later change maps a used spare flop to its RTL register. The exception is recorded here and in the plan.
     - sign-off equivalence, structure and RTL comparison on the release 1.4 layout
   * - S9
     - A new register bit needs its synchronous reset, which the plan's use table left out.
     - minor
     - The plan gives worked cell lists for a load-enabled, reset register bit and for a clear term on an existing register.
     - none (a later change's own review)
   * - S10
     - ``ID`` cannot be read during a ring reset, since no frame is answered, and "two hexadecimal digits" read 0x2A as release 2.10 without saying so.
     - minor
     - The specification says "during a core reset", that a frame during a ring reset is not answered, and that each digit is the number 0 to 15.
     - testbench ``ID`` test after each reset and during a core reset
