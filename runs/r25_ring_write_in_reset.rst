Run 13: ring writes refused while the core is in reset
======================================================

The fault
---------

A ring write to ``CONTROL`` or ``ERROR`` while ``rst_n`` held the core in
reset was answered with operation 2 (write done) and then had no effect. The
ring node decided the answer on the header from ``busy`` alone, so it raised a
request into a core in reset, and the core side, which leaves reset with the
request still high, acknowledged it without acting, as it must for a request
that may already have been acted on. A host that set ``pause`` during a core
reset was told the write was done, and its block commands were then not held.

The mend (d520c1a) refuses a write while ``STATUS`` bit 1 (core in reset) or
bit 2 (transfer pending) is 1, in both places where the node decides: the
header's answer and ``write_taken``. The interface's sections Register ring
and Resets say so, and give the three ``ring_clk`` edges after ``rst_n`` falls
in which the node, which sees the core reset through its two-flop
synchronizer, can still answer 2 and drop the write.

The resets run of the testbench got a case for it (e2171df): ``rst_n`` is held
low for 400 ``clk`` cycles, and once ``STATUS`` bit 1 reads 1 a write to
``CONTROL`` and one to ``ERROR`` must be answered 4. After the release
``CONTROL`` is written again and read back. With the ring node of 9f14d40 put
back, ``signoff run signoff/jps_cluster.toml --only bench`` failed both resets
runs and passed the other ten:

.. code-block:: text

   fail run/test=resets,seed=1: BENCH FAIL: 1 errors (bench 1, ring 0, source 0, sink 0), after: ERROR bench at 72988000: write to CONTROL during core reset answered with operation 2
   fail run/test=resets,seed=2: BENCH FAIL: 1 errors (bench 1, ring 0, source 0, sink 0), after: ERROR bench at 75718000: write to CONTROL during core reset answered with operation 2

With the mended node the bench passed 16 of 16 items. The write to ``ERROR``
in that case was answered 4 by the old node as well, because the dropped
``CONTROL`` write left bit 2 set, so only the ``CONTROL`` write is seen to
fail before the mend. ``signoff run signoff/jps_cluster.toml --only
lock,design,bench,coverage,mutants`` on e2171df passed (bench 16 of 16,
coverage 3 of 3, mutants 2 of 2).

The run
-------

Run 13 is ``make signoff`` of e2171df in a fresh clone
(/var/cache/umuarama-jps/rel12/repo), with ``build/`` a link to an empty
folder beside it and a copy of the locked limits beside the clone, on a new
machine with 15 cores. ``make engine-final`` was started in that clone at
9f14d40 at 03:34 UTC, since no engine input changes with the ring node, and
ended at 04:38. The clone was then moved to e2171df, and ``make signoff`` ran
from 04:38:47 to 07:16:16 UTC without a change to the clone. Its engine-final
step found every engine stage up to date (45 s), as stages follow content.

.. code-block:: text

   01 engine-final PASS, 45 s              08 signoff-jps_cluster PASS, 1417 s
   02 check-utilization PASS, 2 s          08 signoff-jps_cluster_saturate PASS (only bench,gatesim), 229 s
   02 engine-views PASS, 281 s             09 check-bus-plan FAIL, 2 s
   02 scan-shift-engine PASS, 178 s        10 scan-shift-cluster PASS, 1759 s
   02 signoff-jps_engine PASS, 408 s       13 check-clock-skew PASS, 13 s
   05 cluster-final PASS, 6198 s           13 check-ir-sum PASS, 0 s
   06 check-views PASS, 53 s               13 flat-timing FAIL, 921 s
   08 check-channels PASS, 1 s             14 check-exceptions PASS, 12 s
   08 check-vt-share PASS, 2 s             15 handoff PASS, 237 s
   18 reset-xcheck-netlist PASS, 247 s     19 barrier-trip PASS, 917 s

   make signoff: FAIL, not every step passed

Engine
------

The engine build repeated run 12's exactly: the ECO's routing check found 89
and 43 markers in its two windows, and sign-off gave the same figures.

.. code-block:: text

   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_retire_pct=97.3 synth_cells=29101 cell_area_um2=4206.6 wire_length_um=1.7116e+05
     power_mw=42.588 setup_slack_ns=0.011874 hold_slack_ns=0.00012

Top
---

``cluster-final`` took 6,198 s. The tree stage's repair added 2,064 hold
buffers and global routing 53 more. The flow's worst setup after routing was
+114.6 ps. The ECO's first round added 551 hold buffers and routed clean; the
flow's figures after it were setup +103.2 ps and hold +8.3 ps. The second
round found nothing to repair.

