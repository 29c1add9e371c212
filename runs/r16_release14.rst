Run r16: release 1.4's layout with the repaired acknowledgment and issue paths
=============================================================================

Release 1.4 takes three RTL repairs into one new layout: acknowledgments
judged by their tag's state at the transfer (a stale flag from the transfer
on), the class mode sampled at the issue port, and ``ISSUE_COUNT`` counted
at the port (f5c81d0, 2f292da). The flow is that of layout B (run r13) but
for the order buffers' home box.

Placement
---------

The repaired netlist's first layout (f5c81d0, flow unchanged) met timing,
+29.9 ps setup at SS and +10.1 ps hold at FF, but its first global route had
44 gcell edges over adjusted capacity (the router's summary says 47). Almost
all of them were horizontal edges at x 136 to 148 um, y 0 to 16 um. The
nets there are walker 0's order buffer (``u_order.cpl_data``,
``g_entry[11].source``), whose cells had piled up against the core's south
edge, where the rows have fewer horizontal tracks. Two changes were tried
from the same netlist, each to the first global route:

.. list-table::
   :header-rows: 1

   * - placement
     - gcell edges at the first global route (router)
     - worst setup at the global route (ps)
   * - order buffers start in the lower half of the band (layout B's flow)
     - 47
     - not read
   * - padding of the walkers' registers 4 sites instead of 3
     - 74
     - -19.4
   * - order buffers start in the lower four fifths of the band
     - 5
     - +1.2

The last one was committed (63ae3dd). Its five edges are each one track
over, and none is on the hub's band: one at x 94.6 um y 6.3 um, one at x
322.1 um y 25.7 um and three at x 388.7 to 391.6 um y 71.3 to 74.7 um. The
global-route row of ``signoff/pending`` carries it as attempt 8.

Whole sign-off
--------------

``make signoff`` from a clean clone of fbb7dc7, started at 03:50 UTC. An
earlier start of 0398ec6 failed the design check (``bench/runs: 14 runs (at
most 12)``) and was stopped; fbb7dc7 runs the three repair tests as one
bench run. A second start at 03:43 shared its build folder with a first
that had not been stopped, so both were stopped and the folder emptied.

- ``make layout reports`` passed in 432 s and ``make check-views`` in 3 s.
  The repair DEF has sha256
  ``62694f0e228ba1d8a93ec5e1e705648cd0db646bd450f113a09e125cad6e16e9``,
  the same as the trial layout of 63ae3dd: the RTL commit after it changed
  only simulation semantics, and synthesis gave the same netlist.
- The sign-off command passed in 5,758 s at ``-j 5``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1919 s
   PASS  lvs          7 of 7 items passed, 2332 s
   PASS  slack        36 of 36 items passed, 3056 s
   PASS  bench        16 of 16 items passed, 4210 s
   PASS  ir           2 of 2 items passed, 4852 s
   PASS  drc          3 of 3 items passed, 5442 s
   PASS  routing      5 of 5 items passed, 5521 s
   PASS  mutants      2 of 2 items passed, 5751 s
           note: survivor 4 (all): rtl/ct_cpl.v:46: u_cpl.g_queue[0].count[2] stuck at 0 ...
           note: survivor 16 (all): rtl/ct_walk_release.v:26: u_walk.u_release.push_tag[17] stuck at 0 ...
   SIGNOFF PASS frondelite_ct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- The own checks failed on the two listed rows alone:

.. code-block:: text

   FAIL fence_empty_latency_cycles     10 cycles, issue to descriptor, fenced operation to an empty queue (bound 6, fences run)
   FAIL overflow 5 gcell edges over adjusted capacity at the first global route (3 horizontal, 2 vertical)
   PASS clock insertion clk ss       332.7 ps at u_walk.g_walker[1].u_walker.marks[85]$_DFFE_PP_/CLK, all 21628 pins read (limit 350)
   PASS clock skew clk ss            42.5 ps, ... all 21628 pins read (limit 80)
   PASS issue_latency_cycles           4 cycles, issue to descriptor (bound 6, ring run)

- The hand-off views were rebuilt, and ``make check-handoff`` and the
  README picture passed (``r16_final.png``).
- The memory in use peaked at 21.9 GB of 47.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4's earlier base (run r15b)
     - run r16
   * - setup slack at SS, func
     - +15.4 ps (chase loop)
     - +39.7 ps (``cpl_ready`` to ``u_cpl.g_queue[0].count``)
   * - hold slack at FF
     - +9.4 ps
     - +9.3 ps
   * - power at the workload
     - 57.3 mW
     - 58.0 mW
   * - static IR drop, VDD and VSS
     - 1.79% and 1.95% (run r13, layout A)
     - 1.67% and 1.49%
   * - cells at synthesis, in the layout
     - 103,509 and 129,600
     - 104,808 and 130,670
   * - cell area, wire
     - 18,567.9 um2, 1,370,520 um
     - 18,774.1 um2, 1,401,520 um
   * - first global route
     - 17 gcell edges
     - 5 gcell edges

Not checked or not met: the drc deck ran on 113 of the die's 564 windows,
as the command draws them; the fenced operation to an empty queue takes 10
cycles against 6 (listed in ``signoff/pending``); the global-route target is
not met (5 edges). The two mutant survivors are the same as before the
repairs.

Bad inputs on this layout
-------------------------

``make -k check-targets-bad check-revision-bad check-latency-bad`` on the
run's build: every case failed as it must, among them

.. code-block:: text

   FAIL clock insertion clk ss       no figure, 0 of 21628 pins read (limit 350)
   FAIL clock insertion clk tt       521.3 ps at g_bank[6].u_bank.u_link_port.buffer_fill[0]$_DFF_P_/CLK, all 21628 pins read (limit 350)
   FAIL clock skew clk ss            342.9 ps, from u_cpl.g_queue[1].upper[12][5]$_DFFE_PP_/CLK to ...
   FAIL bit 0  u_ring.u_registers.g_revision[0].u_revision._1_ drives _023068_ with 2 loads on 2 cells, expected one gate
   FAIL fence_empty_latency_cycles     figure missing, issue to descriptor, fenced operation to an empty queue (bound 6, fences run)

The slew item's unread-pin path has no bad case of its own.

Later, on a rebuild of this layout in the working checkout (repair DEF
sha256 62694f0e...6e9), the clock items also count the register and macro
clock pins that no clock reaches (e1711ec). ``make check-targets`` passes
with ``0 of 21881 register and macro clock pins without a clock``, and the
new bad case, one flop's clock pin on an undriven net, fails as it must:

.. code-block:: text

   FAIL clock on every clock pin     1 of 21881 register and macro clock pins without a clock

The check as it stood before said ``all 21627 pins read`` on that database,
leaving the flop out of every count; it failed there only on the slow
corner's insertion (351.3 ps), which the placement estimates of a case
database put near the limit.

CI
--

``.ci/run`` on a clean clone of fbb7dc7 with an empty ``HOME`` passed, 8 of
8 steps, in 2,642 s, over its aim of 20 minutes.

Release run
-----------

First release run: a clean clone of b2f2fce (this record's first commit,
with the run's ``signoff.csv``), ``make needs``, ``make layout reports`` and
``make check-views`` (399 s), then ``signoff run signoff/frondelite_ct.toml
--release -j 5``, started at 05:44 UTC. The repair DEF is the same as the
whole sign-off's (sha256 62694f0e...6e9). It did not end: its machine was
shut down after 4,268 s, and its log went with it. The checks that had
ended had all passed, as the log printed them, in seconds from its start:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 838 s
   PASS  crossings    8 of 8 items passed, 935 s
   PASS  lvs          7 of 7 items passed, 1003 s
   PASS  grid         7 of 7 items passed, 1457 s
   PASS  coverage     3 of 3 items passed, 2473 s
   PASS  placement    4 of 4 items passed, 2817 s
   PASS  bench        16 of 16 items passed, 2946 s

and after it parasitics, slack (36 of 36), corners, rtl, power (4,114 s)
and gatesim (24 of 24, 4,268 s), whose lines were read from the log while
it ran but not copied before the machine was lost. A run that has not
ended is no verdict.

Second release run: a clean clone of 0f48384 in a folder outside the
project's workspace, ``make needs``, ``make layout reports`` and
``make check-views`` (451 s; the repair DEF again sha256 62694f0e...6e9),
then ``signoff run signoff/frondelite_ct.toml --release -j 5`` from 07:22 to
08:45 UTC (4,976 s). It ended SIGNOFF PASS with the figures of the whole
sign-off (setup +39.7 ps SS, hold +9.3 ps FF, 58.0 mW, IR drop 1.67%), but
its ``lock`` check was not applicable, since that folder has no locked
limits beside it (its line says that nothing was compared):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3616 s
   PASS  mutants      2 of 2 items passed, 4971 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS frondelite_ct: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release run that compares no lock is not taken as the release run, and a
third was started from a clean clone of the same commit beside the working
checkout.

Third release run, the release run of release 1.4: a clean clone of 0f48384
beside the working checkout, ``make needs``, ``make layout reports`` and
``make check-views`` (327 s; the repair DEF again sha256 62694f0e...6e9),
then ``signoff run signoff/frondelite_ct.toml --release -j 8`` from 08:58
to 10:06 UTC (4,050 s). It ended SIGNOFF PASS, the lock compared, with the
figures of the whole sign-off (setup +39.7 ps SS, hold +9.3 ps FF, 58.0 mW,
IR drop 1.67%, 130,670 cells, fenced latency 10 cycles). Its lines, in
seconds from its start:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  crossings    8 of 8 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 666 s
   PASS  placement    4 of 4 items passed, 679 s
   PASS  coverage     3 of 3 items passed, 799 s
   PASS  rtl          6 of 6 items passed, 1511 s
   PASS  lvs          7 of 7 items passed, 1930 s
   PASS  bench        16 of 16 items passed, 1981 s
   PASS  power        4 of 4 items passed, 2342 s
   PASS  grid         7 of 7 items passed, 2401 s
   PASS  gatesim      24 of 24 items passed, 2468 s
   PASS  electrical   13 of 13 items passed, 2713 s
   PASS  parasitics   3 of 3 items passed, 2715 s
   PASS  slack        36 of 36 items passed, 2720 s
   PASS  corners      11 of 11 items passed, 2720 s
   PASS  macros       19 of 19 items passed, 2723 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  ir           2 of 2 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 3033 s
   PASS  exceptions   3 of 3 items passed, 3715 s
   PASS  clocks       16 of 16 items passed, 3715 s
   PASS  constrained  19 of 19 items passed, 3715 s
   PASS  sdc          21 of 21 items passed, 3716 s
   PASS  routing      5 of 5 items passed, 4044 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS frondelite_ct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 is still not tagged: the tag rule asks three well-founded
attempts of every row left in ``signoff/pending``, and the row
``fence_empty_latency`` has none.

CI on the same commit
---------------------

``.ci/run`` on a clean clone of 0f48384 with an empty ``HOME``, beside the
second release run and at lower priority: 8 passed, 0 failed, in 2,391 s,
over its aim of 20 minutes.

With the sign-off bench of CI's function step on eight cores instead of four
(51d5803), ``.ci/run`` on a clean clone of 51d5803 with an empty ``HOME``,
alone on the machine's 15 cores: 8 passed, 0 failed, in 1,528 s, still over
its aim. The function step took 1,125 s (bench 687 s, mutants to 1,526 s
from the step's start, beside the other steps).
