r11: the drop-source ECO, release 1.3
=====================================

Run r11 adds ``ACK_DROP_SOURCES`` and ``CTRL.DROP_CLEAR`` to the frozen
layout of release 1.2 as a functional ECO (Plan, ECO: acknowledgment drop
sources) and signs off the changed database with the ECO's own
configuration, ``signoff/ack_drop_sources.toml``. The sign-off run is
``make signoff SIGNOFF_PARTS=eco`` from a clean checkout of commit 753e5bc.

Start database
--------------

``make layout`` on a clean clone of commit 13a1670 rebuilt release 1.2's
routed, repaired database in about 20 minutes, and its ``repair.def`` is
byte for byte that of run r10's sign-off build. The ECO's commits change no
input of the base flow, so the sign-off checkout at 753e5bc took that
database as it stood (the layout step found every stage current).

The ECO
-------

``make eco`` synthesizes the patched RTL (103,228 cells, 21,723 registers,
38 more than the base), copies the fan-in cones of the 38 new registers from
that netlist (71 gates), adds 22 gates for the read of 0x28, and places the
131 cells in free sites of the ring logic with every start cell locked. The
first version of the script gave, at the flow's corners:

.. list-table::
   :header-rows: 1

   * - version
     - setup at SS (ps)
     - hold at FF (ps)
     - worst path
   * - first
     - -52.7
     - -4.6
     - setup: bank 7's drop pulse to ``drop_count[2]``, whose flop now drove a new 200 um branch before its repeaters (584 ps of slew at QN); hold: ``depth_queue[3]`` to the scan input of ``status_word[121]``, a new flop on the status gate's later leaf
   * - second
     - +25.0
     - +7.4
     - setup: the chase loop, as in release 1.2; hold: ``drop_sources[3]`` to ``status_word[122]``, free-running clock to the gated one

Two changes made the second version. A signal that the layout has repeated
is taken from the copy nearest the ring logic (behind buffers or pairs of
inverters), so the drop pulses of banks 0 and 7 feed the new registers from
the end of their existing repeater chains. A new flop joins the scan chain
ahead of a neighbour on its own clock leaf, so its shift path sees no skew
between leaves. No timing repair was needed. The second version is the
released one; it ran again in the sign-off checkout with an equal DEF.

.. code-block:: text

   cones: 38 new registers, 71 gates copied
   eco: 131 cells added
   eco: 0 start cells moved, new cells legalized within 7.8 um of their start
   eco: 208 nets routed again
   eco: start cells 863581 with fill, now 862986 with fill; 131 added, 0 moved
   worst slack max 25.0
   worst slack min 7.4

Detailed routing of the touched nets ended with no violation. The 38 flops
joined leaf nets of their own trees (the ``clk`` tree, the trees below the
status and copy gates, the ``ring_clk`` tree) and scan chains 7 (20 flops),
8 (7) and 15 (11); the chain flush passes on every chain of the changed
netlist.

Sign-off
--------

``signoff run signoff/ack_drop_sources.toml -j 3 --record`` took 12,463 s
and ended with SIGNOFF PASS, 29 checks passed, the rest not applicable:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 954 s
   PASS  equiv        6 of 6 items passed, 2966 s
   PASS  slack        36 of 36 items passed, 7051 s
   PASS  drc          3 of 3 items passed, 12094 s
   PASS  mutants      2 of 2 items passed, 12446 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ack_drop_sources: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r10)
     - release 1.3 (r11)
   * - setup at SS, TT, FF (ps)
     - +27.2, +177.4, +242.1
     - +27.3, +176.9, +242.3
   * - hold at FF, TT, SS in func (ps)
     - +9.3, +19.2, +29.8
     - +7.5, +17.5, +29.8
   * - worst hold path at FF
     - ``g_bank[4]`` acknowledgment entry to ``g_bank[5]`` record buffer
     - ``drop_sources[3]`` to ``status_word[122]``
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 131, 0, 0, 0; 279
   * - placed cells
     - 130,081
     - 130,212
   * - wire length (um)
     - 1,368,074
     - 1,369,150
   * - power at the workload (mW)
     - 57.5
     - 57.4
   * - IR drop VDD, VSS
     - 1.78%, 1.47%
     - 1.78%, 1.47%
   * - DRC, LVS
     - 0, 7 of 7
     - 0, 7 of 7
   * - coverage lines, branches; mutants
     - 99.8%, 99.6%; 28 of 30
     - 99.8%, 99.6%; 28 of 30

The new worst hold path runs from a flop on a free-running ``clk`` leaf to
one on the status gate's leaf, whose clock arrives later. It meets hold by
7.5 ps at FF, so no repair was run. The two mutation survivors are those of
release 1.2 (the completion queue's count, proven equivalent, and the fence
release line, argued). The figures were recorded in ``runs/signoff.csv``
under the configuration's name.

Own checks
----------

``make -k eco-checks`` on the changed database: the chain flush passes on all
16 chains (7, 8 and 15 at 1,450, 1,436 and 241 flops), the four-state reset
of the patched RTL and the changed netlist, SLVT 1.8%, clock insertion and
skew 334.2 and 57.1 ps at SS as in release 1.2, clock pin slew 57.5 ps at
the largest corner, latencies 4, 8 and 8 cycles and the feedthrough exactly
3, and the bus plan 29 of 29. The congestion check fails as in release 1.2:
the report holds the 4 markers of release 1.2's repair stage, and the ECO's
incremental route added none; the row stays in ``signoff/pending``.
``make eco-views`` wrote the views of the changed database and
``check-handoff`` passes on them; the abstract's pins equal release 1.2's,
``make pin-table`` writes the same tables, and the timing models change on
the ring, reset and two scan ports only (integration guide, Change since
release 1.2). The layout picture marks the ECO's cells:

.. image:: r11_final.png
   :alt: r11 layout with the 131 ECO cells marked in the ring logic at the middle of the south edge

Not run
-------

* The sign-off command on the base's configuration was not run again: its
  inputs are unchanged since run r10, and ``make layout`` rebuilt r10's
  repaired DEF byte for byte. A whole ``make signoff`` with both parts was
  therefore not run in this release; r11 used ``SIGNOFF_PARTS=eco``.
* No release run (``--release``) was made of either configuration, because
  one takes about as long as the sign-off run and did not fit after it.
* CI on a fresh clone of commit 753e5bc with an empty ``HOME``, beside the
  sign-off run: 8 passed, 0 failed in 2,087 s, over the 20 minutes that CI
  aims at. The ECO's function run (1,117 s, with the base's beside it) is
  its longest step.
* The design review of the ECO came after the first version of the RTL
  patch; no finding changed the RTL.
