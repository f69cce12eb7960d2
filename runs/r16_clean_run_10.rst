Run 10: the clean-checkout run with a repeatable engine, and the views' early derate
====================================================================================

Run 10 is ``make signoff`` in a fresh clone of 7674f46, with ``build/`` a
link to an empty folder under /var/cache (/var/cache/umuarama-jps/cleanD),
started at 00:23 UTC on 2026-12-25. A scratch clone (engD, an engine build of
5f9e9c1 whose top had been stopped by the previous session's end) ran beside
it and reached each top stage about 40 minutes earlier.

The engine repeats
------------------

Run 10's engine equals the scratch engine file for file: canonical netlist
md5 907a6eb8..., final netlist 6_final.v d36cf6ef..., final DEF fd3fbf02...,
SS view 62be9ce8.... ``signoff run signoff/jps_engine.toml`` passed in both
(steps ``02 signoff-jps_engine PASS``). The top's round-one ECO database
6_1_eco1.odb was also the same in both (md5 983957fa...).

The top's second ECO round stopped on DRT-1231
----------------------------------------------

In the scratch clone the top's second ECO round (slew and capacitance,
flow/jps_cluster/cluster_eco_slew.tcl) inserted two buffers and resized one
inverter, routed six nets again, and the router stopped in its second
iteration:

.. code-block:: text

   [INFO FLW-0975] cluster_eco_slew: 3 cells added, resized or moved; 5 nets routed again
   [ERROR DRT-1231] Pin u_west_merge.g_station\[1\].u_station.out_data\[65\]$_DFF_P_/SE does not have access point
   Error: cluster_eco_slew.tcl, 127 DRT-1231

