Runs
====

Each row is one layout run of the flow, with the stage it reached and its
figures at the slow corner in func mode as the flow's own reports read them.
Sign-off figures, which come from fresh extraction, are in the records. A
record (the file named in the first column) exists for every run that
decided something. Runs up to r09 name the last layout stage ``eco`` and the
whole flow ``make eco``, which are now the stage ``repair`` and ``make layout``.
In release 1.3, ``make eco`` was the functional ECO of ``eco/`` on the
routed database of ``make layout``; the release 1.3 tag keeps it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - global route overflow (gcell edges)
     - router markers
     - cell area (um2)
   * - ``r01_first_placement``
     - 6020438 (walk unit not yet committed)
     - placement
     - -41.1
     - -275.6
     - not timed
     - not routed
     - not routed
     - 14,124
   * - ``r02_first_route``
     - b3bd568 with the bank and walk of that hour
     - ECO on the routed design, GDS
     - +22.1
     - 0
     - +27.7 (SS), +9.1 (FF)
     - 231
     - 0
     - 16,287
   * - ``r03_frozen_rtl``
     - 0b938e9
     - ECO on the routed design, GDS, whole sign-off
     - +37.0 (sign-off +49.8)
     - 0
     - +31.4 (SS), +10.1 (FF); sign-off +8.9 (FF)
     - 515
     - 0
     - 17,584
   * - ``r04_floorplan_closure``
     - see the record (4:1 die, home places, M3 straps)
     - ECO on the routed design, GDS
     - +11.1
     - 0
     - +10.1 (SS)
     - 133 at the first global route, 122 after the repairs
     - 0
     - see the whole run
   * - ``r05_ack_rate``
     - simulation only
     - testbench runs, seeds 1 to 4
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not laid out
   * - ``r06_signoff``
     - 23f75df
     - whole ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +15.8 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 133 at the first global route
     - 0
     - 17,913
   * - ``r07_ack_intake``
     - 185d6e2
     - testbench runs, seeds 1 to 4; a layout of its first version
     - -776.9 (first version, a 256-deep search)
     - -421,907.9 (first version)
     - +8.6 (FF, first version)
     - 356 at the first global route
     - 0
     - 18,296 (first version)
   * - ``r08_global_route``
     - 6a6be10 (attempt 4), 185d6e2 (attempt 5)
     - first global route, one placement a variant
     - +18.9 (attempt 4 base, after the route stage's repair)
     - 0
     - +11.4 (attempt 4 base, SS)
     - 113 to 424 over the variants and seeds
     - not routed
     - not laid out
   * - ``r09_signoff``
     - 0251d3c
     - whole ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +47.9 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 293 at the first global route, 215 after the repairs
     - 0
     - 18,409
   * - ``r10_hub``
     - ee8d5d6 (layout), 886a152 (sign-off run)
     - whole ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +27.2 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 5 at the first global route, 4 after the repairs (placement seeds 2 and 3: 8 and 15)
     - 0
     - 18,677

   * - ``r11_eco``
     - 753e5bc (ECO on r10's database)
     - ``make signoff SIGNOFF_PARTS=eco`` from a clean checkout, SIGNOFF PASS
     - +27.3 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - 4 markers (release 1.2's), none added by the ECO's incremental route
     - 0
     - 18,698
   * - ``r12_release13``
     - 46313c3 (base and ECO rebuilt from a clean checkout)
     - release run of the ECO's configuration
     - see r11
     - 0
     - see r11
     - base DEF equal to r10's
     - 0
     - 18,698
   * - ``r13_base14``
     - 2bf2c06 (layout A), af7e0b2 (layout B), attempt 7's trials on r10's netlist
     - repaired GDS of release 1.4's base, views, own checks and sign-off checks by group
     - +16.5 (flow, SS, layout B; layout A +1.0)
     - 0
     - +10.1 (flow, FF)
     - 17 at the first global route, 10 after the repairs (attempt 7: 0 to 18 over placements)
     - 0
     - 18,568
   * - ``r15_signoff14`` (r14, r15, r15b)
     - 1ddf704 (r14), ee1a9ef (r15), e16619c (r15b), clean checkouts of release 1.4's earlier base
     - whole ``make signoff``: r14 lost with its machine, r15 stopped to land, r15b SIGNOFF PASS
     - +15.4 (sign-off, SS, r15b)
     - 0
     - +9.4 (sign-off, FF, r15b)
     - 17 at the first global route (r15b); repair DEF equal to layout B's (r13)
     - 0
     - 18,568
   * - ``r16_release14``
     - f5c81d0 (first layout), 63ae3dd (order buffers raised), fbb7dc7 (whole sign-off)
     - whole ``make signoff`` from a clean checkout, SIGNOFF PASS; own checks fail on the two listed rows
     - +39.7 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 5 at the first global route, 5 after the repairs (44 on the first layout)
     - 0
     - 18,774

Releases and tags
-----------------

A release is tagged at the commit that its release run (``signoff run ...
--release`` from a clean checkout) checked out, when the release run of each
of its configurations ended SIGNOFF PASS and every row left in
``signoff/pending`` is a target that three well-founded attempts have
missed.

.. list-table::
   :header-rows: 1

   * - release
     - release run
     - open rows and their attempts
     - tag
   * - 1.0
     - r06's build, at 23f75df: SIGNOFF PASS, 29 checks, record 37 of 37
     - ``one_class_ack_rate_pct`` (two attempts, r03 and r05, and a port balance that is an analysis, not an attempt) and ``global_route_overflow`` (three, r04)
     - none: the one-class row had two attempts
   * - 1.1
     - r09's build, at 2b30f6c: SIGNOFF PASS, 29 checks, record 37 of 37
     - ``global_route_overflow`` (five, r04 and r08)
     - ``v1.1`` at 2b30f6c; that commit's README still gives release 1.0's status, which 3a1c77d corrected
   * - 1.2
     - r10's build, at 7c2a196: SIGNOFF PASS, 29 checks, record 37 of 37
     - ``global_route_overflow`` (six, r04, r08 and r10)
     - ``v1.2`` at 7c2a196
   * - 1.3
     - r12, a clean checkout of 46313c3 (ECO configuration; the base's is r10's): SIGNOFF PASS, 30 checks, record 37 of 37
     - ``global_route_overflow`` (six, r04, r08 and r10)
     - ``v1.3`` at 46313c3
   * - 1.4
     - r16's third release run, a clean checkout of 0f48384: SIGNOFF PASS, 29 checks, record 37 of 37 (``r16_release14``; the first ended with its machine, the second compared no lock)
     - ``global_route_overflow`` (eight, r04, r08, r10, r13 and r16) and ``fence_empty_latency`` (none)
     - none: the fence row has no attempt

``signoff.csv`` holds the figures of the recorded whole run; the sign-off
command writes it (``signoff run ... --record``), and it is committed as
written.
