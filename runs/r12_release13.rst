r12: the release run of release 1.3
===================================

Run r12 is the release run of release 1.3's ECO configuration
(``signoff run signoff/ack_drop_sources.toml --release -j 3``) from a clean
checkout of commit 46313c3, release 1.3's last commit, whose commits after
753e5bc (run r11) change only documents, records and the pending row's
text.

Rebuild
-------

The checkout rebuilt the base and the ECO from nothing (``make layout
reports``, ``make check-views``, ``make eco eco-reports``) in 20 minutes.
The base's repaired DEF is byte for byte that of run r10's sign-off build
(release 1.2), and the ECO's DEF that of run r11:

.. code-block:: text

   e3bd472a699baddf438afc5c7b3d4ebca8673a2090f646eee1f765f776b232e2  build/frondelite_ct/repair.def (r12)
   e3bd472a699baddf438afc5c7b3d4ebca8673a2090f646eee1f765f776b232e2  repair.def of run r10's sign-off build
   67be30d09edf8a24d75375cf495983a717fceac8ecd2b4370ffb496888dc743d  build/ack_drop_sources/eco.def (r12 and r11)

The release configuration of the base is release 1.2's, whose release run at
7c2a196 (run r10's build) ended SIGNOFF PASS with the record 37 of 37.

Release run
-----------

The run took about 11,430 s (190 minutes, beside other work on the machine) and
ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 804 s
   PASS  slack        36 of 36 items passed, 7060 s
   PASS  drc          3 of 3 items passed, 11046 s
   PASS  mutants      2 of 2 items passed, 11427 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS ack_drop_sources: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run r11's within the record's 2% (37 of 37): setup +27.3 ps
and hold +7.5 ps, 57.4 mW, 1,369,200 um of wire. With the base's release run
of run r10 at 7c2a196, each configuration of release 1.3 has ended its
release run with SIGNOFF PASS, and the one row in ``signoff/pending`` at
46313c3, the global-route overflow, had six attempts. Release 1.3 is
therefore tagged ``v1.3`` at 46313c3 and signed off with that row open.
