r04: floorplan closure
======================

Run r04 redraws the outline as a 4:1 die, bounds the bus stations, starts
every unit at its home place and cuts the global-route overflow at its
causes. The runs B to X4 below used the frozen RTL with the six ack credits of r05;
the r04 layout itself adds the queue depth read and the removal of the
walker's tag-reuse guards (101,588 cells, 21,131 registers at synthesis).

Outline
-------

The r03 die was 456.84 x 117.45 um, 3.89:1, because the 4:1 aspect had been
applied to the core. The floorplan script now derives the die as the 4:1
rectangle: 463.32 x 115.83 um with a core of 459.00 x 111.51 um at 46.9%
(the plan's Outline section). The floorplan check holds the die to 4:1
within one row and one site and fails on a die two rows taller.

Placement
---------

Read unit by unit, the r03 placement had put most registers of banks 0 and 1
(for example ``g_bank[0].u_bank.g_vector[0].done_bits``) at 360 to 400 um,
under banks 6 and 7, and the walk unit at 40 to 240 um, so every bank bus
crossed the middle of the block. Nothing in the floorplan bounded where a
unit went. Every unit's registers now start at a home place (each bank under
its own tile, each walker under its own pair of queue tables, issue and
completion west, ack and descriptor port east), and placement goes on from
there. The stations and the credit stages are held in placement regions
inside their bus-plan windows; the scan swap had dropped the regions'
members and now keeps them.

Global-route overflow
---------------------

With the units in place, global routing showed 5,038 gcell edges over
adjusted capacity (r03: 696), nearly all horizontal, in a column at 200 to
240 um from the south edge into the macro row. Three causes were found, each
from the router's congestion report, and each fix was judged at global route
in a placement and global-route run of its own (3 threads, same netlist).

1. The queue tables' pins (about 270 a macro) face each other across a 6 um
   channel, and the placer filled that channel with walker logic. Widening
   it to 12 um took the overflow from 5,038 to 1,670 edges, and to 18 um
   with the other fixes, to 314.
2. The overflow lay in columns 3 um apart, matching the M5 straps (6 um
   pitch, VDD and VSS alternating): 80% of the edges were in the gcell just
   west of a strap. The rails reached M5 through a via stack in every row,
   whose M4 landing took an M4 track. With the first straps on M3 the rails
   need single vias, and the columns disappeared (498 edges, spread evenly
   over the strap pitch). An M5 pitch of 12 um instead halved the columns
   (946 edges) but raised the VSS drop from 0.94% to 2.46%.
3. What remained lay on the two walkers' order buffers, which had been
   placed on top of each other. Each walker now starts under its own tables,
   and their registers get 3 extra sites on either side, which took the
   overflow from 314 to 146 edges.

Closing the gaps of the macro row to placement made it worse (6,310 to
9,237 edges), because the cells moved into the logic band. Lower placement
densities gave results between 612 and 3,430 edges with no trend, and the
placer's routability options changed nothing when placement goes on from the
home places.

Runs B to X4 differ from the run before them only as the table shows; each
is a placement and global route of the same netlist in a folder of its own.

.. list-table::
   :header-rows: 1

   * - run
     - table channel (um)
     - density
     - first straps
     - walk unit
     - edges over, first global route
     - after the repairs
   * - r03 (old outline, units free)
     - 6
     - 0.60
     - M5, 6 um
     - free
     - 696
     - 699
   * - units at home places, stations in regions
     - 6
     - 0.60
     - M5, 6 um
     - one walk box
     - 5,038
     - 4,920
   * - B
     - 12
     - 0.60
     - M5, 6 um
     - one walk box
     - 1,670
     - 2,494
   * - C
     - 12
     - 0.50
     - M5, 6 um
     - one walk box
     - 612
     - 612
   * - D
     - 12
     - 0.45
     - M5, 6 um
     - one walk box
     - 2,532
     - 2,464
   * - E, macro-row gaps closed
     - 12
     - 0.60
     - M5, 6 um
     - one walk box
     - 9,237
     - 7,184
   * - F, macro-row gaps closed
     - 6
     - 0.60
     - M5, 6 um
     - one walk box
     - 6,310
     - 4,376
   * - H
     - 6
     - 0.60
     - M5, 6 um
     - walkers apart
     - 3,107
     - 2,211
   * - I
     - 12
     - 0.50
     - M5, 6 um
     - walkers apart
     - 3,334
     - 1,728
   * - J
     - 12
     - 0.60
     - M5, 6 um
     - walkers apart
     - 2,781
     - 1,663
   * - N
     - 12
     - 0.50
     - M5, 12 um
     - one walk box
     - 1,235
     - 1,192
   * - O
     - 6
     - 0.60
     - M5, 12 um
     - walkers apart
     - 1,019
     - 795
   * - P
     - 12
     - 0.60
     - M5, 12 um
     - walkers apart
     - 946
     - 940
   * - R
     - 12
     - 0.50
     - M5, 12 um
     - walkers apart
     - 3,430
     - 1,615
   * - U
     - 12
     - 0.60
     - M3, 6 um
     - walkers apart
     - 498
     - 353
   * - W
     - 6
     - 0.60
     - M3, 6 um
     - walkers apart
     - 552
     - 474
   * - Y
     - 12
     - 0.55
     - M3, 6 um
     - walkers apart
     - 2,383
     - 1,249
   * - X
     - 18
     - 0.60
     - M3, 6 um
     - walkers apart
     - 314
     - 252
   * - X1, walker homes twice as wide
     - 18
     - 0.60
     - M3, 6 um
     - walkers apart
     - 368
     - 315
   * - X2, walker registers padded 3 sites
     - 18
     - 0.60
     - M3, 6 um
     - walkers apart
     - 146
     - 137
   * - X3, padded 6 sites
     - 18
     - 0.60
     - M3, 6 um
     - walkers apart
     - 301
     - 217
   * - X4, whole walk unit padded 3 sites
     - 18
     - 0.60
     - M3, 6 um
     - walkers apart
     - 300
     - 286
   * - r04, as X2 with the depth read in the RTL
     - 18
     - 0.60
     - M3, 6 um
     - walkers apart, padded 3
     - 133
     - 122

