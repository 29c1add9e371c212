Interface
=========

frondelite-ct is the ordering and completion tracker of one adapter port. It
takes remote operations from the transmit scheduler on the west edge, gives
each a 12-bit tag, sends it east to the packet builder as a tagged descriptor,
takes acknowledgments from the receive pipeline in any order, and returns
completions to the west. This page is the contract seen at the ports and the
register ring. Everything a testbench needs is here, and nothing inside the
block is visible except through these ports.

Ports
-----

Every port is sampled or driven on the rising edge of its clock. A valid/ready
transfer happens at an edge where both valid and ready are high, and at no
other edge. A word offered while ready is low has not transferred and must be
held by the sender.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, held for at least 4 ``clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - register-ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset, active low, held for at least 4 ``ring_clk`` cycles
   * - ``issue_valid``, ``issue_data``
     - in
     - 1, 72
     - clk
     - operation from the transmit scheduler
   * - ``issue_ready``
     - out
     - 1
     - clk
     - the block takes an operation at this edge
   * - ``desc_valid``, ``desc_data``
     - out
     - 1, 84
     - clk
     - tagged descriptor to the packet builder
   * - ``desc_ready``
     - in
     - 1
     - clk
     - the packet builder takes the descriptor
   * - ``ack_valid``, ``ack_data``
     - in
     - 1, 16
     - clk
     - acknowledgment from the receive pipeline
   * - ``ack_ready``
     - out
     - 1
     - clk
     - the block takes an acknowledgment at this edge
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 1, 64
     - clk
     - completion to the host completion engine
   * - ``cpl_ready``
     - in
     - 1
     - clk
     - the completion engine takes the completion
   * - ``credit_in``
     - in
     - 48
     - clk
     - credit return from the receive pipeline
   * - ``credit_out``
     - out
     - 48
     - clk
     - the same credits towards the transmit scheduler
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - register ring, from the previous node
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - register ring, to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - test controls, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains, used in shift mode only

``issue_ready`` and ``ack_ready`` are driven from flops. ``desc_valid``,
``desc_data``, ``cpl_valid``, ``cpl_data`` and ``credit_out`` are driven from
flops at the pins. ``desc_ready`` and ``cpl_ready`` are used in the cycle in
which they arrive.

Word formats
------------

