Plan
====

frondelite-ct tracks the remote operations of one port of a two-port 400 Gb/s
HPC network adapter. The transmit scheduler issues puts, gets and atomics at up
to one a cycle. Each operation gets a 12-bit tag, joins one of 512 queues (128
destinations by four ordering classes) in issue order and leaves as a tagged
descriptor for the packet builder. Acknowledgments come back from the receive
pipeline in any order. Each queue's oldest-pending pointer walks forward over
acknowledged tags, frees them, releases fences and, for strict classes, sends
completions in issue order. The block is one flat level in ASAP7 at 850 MHz,
with about 50,000 standard cells and 22 SRAM macros.

What the ports and registers show is specified in the interface
specification. This document gives the structure behind it, the sizes and
margins, the floorplan and the clocking.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module
     - ``frondelite_ct``
   * - core clock
     - ``clk``, 1.176 ns
   * - ring clock
     - ``ring_clk``, 10 ns, asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - banks
     - ``BANKS`` = 8 (accepted 6 to 9), 256 tags each
   * - tag
     - ``{bank[3:0], slot[7:0]}``
   * - queue
     - ``{destination[6:0], class[1:0]}``, 512 queues
   * - walker of a queue
     - destination bit 0

The bank count sets the size. Each bank holds two SRAMs and 512 vector flops,
so the count was chosen from the first synthesis as the one that comes
nearest 50,000 cells (see Sizing below).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - place
     - contents
   * - issue
     - ``ct_issue``
     - west
     - input register, skid buffer, fence check and four fence slots, reserved-tag queues, bank choice, descriptor launch, issue hold
   * - descriptor port
     - ``ct_desc_port``
     - east
     - descriptor buffer and output register
   * - ack
     - ``ct_ack``
     - east
     - input register, skid buffer, range check, ack credits per bank
   * - bank
     - ``ct_bank`` (x ``BANKS``)
     - north row
     - record SRAM 256x64, link SRAM 256x32, free and done vectors, find-and-clear, port arbiters, ack checks, held list, retire queues
   * - walk
     - ``ct_walk``
     - mid-length
     - append pipeline, tail table, two walkers with their head tables, pending vector, completion order buffers
   * - completion
     - ``ct_cpl``
     - west
     - two completion queues in 32x46 macros, bypass, merge, output register
   * - ring
     - ``ct_ring``
     - south, mid-length
     - ring node, registers, request and acknowledge crossings into ``clk``
   * - credit
     - ``ct_credit``
     - south side
     - three 48-bit registers, east, middle and west
   * - station
     - ``ct_station``
     - mid-length, west
     - pipeline registers of the long buses

Wrappers: ``ct_sram_256x64`` (``fakeram_256x64``), ``ct_sram_256x32``
(``fakeram7_256x32``), ``ct_regfile_128x64`` (``fakeregfile_128x64``),
``ct_regfile_32x46`` (``fakeregfile_32x46``), ``ct_clock_gate``
(``ICGx1_ASAP7_75t_R``), ``ct_sync`` (two-flop synchronizer) and
``ct_reset_sync``. No other module instantiates a macro, a clock gate or a
synchronizer.

Word formats inside the block
-----------------------------

Record word (record SRAM, one per tag).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - cookie
   * - 33:32
     - operation
   * - 40:34
     - destination
   * - 42:41
     - class
   * - 43
     - fence
   * - 44
     - strict
   * - 48:45
     - status (zero at allocation, written back for a strict acknowledgment with a non-zero status)
   * - 63:49
     - zero

Link word (link SRAM, one per tag). It describes its own tag and, once a
successor is appended, points to it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - next tag
   * - 12
     - link valid
   * - 13
     - fence of this tag
   * - 14
     - strict flag of this tag
   * - 31:15
     - zero

Tail half (tail table) and head half (head table), each 32 bits, two queues to
a 64-bit word, written with the table's bit mask. The word address is
``{destination[6:1], class[1]}`` and ``class[0]`` picks the half. The tail
table is two macros, picked by destination bit 0; each walker's head table
holds the queues of its own destination parity.

.. list-table::
   :header-rows: 1

   * - half
     - bits 11:0
     - bits 23:12
     - bit 24
     - bit 25
     - bits 31:26
   * - tail
     - tail tag
     - issue count
     - tail fence
     - tail strict
     - zero
   * - head
     - head tag
     - retire count
     - parked
     - zero
     - zero

A queue holds issue count minus retire count operations, modulo 4096. A word
still waiting in the issue buffer has not been appended and is not among
them. An append to an empty queue starts the issue count at 1, and the head
half written for a new head starts the retire count at 0, so both restart
whenever a queue empties, also after a core reset. The counts are read only
by the depth sampler (Queue depth read). The
pending bit of a queue is set while it holds any operation. A parked head is
the oldest operation of its queue, where the chase stopped because the tag
was not done. It stays parked, now done, while its report is on its way and
while its queue is marked (Walk). Its link is not kept in the head half,
because the acknowledgment's report brings it.

Operation
---------

Issue
~~~~~

The input register takes a word only at an edge where ``issue_valid`` and
``issue_ready`` are both high. Behind it a two-entry skid buffer catches the
word taken in the cycle in which the unit stops, so ``issue_ready`` can be a
flop: it is high only when the input register and the buffer can hold every
word that may arrive.

In the bank-choice stage the unit takes the oldest waiting word when all of
these hold: the word's queue has no held fence, a fence slot is free if the
word is fenced, the next bank in round-robin order has a reserved tag, the
walk unit has room for the append, the descriptor port has room, no released
fence descriptor is waiting, and the block is not in the issue hold. The
stage then launches, in one registered cycle, the descriptor (or, for a fenced
word, fills a fence slot), the allocation (tag and record word) to the bank,
and the append request (queue, tag, fence, strict) to the walk unit. The
strict flag is the ``CLASS_MODE`` bit of the word's class at the edge at which
the word is taken at the port, kept with the word in the issue buffer.

Each bank reserves its lowest free tag by one-cycle find-and-clear and sends
it to the issue unit, which keeps up to two reserved tags a bank. A slot
stays reserved from its offer until its initial link word has entered the
bank's link buffer, and the bank offers another tag only while fewer than two
are reserved. No bank is therefore chosen faster than its reservation
returns, and its record write buffer cannot overflow. Find-and-clear also
skips a slot whose report still waits for the walker, so a late report can
never meet a new operation on the same tag.

A fenced word takes its tag and is appended like any other, but its
descriptor waits in one of four fence slots. When the walk unit reports that
the fenced tag has become the head of its queue, the slot's descriptor is
launched ahead of any new issue, and an unhold for the tag goes to its bank.
The slot is emptied only when its descriptor is launched, which needs room in
the descriptor port, so while ``desc_ready`` is low a released fenced word
can keep its slot. While a fenced tag is held, its bank drops any
acknowledgment for it. Only a repeat of an older acknowledgment can name it,
because its descriptor has not left.

Acknowledgment
~~~~~~~~~~~~~~

The ack unit drops an acknowledgment whose bank is ``BANKS`` or more when it
is the oldest word in the input register and skid buffer. It sends the others
on the ack bus only while the bank has a credit (six a bank); ``ack_ready``
falls when the skid buffer fills behind a bank without credit.

A drop is counted where it is found: as the oldest word in the ack unit, or in
the check at the head of its bank's ack queue (below). With no wait that is a
few cycles after the transfer. An acknowledgment behind one whose bank has no
credit, or behind acknowledgments of its own bank whose relaxed reports wait
for order room (Completion), waits with them, so its drop is counted only when
they move on. While ``cpl_ready`` is low that wait has no bound (interface
specification, Register ring, Drop sources).

The outcome of every acknowledgment follows the state of its tag at the
acknowledgment's transfer, wherever it waits after that. Each acknowledgment
carries a stale flag from its transfer. While it waits in the ack unit's
input register and skid buffer, on the ack bus and in its bank's ack queue,
the flag is set when its tag is allocated to an operation or its held fenced
operation is released. The allocation and unhold broadcasts are compared
with every waiting acknowledgment, and the ack unit takes the same broadcast
as the banks, after the issue bus's mid station.

