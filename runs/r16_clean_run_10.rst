Run 10: the clean-checkout run with a repeatable engine, and the views' early derate
==================================================================================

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
