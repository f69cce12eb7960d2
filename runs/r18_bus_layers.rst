Spine and strip result runs on their planned layers
===================================================

The design document planned the spine runs on M5 and M7 with repeaters and
the strip runs of the result buses on M4 and M6, but the top's flow gave these
nets no layer. In run 10 (record 16) the router put the spine's 24 barrier and
reset runs 90% on M3, where the engines' clock trunk climbs the spine, and the
strip's result runs 38% on M3 and 12% on M2 (final database).
``check-bus-plan`` took the top's whole layer range as the plan for both
segments, so it passed:

.. code-block:: text

   Strip: 1048 runs, M2 21%, M3 17%, M4 40%, M5 9%, M6 13%, M7 0%, 1048 within M1/M2/M3/M4/M5/M6/M7
   Spine: 24 runs, M2 7%, M3 90%, M4 3%, 24 within M1/M2/M3/M4/M5/M6/M7
   bus_plan: PASS

Fix
---

The global router of OpenROAD 26Q2 has a per-net layer range only for clock
nets that reach no register clock pin (``set_routing_layers -clock``). Signal
nets share one range, a non-default rule sets widths and spacings but no
layers, and the detailed router has no per-net range either. The flow
therefore types every net of the spine runs and of the row 0 result runs,
repeaters included, as CLOCK ahead of every global route of the top
(bus_layers.tcl, sourced with clock_ndr.tcl ahead of global routing and in
both ECO rounds), which puts them in the clock range of M4 to M7. It types
them SIGNAL again once global routing is done (bus_layers_release.tcl), so
that the detailed router, extraction and timing see them as before. The kit's
directions make M4 to M7 the planned layers: vertical wire on M5 and M7,
horizontal wire on M4 and M6. The resizer gives a net that it adds to a run
the type of the net that it splits (855 nets after the global-route stage's
repair against 854 before, none left as a signal net). ``MIN_CLK_ROUTING_LAYER``
is set to M4 in the top's configuration, and the script stops if the clock
range is anything else. The stage stops after global routing with
``make cluster-grt``.

``check-bus-plan`` now holds each segment to the layers of its own row of the
bus plan's table: the spine and the strip's result runs to M4 to M7, the
broadcast's strip runs to M1 to M7, the jumpers to M5. Below its layers a run
may only reach the pins of its own cells, within the distance that the bus
plan gives (1 um). ``--guides`` judges a globally routed database on its
guides, and without it a database that has guides but no wires fails with
every net unrouted. On run 10's final top it fails:

.. code-block:: text

   Strip, result buses: 784 runs, 4167 um, M2 12%, M3 38%, M4 23%, M5 26%, M6 0%, 233 within M4/M5/M6/M7
   bus_plan: FAIL  Strip, result buses: 551 runs leave M4/M5/M6/M7 away from their pins (M2 190.82 um, M3 1197.51 um), ...
   Spine: 24 runs, 1712 um, M2 7%, M3 90%, M4 3%, 0 within M4/M5/M6/M7 (longest piece below them beside a pin 1.08 um)
   bus_plan: FAIL  Spine: 24 runs leave M4/M5/M6/M7 away from their pins (M2 95.17 um, M3 1527.89 um), first
       ['bar_done\\[0\\]: 2 pieces, M3 0.10 um at (106.64, 82.91)', 'bar_advance\\[0\\]: 7 pieces, M3 0.72 um
       at (106.10, 81.95)', 'net1474: 5 pieces, M3 15.00 um at (106.97, 65.03)']
   bus_plan: FAIL, 2 disagreements with the bus plan

The shares differ from the earlier check's because that one kept the layer of
a path across its vias.

Scratch run
-----------

The scratch run (/var/cache/umuarama-jps/h2) took run 10's engine (a copy of
its build/jps_engine) and built the top with four threads from synthesis. Its
tree stage database equals run 10's (4_cts.odb, sha1 f2fd3a3a...), so
everything below differs only by the layer rule. Global routing, with run 10's
database read by the same script (a probe, not committed) for the slack and
clock columns:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Global route
     - run 10
     - layer plan
   * - overflow
     - 0
     - 0
   * - wire length
     - 111,354 um
     - 110,946 um
   * - M3 / M5 demand
     - 60,770 / 21,214
     - 55,653 / 26,296
   * - spine guides
     - M1 3%, M2 12%, M3 82%, M4 3%
     - M1 3%, M2 3%, M3 3%, M4 15%, M5 77%
   * - strip result guides
     - M1 4%, M2 14%, M3 29%, M4 25%, M5 27%
     - M1 4%, M2 7%, M3 7%, M4 34%, M5 48%, M6 1%
   * - runs within their layers (guides)
     - spine 0 of 24, strip 189 of 784
     - spine 24 of 24, strip 784 of 784
   * - setup through ``bar_done`` / ``bar_advance`` / ``rst_n``
     - +764.6 / +556.0 / +716.6 ps
     - +773.8 / +576.8 / +720.5 ps
   * - hold through ``bar_done`` / ``bar_advance`` / ``rst_n``
     - +61.8 / +28.9 / +22.5 ps
     - +61.7 / +29.4 / +22.8 ps
   * - worst setup, TNS (flow report)
     - +123.22 ps, 0
     - +123.21 ps, 0
   * - engine clock pins, SS late
     - 2.7 ps apart
     - 2.7 ps apart