Result
------

The r04 layout, from the flow's own reports at SS in func mode:

.. code-block:: text

   outline: core 459.00 x 111.51 um, die 463.32 x 115.83 um (4.000:1), utilization 47.1%
   place   worst slack max 18.9   tns max 0.0
   cts     worst slack max 13.9   worst slack min 9.6
   groute  133 gcell edges over the adjusted capacity (first global route), 122 after the repairs
   router  0 violations, 0 antenna violations
   eco     32 cells new or resized; worst slack max 11.1, worst slack min 10.1
   clk     20895 registers, 272.9 / 290.6 / 314.8 ps first / mean / last at SS, skew 41.9 ps

The worst setup path at SS is now the chase loop from bank 7's link SRAM to
bank 4's forwarding register (+11.1 ps in the flow), and the next is a
report of bank 6 into walker 1's head table (+18.4 ps). r03's worst path, the
bank's reservation compare, is no longer among them. Hold at FF is closest
inside the banks (+10.1 ps), at the repair's margin.

Every item of ``make check-bus-plan`` passes on the routed, repaired
database (29 of 29; the table is in the bus plan's As routed section). Before
the two one-bit credit returns were kept to M4 to M6, the descriptor credit
had 63% of its east-west length on those layers against the plan's 70%. The
floorplan check passes with the pins, including ``clk`` and ``ring_clk`` on
M5 tracks at mid-south. The grid with M3 straps, in run U with the same
floorplan, dropped 1.42% on VDD and 1.90% on VSS in the sign-off drop
analysis (1.66% and 0.94% in r03 with M5 straps; 1.38% and 2.46% with M5
straps at 12 um).

The maps below count the entries of the router's congestion report in bins
of 20 x 10 um (``make check-congestion``; the report merges some edges, so
its counts lie below the router's own). Before, in r03:

.. code-block:: text

   FAIL overflow 594 gcell edges over adjusted capacity at the first global route (592 horizontal, 2 vertical)
   y \ x     0   20   40   60   80  100  120  140  160  180  200  220  240  260  280  300  320  340  360  380  400
     110     .    .    .    .    .    .    .    .    .    .    .    4    .    .    .    .    .    .    .    .    .
     100     .    .    .    .    .    .    .    .    .    .    .    1    .    .    .    .    .    .    .    .    .
      90     .    .    .    .    .    .    .    .    .    9    1    2    .    .    .    .    .    .    .    .    .
      80     .    .    .    .    .    .    .    .    .   12    2   20    4    .    .    .   23    .    .    .    .
      70     .    .    .    .    .    .    .    .    .   33   14   71    7    .    .    .   24    .    .    .    .
      60     .    .    .    .    5    .    .    .    .   64   49   77    2    .    .    .   15    .    .    .    .
      50     .    .    .    .    3    .    .    .    .   40   23   50    1    .    3    .    .    .    .    .    .
      40     .    .    .    2    2    .    .    .    .   12    2   11    .    .    .    .    .    .    .    .    1
      30     .    .    .    .    .    .    .    .    .    2    .    .    .    .    .    .    .    .    .    .    .
      20     .    .    .    .    .    .    .    .    .    .    2    .    .    .    .    .    .    .    .    .    .
      10     .    .    .    .    .    .    .    .    .    .    1    .    .    .    .    .    .    .    .    .    .
       0     .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .

After, in r04:

.. code-block:: text

   FAIL overflow 119 gcell edges over adjusted capacity at the first global route (119 horizontal)
   y \ x     0   20   40   60   80  100  120  140  160  180  200  220  240  260  280  300  320  340
      70     .    .    .    .    .    .    .    2    .    .    1    .    .    .    .    .    .    .
      60     .    .    .    .    .    .    .    .    .    .    8    3    .    4    .    .    .    .
      50     .    .    .    .    .    .    .    .    .    .   18    2    .   10    .    .    .    .
      40     .    .    .    .    .    .    .    .    .    3   11    5    3   13    2    .    .    .
      30     .    .    1    .    .    .    .    .    .    9    2    5    5    4    1    .    .    1
      20     .    .    .    .    .    .    .    .    .    3    .    2    .    .    .    .    .    .
      10     .    .    .    .    .    .    .    .    .    .    .    1    .    .    .    .    .    .
       0     .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .

.. image:: r04_final.png
   :alt: r04 layout, macros named, cells by unit and the main buses

Not checked
-----------

The overflow is not zero: 133 edges at the first global route remain on the
walk unit, one track over each, and stay in ``signoff/pending``. Runs B to X4
are single placements, and the spread between neighbouring settings (612 to
3,430 edges at equal settings but density) is as large as most effects, so
only the strap columns, whose pattern disappeared, are a proven cause. The
sign-off figures of this layout are in the record of the whole run.