At the head of the bank's queue the bank reads the record and the link word
of the slot, and in the following stage checks the acknowledgment. It is
dropped and counted when its flag is set, or when its slot is free, offered
(reserved but not yet allocated), done (already acknowledged) or held. An
operation taken at issue reaches the banks' allocation two cycles after the
head of the issue buffer leaves, and its descriptor cannot leave before that,
so an acknowledgment sent after its descriptor's transfer never sees its own
operation's allocation. A flag that is set therefore marks an acknowledgment
whose tag was free, reserved, done or held at its transfer, such as a repeat
whose tag was retired and given out again while the repeat waited.

An acknowledgment for a slot that is allocated but whose initial link word
has not yet reached the link buffer waits in the bank until it has, so it
never reads the previous operation's link word. Because a bank checks and
sets the done bit in one stage and handles its acknowledgments one at a time,
a repeat is always seen as done (hazard 11 cannot arise, as the check and the
set are one edge). An acknowledgment that is not dropped sets the done bit
and sends a report to the walk unit: queue, tag, strict flag, status, link
word, cookie and operation. For a strict tag with a non-zero status it also
writes the record back with that status, so a later retirement by the chase
reads the right status. Writes go ahead of reads at the record port, so every
read finds every earlier write-back.

The report's link read takes the newest word for its slot from the bank's
link write buffer, like a chase read.

Walk
~~~~

The append pipeline takes one append a cycle. It reads the queue's tail half
and pending bit; the tail half and pending state of the newest append to the
same queue still in flight are forwarded into that read (hazard 8), and a
pending bit cleared in the same cycle by a walker is read as cleared
(hazard 2). If the queue is empty the new tag becomes its head and the walker
is told, which releases the tag's fence if it has one. Otherwise the pipeline
writes the old tail's link word. In both cases it writes the new tag's initial
word, the new tail half and the pending bit. The pipeline waits where a bank
lacks room for its link writes (six a bank, counted in the walk unit).

Each walker handles the reports and the chase of its queues. It takes one
report a cycle and reads the queue's head half (a small bypass of the head
writes still in flight stands in front of the table). A report retires its
tag only if, after the chase results of that cycle are applied, the tag is
the parked head of its queue; otherwise the tag lies further down the list and
the chase will find its done bit, so the report is dropped. A relaxed report
gives its completion on arrival in any case. The walker keeps no check of
its own against a reused tag, because the bank's reservation and report
rules (Issue, Acknowledgment) already ensure that a report carries its own
operation's link word and that its tag is not given out again before the
walker has taken it.

A head hit sends the completion of a strict tag at once from the report, and
starts a chase step at the link word's next tag.

A walker takes a strict report whether or not it has room for what the report
may start, so a completion backlog does not hold a bank's report slot. Room
means a free entry in the walker's order buffer (order room) and a free place
among its 16 open chases (chase room). Every report, serve and step in flight
counts against both when room is judged, so the room found when a report is
taken is still there a cycle later when the report uses it (hazard 16). A
relaxed report still waits for both, because its completion leaves on
arrival.

A strict report taken without room, that is without order room or without
chase room, sends no completion and retires nothing. The walker first checks
it against the step at s2: a report for that step's tag is never a head hit,
and gives the step its done bit (hazard 5). The completion then comes from the
report if the report was taken with room, and otherwise from the record read
of the step's retirement. A head hit taken without room opens a chase at its
own tag with the completion not sent if there is chase room, and marks its
queue if there is not. The chase's first step finds the tag done, retires it
with a record read and goes on down the list. Any other strict report is
dropped as before, because its done bit is set and the chase will find it.

Each walker has a mark bit for each of its 256 queues. A marked queue is
parked at a head that is done and whose completion has not been sent. In a
cycle with order room and chase room the walker serves one marked queue, in
round-robin order from the queue after the last one served. The serve takes
that cycle's report slot and head-table read. It reads the queue's head half
through the same bypass as a report, clears the mark and opens a chase at the
head tag with the completion not sent. A serve goes ahead of a report but
never follows another serve, so reports keep at least every other slot. The
choice among marked queues is registered, which keeps the 256-queue search out
of the report stage.

A serve needs order room, so serves come no faster than completions leave.
With acknowledgments spread over both walkers, as for one class over all
destinations, the reports and serves of a walker fit in its slots, the
acknowledgment backlog waits in the done vectors and the marks, and
``ack_ready`` is bound by the banks' ports and ack credits alone. If every
acknowledgment goes to one walker while many of its queues are marked, the
serves can take half its slots until the marks are served, and ``ack_ready``
can fall meanwhile. One queue alone never has more than one open chase, so it
is never marked.

A chase step on a tag reads its link word at s1 and its done bit at s2, a
cycle later. The next step's address is driven straight from the link word,
so a single queue retires one tag a cycle. A step is issued only with order
room, so a retirement never waits for an order entry. When the order buffer
is full, the chases wait in the walker's list of held steps, one place for
each open chase, and no tag is retired. A step beyond a tag whose done bit is
not known yet is speculative; it is taken only when no report or held step
waits, so a park costs no slot that a report needs, and it is dropped when
the tag before it parks. A tag found not done parks the queue
there: the head half is written, and if the tag is fenced the fence is
released, exactly once, since a tag becomes the head only once (hazard 7). A
tag found done is retired: the walker frees it in its bank, and for a strict
tag the bank first reads its record for the completion word (hazard 6). A
report that arrives in the cycle in which the chase finds its tag not done
counts as that done bit (hazard 5).

Completions leave each walker in retirement order through a 16-entry order
buffer; an entry that waits for a bank's record read holds back the later
ones.

A tag whose link word is not valid is the tail. It is retired and the queue
emptied only when no append to the same queue is between its tail read and
its link write reaching the bank (hazard 1), and no link write to that tag
has entered the bank's buffer after the link word was read (hazard 9). A
report's link word may be old, so a tail found by a report is always read
again by a chase step. Otherwise the walker reads the link again; the tag is
not freed meanwhile.

At each bank's link port walker 0 has priority, and walker 1 holds its step
for a cycle (hazard 10). Link writes wait in a six-entry buffer behind chase
reads, and every read of the link SRAM takes the newest buffered word for its
address (hazard 3). A write issued by the walk unit enters the buffer at the
edge at which a chase read of the same cycle reads the SRAM, and the
forwarding covers it, so no write is ever in transit past a read
(hazard 4 has no window). When the buffer is full, the write takes the port
and the bank refuses the chase step, which the walker repeats the next cycle.

Completion
~~~~~~~~~~

The two walkers' completions cross to the west through a station each. Both
walkers can send a completion in every cycle while ``cpl_ready`` is low, and
one 92-bit row a cycle cannot take two 59-bit words, so each 32x46 macro is
one walker's completion queue: it holds bits 45:0 of the word and flops beside
it hold bits 58:46 (32 entries a walker). The output register takes the two
queue heads in turn, and a word goes straight into it when its walker has
nothing stored. ``cpl_ready`` drives the output register's load enable
directly. Each walker holds 32 completion credits, one for each entry of its
queue, and gets one back when its word leaves on ``cpl_data``. When it has
none its order buffer stops draining and the walker stops retiring. It still
takes strict reports, which leave their tags done in the bank and their head
hits as open chases or marks (Walk), so ``ack_ready`` stays high behind a
completion backlog of a strict class while ``cpl_data`` carries one word a
cycle. A relaxed report waits for order room. While it waits it holds its
bank's report slots, and behind them the bank's ack credits, so a backlog
that fills the order buffer while relaxed reports arrive can still lower
``ack_ready``. The acknowledgments behind it wait too, drops among them, and
their drops are counted only when the report has found room (Acknowledgment).

Queue depth read
~~~~~~~~~~~~~~~~