Slack is from global-routing parasitics, with the routes rebuilt from each
database's saved guides, in the flow's two corners (setup at SS, hold at the
worse corner). The clock pins cannot move at this stage,
because the clock nets are routed alike and the estimate has no coupling. The
check on the scratch run's guides (5_1_grt.odb):

.. code-block:: text

   layers judged on the global-routing guides, a run may leave its layers within 1 um of a pin of its cells
   Strip, result buses: 784 runs, 6978 um, M1 4%, M2 7%, M3 7%, M4 34%, M5 48%, M6 1%, 784 within M4/M5/M6/M7
   Row-gap jumpers: 2556 runs, 8256 um, M5 100%, 2556 within M5
   Spine: 24 runs, 2059 um, M1 3%, M2 3%, M3 3%, M4 15%, M5 77%, 24 within M4/M5/M6/M7
   bus_plan: PASS

Neither run's global route puts any wire on M7, so the spine's vertical wire
is on M5 alone. The planned layers are no worse on any figure above, so the
plan stands.

Detailed route, ECO and sign-off timing
---------------------------------------

With no overflow and the same timing at global route, the top was routed
(``make cluster-route``, then ``make cluster-final`` for the finish stage and
both ECO rounds). Run 10's figures are from its own logs and from its sign-off
folder. Barrier slack is from the flow's extraction of each final top, read
by the same probe in the flow's mode (setup at SS, hold at the worse corner).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Routed top
     - run 10
     - layer plan
   * - detailed route, violations by iteration
     - 2,789, 277, 133, 2, 0
     - 2,803, 249, 171, 16, 0
   * - ECO round two, violations by iteration
     - 160, 109, 107, 0 (attempt 2)
     - 171, 105, 105, 0 (attempt 1)
   * - flow's extracted worst setup / hold, before the ECO
     - +63.5 / -38.8 ps
     - +43.8 / -38.5 ps
   * - flow's extracted worst setup / hold, after the ECO
     - +58.2 / +7.9 ps
     - +89.6 / +7.9 ps
   * - setup through ``bar_done`` / ``bar_advance`` / ``rst_n``
     - +832.6 / +572.3 / +732.8 ps
     - +886.1 / +655.2 / +748.6 ps
   * - hold through ``bar_done`` / ``bar_advance`` / ``rst_n``
     - +38.6 / +52.0 / +46.3 ps
     - +38.0 / +51.6 / +45.9 ps
   * - sign-off setup, SS func
     - +66.2 ps
     - +97.7 ps
   * - sign-off hold, worst (FF shift)
     - +4.7 ps
     - +2.4 ps
   * - engine clock pins, late, SS / TT / FF
     - 1.7 / 1.7 / 1.8 ps
     - 1.7 / 1.7 / 1.7 ps
   * - wire on M3 / M5
     - 35,922 / 9,753 um
     - 33,025 / 12,643 um

