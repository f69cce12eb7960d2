Engine ECO: DRT-1231 handled as in the top's second ECO round
=============================================================

The top's second ECO round starts again in a new session when the router
stops on DRT-1231, a pin without an access point (42e9703, and the run 10
record, section "The top's second ECO round stopped on DRT-1231"). The
engine's ECO (flow/scripts/engine_eco.tcl) had no such handling, so a
DRT-1231 in the engine's route would have stopped ``make signoff`` at the
engine. This record covers the same handling in the engine's ECO
(0a4cfbb), the stub-router runs that exercise it, and the real ECO on a copy
of run 10's engine.

What the engine's ECO does now
------------------------------

The ECO routes in two places: the main route, after every signal wire has
been removed, and the rounds of route_drc_repair.tcl, which route again only
the nets that the router's checker marks. Both now go through one routine
(``eco_route``) that runs ``detailed_route`` inside a catch and keeps its log
lines. When the route fails:

========================================================  ===============================================
Router's outcome                                          What the ECO does
========================================================  ===============================================
any error other than DRT-1231                             stops (FLW-0994)
DRT-1231, attempt 1 or 2                                  writes the pins to 6_eco_access_pins.txt and runs
                                                          again in a new session, from the base database
                                                          (FLW-0997)
DRT-1231 in attempt 3                                     stops (FLW-0996)
DRT-1231 on a pin that an earlier attempt recorded        stops (FLW-0995)
========================================================  ===============================================

The new session is the flow's own command line with the same script, and
its attempt number and the pins file travel in ENGINE_ECO_ATTEMPT and
ENGINE_ECO_ACCESS_PINS. In that session the recorded pins' nets are routed
again wherever the ECO routes: the main route routes every signal net
anyway, and route_drc_repair adds those nets to the nets that it marks in
each round that routes. The last rule is the one the top does not have. The
engine's flow repeats exactly at 6 threads, so an attempt that meets the
same pin again, although it routed that pin's net again, would meet it in
the next attempt too. A DRT-1231 in the main route therefore stops in
attempt 2, because that route already routes every net from scratch.

What raises DRT-1231
--------------------

In the router's source the error is raised while a routing worker collects
the pins of a net: when none of the pin's access points lies inside the
worker's routing box, the pin is reported. A worker picks a pin up either
from its global-routing location (first iteration) or from a wire of the net
that ends on the pin. A net that keeps its wires from an earlier route, as
the untouched nets of the top's second round do, can end on a pin inside a
worker's box while every access point of the new pin-access pass lies
outside it, and routing that net again removes the old wire. That matches
the top's case and its cure, but it was not shown on that flop, and the
engine's ECO has never met the error.

Stub router
-----------

The stub runs the committed script with ``detailed_route`` replaced (a
wrapper given as OPENROAD_EXE sources a stub that renames the command and
then sources the script, so the new sessions get the stub too). Each run
starts from run 10's base database in a flow variant of its own. The stub
raises ``utl::error DRT 1231`` on flop scan-enable pins. Lines from the logs
(6_eco.log under logs/asap7/jps_engine/stub_*):

