Scratch run 11: the changes for release 1.1 on a new engine and top
===================================================================

Run 11 built everything that the review of release 1.0 changed: the engine
closed for the top's input edges, views with sign-off's derates, the view
checks, the bus plan's layers, the hand-off held to the sign-off runs, and
flat timing against the views. It ran in a scratch clone
(/var/cache/umuarama-jps/engE, ``build/`` linked to an empty folder, the
locked limits beside it) with the project's pinned thread counts.

How it was run
--------------

The engine was built by ``make engine-final`` from 6d1d2ae (10:42 to 12:12
UTC). Its constraints then closed every data input for the top's edges in
every mode, where the committed ones do so in the layout flow's mode only
(sign-off needs a driving cell at every input), and its ECO ran the script of
before 0a4cfbb. The clone was then moved to c0c6ed9, with the dates of the
engine's constraints and ECO scripts set back so that the engine was not
built again, and ``make signoff`` ran from 12:12. This is a scratch run, not
a clean checkout of one commit.

Engine
------

.. code-block:: text

   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=29101 setup_slack_ns=0.013066 hold_slack_ns=0.005486
   engine_views: SS, 960 ports with measured arcs, largest early derate that covers every output 0.8934 (res_out_data[102] rise)
   engine_views: TT, 960 ports with measured arcs, largest early derate that covers every output 0.8970 (res_out_data[199] rise)
   engine_views: FF, 960 ports with measured arcs, largest early derate that covers every output 0.9025 (res_out_data[199] rise)
   view_check: jps_engine SS func, 15352 figures compared, view most optimistic by 0.61 ps (res_out_data[170] late_fall@30/10)
   view_check: jps_engine TT func, 15352 figures compared, view most optimistic by 0.59 ps (bc_out_data[115] late_fall@30/10)
   view_check: jps_engine FF func, 15352 figures compared, view most optimistic by 0.37 ps (bc_out_data[80] late_rise@30/10)
   check-views: PASS, 6 sessions

The engine's setup is +13.1 ps and its hold +5.5 ps (run 10: +10.2 and
+3.5). ``lock`` was judged and passed. The views took 478 s (three corners
side by side, each with seven load sessions and one for the checks), and the
view check 69 s.

The same check on release 1.0's views (run 10's engine, with the
constraints of 429f51e) fails at every corner:

.. code-block:: text

   view_check: jps_engine SS func, 3836 figures compared, view most optimistic by 26.94 ps (res_in_data[69] hold_rise)
   view_check: jps_engine TT func, 3836 figures compared, view most optimistic by 20.29 ps (res_in_data[70] hold_rise)
   view_check: jps_engine FF func, 3836 figures compared, view most optimistic by 15.44 ps (res_in_data[165] hold_rise)
   check-views: FAIL, 0 of 6 sessions passed

Top
---

Global routing had no overflow, with every spine and strip result run in the
clock layer range M4 to M7 (808 runs). The global-route stage added 88 hold
buffers (run 10: 41), and the ECO's first round 720, as the views' hold
checks at the engine inputs now carry the engine's derated tree; the flow's
figures before and after that round were setup +103.3 and +103.5 ps and hold
-39.6 and +8.3 ps. The second round met DRT-1231 on
``u_west_merge.g_station[0].u_station.out_data[47]$_DFF_P_/SI`` (another
merge-station flop than run 10's) and routed clean in its second attempt.

How it ended
------------

The machine that held the scratch clone was shut down while the top's second
ECO round was in its second attempt. The clone and its build folder were lost
with it, so the top's sign-off, flat timing, the bus-plan check, the cluster
view checks and the hand-off of run 11 were never run, and nothing above the
ECO is known for this run. Release 1.1's run from one commit (record 24)
builds everything again from an empty build folder.