.. code-block:: text

   SIGNOFF PASS jps_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record: 16 of 16 items passed; lock: 2 of 2 items passed; drc: 0 violations (289,005 stock markers)
   figures: synth_cells=4384 cell_area_um2=1355.6 wire_length_um=98288 power_mw=341.72
     setup_slack_ns=0.11469 hold_slack_ns=0.005493 all_levels_cells=209135

The top's figures stayed within the tolerances of runs/signoff.csv (run 12's,
recorded in 5ab5cbf), so ``record`` passed and the file was not recorded
again. A ``--record`` run started beside the sign-off was stopped once the
sign-off had passed ``record``.

=========================  ============  ============
Top                        Run 12        Run 13
=========================  ============  ============
Synthesized cells          4,385         4,384
Cell area                  1,360.3 um2   1,355.6 um2
Wire length                98,211 um     98,288 um
Setup slack (SS)           +105.7 ps     +114.7 ps
Hold slack (FF, shift)     +2.9 ps       +5.5 ps
Power at the workload      341.71 mW     341.72 mW
Cells of all levels        209,137       209,135
=========================  ============  ============

Project checks
--------------

.. code-block:: text

   ir_sum:      VDD 4.36 mV 0.62% + 9.83 mV 1.40% = 14.19 mV 2.03%; VSS 4.39 mV 0.63% + 8.14 mV 1.16% = 12.53 mV 1.79%; PASS
   clock_skew:  engine clock pins, late, spread 5.3 ps at SS, 4.9 ps at TT, 4.6 ps at FF; PASS
   vt_levels:   SLVT 18.1% of all cells, engine 18.4%, top 9.3%, limit 32%; PASS
   channels:    10 channels between 8 partitions, widest 11.688 um, limit 12 um; PASS
   exceptions:  80 excepted endpoints (40 a mode), 0 same-clock paths excepted; PASS
   scan shift:  36 chains, 34,160 flops; SCAN PASS; reset four-state simulation XCHECK PASS
   barrier:     BARRIER PASS: worst round trip 4 cycles, limit 7

``check-bus-plan`` failed on the layers (pending row ``bus_plan_layers``):

.. code-block:: text

   Strip, result buses: 784 runs, 4275 um, M2 1%, M3 7%, M4 34%, M5 58%, 729 within M4/M5/M6/M7
   bus_plan: FAIL  Strip, result buses: 55 runs leave M4/M5/M6/M7 away from their pins (M2 0.72 um, M3 28.39 um)
   Spine: 24 runs, 1847 um, M2 0%, M3 1%, M4 9%, M5 90%, 18 within M4/M5/M6/M7
   bus_plan: FAIL  Spine: 6 runs leave M4/M5/M6/M7 away from their pins (M2 0.07 um, M3 0.56 um)

Flat timing met every path (setup +112.9 ps at SS, hold +3.9 ps at FF in
shift, 257,608 nets with parasitics and none without) and failed the boundary
rule in the same group as run 12 (pending row ``flat_views``):

.. code-block:: text

   corner mode   group             kind       flat     views    diff  views endpoint
   SS     func   engine_to_engine  setup     744.5     745.7    +1.2  g_engine[1].u_engine/res_in_data[165]
   TT     func   engine_to_engine  setup     848.5     854.4    +5.9  g_engine[1].u_engine/res_in_data[165]
   FF     func   engine_to_engine  setup     908.3     915.9    +7.6  g_engine[1].u_engine/res_in_data[165]
   FAIL  TT func: engine_to_engine setup views 854.4 ps, flat 848.5 ps, views optimistic by 5.9 ps

Every SS group and every hold group was within +1.9 ps. The cause was read
off the engine's view: ``res_in_data[165]`` has 22.6 fF of pin capacitance,
the engine's own wire to its first cell, and the view's falling setup table
at TT rises about 0.095 ps for each ps of data edge between 120 and 200 ps.
The views give the top's driver as a ramp at the pin (150.3 ps at TT and
145.3 ps at FF for engine 1), while flat timing carries its waveform through
that wire (222.8 and 218.3 ps at the first cell, ``input446/A``), and 73 ps
of edge at that slope is about 7 ps, the size of the gap. An input buffer at the pin inside the engine, or views measured with the
top's driver, would remove it; neither was tried.

The worst path of each level and of each flat group is in
runs/r25_ring_write_in_reset_paths.txt (``make run-excerpts`` on this run's
folders).

Hand-off and the cluster views
------------------------------