.. code-block:: text

   exhaust: a different pin in each attempt
   [ERROR DRT-1231] Pin u_issue.u_normal.state\[60\]$_DFF_P_/SE does not have access point
   [INFO FLW-0997] engine_eco: attempt 1 stopped on DRT-1231 at u_issue.u_normal.state\[60\]$_DFF_P_/SE; attempt 2 starts
   [INFO FLW-0993] engine_eco: net net3557 of u_issue.u_normal.state\[60\]$_DFF_P_/SE, which had no access point, is routed again
   [ERROR DRT-1231] Pin u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE does not have access point
   [INFO FLW-0997] engine_eco: attempt 2 stopped on DRT-1231 at u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE; attempt 3 starts
   [INFO FLW-0993] engine_eco: net net3557 of u_issue.u_normal.state\[60\]$_DFF_P_/SE, which had no access point, is routed again
   [INFO FLW-0993] engine_eco: net net3510 of u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE, which had no access point, is routed again
   [ERROR DRT-1231] Pin u_params.threshold\[323\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0996] engine_eco: attempt 3 stopped on DRT-1231 at u_params.threshold\[323\]$_DFF_P_/SE; no attempt left
   [ERROR FLW-0998] engine_eco: attempt 3 failed: child process exited abnormally
   [ERROR FLW-0998] engine_eco: attempt 2 failed: child process exited abnormally
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

   repeat: the same pin in attempt 2
   [INFO FLW-0997] engine_eco: attempt 1 stopped on DRT-1231 at u_issue.u_normal.state\[60\]$_DFF_P_/SE; attempt 2 starts
   [ERROR DRT-1231] Pin u_issue.u_normal.state\[60\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0995] engine_eco: attempt 2 stopped on DRT-1231 at u_issue.u_normal.state\[60\]$_DFF_P_/SE again, after routing its net again
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

   other: another router error in attempt 1
   [ERROR DRT-1010] Unsupported non-orthogonal wire
   [ERROR FLW-0994] engine_eco: detailed_route failed in attempt 1: DRT-1010
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

A fourth stub run takes the repair-round path. Its main route lays two
overlapping M3 wires of net3579 and net3543 and routes nothing else, so the
checker marks one short. The first repair round then meets DRT-1231 in
attempt 1, and in attempt 2 the stub routes nothing:

.. code-block:: text

   repair: DRT-1231 in the first repair round
   [INFO FLW-0987] route_drc_repair 6_eco round 1: 1 and 1 markers in 9 and 13 um windows, 1 in both, 2 nets
   [ERROR DRT-1231] Pin u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE does not have access point
   [INFO FLW-0997] engine_eco: attempt 1 stopped on DRT-1231 at u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE; attempt 2 starts
   [INFO FLW-0987] route_drc_repair 6_eco round 1: 1 and 1 markers in 9 and 13 um windows, 1 in both, 2 nets
   [INFO FLW-0993] engine_eco: net net3510 of u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE, which had no access point, is routed again
   [INFO FLW-0990] route_drc_repair 6_eco: routing net3543 again
   [INFO FLW-0990] route_drc_repair 6_eco: routing net3579 again
   [INFO FLW-0990] route_drc_repair 6_eco: routing net3510 again
   [INFO FLW-0987] route_drc_repair 6_eco round 2: 0 and 0 markers in 9 and 13 um windows, 0 in both, 0 nets
   [WARNING RCX-0107] Nothing is extracted out of 30687 nets!
   [ERROR FLW-0998] engine_eco: attempt 2 failed: child process exited abnormally

Attempt 2 got through both repair rounds, the fill and the database write,
and stopped at the closing extraction because the stub had left the block
without wires. That failure also shows that an attempt which fails stops
the parent session and ``make``.

The real ECO on run 10's engine
-------------------------------

