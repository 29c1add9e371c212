r07: acknowledgment intake behind a completion backlog
=====================================================

Run r05 left the ``one_class`` rate at 99 on seed 1 (in order 99, 99, 97 and
98 on seeds 1 to 4). Its trace showed the cause: a walker took a report only
with room for the completion it might send, so behind a full completion port
the banks' report slots filled, then their ack credits, and ``ack_ready``
fell. The plan was changed so that a walker takes a strict report without
that room (Plan, Walk and Completion). Such a report leaves its tag done in
the bank, and a head hit opens a chase at its own tag with the completion not
sent, or, once 16 chases are open, marks its queue. A marked queue is served
round-robin when room returns. The change was reviewed once before its RTL
(design review, Acknowledgment intake, M1 to M11) and added to the walk model
(Protocol models), which passes with 244,800 states and fails within 7 cycles
when a head hit without chase room is dropped instead of marked.

Rates
-----

Stimulus, windows and seeds are those of r05. Every run of the testbench
passes, in the cycle-based simulator, at commit 185d6e2.

.. list-table::
   :header-rows: 1

   * - run and phase
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``one_class`` random, before (r05)
     - 99
     - 100
     - 100
     - 100
   * - ``one_class`` in order, before (r05)
     - 99
     - 99
     - 97
     - 98
   * - ``one_class`` random, after
     - 100
     - 100
     - 100
     - 100
   * - ``one_class`` in order, after
     - 100
     - 100
     - 100
     - 100
   * - ``one_queue`` in order and random, after
     - 100
     - 100
     - 100
     - 100

No cycle is lost, so there is no table of causes. ``workload`` stays at 100.
The reference model needed no change: it predicts which completions leave and
in which order for each strict queue, not when, and the change moves only
the cycle in which a completion leaves.

What the runs exercise
----------------------

A probe compiled into a separate build of the testbench, not part of the
repository, counted the new cases in each walker on seed 1:

.. code-block:: text

   one_class  walker 0: marks 340, serves 340, chases at own tags 60, hazard 5 without room 4, most marks at once 41
   one_class  walker 1: marks 260, serves 260, chases at own tags 49, hazard 5 without room 2, most marks at once 47
   hazards    walker 0: marks 335, serves 335, chases at own tags 66, most marks at once 112
   resets     walker 0: marks 65, serves 17 to 25 before the core reset (seeds 1 to 3)

``one_queue`` never marks a queue, as the plan expects, because one queue has
at most one open chase. ``hazards`` case 11 takes 384 acknowledgments with
the completion port stalled and fails if they take more than 16 cycles over
one a cycle. Run against the walker of commit 6a6be10 it fails, because
those acknowledgments are never all taken while ``cpl_ready`` stays low:

.. code-block:: text

   BENCH FAIL cycle 21329: directed acknowledgments not taken
   BENCH FAIL cycle 21330: 384 acknowledgments took 20002 cycles behind a stalled completion port

Timing
------

The first version of the serve chose among the 256 marks with a search that
synthesis built as a chain 256 cells deep; the layout of that version missed
setup by 777 ps at SS on a path from one mark to another. The choice is now
a registered two-level search and a serve never follows a serve (commit
185d6e2). The walk unit grew by about 1,850 cells at synthesis (101,566 to
103,414). The layout record of this RTL is the whole sign-off run.