The issue count of the tail half and the retire count of the head half are
read only by the depth sampler, a small unit in the walk unit beside the
append pipeline. The ring core holds the selected queue and the enable bit
of ``QUEUE_SELECT``, which reach it with the configuration word. At every
status take with the enable set, the ring core pulses ``depth_request`` with
the queue, and the sampler reads that queue's tail half from the tail macro
of its destination bit 0, and its head half from the head table of the
walker of the same parity, at the word address ``{destination[6:1],
class[1]}``. It also reads the queue's pending bit from the flops. The
result, ``pending ? (issue count - retire count) mod 4096 : 0``, returns with
the queue number on ``depth_valid``, and the ring core puts the newest one
into the next status word. A queue holds at most 2,048 operations, so the
12-bit difference never wraps.

Each table is a two-port macro, and the sampler uses only the read ports.
It reads in a cycle in which neither the tail macro nor the head table of the
queue's parity is read by the append pipeline or the walker, and a request
waits until such a cycle comes. The append pipeline reads its tail macro in
every cycle in which its first stage holds an append, also while the second
stage stalls, and a walker reads its head table in the cycle in which it
takes a report or serves a mark. A pipeline uses the read data only in the cycle after its own
read, so a sampler read never changes data that a pipeline uses. The
sampler never stalls a pipeline, so it costs no issue or acknowledgment
slot, and under traffic that reads a table on every cycle a request may wait
without end. A newer request replaces a waiting one. The pending bit is taken
at the edge of the table read. The sampler does not forward writes in
flight. A value is defined only for a queue at rest, when no append, report,
chase or table write of it is in flight, and the table words and the pending
bit are then final. Under traffic the value is a snapshot of words that may
be in the middle of an update. The sampler's request, waiting request and result are cleared by a
core reset. The ring core drops its held sample when ``ENABLE`` is cleared
and takes no sample that returns while it is clear. The ring node reads
``QUEUE_DEPTH`` as zero while its own ``ENABLE`` is clear, so that a clear or
a ring reset shows at once and not only after the core has seen it. The held
sample is zero until its first load, so ``QUEUE_DEPTH`` also reads zero while
``VALID`` is clear.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1

   * - hazard
     - how the pipelines handle it
   * - 1, a tail freed while an append to its queue is in flight
     - the walker waits and reads the link again
   * - 2, a pending bit cleared and read in one cycle
     - read as cleared
   * - 3, link writes behind chase reads
     - six-entry buffer a bank, every link read forwards from it
   * - 4, a chase of a link write in transit
     - no window, the buffer takes the write at the read's edge
   * - 5, a report racing a chase of its queue
     - the report counts as the done bit of a step found not done in its cycle
   * - 6, record read and free of a retired strict tag
     - one retire entry, read then free, in order
   * - 7, fence released once
     - released when its tag becomes the head, which happens once
   * - 8, appends to one queue back to back
     - tail half and pending state forwarded by queue
   * - 9, a tail link read before an append's write was buffered
     - recent link writes to the tag force a new read
   * - 10, two walkers into one bank
     - walker 0 first, walker 1 repeats
   * - 11, a repeated acknowledgment in the check window
     - no window: check and done set are one edge
   * - 12, a report for a marked queue
     - cannot hit: the head is done and its report was taken; later tags are dropped and found by the chase that the serve opens
   * - 13, a chase racing a marked head
     - no race: a queue is marked only on a head hit, which needs no step of the queue in flight or held, and its next step is the serve's
   * - 14, a fence on a marked head
     - released when the tag became the head, before its descriptor left; the serve's step finds the tag done and releases nothing
   * - 15, a core reset with marks set
     - marks, the round-robin pointer, held steps, the serve and report stages and the order buffer are cleared with the pending bits
   * - 16, room judged a cycle before it is used
     - every report, serve and step in flight counts against order room and chase room

Internal interfaces
-------------------

All are in ``clk`` and registered at the sending side unless marked. Pulses
are one cycle. Credits start full after reset.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - notes
   * - issue, station, descriptor port
     - ``desc_valid``, ``desc_data[83:0]``
     - launched at T+1, station T+2, output register T+3
   * - descriptor port, station, issue
     - ``desc_credit``
     - 8 credits, one per buffer entry
   * - issue, station, banks and ack
     - ``alloc_valid``, ``alloc_tag[11:0]``, ``alloc_record[63:0]``
     - the bank whose number is the tag's bank writes it; the ack unit and the banks mark waiting acknowledgments of the tag stale
   * - issue, station, banks and ack
     - ``unhold_valid``, ``unhold_tag[11:0]``
     - a released fenced tag, also marking its waiting acknowledgments stale
   * - issue, station, walk
     - ``append_valid``, ``append_queue[8:0]``, ``append_tag[11:0]``, ``append_fence``, ``append_strict``
     - in issue order
   * - walk, issue
     - ``append_credit``
     - 8 credits
   * - walk, issue
     - ``release_valid``, ``release_tag[11:0]``
     - a fenced tag became the head
   * - bank, issue
     - ``reserve_valid``, ``reserve_slot[7:0]``
     - at most two offered a bank
   * - ack, station, banks
     - ``ackbus_valid``, ``ackbus_tag[11:0]``, ``ackbus_status[3:0]``, ``ackbus_stale``
     - from the input register at T, station T+1, SRAM read T+2
   * - bank, ack
     - ``ack_credit``
     - 6 a bank, returned when the acknowledgment leaves the bank's queue
   * - bank, walk
     - ``report_valid``, ``report_data``
     - report at T+3; 2 credits a bank; the walker takes a strict report without completion room
   * - walk, bank
     - ``report_credit``
     -
   * - walk, bank
     - ``step_valid[w]``, ``step_tag[w][11:0]``
     - not registered: driven from the link read of the previous step
   * - bank, walk
     - ``step_grant[w]``, ``link_data[14:0]``
     - grant registered at the read edge; link data is the SRAM output after forwarding
   * - bank, walk
     - ``step_done[w]``
     - a cycle after the link data
   * - walk, bank
     - ``link_write_valid[2]``, ``link_write_tag[2][11:0]``, ``link_write_data[2][14:0]``
     - initial word and old tail's link; 6 credits a bank
   * - bank, walk
     - ``link_credit``
     - one for each write done
   * - walk, bank
     - ``retire_valid[w]``, ``retire_tag[w][11:0]``, ``retire_read[w]``
     - 4 credits a bank and walker
   * - bank, walk
     - ``retire_credit[w]``, ``record_valid``, ``record_walker``, ``record_data[37:0]``
     - record read for a strict retirement: cookie, operation, status
   * - walk, station, completion
     - ``cpl_valid[w]``, ``cpl_data[w][58:0]``
     - launched at T+5, station T+6, output register T+7
   * - completion, station, walk
     - ``cpl_credit[w]``
     - 32 a walker
   * - ring, issue
     - ``class_strict[3:0]``, ``resume``
     - after the crossing
   * - ring, walk
     - ``depth_request``, ``depth_queue[8:0]``
     - a pulse at a status take while sampling is enabled
   * - walk, ring
     - ``depth_valid``, ``depth_sample[20:0]``
     - queue and depth, two cycles after the read
   * - core, ring
     - ``hold``, drop, issue and completion pulses
     - counted on the core side of the crossing, the issue pulse one cycle after each transfer at the issue port

Resets
------

Each domain has a reset synchronizer of two flops. Both assertion and release
pass through it, so the reset that the logic sees changes only at a clock
edge and is timed as an ordinary single-cycle path in its domain. The logic
uses it synchronously, because the kit's scan flops have no asynchronous
reset. A core reset therefore acts from the third ``clk`` edge after
``rst_n`` falls and ends at the third edge after it rises, and ``rst_n`` must
be low for at least four ``clk`` cycles. In ``scan_mode`` each synchronized
reset is replaced by its pin.

A core reset alone empties every queue (pending bits and marks cleared), frees every tag
(free vectors set, done vectors cleared), drops in-flight operations without
completions and sets the issue hold. The ring node keeps running and keeps
its registers. The credit feedthrough has no reset.

A ring reset alone returns the ring registers to their defaults. The
crossing's request and acknowledge are level signals with a four-phase
handshake, so a reset on either side leaves the other side's state valid: after a
ring reset the ring sends its defaults, and the core takes them.

Every clock gate's enable is ORed with its domain's reset inside the wrapper,
so gated registers take their reset value. The gate's test enable is
``scan_en``.

Clocks and crossings
--------------------

