Run 14: input buffers at the engine's pins, and the engine's output edges
=========================================================================

The fault
---------

Flat timing's boundary rule failed in runs 12 and 13: engine-to-engine setup
through ``res_in_data[165]`` of engine 1 had 5.9 ps (TT) and 7.6 ps (FF) more
slack with the engine views than flat, against 5 ps (record 25). That pin had
22.6 fF of the engine's own wire ahead of its first cell. The flow gives each
data input a buffer of its own before global placement (``buffer_ports``),
and the placer had pulled that buffer towards its loads, so the wire from the
pin to the buffer crossed the engine. The views give the top's driver as a
ramp at the pin, while flat timing carries the driver's edge through that
wire.

The mend (42847af) puts each input buffer back at the row point nearest its
pin after global placement (flow/scripts/port_buffers.tcl, sourced after scan
stitching), and detailed placement legalizes it. On the global placement of a
scratch build of 19662b0 the script moved 437 buffers, from a mean of 22.3 um
between pin and buffer to 6.4 um (farthest 24.5 um, pins over the east
macros), and detailed placement legalized them with no failure (largest move
22 um).

First build: the engine's hold (42847af)
----------------------------------------

``make signoff`` of 42847af started in a fresh clone with an empty build
folder at 08:13:30 UTC. ``engine-final`` passed in 3,533 s, and the engine's
sign-off failed on one endpoint:

.. code-block:: text

   fail hold/func/FF: -0.003099 ns (at least 0), res_in_data[4] to g_pass[0].u_station.out_data[4]$_DFF_P_/D; 1 of 8467 endpoints miss
   SIGNOFF FAIL jps_engine (not signed off): 28 passed; failed: slack

The input buffer at the pin now drives the feedthrough station's long input
wire, whose flop sits behind a gated clock 30 ps later than the reference
register. The ECO (one round: repair against the routed extraction, then every
signal wire routed again) had repaired the station inputs to +6.9 ps of hold
on its extraction before its route, and the route moved those wires: its own
extraction after the route read -0.7 ps, sign-off -3.1 ps. That run's top was
stopped after its detailed route; its global-routed database served the bus
layer experiments below.

ef4f952 gives the engine's ECO a second round in a session of its own
(flow/scripts/engine_eco_round2.tcl): it repairs on round one's extraction
and routes again only the nets of cells that it added, resized or moved, as
the top's second round does.

Run 14: ``make signoff`` of ef4f952
-----------------------------------

Run 14 ran in a second clone at ef4f952 whose build folder began as a copy of
the first build's engine folder: every engine stage up to the routed database
has the same inputs at both commits, and round one of the ECO differs between
them only in the names of the database and extraction it writes, so its
database and extraction were copied under the new names. Round two then ran
in that clone (09:27:35 to 09:48:52 UTC): it started from the extraction's
-0.7 ps, added 14 hold buffers, routed 93 nets again (53 cells added, resized
or moved) with no violation after three iterations, and its extraction read
setup +5.6 ps and hold +4.4 ps. ``make signoff`` then ran from 09:55:21 UTC
and found every engine stage up to date:

.. code-block:: text

   01 engine-final PASS, 59 s              08 signoff-jps_cluster FAIL, 1197 s
   02 check-utilization PASS, 2 s          08 signoff-jps_cluster_saturate PASS (only bench,gatesim), 217 s
   02 engine-views PASS, 323 s             09 check-bus-plan FAIL, 2 s
   02 scan-shift-engine PASS, 229 s        10 scan-shift-cluster PASS, 1605 s
   02 signoff-jps_engine PASS, 504 s       13 check-clock-skew PASS, 15 s
   05 cluster-final PASS, 6591 s           13 check-ir-sum PASS, 0 s
   06 check-views PASS, 56 s               13 flat-timing PASS, 1064 s
   08 check-channels PASS, 1 s             14 check-exceptions PASS, 17 s
   08 check-vt-share PASS, 3 s             15 handoff FAIL, 0 s
   18 reset-xcheck-netlist PASS, 303 s     19 barrier-trip PASS, 1155 s

   make signoff: FAIL, not every step passed      (ended 12:42:40 UTC)

