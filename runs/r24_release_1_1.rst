Run 12: release 1.1, ``make signoff`` of one unchanged commit
=============================================================

Run 12 is ``make signoff`` of c26870c in a fresh clone
(/var/cache/umuarama-jps/rel11/repo), with ``build/`` a link to an empty
folder beside it and a copy of the locked limits beside the clone, so that
``lock`` is judged. The clone was not changed from the start to the end of
the run, and nothing was written into it but the build folder. The run
started at 14:21 UTC on 2026-12-25, on a new machine with 15 cores (the
project's pinned thread counts: six for the engine flow, four for the top's).
The commits after c26870c change the README, the specification's review
table and runs/ only.

Engine
------

``engine-final`` took 5,009 s. The ECO's hold and setup round met no
DRT-1231; its routing check found 89 and 43 markers in its two windows and
repaired them in its first round. The flow's own figures before and after
the ECO were setup +0.7 and +4.3 ps and hold -12.5 and +2.6 ps.

.. code-block:: text

   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_retire_pct=97.3 synth_cells=29101 die_area_um2=10701 core_area_um2=10036 cell_area_um2=4206.6
     wire_length_um=1.7116e+05 power_mw=42.588 period_ns=1.25 setup_slack_ns=0.011874 hold_slack_ns=0.00012
   output_setup/func/SS  0.011874 ns, bc_out_data[53]$_DFF_P_/QN to bc_out_data[53]
   hold/func/FF          0.00012 ns, bc_in_data[45] to bc_out_data[45]$_DFF_P_/D
   ir: drop/VDD 0.62286 % (at most 0.8), drop/VSS 0.627 % (at most 0.8)
   clocks: port_skew/func/SS 26.2 ps (at most 62.5), clock pin slew 51.1 ps at TT (at most 60)
   record: 15 of 15 items passed; lock: 2 of 2 items passed

The engine's worst hold, +0.12 ps at FF, is an input path: ``bc_in_data[45]``
through the broadcast station's register, timed from the input budget with
the sign-off's BUFx4 at the input. The layout flow closed that input for the
top's edge (a 320 ps transition, 10 ps at the early corner), and its own
figure after the ECO was +2.6 ps. At the top the path is timed on the view's
hold check against the top's real driver (below), not on this budget.

Views and their check (``engine-views`` 423 s, ``check-views`` 95 s):

.. code-block:: text

   engine_views: SS, 960 ports with measured arcs, largest early derate that covers every output 0.8940 (res_out_data[192] rise)
   engine_views: TT, 960 ports with measured arcs, largest early derate that covers every output 0.8962 (res_out_data[192] rise)
   engine_views: FF, 960 ports with measured arcs, largest early derate that covers every output 0.9022 (res_out_data[192] rise)
   view_check: view cells take a early cell derate of 0.89 (constraints/jps_cluster.sdc)
   view_check: jps_engine SS func, 15352 figures compared, view most optimistic by 0.51 ps (bc_out_data[101] late_fall@30/10)
   view_check: jps_engine SS shift, 15360 figures compared, view most optimistic by 0.51 ps (bc_out_data[101] late_fall@30/10)
   view_check: jps_engine TT func, 15352 figures compared, view most optimistic by 0.56 ps (bc_out_first late_fall@30/10)
   view_check: jps_engine TT shift, 15360 figures compared, view most optimistic by 0.56 ps (bc_out_first late_fall@30/10)
   view_check: jps_engine FF func, 15352 figures compared, view most optimistic by 0.38 ps (res_out_data[90] late_fall@30/10)
   view_check: jps_engine FF shift, 15360 figures compared, view most optimistic by 0.38 ps (res_out_data[90] late_fall@30/10)
   check-views: PASS, 6 sessions

``signoff run signoff/jps_engine.toml --release -j 4`` on the engine's final
database, in the same clone with its own output folder, 16:32 to 16:54 UTC:

.. code-block:: text

   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The engine's scan shift (4 of 4 chains, 298 s) and ``check-utilization``
(55.87%) passed.

Top
---

``cluster-final`` took 7,300 s. The tree stage's repair added 2,108 hold
buffers and global routing 53 more; global routing had no overflow, with the
808 spine and strip result runs (876 nets) typed into the clock layer range
M4 to M7. Detailed routing took 2,595 s (3,102, 339, 203, 8 and 0
violations). The ECO's first round added 490 hold buffers and routed clean in
its first attempt (3,308, 309, 165, 0); the flow's figures before and after
it were setup +102.1 and +98.1 ps and hold -37.9 and +6.7 ps. The second
round found no slew or capacitance violation and changed nothing, so the
router's DRT-1231 did not come up in this run.