``clk`` enters at the middle of the south edge and ``ring_clk`` next to it.
``ring_clk`` drives only the ring node. The ring node exchanges a
configuration word (class modes, the resume request and the queue selection)
with the core, and the core returns a status word (hold, drop count, issue
and completion counts, and the newest depth sample). Each transfer is a request and acknowledge handshake through
``ct_sync``; the held data word is loaded only while the synchronized request
(or acknowledge) says it is stable.

Test
----

Full scan uses ``SDFHx1_ASAP7_75t_R`` (output QN only, so chains invert).
Chains 0 to 14 hold ``clk`` flops and chain 15 the ``ring_clk`` flops. They
are stitched by location after the first global placement. The synchronizer
flops and, from release 1.4, the unused spare flops are left off the chains. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``ct_clock_gate``, resized by the layout flow to their load, with ``SE`` on
``scan_en``.

Floorplan
---------

The outline is a 4:1 rectangle, long axis east-west, sized for 47% starting
utilization at the first synthesis and frozen at RTL freeze.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - north macro row, 42 um tall, flush with the north edge
     - west to east: completion FIFO pair (stacked), banks 0 to 3, head table 0, the two tail tables back to back, head table 1, banks 4 to 7
   * - bank tile
     - ``fakeram_256x64`` mirrored so its pins face east, a logic channel, ``fakeram7_256x32`` with its pins facing west
   * - queue tables
     - at mid-length, each facing a channel of its own: head table 0 and tail table 0 face west, tail table 1 and head table 1 face east
   * - walk unit
     - walker 0 under head table 0, leaning west to its pins, walker 1 under head table 1, leaning east, the append, report, release and depth units between them under the tail tables
   * - logic band
     - issue and completion at the west end, ack and descriptor port at the east end, the ring node and clock entry at mid-south
   * - south rows of the band
     - bus stations and credit stages in their bus-plan windows

The row's groups (the FIFO pair, each bank tile, each head table and the
two tail tables) are spread with equal gaps, 13.0 um at this outline, and the
tail tables stand 2 um apart, so every table's pins face a channel 13.0 um
wide that no other macro's pins share. Head table 0 spans x 210.5 to 218.9
um, the tail tables 231.8 to 250.6 um and head table 1 263.5 to 271.9 um.

Placement starts every unit's registers at a home place and goes on from
there, at a target density of 50%. Started from nothing, the placer had put
the vectors of banks 0 and 1 under banks 6 and 7.

.. list-table::
   :header-rows: 1

   * - unit
     - home box (x, y in um)
   * - bank N
     - under its own tile, the upper half of the band (y 36.9 to 71.7)
   * - walker 0
     - x 189.7 to 239.7, 50 um centred on head table 0, the whole band; its order buffer in the lower half (y 2.2 to 36.9)
   * - walker 1
     - x 242.7 to 292.7, 50 um centred on head table 1, the whole band; its order buffer in the lower half
   * - rest of the walk unit
     - x 214.7 to 267.7, between the two head tables' centres, the whole band
   * - issue, completion
     - the west end, issue in the lower half
   * - ack, descriptor port
     - the east end, the lower half
   * - ring node
     - mid-south, x 208.7 to 254.6, the lower half

The walker boxes are no wider than the 53 um between the head tables'
centres, so the two do not overlap, and the placer then draws each walker
towards its own table's pins, walker 0 to the west and walker 1 to the east.
The bus stations and the credit stages are held by placement regions inside
their bus-plan windows (Bus plan, Buses: west 0 to 0.25, middle 0.375 to
0.625 and east 0.75 to 1 of the core length). Each region is a strip of
whole rows at the south edge of the logic band, as long as 80% of its window
and as tall as its registers need at 20% density (west x 13.6 to 105.4 um,
middle x 185.8 to 277.6 um, east x 357.9 to 449.7 um, about 4 um tall), so
that their buses leave over some 15 rows. A region keeps every other cell
out, so the clock root, the ring node and repeaters stand above or beside it.

Macro pins are on M4 on one edge, so macros are placed only in orientations
that keep that edge vertical and facing their logic. Pins are on the lower
half of the west and east edges on M4 and M6, and around the middle of the
south edge on M5 and M7. The north edge has none.

Clock tree
~~~~~~~~~~

``clk`` enters at x 231.7 um on the south edge (coordinates here are the
die's, with the core from 2.16 um). The tree is built from ``BUFx8`` to
``BUFx16`` buffers under a ``BUFx24`` root, routed on M4 to M7 and estimated
with M5's wire values, and aimed at 40 ps of skew. Each macro's clock pin is
taken off the tree builder's sinks and, once the tree is built, given a
``BUFx12`` of its own 2 um from the pin, driven from the net that feeds the
leaf buffer of the nearest register, so that the macro's buffer is a sibling
of that leaf buffer and the macro is clocked with the flops around it. In r09 the skew was 47.1 ps at SS against at most 80 ps. The farthest sinks are the bank and completion registers at the
west and east ends of the band, about 220 um along the band from the root
and up to 110 um north of it, and they set the
insertion (312.9 ps at SS in r09, against at most 350 ps). The queue tables
and the walkers stay within 60 um of the root, so their places do not bear
on the insertion.

Routability
~~~~~~~~~~~

The first global route must leave no gcell edge over the router's adjusted
capacity, which holds back a quarter of the tracks of every routing layer
that the router uses for signals (M2 to M7; M1 carries only the cells' pins
and the rails). Detailed routing then starts from a route that fits, and the tracks
held back stay free for later changes to the routed database, such as an
ECO's buffers and their reroutes. The router's congestion report of the
first global route is the measure (``make check-congestion``).

The block is bound by east-west wiring in the logic band under the hub. A
vertical cut through the band between y 20 and 70 um crosses 2,177 adjusted
horizontal tracks (836 on M2, 784 on M4 and 558 on M6, after rails, straps
and macro obstructions). In the r09 floorplan the cuts under the table
channels carried 1,541 to 1,801 of them, and 293 gcell edges were over.

.. list-table::
   :header-rows: 1

   * - source, r09 first global route
     - share at x 200 to 220 um
     - share at x 260 to 280 um
     - mean length across the cut
   * - the walker's own logic (order buffers and the rest)
     - 42%
     - 46%
     - 3 to 4 um
   * - report slots
     - 18%
     - 23%
     - 8 to 12 um
   * - bus stations and credit stages
     - 14%
     - 14%
     - 8 to 10 um
   * - banks
     - 12%
     - 10%
     - 9 to 20 um
   * - clock
     - 3%
     - 3%
     - 3 to 4 um
   * - rest of the walk unit, the other walker, issue, descriptor port, ring node and ports
     - 11%
     - 4%
     - 5 to 18 um
   * - queue-table pins
     - 0%
     - 0%
     -

By rows, in 10 um bands averaged over the cut lines from x 180 to 290 um,
the stations' buses filled the band at y 30 to 40 um (125 of its 422
tracks), the order buffers each band from y 40 to 70 um (200 to 244 of
about 440), and the bank logic the band under the macros (98), while the
bands at y 0 to 20 um used under 40% of theirs. The table pins add nothing across the band,
since they leave the channels vertically, so moving the tables for their own
sake gains nothing. The stations' and credit stages' runs are through traffic
and go to the free south rows. The walkers' own nets are short and follow
their cells, so their order buffers start in the lower half of the band,
where the rows had room, and each walker gets columns of its own: each head table's pins
face away from the other's, and the tail tables, which only the shared
append pipeline and the depth sampler use, stand between them. The walkers
stay within the hub because the chase loop and the completion path run
through them (Chase loop, Latencies).

With this floorplan the hottest cut at the hub carries 1,405 of its 2,177
tracks and the fullest 10 um band 65% of its own, and the first global
route left 5, 8 and 15 edges over three placement seeds (run r10).

Attempt 7 followed the five edges of release 1.2's first global route (seed
1) into their gcells. Each is one track over, three on M4 and two on M6, as
the router's summary by layer gives them. A gcell is 0.57 um square. Without
straps or macros its row holds 14 or 15 M2 tracks (two of them under the
rails), 12 M4 and 9 M6 tracks, and the adjustment leaves 24 of them.

