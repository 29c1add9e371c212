r06: whole sign-off run and release 1.0
=======================================

Run r06 is ``make signoff`` from a clean checkout of commit 23f75df. It laid
the block out from synthesis to the repaired GDS in 524 s (the DEF came out
identical to that of run r04), ran the sign-off command with ``--record`` at
``-j 3`` in 6,797 s, then the project's own checks, the hand-off views with
their check and the README picture.

Sign-off
--------

.. code-block:: text

   PASS  lock, size, structure (7 of 7), design (14), placement (4), equiv (6), rtl (6),
         crossings (8), lvs (7), coverage (3), bench (13), grid (7), electrical (13),
         parasitics (3), slack (36 of 36), corners (11), macros (19), power (4),
         gatesim (18), ir (2), routing (5), constrained (19), exceptions (3),
         clocks (16), sdc (21), drc (3), mutants (2), goals (3)
   N/A   frozen, rebuilt, antenna (no antenna rules in the kit), levels, faults,
         record (35 figures written to runs/signoff.csv, not compared)
   SIGNOFF PASS frondelite_ct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +15.8 / +178.1 / +247.2 ps
   * - setup slack, shift, SS / TT / FF
     - +852.0 / +961.4 / +1,019.2 ps
   * - hold slack, SS / TT / FF (both modes)
     - +33.6 / +19.8 / +9.1 ps
   * - worst setup path
     - bank 7's link SRAM to bank 4's forwarding register (the chase loop)
   * - clock arrival, mean at SS; skew; slew at TT
     - 293.1 ps; 41.8 ps; 42.4 ps
   * - port register skew at SS
     - 24.1 ps (limit 58.8)
   * - static IR drop
     - 1.46% (10.2 mV) on VDD, 1.58% (11.1 mV) on VSS
   * - power at the workload, TT
     - 56.7 mW, of which 34.3 mW in the memories (31.4 stated, 2.9 leakage)
   * - cells
     - 101,566 at synthesis (21,131 registers), 123,881 placed with the tree, repair, taps and fill cells aside
   * - area
     - die 53,666 um2 (goal at most 53,700), core 51,183 um2, cells 17,913 um2, 54.6% of the core with the macros
   * - routing
     - 0 router violations, 0 opens, 0 shorts, 1,241,969 um of wire
   * - DRC
     - 0 violations; 69,616 markers in 14 rules that stock blocks break too, not judged; the deck ran on 113 of 564 windows
   * - LVS
     - 7 of 7 items, 0 opens in 125,329 nets, 0 shorts (no device extraction: the kit has no LVS deck)
   * - coverage, mutants
     - 99.8% of lines, 99.6% of branches; 93.3% of mutants caught (28 of 30), every control mutant caught

Survivors of the mutation run: bit 2 of walker 0's completion-queue count in
``count != 0`` (equivalent, see the testbench's Mutants section) and bit 5 of
source 1's tag on one multiplexer of the fence release line. After this run
the ``fences`` run gained release bursts that catch that fault on each of the
first three places of the line (commit 10c88f2); a later ``--only
bench,mutants`` run with them passed 13 of 13 bench items and still kept the
mutant alive, so it sits on the fourth or fifth place, which a tag of that
source cannot reach (the testbench's Mutants section). It is taken as
equivalent by that argument, without a formal proof.

Own checks
----------

.. code-block:: text

   PASS chain 0 to chain 15        every chain shifts with its reported length and inversion
   PASS rtl and netlist            issue_ready, ack_ready, desc_valid, cpl_valid, ring_out known after reset; resume by CTRL.RESUME
   PASS SLVT share                 1.9% of 123881 cells (limit 32%)
   PASS clock insertion clk ss     314.8 ps (limit 350); tt 239.8, ff 198.5
   PASS clock skew clk ss          41.9 ps (limit 80); tt 41.3, ff 40.8
   PASS clock pin slew clk tt      57.6 ps (limit 60)
   PASS issue_latency_cycles       4 (bound 6)
   PASS ack_latency, low and high  8 and 8 (bound 9)
   PASS credit feedthrough         exactly three edges, 0 misses in 41782 cycles
   PASS bus plan                   29 of 29 items
   FAIL overflow                   119 gcell edges over adjusted capacity at the first global route
   PASS hand-off views             outline, pins, obstructions, models against flat timing at SS, TT and FF
   4 passed, 1 failed

The one failing step is the congestion check, which stays in
``signoff/pending`` with the one-class acknowledgment rate (99, seed 1).
Everything else that the requirements ask of a whole run passed, so the
block is not signed off only because of those two rows.

Release
-------

The release run (``signoff run signoff/frondelite_ct.toml --release -j 3``)
on the same checkout, after the whole run, ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6279 s
   PASS  mutants      2 of 2 items passed, 6380 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS frondelite_ct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release goes on from this layout as not signed off, with the two open
rows of ``signoff/pending``, and the commit is not tagged v1.0.

Not run
-------

The equivalence of the fence-release survivor rests on an argument from the
RTL, not on a proof. The DRC deck judged a sample of the
windows, as the sign-off command draws them.