.. code-block:: text

   SIGNOFF FAIL jps_cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   record: fail cell_area_um2: 1360.3, recorded as 1312.1 (within 26.2)
           fail setup_slack_ns: 0.10565, recorded as 0.066168 (within 0.025)
           fail wire_length_um: 98211, recorded as 93242 (within 1.86e+03)
   figures: synth_cells=4385 die_area_um2=99019 cell_area_um2=1360.3 wire_length_um=98211 power_mw=341.71
     setup_slack_ns=0.10565 hold_slack_ns=0.00289 all_levels_cells=209137
   setup/func/SS   0.10565 ns, scan_in[14] to g_engine[3].u_engine/scan_in[2]
   hold/func/FF    0.004873 ns, s_axis_tvalid to u_input.spare_valid$_SDFF_PN0_/D
   hold/shift/FF   0.00289 ns, scan_en to _5887_/SE
   ir: drop/VDD 1.4047 % (at most 2.2), drop/VSS 1.1629 %
   clocks: port_skew/func/SS/clk 33.4 ps (at most 62.5), clock pin slew 44.4 ps at TT (at most 60)
   clock_arrival_clk_func SS/TT/FF 502.7 / 370.7 / 294.3 ps, ring_clk 88.0 / 66.6 / 55.3 ps
   lock: 2 of 2 items passed; drc: 0 violations (289,349 stock markers); lvs: pass

The figures that moved are run 10's in runs/signoff.csv: run 12's top has
more hold buffers (the views' hold checks now carry the engine's derated
tree) and the spine and strip runs on M4 to M7, and its setup slack is 39.5
ps better. No other check failed. ``handoff`` failed because the top's
report did not end SIGNOFF PASS:

.. code-block:: text

   signoff_input: FAIL, build/signoff/jps_cluster/report.json ended SIGNOFF FAIL, checks not passed: record

Project checks
--------------

.. code-block:: text

   ir_sum:       VDD 4.36 mV 0.62% + 9.83 mV 1.40% = 14.19 mV 2.03%; VSS 4.39 mV 0.63% + 8.14 mV 1.16% = 12.53 mV 1.79%; PASS
   clock_skew:   engine clock pins, late, spread 4.0 ps at SS, 3.4 ps at TT, 2.9 ps at FF; PASS
   vt_levels:    SLVT 18.0% of all cells, engine 18.4%, top 7.0%, limit 32%; PASS
   channels:     10 channels between 8 partitions, widest 11.688 um, limit 12 um; PASS
   exceptions:   80 excepted endpoints, 0 same-clock paths excepted; PASS
   scan shift:   cluster 36 passed, 0 failed (2,104 s); reset four-state simulation XCHECK PASS
   barrier trip: worst round trip 4 cycles at every engine, limit 7; PASS

``check-bus-plan`` failed on the layers, as the pending row
``bus_plan_layers`` says; stations, latencies, pin layers and the 2,526
row-gap jumpers (all on M5) passed:

.. code-block:: text

   Strip, result buses: 784 runs, 4144 um, M2 1%, M3 7%, M4 32%, M5 59%, M6 0%, 722 within M4/M5/M6/M7
   bus_plan: FAIL  Strip, result buses: 62 runs leave M4/M5/M6/M7 away from their pins (M2 2.20 um, M3 41.87 um)
   Spine: 24 runs, 1681 um, M2 0%, M3 1%, M4 9%, M5 89%, M6 0%, 19 within M4/M5/M6/M7
   bus_plan: FAIL  Spine: 5 runs leave M4/M5/M6/M7 away from their pins (M2 0.07 um, M3 0.65 um)

Flat timing
-----------

Flat timing (1,060 s) met every path, and failed only the boundary rule
against the views (pending row ``flat_views``):