.. list-table::
   :header-rows: 1

   * - edge (x, y um)
     - capacity
     - usage
     - layer over
     - cause
   * - 162.5 and 168.7, 35.0
     - 12
     - 8 and 10
     - M4
     - the gcell row of the VSS strap at y 35.16 um (most of its 8 M6 tracks under the strap), at the M3 to M6 via stacks of x 162.66 and 168.66 um, whose M4 pads take 7 of the row's 11 M4 tracks; a clock net of the tree's double spacing runs along the row on M4 and counts as three tracks
   * - 138.5, 59.0
     - 14
     - 13
     - M4
     - the same at the VSS strap at y 59.16 um and the stack at x 138.66 um (6 of 12 M4 tracks), with four nets of 8 to 14 um on M4
   * - 236.6, 66.4
     - 24
     - 24
     - M6
     - no strap, stack or macro; the top of the band under tail table 0, where the append pipeline's short nets (42% of the demand) meet the banks' buses (36%), and the router's tightest area of the die; the band from y 65 to 70 um there carries 79% of its capacity, and M4 92%, so one net too many went to M6 while M2 had a track free
   * - 307.8, 73.2
     - 6
     - 7
     - M6
     - the first gcell wholly over bank 4's link macro, where M6 is the only horizontal layer; over the macro's lowest 10 um M6 is full in 201 of 240 gcell edges, from the link port registers that placement put beyond the macro (about 160 cells in the gap east of it) and the read data of banks 5 to 7 on its way to the hub

Six of the eight banks have their link port registers in a gap beyond one
of their own macros, because the 6 um channel that both pin edges face
holds 4 um of rows, and link macros carry their read data pins on the lowest
17.7 um of the pin edge.

In a route stopped before its rip-up rounds, the edges beside a via stack
were 1.3% of all gcell edges and held 639 of the 1,397 horizontal edges
over. The stacks now get two rows of cuts (Power grid), whose pads
take 3 or 4 M4 tracks instead of 6 or 7. Each figure below is from ``make
groute`` or its route on the named placement, in run r13.

.. list-table::
   :header-rows: 1

   * - placement and grid
     - edges over at the first global route
     - edges over after the first routes
   * - release 1.2 (run r10), five-row stacks
     - 5 (3 beside a stack)
     - 1,478
   * - release 1.2, two-row stacks
     - 1 (M6, the east edge of bank 4's link macro)
     - 1,165
   * - release 1.2, two-row stacks, each macro's pin edge moved onto a gcell boundary
     - 5
     - 1,295
   * - new placement, two-row stacks, seeds 1, 2 and 3
     - 0, 6 and 18 (run r10: 5, 8 and 15), none beside a stack
     -

The pin edges were not kept on gcell boundaries. The router then counts the
pin's gcell as wholly covered, and the pin nets take M6 from one gcell
further out. The edges of seeds 2 and 3 lie in the band, at the hub (x 223
to 264 um) and under bank 2's link macro and the gap east of it (x 146 to
164 um, y 1 to 27 um), and one is a vertical edge at the lower corner of
bank 6's record macro. These are the classes of the
edges at x 236.6 and 307.8 um, which were not fixed: the band's demand at
the hub and the M6 over the link macros are as in run r10. The layout of
seed 1 meets the target, but another placement can still leave edges over.

The whole layout of seed 1 (``make layout reports``) leaves no edge over at
its first global route and one after the repairs' route (run r10: 5 and 4),
with no router marker. It gives setup +25.7 ps at SS in func mode and hold
+10.1 ps at FF (run r10: +25.0 and +10.3), and a clock insertion of 315.0 ps
with 44.6 ps of skew at SS (334.2 and 57.1), so the grid change costs no
timing or clock margin that this placement shows.

Release 1.4's base, with the merged RTL and the spare groups, is another
placement of the same kind. Its first global route leaves 17 edges over
(run r13; 12 on a first placement whose pins the pin placer had chosen
afresh), none beside a via stack and none within 5 um of a spare group: 12
lie on the cuts at x 231 to 239 um under tail table 0, at y 25 to 40 um,
where the walkers' order-buffer nets (413 of the 684 crossings of the band
from y 25 to 45 um at x 237.1 um) fill M4 to 287 of its 311 adjusted tracks
while M2 uses 209 of 332, and 3 lie over bank 1's link macro. The target
therefore stays open with attempt 7: the via stacks, the cause of three of
release 1.2's five edges, are fixed, and the hub's band demand, which moves
by up to 18 edges from one placement to the next, is what limits it.

Sizing
------

The bank count is the sizing parameter. The first synthesis of the full RTL
(slow corner, registers kept) gave these counts.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells at ``BANKS`` = 8
     - 84,119, of which 18,357 registers
   * - one bank
     - about 6,400 cells and 1,260 registers
   * - cells at ``BANKS`` = 6, by subtraction
     - about 71,300
   * - standard-cell area at ``BANKS`` = 8
     - 12,170 um2
   * - macro area
     - 8 x (702.24 + 351.12) + 4 x 280.90 + 2 x 102.14 = 9,755 um2

Six banks would come nearest the 50,000 cells of the first estimate, but
they hold 12 bank macros instead of 16, and the block must carry 22 SRAM
macros. ``BANKS`` therefore stays at 8, and the planned size becomes 100,000
cells. The estimate of 10,000 flops at 0.36 um2 and 40,000 gates at 0.09 um2
missed mostly on the registers: the bank vectors, the walkers' step and report
stages, the buffers of every credit loop and the order buffers come to 18,357
flops.

At RTL freeze (commit 0b938e9) synthesis gave 99,781 cells, 20,848 of them
registers, and 14,235 um2 of standard cells. The growth from the first
synthesis is the deeper link, completion and chase buffers that the
sustained rate needed.
The walkers' marks and the depth read bring it to 103,414 cells, 21,685 of
them registers, at commit 0251d3c (run r09).

Outline
~~~~~~~

The adapter top receives the die, so the die is the 4:1 rectangle. With a
margin of m = 2.16 um on each side for the pins, a core of height h sits in a
die of height h + 2m and width 4(h + 2m), so the core is 4h + 6m = 4h + 12.96
um wide. At 47% the core of the frozen RTL holds (14,235 + 9,755) / 0.47 =
51,040 um2, and h (4h + 12.96) = 51,040 gives h = 111.35 um. Rounded up to
whole rows of 0.270 um this is 413 rows, 111.51 um, and the core is 459.00 um
wide, exactly 8,500 sites of 0.054 um.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 459.00 x 111.51 um, 51,183 um2, 46.9% at the floorplan
   * - die
     - 463.32 x 115.83 um, 53,666 um2, 4.000:1
   * - logic band under the macro row
     - about 69 um

Four rows (1.08 um) are exactly 20 sites, so with this margin every row count
gives an exact 4:1 die. The floorplan check holds the die to 4:1 within one
row of height and one site of width, 1.134 um of width. ``flow/outline.tcl``
holds the frozen core, and the floorplan script derives the die, the gaps of
the macro row and the pin regions from it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west, lower half
     - ``issue_*`` (74), ``cpl_*`` (66), ``credit_out`` (48)
     - 188
     - M4, M6
   * - east, lower half
     - ``desc_*`` (86), ``ack_*`` (18), ``credit_in`` (48)
     - 152
     - M4, M6
   * - south, middle
     - ring (16), clocks and resets (4), scan (34)
     - 54
     - M5, M7

The lower half of an edge is 57.9 um, which holds over 1,000 M4 tracks and
over 800 M6 tracks, so 188 pins need a pitch of under a third of a micron on
either layer.

Power grid
~~~~~~~~~~

Rails on M1 and M2 under every row carry VDD and VSS. Straps on M3, M6 and
M7 lift them to M8 and M9, where the adapter top continues the grid.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
   * - M3
     - vertical
     - 0.090
     - 6
   * - M6
     - horizontal
     - 0.288
     - 12
   * - M7
     - vertical
     - 0.544
     - 12
   * - M8
     - horizontal
     - 1.6
     - 24
   * - M9
     - vertical
     - 1.6
     - 24

