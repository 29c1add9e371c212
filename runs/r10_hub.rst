r10: the hub redesigned for routing, and release 1.2
=====================================================

Run r10 is the sixth attempt at the global-route overflow. It accounts the
horizontal demand of r09's first global route by source, redesigns the hub's
floorplan from that account (commit ee8d5d6, reviewed once before the layout,
Design review, Hub floorplan), judges the variants at the first global route
over three placement seeds, and ends with a whole ``make signoff`` from a
clean checkout of commit 886a152 and the release run. Commit 886a152 changes
only the floorplan check, the machine check and documents after ee8d5d6, so
its layout is that of ee8d5d6: the sign-off run's first global route, repair
and routed database repeat the working tree's layout of ee8d5d6 exactly
(5 and 4 edges, the same report).

Demand account of r09
---------------------

``flow/demand_account.py`` reads the guides of a first global route, the
placed DEF and the LEFs, and counts the horizontal demand (M2, M4 and M6)
across vertical cut lines and along 10 um row bands against the tracks left
after rails, straps and macro obstructions, derated by the router's 0.25
adjustment. Each net takes the unit of its driver; unnamed cells take the
unit of the nearest named cell. The account was run again for this record
on r09's first global route, rebuilt by ``make groute`` at commit e6a8dd2
(r09's floorplan and settings): the route again left 293 edges, the account
matched the router's congestion report on 269 of 279 entries (check PASS)
and drew ``r09_congestion.png`` byte for byte as committed.

.. image:: r09_congestion.png
   :alt: r09 first global route, 293 gcell edges over adjusted capacity under the table channels

Cut lines through the hub, rows y 20 to 70 um, demand over the 2,177
adjusted tracks (836 on M2, 784 on M4, 558 on M6), with the main sources:

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - r09 total
     - order (both walkers' order buffers and the report slots)
     - rest of the walk unit
     - stations and credit
     - banks
     - r10 total
   * - 180.1
     - 1,538
     - 794
     - 173
     - 179
     - 258
     - 1,405
   * - 189.8
     - 1,670
     - 876
     - 242
     - 193
     - 229
     - 1,079
   * - 209.8
     - 1,801
     - 770
     - 510
     - 239
     - 185
     - 1,388
   * - 230.3
     - 1,601
     - 749
     - 383
     - 245
     - 147
     - 1,374
   * - 259.9
     - 1,549
     - 750
     - 367
     - 224
     - 146
     - 1,099
   * - 279.9
     - 1,511
     - 820
     - 247
     - 196
     - 185
     - 1,340
   * - mean per gcell edge, x 200 to 220 / 260 to 280 um
     - 1,648 / 1,567
     -
     -
     -
     -
     - 1,316 / 1,252

Over the hot columns (x 200 to 220 and 260 to 280 um) r09's demand split as
follows; the length is the mean length of the guide segments that cross the
columns' gcell edges, which tells a local net from a through net.

.. list-table::
   :header-rows: 1

   * - source
     - share x 200 to 220 (%)
     - length (um)
     - share x 260 to 280 (%)
     - length (um)
   * - the column's own walker, order buffers
     - 22.9
     - 4.0
     - 28.9
     - 3.1
   * - the column's own walker, rest
     - 19.2
     - 2.9
     - 17.1
     - 3.6
   * - report slots
     - 17.9
     - 12.4
     - 22.5
     - 8.1
   * - stations and credit stages
     - 14.4
     - 8 to 10
     - 13.7
     - 10
   * - banks
     - 11.6
     - 10 to 14
     - 10.2
     - 9 to 20
   * - the other walker, walk shared, issue, descriptor port, ring, ports, other
     - 11.0
     - 3 to 18
     - 4.4
     - 4 to 17
   * - clock
     - 3.0
     - 4.3
     - 3.3
     - 2.8
   * - queue-table pins
     - 0.0
     - 4.0
     - 0.0
     - none

Along the rows (mean over the gcell edges from x 180 to 290 um):

.. list-table::
   :header-rows: 1

   * - band y (um)
     - capacity
     - r09 demand
     - r09 largest source
     - r10 demand
     - r10 largest source
   * - 0 to 10
     - 454
     - 124 (27%)
     - walk 56, ring 37
     - 257 (57%)
     - stations 105, order 55, credit 49
   * - 10 to 20
     - 419
     - 162 (39%)
     - walk 113
     - 223 (53%)
     - order 143
   * - 20 to 30
     - 444
     - 225 (51%)
     - walk 125
     - 245 (55%)
     - order 168
   * - 30 to 40
     - 422
     - 336 (80%)
     - stations 125, order 60, credit 40
     - 274 (65%)
     - order 164
   * - 40 to 50
     - 444
     - 333 (75%)
     - order 221
     - 268 (60%)
     - order 155
   * - 50 to 60
     - 419
     - 313 (75%)
     - order 244
     - 238 (57%)
     - walk 94, order 85
   * - 60 to 70
     - 449
     - 360 (80%)
     - order 198, bank 99
     - 276 (61%)
     - bank 128, walk 110

What the account decided
~~~~~~~~~~~~~~~~~~~~~~~~

- The table pins add nothing across the cuts: they leave the channels
  vertically. Moving the tables for their pins' sake gains nothing by
  itself; they were turned so that each walker gets columns of its own.
- The walkers' own nets (42% and 46% of the hot columns) are short (3 to 4
  um) and follow their cells, and r09 stacked both walkers' order buffers in
  the upper rows (y 40 to 70 um at 75 to 80%) while the rows below 20 um used
  under 40%. The order buffers start in the lower half of the band, each
  walker in a 50 um box on its own head table.
- The stations' and credit stages' runs (14%) are through traffic at 8 to
  10 um and go to thin regions at the south edge, inside their bus-plan
  windows.
- No source is demand that no placement can carry, so the walkers' order
  buffers and report selects keep their structure and the RTL is unchanged.

Trials
------

Each variant was judged at the first global route (``make groute``) over
placement seeds 1 to 3. The letters add one change each: S the stations and
credit stages in south regions, M the new macro row (head tables turned away
from each other, the tail tables back to back between them), o the order
buffers' home in the lower half, d placement density 0.50 (from 0.60), s
the station regions sized at 20% density (from 50%), w walker boxes 50 um
wide (from 80).

.. list-table::
   :header-rows: 1

   * - variant
     - edges, seeds 1 / 2 / 3
     - mean
   * - r09 settings (run r08)
     - 293 / 392 / 300
     - 328
   * - walkers' homes under their own head tables, r09 row
     - 324 / 353 / 264
     - 314
   * - S
     - 227 / 118 / 180
     - 175
   * - MS
     - 224 / 240 / 167
     - 210
   * - MSo
     - 49 / 66 / 134
     - 83
   * - MSod
     - 67 / 37 / 30
     - 45
   * - MSods
     - 10 / 59 / 174
     - 81
   * - MSodsw, chosen
     - 5 / 8 / 15
     - 9
   * - chosen, station regions at 12%
     - 28 / 28 / 16
     - 24
   * - chosen, placement density 0.46
     - 5 / 20 / 13
     - 13

Other variants of the same parts (two earlier macro rows, F1 and F1b, with
and without S; S with one further change; S and MS at 0.50 density and MS
at 0.46; MSo with its order boxes up to 35% of the band, or with 50 um walker
boxes; two further changes to MSod) gave 26 to 337 edges on their seeds. Their settings were trial edits that
were not committed, and only their figures were kept, so they are not
described further. With 150 rounds of the router's rip-up and reroute in
place of the flow's setting, seed 1 of the chosen design ends at the same 5
edges.

The chosen design
-----------------

Head table 0 stands at x 210.5 to 218.9 um with its pins west, the tail
tables back to back at x 231.8 to 250.6 um, head table 1 at x 263.5 to 271.9
um with its pins east (group gaps of 13.0 um). Each walker starts in a 50 um
box on its own head table, its order buffers in the lower half of the band;
the stations and credit stages stand in regions at the south edge sized at
20% density; placement runs at 50% density. The settings are the defaults of
``flow/settings.tcl`` and the plan's Floorplan section gives the places.

With it the hottest cut at the hub carries 1,405 of its 2,177 tracks
(r09 1,801), the hot columns average 1,316 and 1,252 a gcell edge (r09 1,648
and 1,567), and the fullest band is 65% of its tracks (r09 80%). The order
buffers now fill the bands from y 10 to 50 um, the stations and credit stages
the band at the south edge (y 0 to 10 um, 57%).

.. image:: r10_congestion.png
   :alt: r10 first global route, 5 gcell edges over adjusted capacity, none at the hub

What is left
~~~~~~~~~~~~

The first global route leaves 5 gcell edges one track over, and the repairs'
route 4; detailed routing ends with no violation. None lies under the table
channels. Two stand at x 162.5 and 168.7 um in the gcell row (y 34.8 to
35.3 um) of the M6 strap at y 35.2 um, beside the via stacks of the grid (capacity 12 tracks in the
router's report against 20 counted from the free tracks), one at the lower
edge of bank 4's link macro (x 307.8 um, capacity 6), and two single ones at
x 138.5, y 58.7 um and x 236.6, y 66.1 um. Each is a gcell whose capacity a
strap crossing or a macro edge lowers, and the three seeds put them in
different places (5 to 15 edges). The router's own rip-up does not remove
them (150 rounds). The target of the plan's Routability subsection is
therefore not met, and ``signoff/pending`` keeps the row with this attempt.

The account's own check compares its guide demand with the router's report
on the same edges. On r09 it passes (269 of 279 equal). On r10 it fails: of
the 5 entries, 3 equal the guides, and at the two strap-row entries the
report counts 2 tracks more than the guides give (8 and 10 against 6 and
8). The account counts guides only; what the router adds there was not
found. The tables above do not depend on those two gcells.

The router's congestion report gives each entry the capacity and usage of
the gcell summed over the layers of its direction. At four of the five that
sum has room (8 of 12, 10 of 12, 13 of 14 and 24 of 24 tracks), so the one
track over lies on one layer while another horizontal layer of the same
gcell is free; only the edge at bank 4's link macro is full on the sum (7 of
6). The flow's layout summary had counted only entries whose summed usage
exceeds the summed capacity and so read 1 for r10 (and 246 for r09's 281
entries); it now counts every entry, as the congestion check does (commit
68e09af, after the release run's checkout, not used by r10).

Layout
------

From the flow's own reports of the sign-off run (``make layout reports``, 769
s on the machine, the same figures as the working tree's layout of
ee8d5d6):

.. code-block:: text

   cells 130,081 (no fill, no taps), cell area 18,676.8 um2, utilization 56.1%, SLVT 1.8%
   route  first global route 5 edges over, the repairs' route 4; router markers 0
   func   setup SS +25.0 / TT +175.9 / FF +241.6 ps; hold SS +27.5 / TT +18.3 / FF +10.3 ps
   shift  setup SS +849.4 / TT +958.9 / FF +1,018.2 ps
   clk    21,449 registers, 277.1 / 296.5 / 334.2 ps first / mean / last at SS, skew 57.1 ps
   worst  bank 0's link SRAM to bank 5's forwarding register (the chase loop), +25.0 ps at SS

The chase loop is again the worst path, now from bank 0 to bank 5 (in r09's
sign-off from bank 0 to bank 7 at +47.9 ps); the review had named the loops
through the far walker as the ones to watch (N8). The latest clock arrival
at SS rose by 21.3 ps against r09 and the skew by 10.0 ps; the latest
register is bank 7's link credit flop, as the flow report names it.

.. image:: r10_final.png
   :alt: r10 layout, macros named, cells by unit and the main buses

Sign-off
--------

``make signoff`` ran from a clean checkout of commit 886a152. The machine
check passed (on this machine it first installed matplotlib for the
flow's Python with that interpreter's pip, commit 9dea21e), the layout took
769 s, the sign-off command with ``--record`` at ``-j 3`` took 9,799 s, and
the run ended ``4 passed, 1 failed``, the failing step being the own
congestion check. CI ran on a fresh clone of the same commit beside it
(1,514 s) and slowed it.

.. code-block:: text

   PASS  lock, size, structure (7 of 7), design (14), crossings (8), equiv (6),
         placement (4), rtl (6), lvs (7), bench (13), grid (7), coverage (3),
         electrical (13), parasitics (3), slack (36 of 36), corners (11), power (4),
         macros (19), ir (2), gatesim (18), routing (5), exceptions (3),
         constrained (19), clocks (16), sdc (21), drc (3), mutants (2), goals (3)
   N/A   frozen, rebuilt, antenna (no antenna rules in the kit), levels, faults,
         record (35 figures written to runs/signoff.csv, not compared)
   SIGNOFF PASS frondelite_ct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (0251d3c)
     - r10 (886a152, layout of ee8d5d6)
   * - setup slack, func, SS / TT / FF (ps)
     - +47.9 / +186.8 / +255.3
     - +27.2 / +177.4 / +242.1
   * - setup slack, shift, SS / TT / FF (ps)
     - +780.7 / +914.5 / +989.0
     - +854.9 / +962.6 / +1,020.6
   * - hold slack, SS / TT / FF, both modes (ps)
     - +31.7 / +20.1 / +9.6
     - +29.8 / +19.2 / +9.3
   * - worst setup path
     - bank 0's link SRAM to bank 7's forwarding register (the chase loop)
     - bank 0's link SRAM to bank 5's forwarding register (the chase loop)
   * - worst hold path at FF
     - a fence slot's word into a bank vector's scan input
     - bank 4's ack entry into a scan input of bank 5's record buffer
   * - clock arrival, mean at SS; skew; slew, as the sign-off clocks check gives them
     - 284.7 ps; 41.8 ps; 39.8 ps
     - 303.3 ps; 54.2 ps; 41.2 ps
   * - port register skew at SS (ps)
     - 28.9 (limit 58.8)
     - 17.7 (limit 58.8)
   * - static IR drop, VDD / VSS
     - 1.47% (10.3 mV) / 1.60% (11.2 mV)
     - 1.78% (12.5 mV, at a memory clock buffer beside head table 0) / 1.47% (10.3 mV)
   * - power at the workload, TT
     - 57.4 mW, 34.3 mW of it in the memories
     - 57.5 mW, 34.3 mW of it in the memories
   * - cells
     - 103,414 at synthesis (21,685 registers), 126,805 placed
     - 103,414 at synthesis (21,685 registers), 130,081 placed
   * - cell area
     - 18,409 um2, 55.6% of the core with the macros
     - 18,677 um2, 56.1% of the core with the macros
   * - routing
     - 0 violations, 0 opens, 0 shorts, 1,264,856 um
     - 0 violations, 0 opens, 0 shorts, 1,368,074 um
   * - DRC
     - 0 violations; 69,320 markers in 13 rules that stock blocks break too; 113 of 564 windows
     - 0 violations; 56,081 markers in 15 rules that stock blocks break too; 113 of 564 windows
   * - LVS
     - 7 of 7
     - 7 of 7
   * - coverage, mutants
     - 99.8% / 99.6%; 28 of 30
     - 99.8% / 99.6%; 28 of 30, every control mutant caught

The routed length grew by 8%. The two mutation survivors are those of r06
and r09: the completion-queue one is proven equivalent (``make
proof-mutants``), and the fence-release one is taken as equivalent by an
argument (the testbench's Mutants section).

Own checks
----------

.. code-block:: text

   PASS chain 0 to chain 15        every chain shifts with its reported length and inversion
   PASS rtl and netlist            issue_ready, ack_ready, desc_valid, cpl_valid, ring_out known after reset; resume by CTRL.RESUME
   PASS SLVT share                 1.8% of 130081 cells (limit 32%)
   PASS clock insertion clk ss     334.2 ps (limit 350); tt 260.1, ff 220.0
   PASS clock skew clk ss          57.1 ps (limit 80); tt 52.9, ff 55.4
   PASS clock pin slew clk         55.9 ps, largest corner (limit 60)
   PASS issue_latency_cycles       4 cycles (bound 6)
   PASS ack_latency, low and high  8 and 8 cycles (bound 9)
   PASS credit feedthrough         exactly three edges, 0 misses in 41782 cycles
   PASS bus plan                   29 of 29 items
   FAIL overflow                   5 gcell edges over adjusted capacity at the first global route (5 horizontal)
   PASS hand-off views             outline, pins, obstructions, models against flat timing at SS, TT and FF
   4 passed, 1 failed

The repaired DEF, the abstract, the three timing models, the clock and strap
reports and the README picture of this run are byte for byte those of the
layout of the same commit in the working tree, from which the integration
guide, the pin tables and the bus plan were written.

Release
-------

The release run (``signoff run signoff/frondelite_ct.toml --release -j 3``)
ran on the same build after the whole run, in the checkout moved to commit
7c2a196, which adds this record and documents to 886a152 and leaves every
input of the layout as it was. It took 164 minutes and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9666 s
   PASS  mutants      2 of 2 items passed, 9852 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS frondelite_ct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 goes out from this layout as not signed off, because
``signoff/pending`` keeps the global-route overflow, and it is not tagged.

Not run
-------

The fence-release survivor's equivalence rests on an argument, not a proof.
The DRC deck judged the sample of windows that the sign-off command draws.
The global route's overflow was not brought to zero; the variants whose
settings were not kept were not rerun.
