Hand-off held to whole sign-off runs that passed
================================================

Cause
-----

``make handoff`` could ship views that no passing sign-off stood behind.
``flow/handoff/signoff_input.py`` exited 0 when a level's ``report.json`` was
missing, and it compared checksums without reading the verdict. A top ECO
whose sign-off ended FAIL on LVS still lists the new database and GDS among
its inputs, so its GDS went out with ``handoff: PASS``. The SPEF rule ran its
own extraction (``extract.tcl``, the platform's rules) when sign-off's
parasitics were absent, and the cluster's Liberty and SDC sessions held none
of their inputs against a report.

The old script on a scratch copy of the cluster's report with the verdict set
to FAIL and ``lvs`` to fail, and on a folder without a report:

.. code-block:: text

   signoff_input: build/jps_cluster/results/asap7/jps_cluster/eco/6_final.gds is the file that ../scratch/verdict/jps_cluster/report.json read
   rc=0
   signoff_input: no sign-off run at ../scratch/missing/jps_cluster/report.json, so the inputs are not compared with one
   rc=0

Fix
---

Every file that a view is copied or written from now goes through
``signoff_input.py --require``. The script fails unless the report exists and
parses, is a run of the level whose folder it is in, has no ``early`` flag and
an empty ``not_run`` list (so neither ``--early`` nor ``--only``), ends with
verdict ``PASS`` with every check ``pass`` or ``n/a``, and lists the file's
path with the same SHA-256. The flag is required, so a call without it stops.
``make handoff`` holds both levels' final databases before it starts, and each
view rule holds its own inputs:

=========================  ====================================================================
View                       Held files, with the report that must list them
=========================  ====================================================================
GDS, cluster               ``6_final.gds`` (cluster)
GDS, engine                ``6_final.gds`` (engine and cluster)
Netlist                    the ODB (its level), then sign-off's ``layout/final.v`` is copied
LEF, cluster               the ODB (cluster)
LEF, engine                the view (cluster), the ODB (engine)
Liberty, engine            the view (cluster), the ODB and ``jps_engine.sdc`` (engine)
Liberty and SDC, cluster   the ODB, the engine view and ``jps_cluster.sdc`` (cluster)
SDC, engine                the ODB and ``jps_engine.sdc`` (engine)
SPEF                       the ODB (its level), then sign-off's ``parasitics/CORNER.spef``
=========================  ====================================================================

The flow's ``6_final.v`` is in no report, so the netlist is now the one that
sign-off wrote from the listed database (byte-identical to ``6_final.v`` on
run 10). The SPEF comes from sign-off's parasitics or the hand-off fails, and
``extract.tcl`` is gone. The cluster's Liberty and SDC sessions now read the
held files themselves (sign-off's SPEF, the engine view under
``build/jps_engine/views``) instead of their copies in ``build/handoff``. A
report that exists is a prerequisite of every view, so a new sign-off run
makes the views again.

Failing inputs
--------------

All scratch reports are edited copies of run 10's, outside the clone.
``make handoff`` on a folder without reports, and on one whose cluster report
has the verdict FAIL and ``lvs`` fail (the engine's report unchanged):

.. code-block:: text

   signoff_input: FAIL, no sign-off report ../scratch/missing/jps_engine/report.json
   make: *** [flow/handoff/rules.mk:57: handoff] Error 1

   signoff_input: build/jps_engine/results/asap7/jps_engine/eco/6_final.odb is the file that ../scratch/verdict/jps_engine/report.json read (SIGNOFF PASS)
   signoff_input: FAIL, ../scratch/verdict/jps_cluster/report.json ended SIGNOFF FAIL, checks not passed: lvs
   make: *** [flow/handoff/rules.mk:58: handoff] Error 1

The view rules alone (the cluster GDS with the failing report, the cluster
SPEF without a report, and with a passing report but no ``parasitics``):

.. code-block:: text

   signoff_input: FAIL, ../scratch/verdict/jps_cluster/report.json ended SIGNOFF FAIL, checks not passed: lvs
   make: *** [flow/handoff/rules.mk:77: ../scratch/out_verdict/jps_cluster/jps_cluster.gds] Error 1
   signoff_input: FAIL, no sign-off report ../scratch/missing/jps_cluster/report.json
   make: *** [flow/handoff/rules.mk:156: ../scratch/out_missing/jps_cluster/jps_cluster_SS.spef] Error 1
   handoff: FAIL, ../scratch/out_nopar/jps_cluster/jps_cluster_SS.spef: sign-off wrote no ../scratch/noparasitics/jps_cluster/parasitics/SS.spef

The script alone on a partial, an early, a truncated and an edited report
(each exit 1):

.. code-block:: text

   signoff_input: FAIL, ../scratch/only/jps_cluster/report.json is a partial run, verdict PARTIAL: 31 checks not run (coverage, mutants, gatesim, size, equiv, rtl and 25 more)
   signoff_input: FAIL, ../scratch/early/jps_cluster/report.json is an --early run ('early': true), verdict PARTIAL
   signoff_input: FAIL, ../scratch/broken/jps_cluster/report.json can't be read: Unterminated string starting at: line 1 column 4988 (char 4987)
   signoff_input: FAIL, build/jps_cluster/results/asap7/jps_cluster/eco/6_final.gds changed since the sign-off run ../scratch/checksum/jps_cluster/report.json read it

Run 10's databases
------------------

The clone's ``build/signoff`` holds copies of run 10's ``jps_engine`` and
``jps_cluster`` sign-off folders, and ``build/jps_engine`` and
``build/jps_cluster`` copies of its build folders (``cp -a``, times kept).
The clone's committed files are newer than those databases, so make would
have run the top's ECO again. Their times were set back to before run 10,
whose flow files are the same as this commit's, and ``make -n handoff`` then
showed no flow step, no ``engine-views`` and no write outside
``build/handoff``. ``make handoff HANDOFF_JOBS=1 HANDOFF_THREADS=4`` took 6
minutes:

.. code-block:: text

   check_gds: jps_engine 105.408 x 101.520 um, 255867 shapes of its own, placed 8 times in jps_cluster
   check_abstract: jps_cluster: 358 signal pins match within 1 DBU, 231 supply shapes on M8 M9, 398927 routed shapes inside the obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   check_abstract: jps_engine: 967 signal pins match within 1 DBU, 36 supply shapes on M6, 782538 routed shapes inside the obstructions on M1 M2 M3 M4 M5 M6
   liberty_compare: SS PASS, every judged difference within 5 ps
   liberty_compare: TT PASS, every judged difference within 5 ps
   liberty_compare: FF PASS, every judged difference within 5 ps
   handoff: PASS, views in build/handoff

Every one of the 44 holds in that log ended ``(SIGNOFF PASS)``.

=================================  =====================  ====================
Input                              before (429f51e)       after
=================================  =====================  ====================
no report                          pass, not compared     FAIL
report with verdict FAIL           pass                   FAIL
``--only`` or ``--early`` report   pass if listed         FAIL
no sign-off parasitics             own extraction         FAIL
cluster Liberty and SDC inputs     not held               held
run 10's databases                 not run                ``handoff: PASS``
=================================  =====================  ====================

Not run or not held
-------------------

``make handoff`` was not run in a clone where ``make signoff`` had just run,
and no ECO whose sign-off really failed was tried. The failing verdict is an
edited copy. The SRAM Liberty of the platform is in no report and is not
held. ``handoff-check-liberty`` reads sign-off's engine netlist and
parasitics but delivers no view, and its rule was left as it was. The engine
views' own inputs beyond the engine database and constraints (the flow's
``6_final.spef`` of the engine) are not in the engine's report. They are held
only through the views' checksums in the cluster's report.