The straps on M3, M6 and M7 are at a fixed pitch over the whole core,
whatever the macros' places, and only the M5 straps over the macros follow
them. In r09 the block drew 57.4 mW at the workload, 34.3 mW of it in the
memories. The floorplan of the Routability subsection moves the order
buffers, the stations and the middle credit stage into the lower half of
the band at mid-length, under straps of the same pitch, and the sign-off
run of the new layout measures the drop against the 3% a rail. The first straps are on M3 because the block is bound by east-west routing.
From M3 the rails need only single vias. Straps on M5 needed a via stack
through M3 and M4 in every row at every strap, which took an M4 track there
and left the global routes over capacity along each strap. M5 straps remain
over the macros, where they pick up the M4 supply bars. The M3 straps take
about 3% of the vertical tracks, which the routes can spare.

The M6 straps and the M3 to M6 via stacks under them take about 7% of the M6
tracks and a few M4 tracks at each stack. The stacks have two rows of cuts
on each layer. Five rows, which fill the strap's width, gave M4 pads that
took 6 or 7 of the 11 or 12 M4 tracks of the strap's gcell row at every
stack, and the edges beside them held 3 of the 5 edges that release 1.2's
first global route left over (Routability). The two-row stacks have 2.5
times the resistance of the five-row ones. On the layout of attempt 7 the
sign-off's static drop is 1.58% on VDD and 1.66% on VSS (11.6 mV, at a cell
beside tail table 0 at the north edge), against 1.78% and 1.47% in release
1.2, whose placement differs, and the limit of 3%. In the r09 floorplan their gcell rows held a quarter of
the edges that the first global route left over capacity, but giving those
tracks back did not lower the count (run r08), so the straps stay at 0.288 um
every 12 um.
A 0.160 um M6 strap gets no via from the 0.216 um M5 straps over the macros,
and at a 24 um pitch one or both completion FIFOs (16.8 um tall) lose their
VDD connection to M6.

Port budgets
~~~~~~~~~~~~

Every data input and every output is registered at its pin, so a budget is
spent on one short path from the pin to a flop or from a flop to the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - left inside (1,176 ps less the budget)
   * - ``issue_*``
     - 530 ps
     - 646 ps
   * - ``cpl_*``
     - 650 ps
     - 526 ps
   * - ``desc_*``, ``ack_*``
     - 470 ps
     - 706 ps
   * - ``credit_*``
     - 410 ps
     - 766 ps

The two ready inputs are the longest of these paths: ``desc_ready`` and
``cpl_ready`` each drive the load enable of an 84-bit or 64-bit output
register and the pop of its buffer, with 706 ps and 526 ps to do it. The
credit feedthrough's three registers split the 432 um crossing into two
segments of about 215 um, about 150 ps each on M4 and M6 with repeaters.

Chase loop
~~~~~~~~~~

A single queue retires a tag a cycle only if a link read can drive the next
link read's address in one cycle, from any bank to any bank.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - SRAM clock to data (218 ps typical, 10% derate)
     - 240
   * - forwarding mux in the bank
     - 40
   * - bank to walk unit, up to 170 um with repeaters
     - 130
   * - bank select and step choice in the walker
     - 110
   * - walk unit to bank
     - 130
   * - bank decode and port arbitration
     - 60
   * - SRAM address setup
     - 50
   * - uncertainty, OCV and skew
     - 110
   * - total against 1,176
     - 870

The path runs from a bank's link macro through the walker's bank select and
step choice to a bank's forwarding register. Between a bank on each side of
the walker its east-west wire is the distance between the two banks' link
channels (bank 0's at x 54 um, bank 7's at x 437.5 um), whatever the
walker's place. A loop that returns to its own bank is longest at the far
end from its walker: bank 7 through walker 0, whose logic leans west from
head table 0's pins at x 210.5 um, runs about 2 x 227 = 454 um, and bank 0
through walker 1, from head table 1's pins at x 271.9 um, about 2 x 218 =
436 um. Against the 383 um between banks 0 and 7 that is at least 71 um
more, about 50 ps with repeaters, so the same-bank loop through the far
walker is the one to watch. In r09 the worst chase path, bank 0's link macro
to bank 7's forwarding register, had 47.9 ps of slack at SS. The
timing-driven placer keeps the step choice near the head table's pins, and
the sign-off timing of the new layout is the measure; the 170 um legs of
the table above are the budget that the first floorplan was drawn to, and
r09 ran 1,128 ps of the 1,176 ps period.

Latencies
~~~~~~~~~

Edges are counted from the transfer at T, with no contention.

.. list-table::
   :header-rows: 1

   * - path
     - registers
     - transfer out
   * - issue to descriptor
     - input register T, bank choice T+1, mid station T+2, descriptor output register T+3
     - T+4 (bound 6)
   * - fenced issue to an empty queue, to descriptor
     - input register T, bank choice T+1 into a fence slot, append and release in the walk unit, slot launch T+7, mid station T+8, descriptor output register T+9
     - T+10 (bound 6, missed)
   * - acknowledgment of the oldest operation to completion
     - input register T, mid station T+1, SRAM read T+2, bank result T+3, head lookup T+4, completion launch T+5, west station T+6, output register T+7
     - T+8 (bound 9)
   * - credit feedthrough
     - east T, middle T+1, west T+2
     - sampled at T+3 (exactly 3)

ECO: acknowledgment drop sources
--------------------------------

Release 1.3 adds ``ACK_DROP_SOURCES`` and ``CTRL.DROP_CLEAR`` (see the
interface specification, Register ring) to the frozen layout of release 1.2
as a functional ECO. The logic is new in the ring core and the ring
registers only. The drop pulses of the eight banks and of the acknowledgment
unit already reach the ring core, where they feed the drop count.

Logic
~~~~~

The core registers each pulse once (``drop_seen``), so that a source bit is
set on the ``clk`` edge on which ``drops`` counts that drop, and ORs the
registered pulses into the sticky ``drop_sources``. A ``CTRL`` write with
bit 1 sets ``clear_request`` in the ring registers, which rides in the
configuration word as bit 15 like ``resume_request`` in bit 0, and falls when
the word that carries it is loaded, so each write clears once. The core clears
``drop_sources`` on the take of such a word, and a pulse registered in the
same cycle stays set. The status word grows from 119 to 128 bits with
``drop_sources`` in bits 127:119, and the ring node's copy with it. Address
0x28 reads the copy's bits 127:120 as bits 7:0 and bit 119 (the
acknowledgment unit) as bit 8.

Cells
~~~~~

No tool derives a functional patch, so the ECO copies it from synthesis of
the patched RTL. Register names survive synthesis and the layout flow, and
gate and net names do not. Every register that the patched netlist has and
the base lacks is new, and its fan-in cone is copied back to registers,
clock gates, macros and ports, which are found in the database by name. The
copy skips the buffers and inverter pairs of synthesis's own reset tree. A
signal that the layout has repeated is taken from the repeated copy nearest
the ring logic, so the long drop pulses from banks 0 and 7 get no new
unbuffered branch. The read of 0x28 is not copied: ``read_data`` is zero at
that address before the change, so each of the nine low bits of
``data_shift`` takes an OR of its old input with its copy bit under one
decode of the frame's first data byte and address 0x28. No start cell is
removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - function
     - registers
     - gates
     - clock
   * - registered drop pulses, with a copy of the core reset's scan-mode select
     - 9
     - 11
     - ``clk`` leaf nets
   * - sticky sources and the clear decode
     - 9
     - 21
     - ``clk`` leaf nets
   * - status word bits 127:119
     - 9
     - 9
     - leaf nets of the status word's clock gate
   * - ring copy bits 127:119, with the ring reset
     - 9
     - 9
     - leaf nets of the copy's clock gate
   * - ``clear_request`` and configuration bit 15, with the ``CTRL`` write decode
     - 2
     - 21
     - ``ring_clk`` leaf nets
   * - read of 0x28 into ``data_shift[8:0]``
     - 0
     - 22
     -
   * - total
     - 38
     - 93
     -