``make engine-eco`` ran in a clone of 0a4cfbb whose ``build/jps_engine``
is a copy (``cp -a``) of run 10's engine, from 10:24 to 11:06 UTC on
2026-12-25 at 6 threads, with the machine's load average near 25 from other
jobs (run 10's ECO took 30 minutes). The router met no DRT-1231, so no
attempt was repeated, and the ECO's log is run 10's line for line once the
times, memory figures and paths are removed:

.. code-block:: text

   engine_eco before:  worst slack max 6.3, min -12.8, tns max 0.0
   [INFO RSZ-0032] Inserted 202 hold buffers.
   #stdCellPinNoAp        = 0
   Number of violations = 6360, 483, 208, 2, 0 (iterations 0 to 4)
   [INFO DRT-0267] cpu time = 02:19:50, elapsed time = 00:33:32, memory = 9903.63 (MB), peak = 11540.42 (MB)
   [INFO FLW-0987] route_drc_repair 6_eco round 1: 61 and 52 markers in 9 and 13 um windows, 0 in both, 0 nets
   engine_eco after:   worst slack max 3.2, min 5.8, tns max 0.0

Slack here is the flow's own timing on its extraction. The outputs against
run 10's (SHA-256, first 16 digits):

=====================  ================  ================  =========================================
File (eco variant)     Run 10            This run          Note
=====================  ================  ================  =========================================
6_final.v              a57ca27843b173e0  a57ca27843b173e0  md5 d36cf6ef..., as in run 10's record
6_final.def            edc749ce9ba4464c  edc749ce9ba4464c
6_final.odb            265f0f2eb1caf08a  265f0f2eb1caf08a  6_1_fill.odb is the same file
6_final.spef           8b23bfa86228c1c0  883660c29f896d56  only the ``*DATE`` line differs
6_final.gds            05eb466a3e6a3461  2b725f3b1008e616  equal with the library and cell dates zeroed
                                                           (b2d6f9760e59141a both)
6_1_fill.sdc           c76f7b6c7dab3ef6  b03fa9e4a4a5ceb7  two ``set_timing_derate`` lines of the
                                                           register-file macro change places
base/1_2_yosys.v       d0e596242ea7ad50  d0e596242ea7ad50  canonical netlist, copied, not rebuilt
=====================  ================  ================  =========================================

The layout is therefore run 10's, and run 10's ``signoff run`` of the engine
(PASS, setup +10.2 ps, hold +3.5 ps) stands for it. Sign-off was not run
again on this copy.

A second attempt with the real router
-------------------------------------

A fifth stub run raises DRT-1231 in attempt 1 and calls the real
``detailed_route`` in attempt 2, from 11:15 to 11:49 UTC on the same copy:

.. code-block:: text

   [ERROR DRT-1231] Pin u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE does not have access point
   [INFO FLW-0997] engine_eco: attempt 1 stopped on DRT-1231 at u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE; attempt 2 starts
   [INFO FLW-0993] engine_eco: net net3510 of u_jumps.u_evaluator.slope_sum_e3\[9\]$_DFF_P_/SE, which had no access point, is routed again
   Number of violations = 6360, 483, 208, 2, 0 (iterations 0 to 4)
   [INFO DRT-0267] cpu time = 02:24:25, elapsed time = 00:27:43, memory = 10249.89 (MB), peak = 11738.81 (MB)
   [INFO FLW-0987] route_drc_repair 6_eco round 1: 61 and 52 markers in 9 and 13 um windows, 0 in both, 0 nets
   engine_eco after:   worst slack max 3.2, min 5.8, tns max 0.0
   [INFO FLW-0999] engine_eco: attempt 2 finished the ECO

``make`` ended with status 0, and its 6_1_fill.odb is run 10's file
(265f0f2eb1caf08a). An attempt started from the base database gives the same
layout, because the main route routes every net in any case. This is also
why a DRT-1231 met in the main route would be met again in the next attempt.

What was not run
----------------

The engine's ECO has never met DRT-1231 on a real route, so the handling has
been run only with the stub. In particular no real route has taken up a
recorded net in a repair round.

The session that meets DRT-1231 stays open until the next attempt ends, as
in the top. In the stub runs it held 1.5 GB while its child routed. After a
real router failure it may still hold most of the router's memory (this
route peaked at 11.5 GB), so two such sessions together could need about
23 GB. That was not measured.

The rule that stops on a pin met again is the engine's own. The top's second
round does not have it and would run its third attempt.

The message numbers FLW-0981 to FLW-0983 are used both by route_drc_repair.tcl
and by the top's second round. The new messages use FLW-0991 to FLW-0999.

The stub (a wrapper for OPENROAD_EXE and a Tcl file) is not part of the
repository. Sign-off was not run on the copy, whose layout is run 10's. Why
two lines of the written SDC change places between runs was not looked
into.
