r03: frozen RTL to GDS and the first whole sign-off run
=======================================================

The flow from synthesis to the repaired GDS on the frozen RTL (commit
0b938e9), with the outline that this RTL gives at 47%, then a whole run of
the sign-off command on the ECO database and GDS in both modes at SS, TT and
FF.

Synthesis gave 99,781 cells (20,848 registers); the frozen outline is a core
of 452.52 x 113.13 um. After the tree, repair, routing and the ECO (33 hold
buffers) the block holds 119,620 cells without fill and taps, 17,584 um2 of
them, 54.0% of the core with the macros, 1.7% SLVT.

The flow's reports and the sign-off timing on the same database:

.. code-block:: text

   func ss    worst slack (ps)  setup 37.0   hold 31.4   (flow)
   router markers 0, gcell edges over adjusted capacity 515
   setup_slack_func_SS_ns 0.049769   hold_slack_func_FF_ns 0.008895   (sign-off)
   clock_latency_ns 0.281   clock_skew_ns 0.0467   clock_slew_ps 38.2

The worst setup paths at SS are the bank's reservation compare
(``g_bank[3].u_bank.outstanding`` to ``reserved_slots``, +37 ps in the flow)
and the chase loop (bank 4's link SRAM to bank 3's forwarding register,
+42 ps). Hold at FF is closest on scan hops and bank-to-report paths, at the
ECO's 10 ps margin. The first timing check of this layout failed electrical
on 17 pins of the ``scan_en`` tree at SS (336 ps against 320 ps), because the
repairs ignore slew on nets that case analysis holds constant; the flow now
leaves ``scan_en`` and ``scan_mode`` free in func mode during repair, and the
check passed.

Global routing left 515 gcell edges over their adjusted capacity, all within
each layer's full capacity, horizontal and just under the macro row between
160 and 360 um (walk unit and banks 4 to 6). Detailed routing closed them
with no marker.

The whole sign-off run (``-j 3``, 100 minutes on a loaded machine) read the
sign-off configuration of commit 64aa01a, which did not yet list the clock
crossings or the constant completion bits. Its lines:

.. code-block:: text

   PASS  lock, design, size, placement, equiv, rtl, grid, bench, coverage, lvs, power,
         electrical, parasitics, slack (36 of 36), corners, macros, ir, gatesim, routing,
         exceptions, constrained, clocks, sdc, drc (3 of 3), mutants, goals
   FAIL  structure    fail constant_output: cpl_data[59] .. cpl_data[63]
   FAIL  crossings    fail unlisted/func: 108 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for frondelite_ct
   N/A   antenna, frozen, rebuilt, levels, faults
   figures: synth_cells=99759 die_area_um2=53656 core_area_um2=51194 cell_area_um2=17584
            power_mw=56.119 setup_slack_ns=0.049769 hold_slack_ns=0.008895
   SIGNOFF FAIL frondelite_ct (not signed off): 26 passed; failed: structure, crossings, record

Structure and crossings failed on entries that the configuration lacked; with
the entries added, a run of those two checks alone on the same database
passed (structure 7 of 7, crossings 8 of 8). The record check fails until a
whole run is made with ``--record``, which this one was not; it stays in
``signoff/pending``. The drop was 1.66% on VDD and 0.94% on VSS against 3%.
The DRC deck's markers on this GDS are all of the classes that stock blocks
break.

The project's own checks on the ECO database passed (scan shift through all
16 chains, no unknown control output after reset in RTL and netlist, SLVT
1.7%, insertion 307 ps and skew 51 ps at SS, clock pin slew 51 ps at TT,
latencies 4, 8 and 8 cycles and the credit feedthrough's exact three) except
the bus plan, whose stations are not bounded by the floorplan (see
``signoff/pending``).

.. image:: r03_final.png
   :alt: routed layout of r03
