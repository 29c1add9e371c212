ECO
===

Release 1.3 added ``ACK_DROP_SOURCES`` and ``CTRL.DROP_CLEAR`` as a
functional ECO on release 1.2's routed database. From release 1.4 on, the
RTL holds that function, so the layout of release 1.4 needs no ECO, and
nothing in this folder is part of the build, ``make ci`` or ``make
signoff``.

``ack_drop_sources/`` keeps the ECO's files as they stood at the tag
``v1.3`` (commit 46313c3), where they run:

.. list-table::
   :header-rows: 1

   * - file
     - what it is
   * - ``change.patch``
     - the RTL, reference model and testbench change, applied to a copy of
       the sources
   * - ``eco.mk``, ``layout.mk``
     - the make rules of the patched copy, its synthesis, tests and mutants,
       and of the ECO stage on the routed database
   * - ``cones.py``, ``eco.tcl``
     - the copy of the new registers' fan-in cones and the ECO stage
   * - ``mutants.py``
     - the hand-written mutants of the new lines
   * - ``design.json``
     - the ECO's design description for the sign-off command
   * - ``ack_drop_sources.toml``
     - the ECO's sign-off configuration, at ``v1.3`` in ``signoff/``

The paths inside them are those of ``v1.3``. To rebuild release 1.3 and
sign it off:

.. code-block:: sh

   git checkout v1.3
   make signoff SIGNOFF_PARTS=eco

That checkout's ``make layout`` rebuilds release 1.2's repaired database
(its DEF byte for byte), ``make eco`` applies the ECO to it, and the sign-off
command then runs on the ECO's configuration. A later functional change to
release 1.4's layout is made with its spare cells (Plan, Release 1.4).