Before the ECO the flow's extracted worst setup was 19.7 ps below run 10's,
and after it 31.4 ps above. In both runs, before and after the ECO, the
worst endpoint is ``g_engine[3].u_engine/scan_in[2]``, a scan run up the spine
to the top row that has no layer of its own (arrival 1,438.0 and 1,457.1 ps
before the ECO, 1,444.9 and 1,412.9 ps after), so these swings come from the
routing of the spine's other nets, not from the planned runs' own delay. The worst hold in both runs is ``scan_en`` into a flip-flop of the strip
in ``shift`` at FF (``_5887_`` in run 10, ``_5884_`` here), a port path whose
nets the layer rule does not type; the 2.3 ps that it lost come from the
strip's other routing, and which wire changed was not looked at. Sign-off was run with ``--only timing,routing``
(folder /var/cache/umuarama-jps/h2/signoff_h2): every timing check and
``routing`` passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 92 s
   PASS  routing      6 of 6 items passed, 110 s
   PASS  clocks       16 of 16 items passed, 151 s
   figures: wire_length_um=93243 period_ns=1.25 setup_slack_ns=0.097666 hold_slack_ns=0.002395 ...
   clock_skew: PASS at SS, engine clock pins within 10 ps (spef ../signoff_h2/jps_cluster/parasitics/SS.spef)

The detailed router follows the guides but is not bound to their layers, and
it left short pieces on M3 and M2 away from the runs' pins. On the final top
of each run:

.. code-block:: text

   run 10:      Spine: 24 runs, M2 7%, M3 90%, M4 3%, 0 within M4/M5/M6/M7
                Strip, result buses: 784 runs, M2 12%, M3 38%, M4 23%, M5 26%, M6 0%, 233 within M4/M5/M6/M7
   layer plan:  Spine: 24 runs, 1713 um, M2 0%, M3 1%, M4 9%, M5 89%, M6 1%, 17 within M4/M5/M6/M7
                FAIL  Spine: 7 runs leave M4/M5/M6/M7 away from their pins (M3 0.72 um)
                Strip, result buses: 784 runs, 4185 um, M2 1%, M3 6%, M4 33%, M5 58%, M6 1%, M7 0%, 725 within M4/M5/M6/M7
                FAIL  Strip, result buses: 59 runs leave M4/M5/M6/M7 away from their pins (M2 4.28 um, M3 25.64 um)

Of the 83 stray pieces, 75 are on M3, 57 are 0.25 um or shorter, and the
longest is 2.05 um (a hold buffer's net on ``res_out_data[55]`` of the west
column). Six of the seven spine runs step onto M3 for 0.10 to 0.14 um, 1.0 to
1.2 um from the engine's ``bar_done`` pin, and one advance run has a 0.10 um
piece in the strip. Before the ECO (5_route.odb) it was 7 spine runs with
1.20 um of M3 and 51 strip result runs with 15.8 um of M3 and 1.0 um of M2.
The check is kept as the bus plan states it, so the routed top fails it, and
signoff/pending carries the miss.

The GDS passed the kit's deck with ``signoff run --only drc,antenna`` (folder
/var/cache/umuarama-jps/h2/signoff_h2_drc): 0 violations, 289,207 markers in
the 19 rules that stock blocks break too (run 10: 289,246), on 207 of the
die's 1,035 windows, which the command draws; antenna is not applicable in
this kit.

What was not run
----------------

The rest of the top's sign-off (function, logic, placement, macros, grid,
power, IR and LVS), flat timing, the barrier round trip in netlist
simulation and the scan shift simulation were not run on the scratch top,
and no ``make signoff`` has run with the layer rule. The engine was run 10's
and was not built again. Whether the resizer treats a net typed CLOCK
differently during the global-route stage's repair was not examined: that
repair inserted 6 buffers in 6 nets and 44 hold buffers against 10 in 7 and
41 in run 10, and sign-off found no slew or capacitance violation.