.. code-block:: text

   corner mode   engines jumpers spef_nets unannotated   setup   hold  jumper_bc_hold  jumper_res_hold
   SS     func         8    2526    257628           0   103.6    5.0           108.6            102.4
   FF     shift        8    2526    257628           0  6116.4    2.9            48.4             48.5
   4345 boundary nets compared with the two files, 0 differ

   Worst slack by path group in ps (setup / hold)
   corner mode   inside_engines  engine_to_engine  engine_to_top  top_to_engine  inside_top   from_ports  to_ports
   SS     func   188.0 / 5.0     722.6 / 102.4     686.1 / 11.6   667.0 / 113.2  482.6 / 32.8 103.6 / 25.2 238.5 / 80.1
   FF     func   639.0 / 3.7     897.9 / 48.4      858.4 / 14.3   942.3 / 22.6   781.9 / 6.7  361.3 / 4.9  404.5 / 34.6

   Boundary groups, difference = views - flat (fails above +5.0 ps)
   SS func  top_to_engine setup +2.0, hold +1.4; engine_to_top setup +0.1, hold -2.8; engine_to_engine setup +0.7, hold -3.3
   TT func  top_to_engine setup +1.5, hold +1.1; engine_to_top setup +0.2, hold -4.3; engine_to_engine setup +5.5, hold -3.3
   FF func  top_to_engine setup +1.4, hold +0.7; engine_to_top setup +0.4, hold -4.9; engine_to_engine setup +7.3, hold -4.1
   FAIL  TT func: engine_to_engine setup views 839.6 ps, flat 834.1 ps, views optimistic by 5.5 ps
   FAIL  FF func: engine_to_engine setup views 905.2 ps, flat 897.9 ps, views optimistic by 7.3 ps
   (shift gives the same four groups' figures and fails the same two)

Run 10's views, which carried no derates, were up to 36.0 ps more optimistic
than flat timing (record 19); with the views of R18 the SS groups and every
hold group are within +2.0 ps, and the views are pessimistic in the hold
groups from the engines. The two failing groups pass through
``res_in_data[165]`` of row 2 and row 0 engines, where flat timing gives the
engine's first input cell a 218 to 231 ps edge and the views see 145 to
160 ps at the pin; the view check judges setup checks at 10 ps and at the
pin's 200 ps limit only. Which of the two explains the gap was not examined.
Every partition budget point held at every placement; the tightest was
``res_out`` at FF, 3.8 ps over its 40 ps point.

The worst path of each level and of each flat group is in
runs/r24_release_1_1_paths.txt (``make run-excerpts`` on this run's folders).
The flat hold inside an engine is +3.7 ps at FF. The engine's own worst
hold (+0.1 ps) is an input budget path, and its worst internal register path
was not read out for this record, so the loss of record 21 (the top's clock
wire to the engine pin, derated past the last common point) was not measured
again here.

Recording the figures
---------------------

``record`` failed only because the top's figures had moved, so they were
recorded on run 12's layouts: ``signoff run signoff/jps_cluster.toml
--record -j 4`` in a second clone of c7edab5 (a documents-only commit after
c26870c) whose ``build/`` linked run 12's build folder, with its own output
folder, 18:27 to 19:15 UTC. ``lock`` was not applicable there, as no locked
limits lay beside that clone.

.. code-block:: text

   SIGNOFF PASS jps_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It rewrote the top's rows of runs/signoff.csv (cell area 1,360.34 um2, hold
+2.89 ps, power 341.712 mW, setup +105.655 ps, timed endpoints and wire
length), and left the engine's rows as they were. The file was committed as
5ab5cbf.

A stage follows content
-----------------------

In run 12's clone, after it had been moved to 5ab5cbf (documents,
signoff/pending and runs/ changed), every tracked file was touched
(``git ls-files -z | xargs -0 touch``, 19:15 UTC) and ``make -n engine-final
engine-views ENGINE_VIEW_STAGE=6_final.odb ENGINE_VIEW_VARIANT=eco
cluster-final`` was run. The content-date script gave every file its
recorded date back (``flow/jps_engine/config.mk`` from 19:15:52 to 14:21:11),
and neither flow's makefile had a stage to redo: the dry run lists only the
phony checks that read the databases (the netlist's canonical form, which
rewrites the file only when it changes, the Vt share, the outline, stage and
floorplan checks, the channel and jumper checks and the placement pictures),
no synthesis, placement, tree, routing or ECO command, and

.. code-block:: text

   make[1]: Nothing to be done for 'engine-eco'.
   make: Nothing to be done for 'engine-views'.
   make[1]: Nothing to be done for 'cluster-eco'.

A full ``make signoff`` in the built folder was not run again, as it would
have taken the machine for another two hours of sign-off runs and
simulations.