The engine signed off with more hold and less setup than in run 13:

.. code-block:: text

   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=4204.8 wire_length_um=1.7246e+05 power_mw=42.533
     setup_slack_ns=0.008806 hold_slack_ns=0.001296

The top failed two items:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst g_engine[5].u_engine/res_out_ready[0] 0.08997 ns (at most 0.08)
   fail setup_slack_ns: 0.066768, recorded as 0.10565 (within 0.025)
   fail wire_length_um: 93820, recorded as 98211 (within 1.96e+03)
   SIGNOFF FAIL jps_cluster (not signed off): 28 passed; failed: electrical, record

- ``electrical``: ``res_out_ready[0]`` of six engines, each reached from the
  engine below through an abutment jumper, came in at 90.0 ps against the
  80 ps that the engine's views allow there. The jumpers are fixed wires
  without buffers, so the top cannot repair them. The driving pin,
  ``res_in_ready[0]``, is fed by a BUFx2 59 um from it over M3, as in run 13,
  but that wire's capacitance in the view rose from 5.7 fF to 9.8 fF, and the
  view's edge at the smallest load from 57.3 ps to 93.9 ps (SS). The route of
  the wire is the same as in run 13 (58.2 um of M3); the likely cause is the
  neighbouring input wires, which now leave the buffers at the north pins and
  run beside it. The engine's constraints gave its outputs no edge budget, so
  nothing in the engine's flow held this edge.
- ``record``: the top's setup slack and wire length moved beyond the
  tolerances recorded from run 12. The worst top path is now ``scan_in[13]``
  into an engine's ``scan_in[1]`` in func, whose setup check in the view grew
  to 92.6 ps: the engine's wire from that pin to its first scan flop now lies
  behind the buffer at the pin, where the view measures it, and no longer
  ahead of it, where a ramp at the pin hid it. The top's wire is 4,391 um
  shorter.

Flat timing now passes the boundary rule. Every group is within +2.0 ps,
where engine-to-engine setup was +7.6 ps:

.. code-block:: text

   corner mode   group             kind       flat     views    diff
   SS     func   top_to_engine     setup     645.7     647.7    +2.0
   SS     func   engine_to_engine  setup     755.8     755.6    -0.2
   TT     func   engine_to_engine  setup     899.7     899.6    -0.1
   FF     func   engine_to_engine  setup     977.1     977.3    +0.2
   FF     func   engine_to_top     hold       15.4      10.4    -5.0
   flat_timing: PASS

Flat setup is +64.8 ps at SS (``scan_in`` into an engine) and flat hold +4.2
ps at FF inside an engine. A second ``make flat-timing`` started by hand at
12:20 UTC on the same folders wrote into the same output folder while this
step was still running and was stopped at 12:33; both read the same inputs,
but the step's summary may have read result files that the second one wrote,
so this pass is not counted.

``check-bus-plan`` failed as in run 13 (54 of 784 strip result runs and 6 of
24 spine runs leave M4 to M7 away from their pins). The hand-off was not
made, since the top did not sign off.

The engine's output edges (fda7d68, 9426350)
--------------------------------------------

constraints/jps_engine_outputs.sdc gives every output that reaches a
neighbouring engine through a jumper its receiving input's budget:
``bc_out_*`` 320 ps, ``res_out_*`` 200 ps, ``res_in_ready`` 80 ps. The
engine's sign-off reads it in both modes, and the ECO's round two holds it:
an output whose edge on the routed extraction exceeds 90% of its budget gets a
BUFx4f of its own in the row nearest its pin (flow/scripts/jumper_outputs.tcl).
Two other repairs came first. With ``repair_design`` ahead of the round's
timing repair (fda7d68, a round two that was stopped once its repair had
run) it found 135 slew violations, all but three at the first cells behind
the 320 ps input ramps of the flow's constraints, and changed nothing. In a
scratch session on round one's database, upsizing the driver of
``res_in_ready[0]`` step by step to BUFx12f left it over 72 ps, since its
59 um of M3 set the edge; the buffer at the pin removed all three outputs
over 72 ps there (``res_in_ready[0]`` to ``[2]``).

