Runs r14, r15 and r15b: the whole sign-off of release 1.4's earlier base
========================================================================

The whole ``make signoff`` (``checks/signoff.sh``: the layout from a clean
checkout, the views, ``signoff run signoff/frondelite_ct.toml --record``, the
own checks and the hand-off views) of release 1.4's earlier base (layout B of
run r13) was started three times. Runs r14 and r15 did not end. Run r15b
ended SIGNOFF PASS. That base is not what release 1.4 hands off, because the
RTL repairs of the acknowledgment and issue paths came after it (run r16), so
no release run of it was made.

Run r14
-------

A clean clone of 1ddf704 (layout B's flow, sign-off at ``-j 4``). The layout
passed in 1,069 s and the views in 14 s. The machine was shut down while the
sign-off command ran; its build folder and logs were lost with it. Its
progress was read from the live log before the shutdown and is given here
only as an account, since nothing of it can be reread: every check that had
ended had passed (lock, design, size, structure, equiv, lvs, rtl, crossings,
bench, placement, coverage, electrical, parasitics, slack 36 of 36, corners,
grid, power, gatesim 22 of 22, ir, exceptions, constrained, clocks, sdc);
routing, drc, mutants, goals, record and faults had not ended. A second
clean clone of 1ddf704, built for the release run, gave the same repair DEF
(sha256 below); it was lost with the machine too.

Run r15
-------

A clean clone of ee1a9ef on the replacement machine (15 cores, 47 GB), whose
only change from 1ddf704 is the sign-off's ``-j 5``:

- ``make needs`` passed; ``make layout reports`` passed in 882 s and
  ``make check-views`` in 6 s.
- The rebuilt ``build/frondelite_ct/repair.def`` has sha256
  ``34ae4e50dafb2590a84dab1ab99d3ade11c03621d48b1c59c3510f083842a3d8``, the
  same as layout B's (run r13, af7e0b2) and run r14's: the flow repeats
  exactly from committed files on another machine.
- The sign-off command started at 15:49 UTC. Checks ended, as the log
  printed them (seconds from its start):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 134 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 1484 s
   PASS  rtl          6 of 6 items passed, 2128 s
   PASS  lvs          7 of 7 items passed, 2962 s
   PASS  coverage     3 of 3 items passed, 3536 s

- The memory in use peaked at 18.1 GB of 47 up to then.
- The run was stopped at 16:47 UTC, unfinished, so that the session's
  work could land within its time; the remaining checks have no verdict.

What is left for release 1.4
----------------------------

1. A whole ``make signoff`` from a clean checkout of main, about 2.5 to 3
   hours at ``-j 5``, and the commit of the ``runs/signoff.csv`` that it
   writes, with this record's figures.
2. The release run (``signoff run signoff/frondelite_ct.toml --release``)
   from a clean checkout of that commit, about 2.5 to 3 hours.
3. The tag ``v1.4`` at that commit if the release run ends SIGNOFF PASS, the
   global-route row being open with seven attempts (best figure 0 edges on
   release 1.2's netlist at seed 1; release 1.4's base 17, limited by the
   hub's band demand at x 231 to 239 um; run r13).

The two runs cannot be started side by side (one whole sign-off at a time),
and together they take longer than what was left of this session after the
machine was replaced.

Run r15b
--------

A clean clone of e16619c (the same flow and RTL as ee1a9ef; only records
differ) on the same machine, started at 01:28 UTC the next day:

- ``make needs`` passed; ``make layout reports`` passed in 383 s and
  ``make check-views`` in 3 s.
- The sign-off command passed in 3,925 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 943 s
   PASS  bench        15 of 15 items passed, 1823 s
   PASS  slack        36 of 36 items passed, 2742 s
   PASS  drc          3 of 3 items passed, 3340 s
   PASS  mutants      2 of 2 items passed, 3724 s
           note: survivor 4 (all): rtl/ct_cpl.v:46: u_cpl.g_queue[0].count[2] stuck at 0 ...
           note: survivor 15 (all): rtl/ct_walk_release.v:26: u_walk.u_release.push_tag[17] stuck at 0 ...
   PASS  routing      5 of 5 items passed, 3919 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frondelite_ct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Its figures (``runs/signoff.csv`` as it wrote it, not committed, since
  run r16's whole sign-off replaces it): setup slack +15.4 ps, hold slack
  +9.4 ps, 57.3 mW, 18,567.9 um2 of cells, 1,370,520 um of wire.
- The own checks failed on ``check-congestion`` alone (17 gcell edges at
  the first global route, the open row of ``signoff/pending``); the hand-off
  views and ``check-handoff`` passed.
- The memory in use peaked at 31.9 GB of 47, while two layouts and
  testbench builds ran beside it.
- The drc check's deck ran on 113 of the die's 564 windows, as the command
  chooses them; the rest were not checked.