Release runs and hand-off on 5ab5cbf
------------------------------------

Run 12's clone was moved to 5ab5cbf (``git pull``; runs/signoff.csv and
documents changed, no build input), with the locked limits beside it. Both
release runs ran side by side with their own output folder (``../release2``),
and ``make handoff`` then read those two folders:

.. code-block:: text

   signoff run signoff/jps_engine.toml --release -j 4     19:15:05 to 19:33:44
   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/jps_cluster.toml --release -j 8    19:15:05 to 19:41:37
   SIGNOFF PASS jps_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make handoff HANDOFF_SIGNOFF=../release2               19:41:37 to 19:46:14
   handoff: build/handoff/jps_cluster/jps_cluster.v from ../release2/jps_cluster/layout/final.v
   handoff: build/handoff/jps_cluster/jps_cluster_SS.spef from ../release2/jps_cluster/parasitics/SS.spef
   handoff: build/handoff/jps_cluster/jps_cluster_TT.spef from ../release2/jps_cluster/parasitics/TT.spef
   check_gds: jps_cluster 222.534 x 444.960 um, 104575 shapes of its own
   check_gds: jps_engine 105.408 x 101.520 um, 255900 shapes of its own, placed 8 times in jps_cluster
   check_gds: PASS
   handoff: build/handoff/jps_cluster/jps_cluster_FF.spef from ../release2/jps_cluster/parasitics/FF.spef
   check_abstract: jps_cluster: 358 signal pins match within 1 DBU, 231 supply shapes on M8 M9, 411582 routed shapes inside the obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   check_abstract: PASS
   check_gds: jps_engine 105.408 x 101.520 um, 255900 shapes of its own
   handoff: build/handoff/jps_engine/jps_engine.v from ../release2/jps_engine/layout/final.v
   handoff: build/handoff/jps_engine/jps_engine_SS.spef from ../release2/jps_engine/parasitics/SS.spef
   handoff: build/handoff/jps_engine/jps_engine_TT.spef from ../release2/jps_engine/parasitics/TT.spef
   handoff: build/handoff/jps_engine/jps_engine_FF.spef from ../release2/jps_engine/parasitics/FF.spef
   check_abstract: jps_engine: 967 signal pins match within 1 DBU, 36 supply shapes on M6, 782717 routed shapes inside the obstructions on M1 M2 M3 M4 M5 M6
   handoff: jps_cluster SS, 323 ports with measured arcs, largest early derate that covers every output 0.6776 (ring_out_valid fall)
   handoff: wrote build/handoff/jps_cluster/jps_cluster_SS.lib
   handoff: jps_cluster FF, 323 ports with measured arcs, largest early derate that covers every output 0.7267 (ring_out_valid fall)
   handoff: wrote build/handoff/jps_cluster/jps_cluster_FF.lib
   handoff: jps_cluster TT, 323 ports with measured arcs, largest early derate that covers every output 0.7041 (ring_out_valid fall)
   handoff: wrote build/handoff/jps_cluster/jps_cluster_TT.lib
   view_check: jps_engine FF func, 15352 figures compared, view most optimistic by 0.38 ps (res_out_data[90] late_fall@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: PASS, jps_engine FF func
   view_check: jps_engine FF shift, 15360 figures compared, view most optimistic by 0.38 ps (res_out_data[90] late_fall@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: PASS, jps_engine FF shift
   view_check: jps_engine SS func, 15352 figures compared, view most optimistic by 0.51 ps (bc_out_data[101] late_fall@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: PASS, jps_engine SS func
   view_check: jps_engine SS shift, 15360 figures compared, view most optimistic by 0.51 ps (bc_out_data[101] late_fall@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: PASS, jps_engine SS shift
   view_check: jps_engine TT func, 15352 figures compared, view most optimistic by 0.56 ps (bc_out_first late_fall@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: PASS, jps_engine TT func
   view_check: jps_engine TT shift, 15360 figures compared, view most optimistic by 0.56 ps (bc_out_first late_fall@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: PASS, jps_engine TT shift
   check-views: PASS, 6 sessions
   view_check: FAIL, jps_cluster SS func: 6 figures more than 1.0 ps optimistic (first: scan_out[34] late_rise@30/10 view 4619.7 netlist 4618.5; scan_out[34] late_fall@30/10 view 4627.3 netlist 4626.1; scan_out[34] late_rise@100/10 view 4606.0 netlist 4605.0),
   view_check: FAIL, jps_cluster SS shift: 6 figures more than 1.0 ps optimistic (first: scan_out[34] late_rise@30/10 view 9619.7 netlist 9618.5; scan_out[34] late_fall@30/10 view 9627.3 netlist 9626.1; scan_out[34] late_rise@100/10 view 9606.0 netlist 9605.0)
   view_check: FAIL, jps_cluster TT func: 8 figures more than 1.0 ps optimistic (first: scan_out[34] late_rise@30/10 view 4711.6 netlist 4710.3; scan_out[34] late_fall@30/10 view 4716.3 netlist 4715.1; m_axis_tlast late_rise@100/10 view 621.8 netlist 620.8), 0
   view_check: FAIL, jps_cluster TT shift: 8 figures more than 1.0 ps optimistic (first: scan_out[34] late_rise@30/10 view 9711.6 netlist 9710.3; scan_out[34] late_fall@30/10 view 9716.3 netlist 9715.1; m_axis_tlast late_rise@100/10 view 9371.8 netlist 9370.8)
   view_check: FAIL, jps_cluster FF func: 12 figures more than 1.0 ps optimistic (first: m_axis_tlast late_rise@30/10 view 759.4 netlist 758.3; scan_out[34] late_rise@30/10 view 4765.7 netlist 4764.4; scan_out[34] late_fall@30/10 view 4768.8 netlist 4767.6), 0
   view_check: FAIL, jps_cluster FF shift: 12 figures more than 1.0 ps optimistic (first: m_axis_tlast late_rise@30/10 view 9509.4 netlist 9508.3; scan_out[34] late_rise@30/10 view 9765.7 netlist 9764.4; scan_out[34] late_fall@30/10 view 9768.8 netlist 9767.6)
   view_check: jps_cluster FF func, 5136 figures compared, view most optimistic by 1.31 ps (scan_out[34] late_rise@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: jps_cluster FF shift, 5144 figures compared, view most optimistic by 1.31 ps (scan_out[34] late_rise@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: jps_cluster SS func, 5136 figures compared, view most optimistic by 1.21 ps (scan_out[34] late_rise@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: jps_cluster SS shift, 5144 figures compared, view most optimistic by 1.21 ps (scan_out[34] late_rise@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: jps_cluster TT func, 5136 figures compared, view most optimistic by 1.35 ps (scan_out[34] late_rise@30/10), 0 timed in the netlist only, 0 in the view only
   view_check: jps_cluster TT shift, 5144 figures compared, view most optimistic by 1.35 ps (scan_out[34] late_rise@30/10), 0 timed in the netlist only, 0 in the view only
   check-views-cluster: FAIL, 0 of 6 sessions passed, see /var/cache/umuarama-jps/rel11/repo/build/handoff/work/view_check/jps_cluster

The hand-off's provenance check printed 44 lines of the form
``signoff_input: build/jps_cluster/results/asap7/jps_cluster/eco/6_final.odb
is the file that ../release2/jps_cluster/report.json read (SIGNOFF PASS)``
and none other (left out above). Both levels signed off with ``--release``
and ``lock`` judged. The hand-off's provenance check, its GDS and abstract checks and the engine views' check
passed; the cluster views' check failed at every corner and in both modes, by
0.21 to 0.35 ps beyond its 1 ps rule, in the late clock-to-output figures of
``scan_out[34]`` and ``m_axis_tlast`` at the 30 ps (and, at TT, 100 ps)
clock edge. The early derates that the cluster views' comments give are
0.6776 at SS, 0.7041 at TT and 0.7267 at FF (``ring_out_valid`` fall). The
cause of the 0.35 ps was not examined, and release 1.1 is not marked (pending
row ``cluster_views``).

Layout pictures
---------------

runs/jps_engine_route.png and runs/jps_cluster_route.png are drawn from run
12's final GDS of each level by flow/pictures/gds_image.py with the arguments
of the ``make pictures`` rule (committed in 5ab5cbf).

What is open
------------

- ``cluster_views``: the hand-off fails on the cluster views (above).
- ``flat_views``: two engine-to-engine setup groups at TT and FF.
- ``bus_plan_layers``: short pieces below M4 on the routed top.
- The engine's hold margin (+0.1 ps at FF on an input budget) and setup
  margin (+11.9 ps at SS) are thin.
