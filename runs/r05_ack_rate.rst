r05: acknowledgment rate, one class and one queue
===============================================

The ``one_class`` and ``one_queue`` runs were measured on seeds 1 to 4 with
the stimulus and windows unchanged. ``ack_ready`` falls only when the skid
buffer of the ack unit fills behind a word whose bank has no ack credit, so
every lost cycle was traced from that bank back to what held the head of its
ack queue. The trace used a probe compiled into a separate build of the
testbench and is not part of the repository.

One queue
---------

The single lost cycle of seed 1 (random order, cycle 4635) came from a burst
of random acknowledgments to bank 2, seven of them in nine cycles. The head of
the bank's queue waited for its record read behind write-backs of non-zero
statuses and an allocation, which go first on the record port, and for its
report credits, two a bank over a three-cycle loop. The four ack credits ran
out and the skid buffer filled. Seeds 2 to 4 lost no cycle.

The ack credits were raised from four to six a bank, with the bank's ack queue
deepened to match. Four still cover the three-cycle credit loop and a lost
grant, and the two more hold such a burst while the bank catches up. The
plan's Acknowledgment section and its table of internal interfaces give the
new count (commit 7fbec8c). The record write buffer is unaffected, because every write-back
still follows a read of its own.

One class
---------

The in-order phase is bound by the completion port. Every in-order
acknowledgment hits the head of its queue and gives its completion at once,
and the port gives at most one a cycle. In every measured window the port was
busy in all 2,000 cycles and the completion queues held 57 or 58 words at both
ends of the window. Operations acknowledged before the window behind a head
that was not yet acknowledged retire in the window and take port cycles from
its own acknowledgments. The testbench now prints the counts (commit a3de02a).

.. code-block:: text

   note: in a window of 2000 cycles issue_ready was low in 0 and ack_ready in 51 with a word offered
   note: 2000 completions in the window, 133 acknowledged operations without completion at its start and 82 at its end
   FIGURE one_class_in_order_ack_rate_pct 97

With the port full, acknowledgments taken equal completions out plus the
growth of the acknowledged operations still without completion, 2,000 + 82 -
133 = 1,949, which is 97 after truncation. The end count of about 82 is the
completion path when full (two queues, the order buffers and the pipeline),
so only the excess at the start changes the figure, and it varies from seed to
seed and with any change in timing. Raising the ack credits does not change
this bound. It moved seed 1 from 97 to 99 and seeds 3 and 4 from 98 and 99
to 97 and 98.

In the random phase the port was idle in 9% to 12% of the window, and the
lost cycles came from bursts of retirements that filled a walker's completion
queue. The walker then took no report, because every report needs order
room, the banks' report slots filled and the ack credits ran out. Six credits
cut this loss from 26 to 15 cycles on seed 1 and to none on seeds 2 to 4.

Lost cycles by cause
--------------------

Four ack credits, the proximate cause at the bank that had run out of them.
"Report slots" means both report credits of the bank were held by reports
the walk unit had not taken.

.. list-table::
   :header-rows: 1

   * - run, seed, phase
     - cycles
     - report slots, walker without completion credits
     - report slots, walker serving another bank
     - record port
     - link port, chase step
   * - one_class 1 random
     - 26
     - 14 (one of them retire credits)
     - 5
     - 7 (5 write buffer, 2 retire read)
     - 0
   * - one_class 1 in order
     - 51
     - 29
     - 17
     - 2
     - 3
   * - one_class 2 in order
     - 23
     - 3
     - 7
     - 2
     - 11
   * - one_class 3 random
     - 1
     - 0
     - 0
     - 1
     - 0
   * - one_class 3 in order
     - 24
     - 10
     - 9
     - 1
     - 4
   * - one_class 4 in order
     - 7
     - 4
     - 2
     - 0
     - 1
   * - one_queue 1 random
     - 1
     - 0
     - 0
     - 1 (write buffer)
     - 0

Figures
-------

Acknowledgment rate in transfers per 100 cycles, with the cycles of
``ack_ready`` low in the window in parentheses. For ``one_class`` the
in-order window also gives the completion balance, acknowledged operations
without completion at the start and at the end of the window.

.. list-table::
   :header-rows: 1

   * - run, phase
     - seed
     - four credits
     - six credits
   * - one_class random
     - 1, 2, 3, 4
     - 98 (26), 100, 99 (1), 100
     - 99 (15), 100, 100, 100
   * - one_class in order
     - 1, 2, 3, 4
     - 97 (51), 98 (23), 98 (24), 99 (7)
     - 99 (19), 99 (17), 97 (59), 98 (31)
   * - one_class in order, balance
     - 1, 2, 3, 4
     - 133 to 82, 118 to 95, 119 to 95, 104 to 97
     - 113 to 94, 115 to 98, 153 to 94, 121 to 90
   * - one_queue in order
     - 1, 2, 3, 4
     - 100
     - 100
   * - one_queue random
     - 1, 2, 3, 4
     - 99 (1), 100, 100, 100
     - 100
   * - one_queue immediate
     - 1, 2, 3, 4
     - 100
     - 100

The issue rate was 100 in every window.

Not checked
-----------

All nine testbench runs pass on seed 1 in Verilator, built with assertions on,
and the unit benches of the ack unit (both simulators) and the bank pass.

The layout was not run, so the cost of the 192 added flops (two entries of 12
bits in each bank's ack queue) in area and timing is unknown. The in-order
figure of ``one_class`` stays below 100 on seeds 1 to 4, as the completion
port bounds it. Which operations made up the excess at the start of the
in-order window was not traced operation by operation.
