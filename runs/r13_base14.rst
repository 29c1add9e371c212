r13: release 1.4's base
=======================

Run r13 lays release 1.4 out as a new base (Plan, Release 1.4: a base for
metal-only changes). The RTL holds release 1.3's drop sources and the
``REVISION`` field of ``ID``, the layout holds 36 spare groups, and the power
grid's via stacks are attempt 7 at the routability target. The layout is
``make layout reports`` of commit 2bf2c06 in the working tree (layout A),
followed by the own checks, the views and their check, and the same for
commit af7e0b2 (layout B), whose repair aims 25 ps of setup slack instead of
10. The two are equal up to the final stage (``final.def`` byte for byte)
and differ in the repair's 29 and 32 cells. The sign-off command ran on
them by groups (``--only``), not as one whole run, and on the RTL's function
checks at commit 387c84b, whose RTL, testbench, design description and
configuration equal those of 2bf2c06 and af7e0b2.

RTL and function
----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - made by
   * - synthesis
     - 103,509 cells, 21,723 registers (release 1.3's patched RTL: 103,206 and 21,723)
     - ``make synth``
   * - revision cells
     - 9 of 9 items: eight tie cells, bits 2 and 4 high, each with one inverter as its load on to ``data_shift[N]``
     - ``make check-revision``, which fails on a netlist with bit 2's constant carried into its load
   * - equivalence of the placed netlist with the RTL
     - equivalent
     - ``make equiv``
   * - sign-off lock, design, bench and coverage
     - all pass; bench 15 of 15 with rates 100, issue latency 4, acknowledgment latency 8; coverage 99.8% of lines (1,023 of 1,025) and 99.6% of branches (512 of 514)
     - ``signoff run ... --only lock,design,bench,coverage -j 2``
   * - sign-off mutants
     - 28 of 30 caught, 20 of 20 in control logic; the same two survivors as release 1.2
     - ``signoff run ... --only mutants -j 2``
   * - hand-written mutants of the changed lines
     - 19 of 19 killed (14 of release 1.3's lines, 5 of the revision lines)
     - ``make hand-mutants``; ``hand-mutants-bad`` fails on an operand swap that changes nothing
   * - ``id`` run
     - passes; fails on RTL with ``REVISION`` 0x13
     - testbench, ``make bench-id-bad``

The fence-release survivor gained a proof of its last step
(``proof-release-places``): the fault at the fourth and fifth place of the
release line is equivalent by k-induction under the bound on tags in the
line, and the third place gives a counterexample. The bound itself still
rests on the argument, so the survivor stays listed.

Layout
------

A first layout let the pin placer choose the pins afresh from the new
netlist, as every earlier base had. It moved 368 of the 396 pins against
release 1.3 and left 12 edges over at the first global route. The
floorplan now draws release 1.2's pin shapes from the integration guide's
pin table (``flow/pins.tcl``, written by ``flow/pin_places.py``), and the
layout below is the second one. Its 394 signal pin shapes equal release
1.2's in the floorplan DEF, and the abstract's 396 pins equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r10, flow)
     - release 1.4 (r13, flow)
   * - standard cells (no fill, no taps), area
     - 130,081, 18,677 um2
     - 129,600, 18,568 um2
   * - setup at SS, TT, FF in func mode
     - +25.0, +175.9, +241.6 ps
     - layout A +1.0, +174.9, +242.8 ps; layout B +16.5, +174.9, +243.5 ps
   * - hold at SS, TT, FF
     - +27.5, +18.3, +10.3 ps
     - +29.0, +21.3, +10.1 ps
   * - ``clk`` insertion and skew at SS
     - 334.2 and 57.1 ps
     - 324.8 and 37.4 ps
   * - gcell edges over at the first global route, after the repairs
     - 5, 4
     - 17, 10
   * - router markers after detailed routing
     - 0
     - 0
   * - SLVT share
     - 1.8%
     - 1.8%

The worst setup path is the chase loop again, from bank 0's link macro to a
forwarding register of bank 1 or 3, with the macro's clock arriving late.
In layout A the repair reached +12.5 ps before its nets were routed again,
and the new routes took 11.5 ps of it; layout B's repair aims 25 ps and
gives +16.5 ps at SS in the flow's report, with hold and every other figure
of the table unchanged.

Every own check passes but the congestion check: scan (16 chains), four-state
reset on RTL and netlist, clock insertion, skew and slew, SLVT, the
routed-netlist latencies (4, 8 and 8 cycles, feedthrough exactly 3), the bus
plan (29 of 29), the spare check on every stage from placement on, the
revision check, and ``make check-handoff`` on the rebuilt views.

.. code-block:: text

   PASS grid      repair: 36 groups, 30 on a grid of 10 by 3 at 45.9 by 37.2 um pitch (limit 50)
   PASS complete  repair: 550 of 550 spare cells by name and master, 0 faults
   PASS cover     repair: every cell within 35 um of a group's point, the farthest 29.5 um (hold29968)
   PASS clocks    repair: 80 spare flops on their group's clock (clk after its tree, ring_clk after its tree), 0 faults
   PASS revision  repair: 8 of 8 revision bits each one tie cell of REVISION 0x14's bit, dont_touch, read by one gate within 10 um, 0 faults
   FAIL overflow 17 gcell edges over adjusted capacity at the first global route (17 horizontal)

The spare report gives 3,340 spare fault sites of 1,095,368 cell pin faults
(0.30%), no group within 5 um of an edge over capacity, and spare flop clock
arrivals within 32.4 ps at SS, 29.3 ps at TT and 28.4 ps at FF of the
registers on their clock within 20 um.

.. image:: r13_final.png
   :alt: layout of r13: the macro row, cells coloured by unit, the main buses and the 36 spare groups marked

Attempt 7
---------

The trials of attempt 7 (Plan, Floorplan, Routability) reran the first
global route on release 1.2's database and placed release 1.2's netlist
again with the new stacks.

.. list-table::
   :header-rows: 1

   * - placement and grid
     - edges over at the first global route
   * - release 1.2 (r10), five-row stacks
     - 5 (3 beside a stack)
   * - release 1.2, two-row stacks
     - 1
   * - release 1.2's netlist placed again, two-row stacks, seeds 1, 2, 3
     - 0, 6, 18 (r10's settings: 5, 8, 15)
   * - release 1.4, pins from the placer
     - 12
   * - release 1.4, release 1.2's pins
     - 17

The whole layout of seed 1 on release 1.2's netlist met the target (0 at
the first global route, 1 after the repairs), with setup +25.7 ps at SS and
hold +10.1 ps at FF, and the sign-off's IR check alone gave 1.58% on VDD and
1.66% on VSS. On release 1.4's netlist 12 of the 17 edges lie on the cuts at
x 231 to 239 um under tail table 0, where the walkers' order-buffer nets
fill M4, and none beside a via stack or a spare group. The row stays in
``signoff/pending`` with attempt 7.

Sign-off by groups
------------------

The sign-off command ran by groups on each layout, with ``-j 2`` beside the
release run of run r12:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - checks
     - result
   * - ``--only lock,design,bench,coverage`` and ``--only mutants``
     - RTL of 387c84b
     - lock, design, bench, coverage, mutants
     - all pass
   * - ``--only timing,logic,layout,decks,gatesim``
     - A (2bf2c06)
     - size, structure, placement, crossings, equiv, rtl, lvs, grid, power, ir, electrical, parasitics, corners, macros, routing, gatesim, exceptions, constrained, clocks, sdc; DRC not finished (86 windows run, stopped at 06:38 to land)
     - every finished check passes but slack, 35 of 36 items: setup -1.5 ps at SS in func on the chase loop; no verdict, the run was stopped
   * - ``--only timing,logic``
     - B (af7e0b2)
     - size, structure, crossings, equiv, rtl, electrical, parasitics, slack, corners, exceptions, constrained, clocks and sdc not finished (stopped at 06:38)
     - slack 36 of 36 items; no verdict, the run was stopped

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 6310 s      (layout A)
   PASS  slack        36 of 36 items passed, 1960 s      (layout B)

On layout B the sign-off's timing gives setup +15.4 ps at SS, +177.5 at TT
and +244.2 at FF in func mode, and hold +29.0, +20.6 and +9.4 ps; shift mode
has +826 ps of setup or more and the same hold. The static drop on layout A
is 1.79% on VDD and 1.95% on VSS (release 1.2: 1.78% and 1.47%). Layout B's
layout, deck and gate-level checks were not run; its cells differ from
layout A's in the repair stage alone. Neither run wrote its report, so the
power figure and the figures of ``runs/signoff.csv`` were not read out, and
the DRC deck has no verdict on either layout.

Not run
-------

No whole ``make signoff`` with ``--record`` and no release run were made of
release 1.4. The release run of release 1.3 (run r12) held the machine's one
whole sign-off from 01:27 to 04:38, and a whole run of this size takes about
3.5 hours. The function checks ran on the RTL alone; the layout and deck
groups ran on layout A, and the timing and logic groups on both layouts; the DRC deck and four timing checks of layout B were stopped unfinished.