The registers are ``SDFHx1_ASAP7_75t_R`` scan flops like every other flop.
Each cell starts at the mean of the start cells that it connects to, inside
the box of the ring logic (x 219.7 to 270.6 um, y 6.2 to 27.0 um). A cell
that connects only to new cells takes the mean of those already placed, in
up to four passes. The cells are legalized with every start cell locked.
Fill is taken out first and placed again last.

Clocks and scan
~~~~~~~~~~~~~~~

No clock buffer or clock gate is added. Each new flop's clock source, a
clock port or a clock gate, is the one that its clock pin has in the patched
netlist, and the pin joins the leaf net below that source whose driver is
nearest. A port's tree is searched down to its clock gates and not below, so
a free-running flop never lands on a gated leaf. That gives the ``clk`` tree
for the core's registers, the trees below the status and copy gates for the
status word and copy bits, and the ``ring_clk`` tree for the ring registers
(the configuration word has no clock gate; its flops load through a
multiplexer). Insertion delay and skew are measured again on the changed
database. Each new flop joins the scan chain of the nearest flop on its own
leaf net, just ahead of it, so that its shift path sees no skew between
leaves, and takes that flop's scan enable. Each insertion lengthens its chain
by one flop and flips the chain's inversion, and the ECO writes the changed
chain report from which the chain flush runs.

Routing
~~~~~~~

Every net with a pin of a new cell loses its wires and is routed again by an
incremental global route and detailed routing. The other nets keep their
wires, except where the router moves a neighbour to make room, which the
sign-off's figure of rerouted nets shows. The script holds no timing repair:
the changed database is timed after routing, and a repair of the new nets
would be added only if it missed setup or hold, which it does not (run r11).

Limits
~~~~~~

The ECO's sign-off holds the frozen figures to these goals: no start cell
removed or moved, at most 150 cells added (the 131 above and up to 19
buffers from a timing repair), and at most 300 nets rerouted (the 208 nets
with a pin of a new cell, and the neighbours that the router moves).

The routability target (no gcell edge over adjusted capacity) stays, and its
row in the pending list is carried. Release 1.2's first global route (seed 1,
the flow's only seed) left 5 edges, and its repair stage's incremental route
left 4 markers in the database. The ECO's incremental route adds its own
markers to those, with the same adjusted capacity, and the ECO's congestion
figure is the count of both, which may not exceed 5.

Release 1.4: a base for metal-only changes
------------------------------------------

Release 1.4 is a new base layout and a new freeze. It carries two RTL
changes after the RTL freeze of release 1.0 and adds spare cells to the
layout, so that a small functional change can be made in the metal layers
alone. The outline (459.00 x 111.51 um core), the pins and the limits stay
those of release 1.2. Its RTL and scripts are frozen at release 1.4's tag, so
that ``make layout`` rebuilds its database for a later ECO.

Release 1.3's ECO cannot be built on top of main any more, since main's RTL
already holds its logic. It leaves main: ``make signoff`` runs the base
configuration only, and the ECO, its configuration and its frozen comparison
are rebuilt from the release 1.3 tag, whose ``make layout`` rebuilds release
1.2's database.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``ACK_DROP_SOURCES`` and ``CTRL.DROP_CLEAR`` in the RTL (the logic of the section above, one statement a line)
     - release 1.3 made them as an ECO on the frozen database, so the RTL of main no longer described the released block; a new base starts from RTL that holds the released function
   * - a ``REVISION`` field in ``ID`` (interface specification, Register ring)
     - ``ID`` did not change in release 1.3, so software could not tell the releases apart (integration guide, Known weaknesses); a metal-only change must be able to set the revision, or the next release could not be told apart either

Revision field
~~~~~~~~~~~~~~

``ID`` bits 7:0 are ``REVISION``, the release number with the major number
in bits 7:4 and the minor in bits 3:0, each 0 to 15: 0x14 in release 1.4. Bits 31:8 keep
0x4354_00. Releases 1.0 to 1.3 read 0x4354_0001, whose low byte 0x01 is no
release number, so software takes 0x01 as "release 1.3 or earlier".

Each ``REVISION`` bit is the output of its own ``ct_revision_bit`` wrapper in
the ring registers, a module with a one-bit parameter and one output. In the
netlist each wrapper is one tie cell, ``TIEHIx1_ASAP7_75t_R`` for a 1 and
``TIELOx1_ASAP7_75t_R`` for a 0, whose output net the read multiplexer of
address 0x00 takes as a signal: synthesis is told to keep each wrapper's
cell and not to carry its constant into the read logic, so the read logic
has a gate input for every bit whatever its value. The eight tie cells are
placed by the placer next to that read logic in the ring node, and
the layout's repair stages keep them (``dont_touch``).

A metal-only change of the revision moves the input pin of each bit that
changes from its own tie cell's net to a tie cell of the other polarity: the
spare groups beside the ring node (below) each hold one ``TIEHIx1`` and one
``TIELOx1`` with open outputs, and one tie cell may drive every bit that
changes to its value. The old tie cell stays with an open output. No other
cell changes, and the revision needs no new cell. From 0x14 to 0x15 only bit
0's pin moves, to one spare ``TIEHIx1``; to 0x2A bits 1, 3 and 5 move to one
``TIEHIx1`` and bits 2 and 4 to one ``TIELOx1``.

The revision cells are checked with the spares (Checks below): from
synthesis on, each of the eight is one tie cell of the bit's value read by
one gate of the read logic of address 0x00, and in the layout each is
``dont_touch`` and within 10 um of that gate. Synthesis may tie two inputs
of the gate to the bit (an ``AO332x1`` reads bits 1 to 3 on its A2 and A3
in release 1.4), and a metal-only change then moves both pins. A constant
carried into the read logic would leave ``ID`` reading right with no pin to
move, so the testbench alone cannot see that fault. ``ID`` is a constant of the
ring registers, so it reads the same before and after either reset and in the
first frame after a ring reset.

Spare groups
~~~~~~~~~~~~

A spare group is a set of unused cells with inputs tied low and outputs open,
placed before global placement and locked there. A metal-only change cuts a
spare's input from its tie net and wires it, and wires its output, on the
metal layers; the base layers stay.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - inversion, the complement of a 2:1 select's select, a flop's true output from ``QN``, delay
   * - ``NAND2xp33_ASAP7_75t_R``
     - 2
     - two-input functions
   * - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - two-input functions
   * - ``AOI21xp33_ASAP7_75t_R``
     - 1
     - and-or functions, a set or clear term
   * - ``OAI21xp33_ASAP7_75t_R``
     - 1
     - or-and functions
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - comparisons, parity, a toggle
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a 2:1 select with one of the group's inverters on the select (the kit has no 2:1 multiplexer cell)
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - constants for a changed function or a changed ``REVISION`` bit, outputs open
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - the group's tie: drives every input of the group's other spares
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - register bits, the design's own scan flop, ``CLK`` on the group's clock

That is 15 cells and 1.589 um2 a group. The two groups at the ring node
(below) hold six flops and two ``AO22x1`` each, 20 cells and 3.178 um2. Each
spare is an instance of its own named ``spare_<group>_<cell><n>``, with the
group's tie net ``spare_<group>_tie``, driven by the group's tie cell and
read by the group's spares alone (28 inputs, 44 in the two larger groups,
within the tie cell's Liberty limits, which the sign-off's electrical check
judges).

What the spares serve
^^^^^^^^^^^^^^^^^^^^^

The spares are sized for a change of a few register bits and a few dozen
gates in one place, such as a new ``CTRL`` bit with a status bit to show its
effect (one ``ring_clk`` request flop, one configuration-word bit on
``ring_clk``, one ``clk`` bit in the core, one status-word bit and one
``ring_clk`` copy bit, with about 20 gates), a clear or set term on an
existing register, or a changed decode. The four groups within 40 um of the
ring node hold 6 ``ring_clk`` flops, 10 ``clk`` flops and 50 logic cells.
Release 1.3's change (38 registers and 93 gates, 27 of the registers on
gated leaves) is beyond that, and a change of its size stays a change of the
base layers.

