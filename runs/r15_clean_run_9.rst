Run 9: a clean-checkout run, and why the engine did not repeat
==============================================================

Run 9 is ``make signoff`` of 6f6be4c in a fresh clone, with ``build/`` a link
to an empty folder under /var/cache, alone on the machine, from 18:39 UTC on
2026-12-24. Its inputs differ from run 8's only in runs/signoff.csv and
signoff/pending, so it was expected to give run 8's layouts again. It did not:
the engine came out as a different layout, failed sign-off's ``routing`` on
one marker, and everything after it differed.

.. code-block:: text

   01 engine-final PASS, 3937 s          08 check-bus-plan PASS, 3 s
   02 check-utilization PASS, 2 s        09 scan-shift-cluster PASS, 1736 s
   02 engine-views PASS, 80 s            12 check-clock-skew PASS, 15 s
   02 scan-shift-engine PASS, 190 s      12 check-ir-sum PASS, 1 s
   02 signoff-jps_engine FAIL, 494 s     12 flat-timing FAIL, 758 s
   04 cluster-final PASS, 7372 s         13 check-exceptions PASS, 14 s
   07 check-channels PASS, 1 s           16 reset-xcheck-netlist PASS, 264 s
   07 check-vt-share PASS, 3 s           07 signoff-jps_cluster FAIL, 1281 s
   07 signoff-jps_cluster_saturate PASS (only bench,gatesim), 248 s
   17 barrier-trip PASS, 1233 s           (4 cycles at every engine, limit 7)

   SIGNOFF FAIL jps_engine (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     fail rules/Corner_Spacing/M3: 1 in .../jps_engine/routing/violations.txt: net3553 and u_update.u_normal.c0_e2[13] at 35.343 6.996 um
   SIGNOFF FAIL jps_cluster (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
     fail jps_engine: build/signoff/jps_engine/report.json says FAIL
     fail setup_slack_ns: 0.088421, recorded as 0.03033 (within 0.025)
   flat_timing: FAIL, 6 problems (hold -1.7 ps at SS, engine_to_top, res_out)

Figures of run 9: engine setup +8.4 ps at SS, hold +5.3 ps, 29,101
synthesized cells, 42.6 mW; top setup +88.4 ps, hold +4.5 ps, 341.6 mW;
engine clock pins 1.7 ps apart at TT and FF (late arrivals), IR sum 2.03%
(VDD), SLVT 17.9% of all cells, scan 36 of 36 and 4 of 4 chains, widest
channel 11.688 um.

The engine was not the same engine
----------------------------------

Run 9's engine had setup +8.4 ps where runs 7 and 8 had +5.9 ps, although no
file that the engine's steps read had changed. The first output that differs
is synthesis: the netlists 1_2_yosys.v of runs 7, 8 and 9 (kept in their
build folders) have three different checksums, but the same synthesis log
apart from times, the same canonicalized RTLIL, and the same lines when
sorted. Compared instance by instance, the cells and names stand in the same
places, and 2,092 ``BUFx2_ASAP7_75t_L`` instances (synthesis's buffers between
joined nets) carry their connections in another order: the step that inserts
them visits those nets in an order that changes from run to run. The placer
reads instances in file order, so each build is a different layout. Later
stages repeat: the engine's ECO run again on run 9's routed engine at the
same 6 threads gave the same router counts (6078 violations at the first
iteration, as in run 9).

Fix (5f9e9c1): ``make engine-synth`` writes the netlist, then
flow/scripts/canonical_netlist.py sorts, within each cell type and length of
connection list, the connections of the instances that synthesis named
(``_N_``) and gives them back to those names in their places, before the flow
builds its database. It checks that cells, names and the multiset of
connections are unchanged. Run on the netlists of runs 7, 8 and 9 and on a
fourth synthesis of 5f9e9c1, it gave one file (md5 907a6eb8...) each time; a
second pass changes nothing; a netlist cut short stops it (``instance at line
189330 has no closing line``, exit 1). The top's netlists of runs 7, 8 and 9
were already equal, so the top is left as it was.

The marker that the router did not report
-----------------------------------------

The engine's ECO routes every signal wire again; the router's last iteration
reported 0 violations, yet sign-off's ``routing`` check found an M3 corner
spacing between ``net3553`` (a scan-enable branch to SE pins) and
``u_update.u_normal.c0_e2[13]``, in all three of its tilings. The router's
checker, run over the finished engine, marks it too.

Fix (5f9e9c1): after the ECO's detailed route, flow/scripts/route_drc_repair.tcl
writes the database and runs the router's checker over the whole engine in
two processes, in windows of 9 and 13 um (the checker marks shapes cut by a
window's edge, so only markers that both give are kept). The nets that a kept
marker names lose their wires and are routed again, up to three rounds; a
marker left after that, or one that names no signal net, stops the stage.
On run 9's engine:

.. code-block:: text

   route_drc_repair 6_eco round 1: 86 and 57 markers in 9 and 13 um windows, 1 in both, 2 nets
   route_drc_repair 6_eco: routing net3553 again
   route_drc_repair 6_eco: routing u_update.u_normal.c0_e2\[13\] again

With no round allowed, the same input stops the stage
(``[ERROR FLW-0988] route_drc_repair 6_eco_neg: 1 markers left after 0
rounds``). The router in this version routes the whole block again when
called a second time (about 24 minutes on the engine, 14 violations at its
first iteration, 0 at its last). The trial of the whole stage lost its
session to the kernel's memory killer while run 9's checks were running
(``Killed process ... (openroad.bin) ... oom_score_adj:1000``), after that
second route; the database it had written before the check was checked by
hand in the two windows: 85 and 56 markers, none in both.

The top's record
----------------

The top's setup slack came out at +88.4 ps, against +30.3 ps recorded from
run 8, because its engine views came from another engine. ``record`` fails
on any move of more than 25 ps, and it will until the engine repeats; with
5f9e9c1 it should, and the record is to be taken from the first run that
builds both levels with it.

Flat hold at SS, engine to top
------------------------------

.. code-block:: text

   FAIL  SS func: engine_to_top hold slack -1.7 ps
   g_engine[0].u_engine/g_pass[0].u_station.out_data[78] -> u_west_merge.g_station[1].u_station.out_data[78]
   (through res_out_data[174]; engine 4's same bit into the east merge station -0.4 ps)

The same endpoint has +12.4 ps of hold in the top's own run on the engine
views (the SS func timing of its sign-off run), so the two disagreed by
14.1 ps. Reported again in sta on run 9's files (probe scripts, not
committed):

- Top on the views: the engine's ``clk`` pin at 222.9 ps (early), the view's
  arc 339.6 ps at 12.8 fF, the slew at the flop's D pin 59.5 ps. The view
  gives ``res_out_data[174]`` a capacitance of 11.21 fF; the engine's own
  extraction has 11.21 fF on that net (2.68 fF grounded, 8.53 fF coupled: a
  61 um wire from the output buffer at the engine's middle to its bottom
  edge), so the view is right to carry it. Writing the view without the
  engine's ``set_load`` left it at 11.2114 fF, which rules out the load as its
  source; that trial change was not kept.
- Flat: the output buffer ``output888`` drives 4.2 fF, slew 25.8 ps, and the
  net has 3.78 fF of wire in the flat session, against 11.21 fF in the
  engine's file plus 1.08 fF in the top's. The 3.78 fF are the engine's
  grounded part and the top's part: the engine's coupling capacitances of
  that net are gone. An internal net (``net3553``) keeps its 5.01 fF, equal to
  its file.

Cause: flat timing reads the top's SPEF and then the engine's for each
instance with ``read_spef -path``; on a net that leaves an engine the top's
file makes the network and the engine's adds its part, and the timer drops
the coupling capacitances of that part. Flat timing so far saw every net
that leaves an engine with too little load, which makes those paths fast:
pessimistic for hold, optimistic for setup. The views were right and flat
timing was not.

Fix: flat timing reads the engine's parasitics through a copy in which each
coupling capacitance is written as a grounded one on the node of its own net
(flow/checks/spef_ground_coupling.py, the way the timer counts couplings
alone). With it, the same net reads 12.29 fF of wire in the flat session
(11.21 + 1.08) and ``net3553`` still 5.01 fF, with no read warning.

``make flat-timing`` of 10fa215 on run 9's layouts (in run 9's clone, folder
build/checks/flat_timing_grounded):

.. code-block:: text

   SS func   setup +85.6  hold +7.1   engine_to_top hold +14.0 (was -1.7)
   TT func   setup +238.2 hold +6.0   engine_to_top hold +16.7 (was +8.8)
   FF shift  setup        hold +4.5   engine_to_top hold +17.3 (was +11.8)
   res_out budget point at SS 49.0 ps after the reference (point 40), at FF 2.6 ps over it
   258,305 nets read from parasitics, 0 loaded drivers without them
   flat_timing: PASS

The top's run on the views had +12.4 ps at the endpoint that flat timing now
finds at +14.0 ps, so the two agree within 1.6 ps there. Setup through the
boundary nets is now timed with their full load; the worst flat setup
(+85.6 ps, from a port) did not move. Every earlier flat-timing figure in
runs/ (runs 5 to 8 included) was read with the engine's couplings missing on
the boundary nets: their hold figures on those nets were low and their setup
figures high by the delay of up to about 8.5 fF on each such net.

The same ``make flat-timing`` of 10fa215 on run 8's layouts (the released
ones, in run 8's clone, folder build/checks/flat_timing_grounded) passed
with the same worst figures as before: setup +27.5 ps at SS (from a port),
hold +4.6 ps at FF, engine_to_top hold +9.2 ps at SS and +10.1 ps at FF,
259,952 nets read, every budget point held (``res_out`` at FF 3.4 ps over its
point). The missing couplings had not hidden a miss on the released layouts.

Check added (58f95c3): each flat session now compares the
wire capacitance of every net that reaches an engine pin with the top's
``*D_NET`` total plus the engine's total for each engine port on it
(flow/checks/boundary_caps.py writes the sums; flat_timing.tcl compares them
within 0.01 fF + 0.5% and fails otherwise). On run 9's layouts at SS func:

.. code-block:: text

   flat_timing: 4317 boundary nets compared with the two files, 0 differ
   (the engine's file read as before, without the grounded copy:)
   flat_timing: 4317 boundary nets compared with the two files, 1426 differ
   flat_timing: FAIL, boundary nets whose wire capacitance differs from the files, first:
     g_engine[7].u_engine/bc_in_data[123] 4.640 fF read, 5.800 fF in the files; ...

One engine port, ``test_mode``, has no net in the engine's file (nothing
inside reads it under the flow's constraints), and adds nothing to its sum.

Scratch engine build of 5f9e9c1
-------------------------------

The engine alone was built from a fresh clone of 5f9e9c1 with an empty build
folder (``make engine-final``, then ``signoff run signoff/jps_engine.toml``),
from 22:13 UTC, beside the end of run 9:

.. code-block:: text

   engine-final exit 0, 4387 s
   canonical_netlist: 29106 instances, 24974 named by synthesis in 125 groups, 24645 given other connections
   route_drc_repair 6_eco round 1: 61 and 52 markers in 9 and 13 um windows, 0 in both, 0 nets
   engine_eco after: worst slack max 3.2, min 5.8 (the flow's own analysis)
   SIGNOFF PASS jps_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.010151 hold_slack_ns=0.003476 cell_area_um2=4205.9 power_mw=42.587

Its netlist has the canonical checksum (907a6eb8...), and so has the netlist
of the CI run of 103400c in another clone; the engines' global placements of
the two builds are the same file (md5 9e5f01e5...). The engine's ``record``
passed (setup +10.2 ps, hold +3.5 ps against the recorded +5.9 and +4.5 ps).
The top has not been built on this engine in this record.

Pictures (``flow/pictures/gds_image.py``, the generator of ``make pictures``,
run on each final GDS): jps_cluster_route_run9.png is run 9's routed top
(engines merged), jps_engine_route_5f9e9c1.png the routed engine of the
scratch build of 5f9e9c1. The release's pictures, jps_engine_route.png and
jps_cluster_route.png, stay those of run 8.

CI
--

``.ci/run`` with an empty HOME in fresh clones passed on 103400c and on
58f95c3 (exit 0). Both synthesized the engine to the canonical netlist, and
the second's global placement of the engine is again the file of md5
9e5f01e5... .
