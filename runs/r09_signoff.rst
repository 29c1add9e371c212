r09: whole sign-off run and release 1.1
=======================================

Run r09 is ``make signoff`` from a clean checkout of commit 0251d3c, the walk
unit of r07 laid out in the frozen outline. The machine check passed first,
then the flow laid the block out from synthesis to the repaired GDS in 461 s,
the sign-off command ran with ``--record`` at ``-j 3`` in 6,506 s, and the
project's own checks, the hand-off views with their check and the README
picture followed. The whole run took 119 minutes. The repaired DEF, the
abstract, the three timing models and the clock and strap reports are
identical to those of the layout run of the same commit in the working tree,
from which the integration guide and the bus plan were written.

.. image:: r09_final.png
   :alt: r09 layout, macros named, cells by unit and the main buses

Sign-off
--------

.. code-block:: text

   PASS  lock, size, structure (7 of 7), design (14), equiv (6), crossings (8), lvs (7),
         placement (4), grid (7), bench (13), electrical (13), parasitics (3),
         slack (36 of 36), corners (11), power (4), coverage (3), rtl (6), ir (2),
         macros (19), gatesim (18), routing (5), constrained (19), exceptions (3),
         clocks (16), sdc (21), drc (3), mutants (2), goals (3)
   N/A   frozen, rebuilt, antenna (no antenna rules in the kit), levels, faults,
         record (35 figures written to runs/signoff.csv, not compared)
   SIGNOFF PASS frondelite_ct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (23f75df)
     - r09 (0251d3c)
   * - setup slack, func, SS / TT / FF (ps)
     - +15.8 / +178.1 / +247.2
     - +47.9 / +186.8 / +255.3
   * - setup slack, shift, SS / TT / FF (ps)
     - +852.0 / +961.4 / +1,019.2
     - +780.7 / +914.5 / +989.0
   * - hold slack, SS / TT / FF, both modes (ps)
     - +33.6 / +19.8 / +9.1
     - +31.7 / +20.1 / +9.6
   * - worst setup path
     - bank 7's link SRAM to bank 4's forwarding register
     - bank 0's link SRAM to bank 7's forwarding register (the chase loop)
   * - worst hold path at FF
     - not recorded
     - a fence slot's word into a bank vector's scan input
   * - clock arrival, mean at SS; skew; slew, as the sign-off clocks check gives them
     - 293.1 ps; 41.8 ps; 42.4 ps
     - 284.7 ps; 41.8 ps; 39.8 ps
   * - port register skew at SS (ps)
     - 24.1 (limit 58.8)
     - 28.9 (limit 58.8)
   * - static IR drop, VDD / VSS
     - 1.46% / 1.58%
     - 1.47% (10.3 mV) / 1.60% (11.2 mV)
   * - power at the workload, TT
     - 56.7 mW
     - 57.4 mW, 34.3 mW of it in the memories
   * - cells
     - 101,566 at synthesis, 123,881 placed
     - 103,414 at synthesis (21,685 registers), 126,805 placed
   * - cell area
     - 17,913 um2
     - 18,409 um2, 55.6% of the core with the macros
   * - routing
     - 0 violations, 1,241,969 um
     - 0 violations, 0 opens, 0 shorts, 1,264,856 um
   * - DRC
     - 0 violations
     - 0 violations; 69,320 markers in 13 rules that stock blocks break too; 113 of 564 windows
   * - LVS
     - 7 of 7
     - 7 of 7
   * - coverage, mutants
     - 99.8% / 99.6%; 28 of 30
     - 99.8% / 99.6%; 28 of 30, every control mutant caught

The chase loop is again the worst path at SS, 32 ps better than in r06. The
walk unit's new paths follow it in the flow's own reports: the registered
serve search at +35.6 ps and a chase step into bank 5's link SRAM at +45.4
ps. The two mutation survivors are those of r06. The completion-queue one is
proven equivalent (``make proof-mutants``), and the fence-release one is taken
as equivalent by an argument (the testbench's Mutants section).

Own checks
----------

.. code-block:: text

   PASS chain 0 to chain 15        every chain shifts with its reported length and inversion
   PASS rtl and netlist            issue_ready, ack_ready, desc_valid, cpl_valid, ring_out known after reset; resume by CTRL.RESUME
   PASS SLVT share                 2.1% of 126805 cells (limit 32%)
   PASS clock insertion clk ss     312.9 ps (limit 350); tt 232.9, ff 193.8
   PASS clock skew clk ss          47.1 ps (limit 80); tt 39.2, ff 40.3
   PASS clock pin slew clk tt      55.6 ps at u_walk.g_walker[0].u_walker.waiting[30] (limit 60)
   PASS issue_latency_cycles       4 cycles (bound 6)
   PASS ack_latency, low and high  8 and 8 cycles (bound 9)
   PASS credit feedthrough         exactly three edges, 0 misses in 41782 cycles
   PASS bus plan                   29 of 29 items
   FAIL overflow                   281 gcell edges over adjusted capacity at the first global route
   PASS hand-off views             outline, pins, obstructions, models against flat timing at SS, TT and FF
   4 passed, 1 failed

The slew item labelled ``tt`` read the largest slew over the three corners,
which is the slow corner's (55.6 ps; the flow's typical-corner report gives
41.0 ps). The check now names the item for what it reads (commit after
0251d3c, not used by this run). The failing step is the congestion check,
which stays in ``signoff/pending`` with attempts 4 and 5 (run r08). The
routed-netlist latencies hold the bounds in the lowest and the highest bank.

Release
-------

The release run (``signoff run signoff/frondelite_ct.toml --release -j 3``)
ran on the same build after the whole run, in the checkout moved to commit
2b30f6c, which adds the run's row of ``runs/signoff.csv`` and documents to
0251d3c and leaves every input of the layout as it was. It took 116 minutes
and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6744 s
   PASS  mutants      2 of 2 items passed, 6929 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS frondelite_ct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 goes out from this layout as not signed off, because
``signoff/pending`` keeps the global-route overflow, and it is not tagged.

Not run
-------

The fence-release survivor's equivalence rests on an argument, not a proof.
The DRC deck judged the sample of windows that the sign-off command draws.
The global routes' overflow was not brought to zero (run r08).
