Release 1.0.1 on run 10's layouts
=================================

Run 10 (record 16) built its layouts from 2ca2f7d, and 429f51e changes only
the README and runs/ after it, so run 10's layouts are 429f51e's. Its clone
(/var/cache/umuarama-jps/cleanD) was moved to 429f51e, with the locked limits
copied beside it so that ``lock`` is judged, and the two release runs and the
hand-off were run there one after another on 2026-12-25:

.. code-block:: text

   signoff run signoff/jps_engine.toml --release -j 4     10:05 to 10:23
   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/jps_cluster.toml --release -j 4    10:23 to 11:52
   SIGNOFF PASS jps_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make handoff                                           11:52 to 11:54
   check_gds: PASS (jps_cluster), check_gds: PASS (jps_engine)
   check_abstract: PASS (jps_cluster, 358 signal pins), check_abstract: PASS (jps_engine, 967 signal pins)
   handoff: PASS, views in build/handoff

The figures are run 10's: engine setup +10.2 ps and hold +3.5 ps, top setup
+66.2 ps and hold +4.7 ps, ``record`` passed at both levels. ``lock`` passed
at both levels (release 1.0 had it not applicable).

What this release does not cover
--------------------------------

The hand-off of 429f51e is the one that the review of release 1.0 found
wanting: its provenance check accepts a missing report and never reads the
verdict (record 17), and its Liberty views carry no on-chip variation. Its
Liberty check compared the views with the netlist without derates, and only
the late clock-to-output arc and the scalar checks were judged; the early
arc was shown, up to 14.4 ps later in the view than in the netlist
(``bar_done`` at SS). Timed with the view check of the next release against
the engine's own netlist and constraints, these engine views are up to
26.9 ps optimistic in hold at SS (``res_in_data[69]``), 20.3 ps at TT and
15.4 ps at FF, and 2,764 of 3,836 figures at SS are more than 1 ps optimistic
(``make check-views`` with the constraints of 429f51e, on run 10's engine).