Run 14b: the engine's ECO of 9426350 and the top's ECO again
-------------------------------------------------------------

Run 14b ran the steps of ``make signoff`` (``make -j4 signoff-steps`` and
the summary) at 9426350 in a third clone whose build folder began as a copy
of run 14's. The engine's ECO round two ran again there (12:29:42 to
12:53:26 UTC, with the report and GDS): ``jumper_outputs`` buffered
``res_in_ready[0]`` to ``[2]`` at their pins, the round added 14 hold
buffers and routed 56 nets again (31 cells added, resized or moved), and its
extraction read setup +5.6 ps and hold +4.7 ps. The top's GDS was merged
again with the new engine GDS before the steps began. Since the engine views
changed, the steps ran ``cluster-final`` again; its base stages were found
up to date and both rounds of the top's ECO ran (96d4de0 changed the bus
layer script they read), so the top's wires were all routed again with the
bus guides. Round one added 610 hold buffers and 7 slew buffers and routed
clean; round two found no slew violation left, added 4 buffers and routed
8 nets, and the flow's figures after it were setup +64.6 ps and hold +8.0 ps.
``cluster-final`` took 3,779 s.

.. code-block:: text

   01 engine-final PASS, 53 s              08 signoff-jps_cluster FAIL, 1153 s
   02 check-utilization PASS, 2 s          08 signoff-jps_cluster_saturate PASS (only bench,gatesim), 195 s
   02 engine-views PASS, 316 s             09 check-bus-plan FAIL, 2 s
   02 scan-shift-engine PASS, 214 s        10 scan-shift-cluster PASS, 1445 s
   02 signoff-jps_engine PASS, 484 s       13 check-clock-skew PASS, 11 s
   05 cluster-final PASS, 3779 s           13 check-ir-sum PASS, 0 s
   06 check-views PASS, 56 s               13 flat-timing PASS, 960 s
   08 check-channels PASS, 1 s             14 check-exceptions PASS, 11 s
   08 check-vt-share PASS, 3 s             15 handoff FAIL, 0 s
   18 reset-xcheck-netlist PASS, 254 s     19 barrier-trip PASS, 986 s

   make signoff: FAIL, not every step passed      (steps 12:53:46 to 14:47:43 UTC)

.. code-block:: text

   SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=4205.1 wire_length_um=1.7245e+05 power_mw=42.533
     setup_slack_ns=0.008347 hold_slack_ns=0.001464

   fail setup_slack_ns: 0.068479, recorded as 0.10565 (within 0.025)
   fail wire_length_um: 93783, recorded as 98211 (within 1.96e+03)
   SIGNOFF FAIL jps_cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   figures: cell_area_um2=1346.7 wire_length_um=93783 power_mw=341.28
     setup_slack_ns=0.068479 hold_slack_ns=0.007102 all_levels_cells=209135

The top's ``electrical`` check passed: the jumper inputs are within their
limits. Only ``record`` failed, on the two figures that run 14 had moved
for the reasons given there.

The top's figures were then recorded on these layouts: ``signoff run
signoff/jps_cluster.toml --record -j 4`` in the same clone, with its own
output folder, from 14:03 to 14:51 UTC, beside the steps. ``lock`` was
judged and passed.

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jps_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It rewrote the top's rows of runs/signoff.csv (cell area 1,346.67 um2, hold
+7.10 ps, power 341.282 mW, setup +68.479 ps, 4,384 synthesized cells, wire
length 93,782.7 um) and left the engine's rows as they were. With them, the
top's figures of this run lie within their tolerances.

Flat timing passed, in this clone's own output folder, with every boundary
group within +2.0 ps:

.. code-block:: text

   corner mode   group             kind       flat     views    diff
   SS     func   top_to_engine     setup     646.3     648.3    +2.0
   SS     func   engine_to_engine  setup     755.8     755.6    -0.2
   TT     func   engine_to_engine  setup     899.7     899.6    -0.1
   TT     func   engine_to_top     hold       18.0      11.9    -6.1
   FF     func   engine_to_engine  setup     977.1     977.3    +0.2
   flat_timing: PASS