``make handoff`` inside the run (the view writer of e2171df) passed, with
the cluster views at most 0.56 ps (SS), 0.79 ps (TT) and 0.85 ps (FF) more
optimistic than the netlist, each at a late clock-to-output of
``scan_out[35]``, and the engine views at most 0.56 ps. The cluster views'
comments give early derates of 0.8145, 0.8232 and 0.8312.

Those arcs were examined on this run's databases in scratch sessions. The
worst path into ``scan_out[35]`` starts at a ``ring_clk`` flop of the top's
last chain. The writer set each session's load after reading the
constraints, which already load every output with 10 fF. At TT the late
rising arrival at a 30 ps clock edge then read 253.79 ps at every load from
1.44 to 10 fF, and 253.22 ps at 11.52 fF. With the constraints' own
``set_load`` changed to each load, it read 245.90, 253.79 and 256.60 ps at
5.76, 10 and 11.52 fF, and with a ``set_load`` after the constraints only
(none in them) 243.12, 250.55 and 253.22 ps. So the view's low-load columns
were those of 10 fF, and its interpolation towards 11.52 fF ran below the
netlist. 3671f2a puts each session's load in place of the constraints'
``set_load`` lines. The TT view check on this run's databases, in a scratch
session outside the provenance hold, then gave at most 0.50 ps (an input's
hold check) and 0.41 ps on any late output, against 0.79 ps before. The
engine views' load columns rise with the load, and their writer is unchanged.

Release runs and hand-off on 786ae78
------------------------------------

In a second clone at 786ae78 (3671f2a and the pending rows on top of
e2171df), with ``build/`` linked to run 13's build folder and the locked
limits beside it, both release runs ran side by side with their own output
folder, and ``make handoff`` then read those two folders:

.. code-block:: text

   signoff run signoff/jps_engine.toml --release -j 4     07:07:04 to 07:22:47
   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/jps_cluster.toml --release -j 8    07:07:04 to 07:31:44
   SIGNOFF PASS jps_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make handoff HANDOFF_SIGNOFF=../release HANDOFF_OUT=../handoff   07:31:54 to 07:35:42
   check_abstract: jps_cluster: 358 signal pins match within 1 DBU, 231 supply shapes on M8 M9
   check_abstract: jps_engine: 967 signal pins match within 1 DBU, 36 supply shapes on M6
   handoff: jps_cluster SS, 323 ports with measured arcs, largest early derate that covers every output 0.8111 (m_axis_tlast fall)
   handoff: jps_cluster TT, 323 ports with measured arcs, largest early derate that covers every output 0.8201 (m_axis_tlast fall)
   handoff: jps_cluster FF, 323 ports with measured arcs, largest early derate that covers every output 0.8284 (m_axis_tlast fall)
   view_check: jps_cluster SS func, 5136 figures compared, view most optimistic by 0.46 ps (scan_in[35] hold_fall@30/10)
   view_check: jps_cluster TT func, 5136 figures compared, view most optimistic by 0.50 ps (scan_in[34] hold_fall@30/10)
   view_check: jps_cluster FF func, 5136 figures compared, view most optimistic by 0.27 ps (ring_out_valid late_fall@30/10)
   check-views: PASS, 6 sessions
   check-views-cluster: PASS, 6 sessions
   handoff: PASS, views in ../handoff

``lock`` was judged and passed at both levels. The provenance check printed
44 ``signoff_input`` lines, each naming a release report that ended SIGNOFF
PASS. The shift sessions gave the same worst figures as func. The engine
views were not rewritten (their inputs are unchanged), and their check gave
run 12's figures (at most 0.56 ps). No release is marked on these layouts,
because ``make signoff`` of e2171df failed two project checks.

Layout pictures
---------------

runs/jps_cluster_route.png and runs/jps_engine_route.png are drawn from run
13's final GDS of each level by flow/pictures/gds_image.py with the arguments
of the ``make pictures`` rule. The engine's picture is byte for byte run 12's,
as the engine build repeated.

What failed or went unchecked
-----------------------------

- ``check-bus-plan`` and ``flat-timing``'s boundary rule failed as listed
  misses, so ``make signoff`` ended FAIL.
- The new bench case sees only the ``CONTROL`` write fail before the mend.
- The interface's three ``ring_clk`` edges allow for a first synchronizer
  flop that resolves late. A scratch Icarus simulation of the ring node alone,
  with its core reset input falling between edges, answered 2 to a write
  header at the first and second rising edge after the fall and 4 at the third
  and fourth (the node of 9f14d40 answered 2 at all four). The late-resolving
  case was not simulated.
