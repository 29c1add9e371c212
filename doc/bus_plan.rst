Bus plan
========

The long buses of frondelite-ct run east-west through the logic band under
the macro row, across a core of 459 um. A registered bus that crosses more
than half of it in one ``clk`` cycle is broken by a station, and every bus is
repeated at a fixed spacing so that its delay grows with length only. Runs go
on the horizontal layers M4 and M6. Drops into the north macro row go on M5.

Buses
-----

Places are shares of the core length, counted from its west edge: west is
0 to 0.25, middle 0.375 to 0.625 and east 0.75 to 1. Every register of a
station must lie in its window. The floorplan holds the registers there with
placement regions, one for each window, that span the middle 80% of the
window at the south edge of the logic band.

.. list-table::
   :header-rows: 1

   * - bus
     - path
     - stations
     - place
     - layers
   * - issue
     - ``u_issue`` to the banks, ``u_walk`` and ``u_desc_port``
     - ``u_station_desc``, ``u_station_alloc``, ``u_station_unhold``, ``u_station_append``
     - middle
     - M6 runs, M5 drops
   * - descriptor credit
     - ``u_desc_port`` to ``u_issue``
     - ``u_station_desc_credit``
     - middle
     - M4
   * - ack
     - ``u_ack`` to the banks
     - ``u_station_ack``
     - middle
     - M6 run, M5 drops
   * - completion
     - ``u_walk`` to ``u_cpl``
     - ``g_cpl_station[0].u_station_cpl``, ``g_cpl_station[1].u_station_cpl``
     - west
     - M6
   * - completion credit
     - ``u_cpl`` to ``u_walk``
     - ``g_cpl_station[0].u_station_cpl_credit``, ``g_cpl_station[1].u_station_cpl_credit``
     - west
     - M4
   * - credit feedthrough
     - ``credit_in`` (east pins) to ``credit_out`` (west pins)
     - ``u_credit.credit_east``, ``u_credit.credit_middle``, ``u_credit.credit_west``
     - east, middle and west, in the southern 35% of the core height
     - M6
   * - report
     - ``report_word`` of each bank to ``u_walk``
     - none
     -
     - M5 drops, M4 runs
   * - chase
     - ``u_walk`` to the link macro of each bank and back
     - none, the step address is not registered
     -
     - M5 drops, M4 runs

Repeater spacing
----------------

Repeaters are ``BUFx4_ASAP7_75t_R``. At the slow corner it has an intrinsic
delay of 29 ps, a drive resistance of 1.61 kohm and an input capacitance of
0.51 fF. The kit's wire values are 20.3 ohm/um and 0.189 fF/um on M4 and
11.9 ohm/um and 0.176 fF/um on M6. The spacing that gives the least delay per
length is

    s = sqrt(2 (t0 + R Cin) / (r c))

which is 125 um on M4 and 169 um on M6. Every net of a bus must therefore
reach its farthest load within 125 um of its driver, measured as Manhattan
distance between pins. The M4 figure is used for all nets, because the layer
is not known before routing. At this spacing an M4 run costs about 0.8 ps/um,
so a station hop of half the core (230 um) takes about 185 ps of the 1,176 ps
cycle.

The layout's repairs insert the repeaters. They cut every net whose estimated
wire is longer than 120 um, the 125 um spacing less 5 um for the pin offsets
that the estimate leaves out (``max_wire_length`` in the flow settings). The
chase bus is repeated like the others: with the repeaters the chase loop
closes in the routed layout, so it needs no rule of its own.

Layers
------

At least 70% of the east-west length of each bus must lie on M4 or M6.
Pieces under 5 um are pin access and are not counted. The share of the
north-south length on M5 is reported but not judged.

``make check-bus-plan`` holds the latest layout database to this plan. Before
routing it judges places and spacing only.

As routed
---------

``make check-bus-plan`` measured the routed, repaired database of run r10,
a whole ``make signoff`` from a clean checkout of commit 886a152 (repeaters
are the buffers and inverters on a bus's nets, including those that fan a
register's output out). In the floorplan of r10 the stations and credit
stages stand in thin regions at the south edge of their windows (Plan,
Floorplan), so the credit registers lie below 0.04 of the height.

.. list-table::
   :header-rows: 1

   * - bus
     - stations, share of the length
     - nets
     - repeaters
     - longest unrepeated run (um)
     - east-west on M4 and M6
     - north-south on M5
   * - issue
     - ``u_station_desc`` 0.46 to 0.59, ``u_station_alloc`` 0.40 to 0.59, ``u_station_unhold`` 0.40 to 0.42, ``u_station_append`` 0.43 to 0.54
     - 1,963
     - 1,619
     - 118.4
     - 91% of 42,864 um
     - 53%
   * - descriptor credit
     - ``u_station_desc_credit`` 0.45
     - 9
     - 7
     - 106.6
     - 100% of 289 um
     - no north-south length
   * - ack
     - ``u_station_ack`` 0.45 to 0.60
     - 293
     - 259
     - 113.9
     - 96% of 6,030 um
     - 40%
   * - completion
     - ``g_cpl_station[0]`` 0.05 to 0.17, ``g_cpl_station[1]`` 0.06 to 0.22
     - 1,095
     - 855
     - 117.6
     - 85% of 18,316 um
     - 46%
   * - completion credit
     - ``g_cpl_station[0]`` 0.22, ``g_cpl_station[1]`` 0.17
     - 10
     - 6
     - 96.1
     - 100% of 346 um
     - 100% of 26 um
   * - credit feedthrough
     - east 0.80 to 0.97, middle 0.44 to 0.59, west 0.06 to 0.21, all below 0.04 of the height
     - 798
     - 606
     - 111.6
     - 80% of 16,753 um
     - 14% of 41 um
   * - report
     - none
     - 2,210
     - 1,658
     - 111.9
     - 96% of 30,147 um
     - 68%
   * - chase
     - none
     - 358
     - 38
     - 119.2
     - 100% of 8,082 um
     - 54%

The two one-bit credit returns are kept to M4 to M6 by the route stage,
because left free the router put 37% of the descriptor credit's east-west
length on M2 and M3.