Flat setup is +66.5 ps at SS (``scan_in`` into an engine) and flat hold +4.2
ps at FF inside an engine. The other project checks gave:

.. code-block:: text

   ir_sum:      VDD 14.18 mV 2.03%; VSS 12.52 mV 1.79%; PASS
   clock_skew:  engine clock pins within 10 ps at SS, TT and FF; PASS
   vt_levels:   SLVT 18.1% of all cells, engine 18.4%, top 9.3%, limit 32%; PASS
   channels:    10 channels between 8 partitions, widest 11.688 um, limit 12 um; PASS
   scan shift:  SCAN PASS (engine and cluster); reset four-state simulation XCHECK PASS
   barrier:     BARRIER PASS: worst round trip 4 cycles, limit 7

``check-bus-plan`` failed with the bus guides of 96d4de0 in the top's ECO
routes: 30 of 784 strip result runs leave M4 to M7 away from their pins
(25.99 um of M3), and every spine run keeps to its layers (run 14: 54 and 6).
The hand-off was not made, as the top's run ended FAIL. The worst path of
each level and of each flat group is in runs/r26_port_buffers_paths.txt
(``make run-excerpts`` in this clone), and runs/jps_cluster_route.png and
runs/jps_engine_route.png are drawn from this run's final GDS (``make
pictures``).

Bus plan layers: two experiments on the first build's top
----------------------------------------------------------

Both ran on the global-routed top of the first build (42847af), whose
detailed route by the flow left 52 of 784 strip result runs and 6 of 24 spine
runs off M4 to M7 away from their pins. A copy of ``check-bus-plan`` that
also printed each piece showed, on run 13's final top, 76 such pieces: 12
were M3 stubs that start at a cell pin and run 1.07 to 1.78 um, past the
1 um the bus plan allows, and 64 lay away from pins, 61 of them 0.5 um or
shorter; 59 were vertical M3 pieces where the run's guide lay on M4 alone,
that is jogs between M4 tracks.

- Guides on the other planned layer (96d4de0): each run net also gets an M5
  guide over each M4 guide and an M4 guide under each M5 guide, after every
  global route of the top (bus_layers_release.tcl). The flow's own detailed
  route of the same global-routed database with those guides added (2,975
  of them) routed clean in 1,753 s (1,961 s without) and left 18 strip runs
  and no spine run off their layers (24 pieces: 22 jogs, 19 of them M3 where
  M4 and M5 were both guided, and 2 stubs).
- Obstructions and a second route, not in the flow: on that result, an
  obstruction on M3 or M2 over each of the 21 pieces away from pins (the
  piece widened by 30 nm), the 15 nets' wires removed and routed again (0
  violations after the router's iterations), and the obstructions removed,
  left 7 strip runs off their layers: 3 stubs, not treated, and 4 jogs, one
  of which had moved 72 nm beside its obstruction.

The guide change is in the flow from 96d4de0 on, and run 14b's top ECO ran
with it (30 strip runs and no spine run off their layers). The obstruction
rounds are not in the flow.

What failed or went unchecked
-----------------------------

- Run 14's top did not sign off (``electrical`` and ``record``), and its
  hand-off was not made; ``check-bus-plan`` failed.
- Run 14b is not a ``make signoff`` from an empty folder: its build folder
  began as a copy of run 14's, whose engine stages and ECO round one came
  from the first build, and the top's base stages (synthesis to the routed
  database) are run 14's, laid out against run 14's engine views. Its
  ``cluster-final`` step ran the top's ECO only.
- Run 14b's top failed ``record`` in the steps and passed in the ``--record``
  run on the same layouts; ``check-bus-plan`` failed, and the hand-off was
  not made (neither the steps' top run nor a hand-off from the ``--record``
  run's folder).
- The jumper output budget is met only in the engine's ECO round two; the
  engine flow's own constraints do not carry it, and the hand-off writes the
  engine's SDC from constraints/jps_engine.sdc alone.
- The first build's ECO figures and run 14's round one come from one
  session, copied between clones as described above.
- The two flat-timing runs over one output folder (run 14).