Issue word (``issue_data``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use in the block
   * - 1:0
     - operation (0 put, 1 get, 2 atomic, 3 reserved)
     - returned in the completion
   * - 8:2
     - destination
     - queue selection
   * - 10:9
     - class
     - queue selection, strict or relaxed by ``CLASS_MODE``
   * - 11
     - fence
     - the descriptor waits until every earlier operation of its queue has retired
   * - 43:12
     - cookie
     - returned in the completion
   * - 71:44
     - payload
     - passed to the packet builder unchanged

The queue of an operation is ``{destination, class}``, one of 512.

Descriptor word (``desc_data``) is ``{tag[11:0], issue_word[71:0]}``, so the
tag is in bits 83:72 and the issue word is passed unchanged in bits 71:0.

A tag is ``{bank[3:0], slot[7:0]}``. The bank is below the bank count
(``BANKS``, 8 in this design) and the slot is 0 to 255.

Acknowledgment word (``ack_data``) is ``{status[3:0], tag[11:0]}``.

Completion word (``cpl_data``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - cookie
   * - 43:32
     - tag
   * - 47:44
     - status, from the acknowledgment
   * - 49:48
     - operation
   * - 56:50
     - destination
   * - 58:57
     - class
   * - 63:59
     - zero

Normal operation
----------------

Every operation taken at ``issue`` gets a tag that no other outstanding
operation holds. Its descriptor carries that tag. The operation is outstanding
from its issue until its tag is freed.

Each queue keeps its operations in issue order. An operation retires when it
and every earlier operation of its queue have been acknowledged, and its tag
is freed at retirement. A retired operation's tag can be given to a later
operation.

Every operation gets exactly one completion, with the status of its
acknowledgment.

* Strict class (``CLASS_MODE`` bit set): the completion is sent at
  retirement, so the completions of one queue leave in issue order.
* Relaxed class (bit clear): the completion is sent when the acknowledgment
  arrives, in any order.

The mode is sampled when the operation is taken at ``issue`` and kept with the
operation, so a change of ``CLASS_MODE`` affects later operations only.

Descriptors leave in issue order, except fenced operations. A fenced
operation gets its tag at issue, but its descriptor is held until every
earlier operation of its queue has retired. While it is held, a later
operation to the same queue, or a second fenced operation to it, is taken but
waits at the head of the issue buffer and holds back every operation behind
it. The issue buffer holds three words (the input register and two more), and
``issue_ready`` falls when it is full. At most four fenced operations are held
at once; a fifth waits at the head of the issue buffer in the same way. While
``desc_ready`` is low, a released fenced operation whose descriptor has not
been transferred may still count against the four. A released fenced
descriptor is launched ahead of the operations still waiting in the issue
buffer. The descriptors of one queue always leave in issue order.

Rates and latencies
-------------------

The block takes one issue and one acknowledgment in every cycle, sustained,
for traffic spread over all queues, for one class spread over all
destinations and for one queue alone, with acknowledgments in order or in
random order, while ``desc_ready`` and ``cpl_ready`` are high.

Latencies count edges between transfers, with the ready inputs high and no
other traffic in the way.

.. list-table::
   :header-rows: 1

   * - path
     - design
     - bound
   * - issue transfer at edge T to descriptor transfer, operation without a fence
     - T + 4
     - T + 6
   * - issue transfer at edge T to descriptor transfer, fenced operation to an empty queue
     - T + 10
     - T + 6
   * - acknowledgment transfer at edge T of the oldest operation of its queue, to its completion transfer
     - T + 8
     - T + 9
   * - ``credit_in`` sampled at edge T to the same value sampled on ``credit_out``
     - T + 3
     - exactly T + 3

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two operations to one queue
     - appended in issue order; with a strict class their completions leave in that order
   * - operations to different queues
     - descriptors in issue order; completions in any order
   * - acknowledgments of one queue out of order
     - the tags retire in issue order once the oldest is acknowledged; relaxed completions leave at acknowledgment
   * - issue and acknowledgment in one cycle, any tags
     - independent
   * - acknowledgment for a free tag, a tag not yet given out, a tag already acknowledged or a held fenced operation at its transfer, or for a bank at or above ``BANKS``
     - dropped, counted in ``ACK_DROPS``, no completion
   * - a repeat acknowledgment, at any time
     - dropped and counted while its tag is free, reserved, already acknowledged or held at the repeat's transfer; once the tag has been given to a new operation it may complete that operation, also before its descriptor is transferred
   * - which tag an operation gets
     - free; any tag that is not outstanding
   * - a fenced operation to an empty queue
     - released as soon as it is appended; its descriptor is transferred at exactly T + 10 for an issue transfer at T, six cycles later than an unfenced one
   * - a ``CTRL.DROP_CLEAR`` taken by the core and a drop counted in the same core cycle
     - the drop's bit is set after the clear, every other bit is clear; ``ACK_DROPS`` counts the drop
   * - ``CTRL`` written with ``RESUME`` and ``DROP_CLEAR`` after a core reset
     - the hold ends and the bits set by the hold's drops are cleared in the same core cycle; drops after that cycle set their bits
   * - two drops from different sources in one core cycle
     - both bits are set, and ``ACK_DROPS`` counts both until it saturates
   * - ``ACK_DROP_SOURCES`` read, then ``ACK_DROPS`` read, with drops in between
     - the count includes every drop whose bit was read, and may include later ones, unless it has saturated or a reset fell between the reads
   * - a ring reset while a ``CTRL`` write with ``DROP_CLEAR`` is on its way to the core
     - free: the bits are cleared or not; after the reset the default configuration carries no clear
   * - ``desc_ready`` or ``cpl_ready`` low
     - the word is held; the block stops taking issues or acknowledgments when its buffers fill, and loses or repeats no word

An acknowledgment may be sent from the edge after its descriptor's transfer on.

Resets
------

Each reset acts on its own clock domain through a two-flop synchronizer. The
core is in reset from the third ``clk`` edge after ``rst_n`` falls to the third
edge after it rises. A transfer can still take place at the third edge after
``rst_n`` falls, and an operation or acknowledgment taken then is dropped by
the reset; the four outputs (``issue_ready``, ``ack_ready``, ``desc_valid``
and ``cpl_valid``) are low at the fourth edge after the fall through the third
edge after the rise. The ring node is in reset likewise from the third
``ring_clk`` edge after ``ring_rst_n`` falls to the third edge after it rises,
and a frame may start in the next cycle.

A core reset alone empties every queue, frees every tag and drops every
outstanding operation without a completion. The ring node keeps running and
its registers keep their values. ``credit_out`` keeps passing ``credit_in``
with its three-cycle delay through both resets.

After a core reset the block holds issue: ``issue_ready`` stays low until a
write of 1 to ``CTRL.RESUME`` reaches the core, so that acknowledgments of
operations dropped by the reset can drain first. Acknowledgments are taken
during the hold, and every one of them is dropped (its tag is free or only
reserved) and counted. ``STATUS.HOLD`` shows the hold. The hold also follows
power-up, because both resets are applied then, and at power-up
``ring_rst_n`` must be low for at least four ``ring_clk`` cycles before
``rst_n`` rises. A core reset returns every class to strict; the core takes
``CLASS_MODE`` again with the ``CTRL`` write that ends the hold. A write to
``CTRL``, ``CLASS_MODE`` or ``QUEUE_SELECT`` that reaches the core during its
reset is lost.

A ring reset alone returns the ring registers to their defaults and sends
the idle byte on ``ring_out``. The core keeps running with its configuration,
then takes the default configuration (every class strict) within 16
``ring_clk`` cycles after ``ring_rst_n`` rises.

The drop sources follow the same rules (release 1.3). A core reset alone
clears them in the core, and the ring node's copy follows with the next copy,
so a read within 16 ``ring_clk`` cycles after the core reset ends can still
show the bits from before it. A ring reset alone clears the copy, so
``ACK_DROP_SOURCES`` reads 0 until the next copy, and the core keeps its bits
and the drops it counts in the meantime. A read whose frame starts in the
first ``ring_clk`` cycle after the ring node leaves reset returns either 0 or
the core's bits from a copy taken after the reset, because the status
handshake can be in either phase when the reset ends. A ``CTRL``
write with ``DROP_CLEAR`` in that first frame reaches the core within 16
``ring_clk`` cycles of the frame's last byte, after the default configuration
that follows the reset.

``ID`` is a constant of the ring node: it reads the same before and after
either reset, during a core reset, and in the first frame after a ring
reset. A frame that arrives during a ring reset is not answered. From release
1.4 on its ``REVISION`` field names the release. Releases 1.0 to 1.3 read
0x4354_0001; a release 1.2 block also reads 0 at 0x28 and ignores ``CTRL``
bit 1, so its registers alone do not tell it from a release 1.3 block that
has seen no drop.

Register ring
-------------

The ring carries frames of six bytes, one byte a ``ring_clk`` cycle, with the
idle byte 0x00 between frames. A byte with bit 7 set, outside a frame, starts
one. A frame may start right after the last byte of the previous one.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - header: bit 7 = 1, bit 6 = write, bits 5:0 = node number
   * - 1
     - register address (byte address, a multiple of 4)
   * - 2 to 5
     - data, most significant byte first

The node passes every byte from ``ring_in`` to ``ring_out`` one ``ring_clk``
cycle later. A frame whose node number is this node's (0 in this design)
acts on the node: a write stores the data and passes the frame unchanged; a
read passes the header and address and replaces the four data bytes with the
register's value. Other frames pass unchanged. A write to a read-only or
unused address changes nothing, and a read of an unused address gives zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0x4354_0014
     - bits 31:8 0x4354_00: block identifier; bits 7:0 ``REVISION`` (release 1.4): the release number, major in bits 7:4 and minor in bits 3:0, each 0 to 15 (0x14 is release 1.4, 0x2A would be release 2.10); releases 1.0 to 1.3 read 0x01 here
   * - 0x04
     - ``CTRL``
     - write
     - 0
     - bit 0 ``RESUME``: writing 1 ends the issue hold after a core reset; bit 1 ``DROP_CLEAR`` (release 1.3): writing 1 clears ``ACK_DROP_SOURCES``; both read as 0; other bits are ignored
   * - 0x08
     - ``CLASS_MODE``
     - read, write
     - 0x0000_000F
     - bit c set: class c is strict; clear: relaxed; bits 31:4 read as 0
   * - 0x0C
     - ``STATUS``
     - read
     - 0
     - bit 0 ``HOLD``: issue is held after a core reset
   * - 0x10
     - ``ACK_DROPS``
     - read
     - 0
     - acknowledgments dropped since the core reset, saturating at 0xFFFF_FFFF
   * - 0x14
     - ``ISSUE_COUNT``
     - read
     - 0
     - operations taken at ``issue`` since the core reset, wrapping
   * - 0x18
     - ``CPL_COUNT``
     - read
     - 0
     - completions sent since the core reset, wrapping
   * - 0x1C
     - ``SCRATCH``
     - read, write
     - 0
     - free for software
   * - 0x20
     - ``QUEUE_SELECT``
     - read, write
     - 0
     - bits 8:0 ``QUEUE``: queue number ``{destination, class}``; bit 31 ``ENABLE``: sample the depth of that queue; bits 30:9 read as 0
   * - 0x24
     - ``QUEUE_DEPTH``
     - read
     - 0
     - bits 11:0 ``DEPTH``: operations held by the sampled queue; bits 24:16 ``QUEUE``: the queue sampled; bit 31 ``VALID``: a sample has been taken since the core reset
   * - 0x28
     - ``ACK_DROP_SOURCES``
     - read
     - 0
     - release 1.3: bit b (0 to 7) set: bank b has dropped an acknowledgment; bit 8 set: an acknowledgment named a bank at or above ``BANKS``; sticky until a core reset or ``CTRL.DROP_CLEAR``

A write to ``CTRL``, ``CLASS_MODE`` or ``QUEUE_SELECT`` reaches the core
within 16 ``ring_clk`` cycles of the frame's last byte. The read-only
registers are copies taken from the core at least every 16 ``ring_clk``
cycles, and a read shows the core as it was at most 16 ``ring_clk`` cycles
before the frame's header byte. A core reset returns the core's counters to
zero; the ring node's copies follow with the next copy.

Drop sources
~~~~~~~~~~~~

``ACK_DROP_SOURCES`` (added in release 1.3) tells software where the
acknowledgments counted in ``ACK_DROPS`` were dropped. Each bank drops the
acknowledgments that name its tags (a free or reserved tag, a tag already
acknowledged, a held fenced operation), and the acknowledgment unit drops
those that name a bank at or above ``BANKS``. Bit b is bank b's, bit 8 the
acknowledgment unit's. A bit is set in the core cycle in which ``ACK_DROPS``
counts the drop, and stays set, also after ``ACK_DROPS`` has saturated.

The two registers are loaded into the ring node in one status copy, and a copy
that shows a bit set shows a count that includes the drop that set it, unless
the count has saturated. Their reads are two frames, and a copy can land
between them. Read ``ACK_DROP_SOURCES`` first and ``ACK_DROPS`` second, so
that the count comes from the same or a later copy and includes every drop
whose bit was read. This holds while no reset falls between the two reads: a
core reset returns the count to zero with the next copy (``STATUS.HOLD`` then
reads 1), and a ring reset clears both copies.

A write of 1 to ``CTRL.DROP_CLEAR`` reaches the core like any ``CTRL`` write
and clears every bit in the cycle in which the core takes it. A drop counted
in that cycle sets its bit again, so no drop counted after the clear is
missing from the register. The clear leaves ``ACK_DROPS`` unchanged, and it
acts once: a later write to ``CTRL``, ``CLASS_MODE`` or ``QUEUE_SELECT``
without the bit clears nothing. A write with both ``RESUME`` and
``DROP_CLEAR`` ends the hold and clears the bits in the same core cycle.

The cycle in which the core takes a ``CTRL`` write cannot be seen at the
ports. An acknowledgment is counted as a drop a few ``clk`` cycles after its
transfer, less than one ``ring_clk`` cycle, unless it waits behind
acknowledgments whose relaxed completions cannot leave while ``cpl_ready`` is
low. It is then counted once those completions find room, at the latest a few
``clk`` cycles after they have left on ``cpl_data``. With ``cpl_ready`` high,
completions that come faster than ``cpl_data`` carries them, one a cycle, can
cause the same wait until their backlog has drained. The wait changes only the
time of the count. The drop is the one that the tag's state at the transfer
asks for, and ``ACK_DROPS`` and ``ACK_DROP_SOURCES`` show it once it is
counted.

Seen from the ports, the drop of an acknowledgment transferred before the last
byte of the clear's frame is cleared, the drop of one transferred more than 16
``ring_clk`` cycles after that byte sets its bit, and one transferred in
between may do either. A drop that waits as above is counted when its wait
ends, so it can set its bit after a clear written after its transfer. A clear
written together with ``RESUME`` after a core reset therefore removes every
bit set by the hold's drops, except those of acknowledgments that arrive while
the write is on its way. No operation is outstanding during the hold, so none
of the hold's drops waits behind a completion.

Queue depth
~~~~~~~~~~~

``QUEUE_DEPTH`` is a debug view of one queue. While ``QUEUE_SELECT.ENABLE``
is set, the core samples the selected queue for every status copy, in a
cycle in which its queue tables are not read for issue or acknowledgment
traffic, so sampling never costs an issue or acknowledgment slot. Under
traffic that keeps the tables busy on every cycle a sample may wait, and the
copy keeps the previous sample. ``QUEUE_DEPTH.QUEUE`` names the queue of the
sample shown, so software can tell when a new selection has taken effect.
``VALID`` is set by the first sample after ``ENABLE`` is set and is cleared
when ``ENABLE`` is cleared, by a ring reset (which clears ``ENABLE``) and by a
core reset. While ``VALID`` is clear, ``QUEUE_DEPTH`` reads 0.

The value is defined for a queue at rest. When no transfer has taken place at
the issue, descriptor, acknowledgment and completion ports for 4,096 ``clk``
cycles, with ``desc_ready`` and ``cpl_ready`` high throughout, ``DEPTH`` of
any queue equals the number of its operations that have left the issue
buffer, from its oldest operation not yet acknowledged to its newest, and 0
when every operation of the queue has been acknowledged. An operation waiting
in the issue buffer is not counted. Under traffic the value is a snapshot of
table words that may be in the middle of an update, and it is not defined.

A core reset clears sampling in the core, and sampling starts again with the
next write to ``CTRL``, ``CLASS_MODE`` or ``QUEUE_SELECT``.

Test mode
---------

``scan_en`` and ``scan_mode`` are low in functional operation. With
``scan_mode`` high the reset synchronizers are bypassed and each domain's
reset comes from its pin. With ``scan_en`` high the flops form 16 chains from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 hold ``clk`` flops and chain
15 the ``ring_clk`` flops. The synchronizer flops and, from release 1.4, the
unused spare flops of the layout are on no chain. The scan flops have only an inverted output, so a
chain inverts at each flop; the chain lengths and inversions are in the
layout's scan report. In the RTL ``scan_out`` is zero.
