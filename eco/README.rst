ECO
===

Release 1.3 added ``ACK_DROP_SOURCES`` and ``CTRL.DROP_CLEAR`` as a
functional ECO on release 1.2's routed database. From release 1.4 on, the
RTL holds that function, so the ECO's patch and its cone copy have nothing
left to apply here, and the ECO, its sign-off configuration
(``signoff/ack_drop_sources.toml``) and its own checks are kept at the tag
``v1.3``.

To rebuild release 1.3 and sign it off:

.. code-block:: sh

   git checkout v1.3
   make signoff SIGNOFF_PARTS=eco

That checkout's ``make layout`` rebuilds release 1.2's repaired database
(its DEF byte for byte), ``make eco`` applies the ECO to it, and the sign-off
command then runs on the ECO's configuration. A later functional change to
release 1.4's layout is made with its spare cells (Plan, Release 1.4).
