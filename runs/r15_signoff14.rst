Runs r14 and r15: release 1.4's whole sign-off, not finished
=============================================================

Release 1.4's whole ``make signoff`` (``checks/signoff.sh``: the layout from
a clean checkout, the views, ``signoff run signoff/frondelite_ct.toml
--record``, the own checks and the hand-off views) was started twice. Neither
run ended, so neither wrote ``report.json`` or ``runs/signoff.csv``, no
release run of release 1.4 was made, and release 1.4 is not tagged.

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
