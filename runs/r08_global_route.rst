r08: global-route overflow, attempts 4 and 5
===========================================

The first global route of r04 and r06 left 133 gcell edges over adjusted
capacity (126 entries in the router's congestion report), all horizontal and
one track over, on the walk unit. This record covers the fourth attempt (the
power grid, on the r06 netlist) and the fifth (the table channels and the
report slots, with the walk unit of r07). The router's layer adjustment
stayed at 0.25 throughout.

Where the overflow is
---------------------

The congestion report names no layer. The router's resource table at the end
of the first global route splits the 137 tracks over as 60 on M2, 58 on M4
and 19 on M6. Of the 126 entries, 34 lie in a gcell row with an M6 strap,
about three times those rows' share of the die, and the other 92 lie between
straps. Nearly all are at x 180 to 290 um and y 20 to 70 um, in two columns
at x 200 to 220 and 260 to 280 um. Those are the walk unit's logic under the
two table channels (head table 0 and tail table 0 face each other across 208
to 226 um, head table 1 and tail table 1 across 254 to 272 um).

Until this attempt the route stage's repair reran the global route with the
same report name, so ``make check-congestion`` read the repair's report (119
entries) as the first global route's. The repair's route now writes a report
of its own (commit fb91eb6).

Attempt 4: the power grid
-------------------------

The M6 straps and the M3 to M6 via stacks under them take about 7% of M6 and
0.9% of M4, under 3% of the horizontal capacity. Each grid below was judged
on the base placement and clock tree with only the grid rebuilt, and then
through the flow, since the placer's routing estimate reads the grid.

.. list-table::
   :header-rows: 1

   * - grid
     - placement
     - edges over
     - M2 / M4 / M6 tracks over
   * - M6 0.288 um every 12 um (base)
     - flow
     - 133
     - 60 / 58 / 19
   * - M6 every 24 um
     - base
     - 167
     - 61 / 71 / 35
   * - M6 0.160 um every 12 um
     - base
     - 146
     - 69 / 54 / 23
   * - M6 0.160 um every 24 um
     - base
     - 146
     - 68 / 39 / 39
   * - M6 every 24 um, offset 10 um
     - base
     - 152
     - 70 / 62 / 20
   * - M6 every 24 um
     - new, seed 1
     - 182
     - 68 / 63 / 51
   * - base
     - new, seeds 2 and 3
     - 113, 294
     -
   * - M6 0.160 um every 24 um
     - new, seeds 1 to 3
     - 150, 51, 221
     -

The lighter grids lowered the overflow before rip-up by 4% to 10% and moved
the entries out of the strap rows, but the count at the end stayed at 146 to
167 on the base placement. Across placement seeds the base spread from 113
to 294 edges, so three draws do not separate the grids. None can be used as
it stands: a 0.160 um M6 strap gets no via from the 0.216 um M5 straps over
the macros, so all 22 macros lose their M6 connection, and at a 24 um pitch
one or both completion FIFOs (16.8 um tall) lose VDD at M6. No grid change
was committed, and the drop stays that of r06 (1.46% VDD, 1.58% VSS, with
the logic band under the walk unit below 1%). The plan's Power grid section
says why.

Attempt 5: table channels and report slots
------------------------------------------

With the walk unit of r07 (about 1,850 more cells in the walkers), the first
global route left 356 edges (M2, M4 and M6, all horizontal). A placement
count showed about 1,400 and 1,700 cells in the two table channels, which the
tables' pin routes cross on their way into the logic band, and the overflow
at the channel mouths (y 80 to 90 um). Counting the global-route guides that
cross the hottest gcells by the registers they connect put the walkers'
order buffers first and the report slots of the report unit second; the
report slots had no padding.

.. list-table::
   :header-rows: 1

   * - change, walk unit of r07
     - threads
     - edges over at the first global route
   * - none
     - 8
     - 356
   * - soft placement blockage over both table channels
     - 8
     - 424
   * - the blockage and 3 padded sites at the report slots' registers
     - 6
     - 370
   * - 3 padded sites at the report slots' registers
     - 6 and 8
     - 293

The blockage emptied the channels and the overflow at their mouths went, but
the cells moved into the band below and its overflow rose by more, so the
blockage was dropped. The padding of the report slots was kept for the whole
run r09, because the guide count names them. Two more placement seeds of
each setting were run afterwards (global placement's random seed 2 and 3, 6
threads, to the first global route):

.. list-table::
   :header-rows: 1

   * - setting
     - seed 1
     - seed 2
     - seed 3
     - mean
   * - report slots not padded
     - 356
     - 351
     - 470
     - 392
   * - report slots padded (r09)
     - 293
     - 392
     - 300
     - 328

The padded setting is lower on two of three seeds, but the spread within a
setting is as large as the difference, so the padding is not shown to help.
It does not change the result of r09, whose first global route gave 293
edges.

Not checked
-----------

The channel blockage of attempt 5 is one placement, and the padding three,
while the spread between placements of one setting (113 to 294 edges in
attempt 4, 351 to 470 here) is larger than any effect measured. The per-layer split comes from the router's table and the
route guides, not from the report. The drop analysis was not run on a
changed grid.