Pin access had found an access point for every pin at the start of that
route (``#stdCellPinNoAp = 0``). The flop stands at (36.8, 25.7) um; the
changed cells at (66.5, 24.0), (79.8, 27.0) and (102.2, 22.7) um, so the
round had touched neither the flop nor its nets. The tool's notes for this
kit describe the same error on untouched nets after an ECO, cured by routing
those nets again.

Fix (42e9703): round two catches the router's error, and on DRT-1231 alone
writes the pins to 6_eco_slew_access_pins.txt and runs the round again in a
new session of the same script (the flow's own command line), from round
one's database, with those pins' nets' wires destroyed as well; at most three
attempts, and any other router error stops it. The mechanism was run with a
stub router: passing at attempt 2, failing at attempt 3 (exit 1), and
stopping at once on another error. In the scratch clone, attempt 2 from round
one's database (net1666 routed again as well) routed with 0 violations
(160, 109, 107, then 0 by iteration), worst slack +58.2 ps setup and +7.9 ps
hold in the flow's timing, 0 slew and capacitance violations.

Run 10's clone was fast-forwarded from 7674f46 to 42e9703 at 02:39 UTC, while
its top was in ECO round one and before round two read its script; the
commits in between change the top's round-two script, a probe script that
``make signoff`` does not run (``check-view-derate``), README and runs/. Run
10's round two then stopped on the same pin, as the scratch clone had, and
its attempt 2 started by itself.

Run 10's verdicts
-----------------

.. code-block:: text

   01 engine-final PASS, 4517 s           07 signoff-jps_cluster PASS, 1148 s
   02 check-utilization PASS, 3 s         07 signoff-jps_cluster_saturate PASS (only bench,gatesim), 206 s
   02 engine-views PASS, 120 s            08 check-bus-plan PASS, 3 s
   02 scan-shift-engine PASS, 229 s       09 scan-shift-cluster PASS, 1537 s
   02 signoff-jps_engine PASS, 581 s      12 check-clock-skew PASS, 14 s
   04 cluster-final PASS, 9643 s          12 check-ir-sum PASS, 0 s
   07 check-channels PASS, 2 s            12 flat-timing PASS, 677 s
   07 check-vt-share PASS, 3 s            13 check-exceptions PASS, 16 s
   16 reset-xcheck-netlist PASS, 256 s    17 barrier-trip PASS, 1007 s

   SIGNOFF PASS jps_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jps_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     PASS  record       16 of 16 items passed
   make signoff: PASS, every step passed

Wall time from 00:23:27 to 05:08:10 UTC, 4 h 45 min. The barrier round trip was 4 cycles at every engine (limit 7). The top's flow took 9,643 s
against 7,372 s in run 9, of which about 40 minutes were the first,
stopped attempt of ECO round two (03:08 to about 03:50 UTC). ``lock`` is not applicable in a clone
without the locked limits beside it.

Figures: engine setup +10.2 ps at SS, hold +3.5 ps at FF, 29,101
synthesized and 25,635 logic cells, 42.6 mW; top setup +66.2 ps, hold
+4.7 ps (FF, shift), clock slew 36.6 ps, port skew 30.9 ps, 341.7 mW, 4,057
logic cells (209,137 in all levels); engine clock pins 1.7, 1.7 and 1.8 ps
apart at SS, TT and FF (late arrivals); IR sum VDD 2.03%, VSS 1.79%; SLVT
18.0% of all cells (engine 18.4%, top 7.4%); widest channel 11.688 um;
2,556 jumpers on M5 alone; 80 excepted endpoints, none between registers of
one clock; scan 4 of 4 and 36 of 36 chains.

Flat timing, worst slack in ps (setup / hold), SS func and FF func:

.. code-block:: text

   corner mode   inside_engines  engine_to_engine  engine_to_top  top_to_engine  inside_top   from_ports   to_ports
   SS     func     184.2 / 8.7     746.6 / 104.1    719.7 / 12.4   569.3 / 116.5  480.8 / 25.6  62.1 / 31.0  199.3 / 76.7
   FF     func     639.7 / 2.6     977.4 / 49.9     876.4 / 14.0   878.4 / 25.9   777.2 / 8.7   326.6 / 9.6  377.7 / 30.1

   257,047 nets with parasitics, 0 unannotated; 4,319 boundary nets compared with the two files, 0 differ
   flat_timing: PASS

The worst flat hold is inside an engine at FF, +2.6 ps, against +3.5 ps in the
engine's own run. The two are different paths. On the flat worst path the
engine's own run gives +7.4 ps, and the record on the flat hold inside an
engine names the cause. The top's run on the views was not compared with
flat timing endpoint by endpoint this time, as it was for run 9.

The worst paths of both levels and of the flat groups are excerpted in
r16_clean_run_10_paths.txt by ``make run-excerpts``
(flow/records/excerpts.py), from the sign-off outputs copied after the run
and the flat timing folder. It found both levels' paths and four of the
fourteen flat ones, and failed on the other ten, whose paths the flat
reports do not hold: flat timing writes the five worst paths of each clock
group, not of its own groups.

.. code-block:: text

   run_excerpts: missing, flat inside_engines setup: worst +184.2 ps at SS func, no path of the group with that slack in SS_func.rpt, SS_func_budgets.rpt
   ...
   run_excerpts: missing, flat to_ports hold: worst +30.1 ps at FF func, no path of the group with that slack in FF_func.rpt, FF_func_budgets.rpt
   run_excerpts: FAIL, 10 paths missing, runs/r16_clean_run_10_paths.txt

A probe that read run 10 as flat timing does and reported each group's worst
path with that group's own ``-from``, ``-through`` and ``-to`` gave the same
fourteen slacks at SS func, FF func and FF shift as run 10's results, and with
its three reports beside the flat ones the generator found every path
(``run_excerpts: PASS``). Flat timing itself is unchanged, so the file keeps
the ten gaps.

With the engine's hold report and the flat FF func report taken away, it
failed on each path that needs them:

.. code-block:: text

   run_excerpts: missing, jps_engine hold: cannot read .../signoff/jps_engine/timing/func/FF/hold.rpt: No such file or directory
   run_excerpts: missing, flat inside_engines hold: worst +2.6 ps at FF func, no report .../flat/FF_func.rpt
   run_excerpts: FAIL, 13 paths missing

What was not run: ``signoff run --release`` on run 10's layouts (Release 1.0
stays on run 8's); ``make handoff`` on them; a second ``make signoff`` of one
commit from start to end without a fast-forward during the run.

Views' early derate against the engine's own arrivals
-----------------------------------------------------

The top's constraints give the engine view cells an early derate of 0.89
(runs/r11_constraints_and_checks.rst), because each view holds one
clock-to-output arc per edge, from the late paths, while flat timing derates
every cell and net of the engine by the top's early derate of 0.95. The views
are no more optimistic than flat timing for hold while, at every output and
edge, 0.89 x late <= 0.95 x early, with both arrivals taken from the clk pin
without derates. That figure was last taken on the v4 engine.

``make check-view-derate`` (flow/views/early_ratio.tcl, new) takes it again at
SS, TT and FF, one corner a session, on the engine's final database and the
flow's SPEF that the views are written from, with the engine's constraints as
the views read them (no driving cell, no source latency). It reads both
derates from the top's constraints and fails when the views' derate exceeds
0.95 times the smallest ratio, on a constraints file without the views'
derate, or when no output has an arrival.

On the engine of 5f9e9c1 (scratch build in /var/cache/umuarama-jps/engD, the
same canonical netlist and global placement as the CI run):

.. code-block:: text

   early_ratio: SS: 1046 output edges timed; smallest early/late 0.9450 at res_out_data[192] (rise, early 343.3, late 363.3); views' early derate may be at most 0.8978, is 0.89
   early_ratio: TT: ... 0.9470 at res_out_data[192] (rise, early 249.5, late 263.4); ... at most 0.8996, is 0.89
   early_ratio: FF: ... 0.9527 at res_out_data[192] (rise, early 196.4, late 206.2); ... at most 0.9050, is 0.89
   check-view-derate: PASS

Run on run 10's engine in its clone after the run (2ca2f7d), it gave the same
three lines and ``check-view-derate: PASS``.

The 10 output edges without a timed path are ``res_out_data[95:91]``, held at
0 (interface, Results). With the views' derate set to 0.90 in a copy of the
top's constraints the script failed at SS (exit 1); with the line removed it
failed on reading the constraints.

The script also lists outputs whose worst path an SRAM launches, since the
SRAMs take an early derate of 0.90 in flat timing: none at any corner (with
the match widened to every cell name holding an F, it listed all 2,092
arrivals, so the test reads the launching cells).

What this does not cover: the margin
at SS is under 1% (0.8978 against 0.89, about 3 ps on 363 ps); the check is
not a step of ``make signoff`` and the engine ECO does not look at it.