No spare flop hangs on a gated leaf. A bit that the design would put behind
a clock gate takes its load enable as a 2:1 select before ``D`` instead
(``AO22x1`` with an inverter on the select), on a free-running leaf. A
``clk`` spare flop beside the ring node can also be moved to a ``ring_clk``
leaf by metal, with ``CLK`` cut from its ``clk`` leaf and joined to the
nearest ``ring_clk`` leaf net.

Every register resets synchronously, and in ``scan_mode`` the reset comes
from the pin, so a new register bit takes its domain's reset after the
scan-mode select (the net that the unit's registers already use, taken from
the nearest repeated copy, as release 1.3's ECO did). Two worked cell lists:

.. list-table::
   :header-rows: 1

   * - change
     - spares
   * - a register bit with a load enable and a reset
     - the select as ``AO22x1`` (new value with the enable, the true value from ``QN`` with the enable's complement from ``INVx1``), then ``NAND2xp33`` of the select's output and the active-low reset into ``D``, so the flop stores the complement, and ``QN``, the true value, is 0 after a reset (an active-high reset takes the second ``INVx1`` first)
   * - a clear term on an existing register
     - ``NOR2xp33`` of the old ``D`` net's complement (``INVx1``) and the clear, into the old ``D`` pin, so the stored bit is 0 while the clear is high; scan is unchanged because the scan select is inside ``SDFHx1``

Grid and count
^^^^^^^^^^^^^^

The groups stand on a grid over the whole core, 10 columns at a pitch of
45.9 um (x = 25.1 + 45.9 k um in the die's coordinates, k = 0 to 9) and 3
rows at a pitch of 37.2 um (y = 20.8, 58.0 and 95.2 um), so both pitches are
under 50 um. Every point of the core is within 29.5 um of a grid point (half
the diagonal of a 45.9 by 37.2 um cell). The top row lies in the macro row,
where a group's cells take the free sites nearest its point, in the
channels beside the macros: the point at x 300.5 um lies on bank 4's record
macro, so its cells stand in the 6 um channel east of it, and the point at
x 346.4 um lies in bank 5's halo. With the moves, the core's corner at x
279.1 um, y 113.7 um is 30.7 um from the nearest point, and on the placement
of release 1.2 the farthest standard cell lies 30.5 um from its nearest
point. That gives 30 groups.

Six more groups stand where a change is likeliest:

.. list-table::
   :header-rows: 1

   * - group
     - place (x, y um)
     - reason
   * - ``ring_clk``
     - 257, 10
     - the ring registers and the read of the register ring; its six flops are on ``ring_clk``, the only spares of that clock
   * - ``ring``
     - 246, 18
     - the ring core and the configuration and status words; six flops on ``clk``
   * - ``walk0``, ``walk1``
     - 185, 42 and 300, 42
     - each walker's control, at the mean place of the walker's cells in release 1.2 (181, 35 and 300, 40), moved off the strap row at y 35.2 um
   * - ``ack``
     - 452, 12
     - the acknowledgment steering at the east end
   * - ``cpl``
     - 10, 40
     - the completion output at the west end, beside the ``cpl_*`` pins

So the block has 36 groups, 550 cells and 80 spare flops (74 on ``clk``, 6
on ``ring_clk``), 60.4 um2 of spare cells, 0.32% of release 1.2's 18,677 um2
of standard cells. No group stands on a gcell that the first global route of
release 1.2 left over capacity (x 162 and 168 at y 35.0, 138 at 59.0, 236 at
66.4 and 307.5 at 73.2 um). The nearest point to them is (162.8, 20.8), 14.2
um from the gcell at x 162. The new base has a placement of its own, so the
spare report names any group that lies within 5 um of a gcell edge over
capacity at its own first global route. The station regions at the south
edge (y below 6.2 um) hold no group.

Each group's cells are placed at the free sites nearest its point, in
order of size, before global placement, and locked, so that placement,
repair, clock tree, routing and fill work round them. They carry
``dont_touch``, so no repair removes, resizes or buffers them. Filler goes
only into the sites that stay empty.

Clocks and scan
^^^^^^^^^^^^^^^

The spare flops' clock pins join ``clk`` (the ``ring_clk`` group's join
``ring_clk``) before the clock tree is built, so each is a sink of the tree
builder and hangs on a leaf like any register near it; no spare flop is on a
gated leaf. Their ``D``, ``SI`` and ``SE`` pins are on the group's tie and
``QN`` is open.

The spare flops are left off the scan chains, an exception to full scan
beside the synchronizers (Test, and the interface specification's Test
mode): a flop on a chain would carry the chain's shift path, which a
metal-only change of the flop's function would have to keep. The faults of
the spare cells are therefore not tested: with two faults a cell pin, the
550 spares have 3,340 fault sites (90 a group and 140 in each of the two
larger ones), and the layout's spare report gives their share of all the
block's cell pins in each run. A spare flop that a later change uses must be
put on a chain by the same change, as release 1.3's ECO did: just ahead of
the nearest chain flop on its own leaf, with that flop's ``SI`` and scan
enable, the chain's inversion flipped, the chain report rewritten and shift
mode timed.

The spares drive no net that reaches a port or a register, so they lie
outside every cone that equivalence compares, and the layout's netlist has
80 flops more than the synthesized one. A later change that uses a spare flop
names it in a map from the spare's name to the patched RTL's register, for
its equivalence run. The spares are the one kind of cell in the block that
serves no function of the RTL; the reason is above, and the design review
lists it.

Budget
^^^^^^

The 80 spare flops add 0.4% to the 21,723 registers. The groups lie inside
the span of the registers already on the tree (the farthest sinks are the
bank and completion registers at the west and east ends), so the insertion
delay, 334.2 ps at SS in release 1.2 against at most 350 ps, is expected to
stay within its 15.8 ps of margin, and the skew, 57.1 ps against at most 80
ps, within its 22.9 ps. The new base's figures are measured as before
(``make check-targets``).

A tied spare flop starts no timed path and ends none that can fail. Its clock
arrival is that of the leaf it hangs on, and the layout's spare report gives
each spare flop's early and late clock arrival at SS, TT and FF, with the
largest difference from any register within 20 um (a guide for choosing the
group, since the source of a new path can lie farther away). Whether a
change meets setup and hold is decided as release 1.3's ECO was: the changed
database is timed with the sign-off's own terms (30 ps setup and 8 ps hold
uncertainty, 5% OCV on the clock paths that the two ends do not share, SS and
FF, both modes). As a guide, a new path into a spare flop from a leaf that
parts from its own near the root bears up to 17 ps of OCV on each side at
SS, besides the uncertainty. A path that misses hold takes delay from its
group's unused logic cells (an inverter pair, or a ``NAND2xp33`` or
``NOR2xp33`` with its inputs joined), and a path that gains a gate on an
existing register's ``D`` net is timed at SS against that register's setup
slack. Long connections take the nearest repeated copy of a signal.

Checks
^^^^^^

The spare check reads the database of each layout stage from placement on
and fails unless:

* the 36 groups are there by name, each at the point that the formula and
  the table above give, the points' column and row pitches are at most 50
  um, and each group is complete (its cells by name and master);
* every spare input is on its group's tie net, which the group's tie cell
  drives and no other cell reads, and every other spare output is open;
* each cell lies within 10 um of its group's point (the macro-row groups
  within 10 um of the free sites nearest it), and every standard cell of the
  design within 35 um of a group's point;
* every cell is locked and ``dont_touch``;
* every spare flop's clock pin is on its group's clock (``ring_clk`` for the
  ``ring_clk`` group, ``clk`` for the others): on the clock port's net before
  the clock tree, and on a leaf net below no clock gate after it;
* the eight revision cells are each one tie cell of the bit's value (bits 2
  and 4 high, the rest low, for 0x14) read by one gate of the read
  logic of address 0x00, ``dont_touch`` and within 10 um of that load; the
  synthesized netlist is held to the same, but for the box and
  ``dont_touch``.

It is seen to fail on databases with one group's cell removed, a whole group
missing, one spare output connected, one spare flop off its clock, a
``ring_clk`` spare on ``clk``, and a revision bit's constant carried into the
read logic. A database changed by a later metal-only change fails it by
design, so such a change gives the check the list of the spares it used.
