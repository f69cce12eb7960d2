Flat timing against the engine views, and the edges at the engine bus inputs
============================================================================

The top's own sign-off times the engines through their views, so a view
that is more optimistic than the engine's netlist hides margin at the
boundary. Flat timing now measures that directly, and it also reports the
edges that reach the engines' bus inputs. Both were run on run 10's
databases with d46d2ab, after run 10 itself:

.. code-block:: text

   make flat-timing SIGNOFF_OUT=/var/cache/umuarama-jps/cleanD/signoff_run10_copy \
     FLAT_VIEWS_DIR=/var/cache/umuarama-jps/cleanD/build/jps_engine/views \
     FLAT_OUT=build/run10_r19/flat_timing CHECKS_JOBS=4

The views are run 10's own (SS view md5 62be9ce8..., as in record 16), the
ones its top sign-off read. The six flat sessions gave the same figures as
run 10's flat timing, line for line. The run took 16 min 29 s with four
sessions at a time.

What the summary now shows
--------------------------

Beside each flat session, a second ``sta`` session
(flow/checks/view_boundary.tcl) times the top's final netlist and SPEF with
the engines as the view libraries of the same corner. It reads the top's
constraints unchanged, so the view cells keep their early derate of 0.89 and
the case analysis on ``res_out_data[95:91]``, and it counts the port budgets
from the reference registers of the top's own run, as the flat session does.
A view is a register cell with its clock pin as an input, so paths into an
engine end at the view's data pins and paths out of it start at its clock
pin. The summary sets the three boundary groups of both sessions side by
side and fails when the views show more than 5 ps more slack than flat
timing in any of them.

The flat session also measures the transition at every ``bc_in`` and
``res_in`` pin of all eight engines. The timer keeps no slew at a
hierarchical pin (``slew_max_rise`` reads ``-INF`` there, seen on a probe of
``g_engine[0].u_engine/bc_in_data[5]``), so the edge is taken at the engine's
own cells that load the pin, as the larger of rise and fall. It therefore
includes the engine's part of the wire. The summary gives the worst edge per
bus and row at each corner, with the pin, and beside it the edge that the
views session sees at the same pin. ``FLAT_INPUT_EDGE_LIMIT`` is not set, so
the edges are reported only.

Boundary groups on run 10
-------------------------

Worst slack in ps, func. In shift the hold figures are the same and setup
is larger by the longer period, with the same differences.

========  =================  =====  ======  ======  ==========
Corner    Group              Check  Flat    Views   Difference
========  =================  =====  ======  ======  ==========
SS        top to engine      setup  569.3   572.3   +3.0
SS        top to engine      hold   116.5   152.5   **+36.0**
SS        engine to top      setup  719.7   715.3   -4.4
SS        engine to top      hold   12.4    10.0    -2.4
SS        engine to engine   setup  746.6   761.5   **+14.9**
SS        engine to engine   hold   104.1   134.4   **+30.3**
TT        top to engine      setup  765.8   767.8   +2.0
TT        top to engine      hold   61.3    87.9    **+26.6**
TT        engine to top      setup  821.1   819.9   -1.2
TT        engine to top      hold   13.8    11.3    -2.5
TT        engine to engine   setup  896.2   906.7   **+10.5**
TT        engine to engine   hold   71.7    92.6    **+20.9**
FF        top to engine      setup  878.4   880.7   +2.3
FF        top to engine      hold   25.9    44.0    **+18.1**
FF        engine to top      setup  876.4   878.3   +1.9
FF        engine to top      hold   14.0    11.3    -2.7
FF        engine to engine   setup  977.4   986.0   **+8.6**
FF        engine to engine   hold   49.9    65.3    **+15.4**
========  =================  =====  ======  ======  ==========

.. code-block:: text

   FAIL  SS func: top_to_engine hold views 152.5 ps, flat 116.5 ps, views optimistic by 36.0 ps
   FAIL  SS func: engine_to_engine setup views 761.5 ps, flat 746.6 ps, views optimistic by 14.9 ps
   FAIL  SS func: engine_to_engine hold views 134.4 ps, flat 104.1 ps, views optimistic by 30.3 ps
   ...
   FAIL  FF shift: engine_to_engine hold views 65.3 ps, flat 49.9 ps, views optimistic by 15.4 ps
   flat_timing: FAIL, 18 problems

Every path into an engine is optimistic on the views: hold at every corner,
and setup from engine to engine. Paths out of an engine are 1.2 to 4.4 ps
pessimistic, which is the views' early derate of 0.89 doing its job. Run 10's
sign-off passed, and flat timing meets all of these paths, so no path
fails; the check fails because the top's sign-off cannot be trusted at the
engine inputs.

At SS the worst top-to-engine hold path is the same in both sessions, from
``g_head[0].u_head.out_data[46]`` through ``bc_in_data[46]`` of engine 0 to
its ``bc_out_data[46]`` flop, so it can be taken apart. The data reaches the
engine pin at 566.7 ps in the views session, and the view's hold constraint
is 154.3 ps after its clock pin (256.3 ps). Flat timing reaches the flop's
clock pin at 529.1 ps and its D pin at 650.2 ps, so, counted from the same
two pin arrivals, it sees about 272.8 ps of engine clock tree with the late
derate and 83.5 ps of engine data path with the early derate. Without the
derates these are 259.8 and 87.9 ps, or a hold constraint of 172.9 ps with
the flop's own 1.0 ps, against the view's 154.3 ps. So the derates account
for about 17 ps of the 36.0 ps, and the view is still 18.6 ps optimistic
without any derate. The top drives the engine clock pins with a 105 ps edge
at SS, while the engine's own sign-off drives every input, ``clk``
included, from a buffer, and the views are written with no driving cell.
A slower clock edge would delay the engine's first clock buffer in flat
timing only, which fits the remainder, but it was not measured. If so,
views that carry sign-off's derates alone will still fail this rule on this
path.

The comparison is by group, worst against worst. At TT both sessions' worst
top-to-engine hold path enters at ``rst_n`` of engine 3, but at FF flat
timing's enters at ``rst_n`` of engine 1 and the views' at ``bc_in_kind[0]``
of engine 4. A pin whose view is more optimistic than the group's difference
shows can hide behind another pin's worst path.

Edges at the engine bus inputs
------------------------------

Worst edge in ps at the engine's own input cells, and at the same pin with
the engines as views. Row 0 is next to the strip. Func and shift give the
same edges.

======  ====  ===  =====  =====  ======================================
Corner  Bus   Row  Flat   Views  Pin
======  ====  ===  =====  =====  ======================================
SS      bc    0    322.5  319.6  ``g_engine[4]`` ``bc_in_data[103]``
SS      bc    1    129.6  100.3  ``g_engine[5]`` ``bc_in_data[115]``
SS      bc    2    129.6  100.3  ``g_engine[6]`` ``bc_in_data[115]``
SS      bc    3    129.6  100.3  ``g_engine[7]`` ``bc_in_data[115]``
SS      res   0    219.4  164.3  ``g_engine[0]`` ``res_in_data[165]``
SS      res   1    219.4  164.3  ``g_engine[1]`` ``res_in_data[165]``
SS      res   2    219.4  164.3  ``g_engine[2]`` ``res_in_data[165]``
SS      res   3    const         tied at engines 3 and 7
FF      bc    0    262.5  259.2  ``g_engine[4]`` ``bc_in_data[103]``
FF      bc    1    86.1   46.7   ``g_engine[5]`` ``bc_in_data[115]``
FF      bc    2    86.1   46.7   ``g_engine[6]`` ``bc_in_data[115]``
FF      bc    3    86.1   46.7   ``g_engine[7]`` ``bc_in_data[115]``
FF      res   0    151.4  76.2   ``g_engine[0]`` ``res_in_data[165]``
FF      res   1    151.4  76.2   ``g_engine[1]`` ``res_in_data[165]``
FF      res   2    151.4  76.2   ``g_engine[2]`` ``res_in_data[165]``
FF      res   3    const         tied at engines 3 and 7
======  ====  ===  =====  =====  ======================================

Rows 1 to 3 are fed by abutment jumpers from the engine below, and every
placement has the same layout, so their edges agree to 0.1 ps in either
column. Row 0 of the broadcast is fed by the top's own wire from the strip.
The worst of it is ``net1455``, 24.2 fF of wire on a ``BUFx2`` (196.3 ps at
its output at SS), and its edge at the engine's first cell, a hold buffer
(``hold6728``), is 322.5 ps. That is above the kit's default transition
limit of 320 ps, which is also the last index of its cell tables. The top's
own sign-off sees 319.6 ps at the pin and passes it. The views set a 60 ps
limit only on the scan, test, ``rst_n`` and ``bar_advance`` inputs, and the
engine's own sign-off assumes a buffer-driven edge at every input, so
neither level judges the edge at the engine's first cell. The result jumpers add 55 ps (SS) to 75 ps
(FF) inside the receiving engine, which the views cannot show since a view's
pin capacitance carries the engine's wire but not its resistance.

Checks seen to fail
-------------------

Run 10's views fail the 5 ps rule, as above (build/run10_r19/flat_timing/
summary.txt). The edge limit, given on the same results
(``--edge-limit 300``, which ``FLAT_INPUT_EDGE_LIMIT=300`` passes on):

.. code-block:: text

   FAIL  SS: bc row 0 edge 322.5 ps at g_engine[4].u_engine/bc_in_data[103] (func) over 300.0 ps
   flat_timing: FAIL, 19 problems

A views session without its library, and the summary of an earlier run of
this change whose views sessions wrote no edge table:

.. code-block:: text

   flat_timing: views session SS func exit 1, log build/neg/flat_timing/views-SS-func.log
   view_boundary: FAIL, no file build/no_such_views/jps_engine_SS.lib
   FAIL  SS func: no view edge table ([Errno 2] No such file or directory: 'build/run10_flat/flat_timing/edges_SS_func.views.txt')
   FAIL  SS func: 3384 edges flat, 0 with the views

What was not run
----------------

No ``make signoff``. The views that carry sign-off's derates are a separate
change and were not timed here. The boundary groups are compared worst
against worst and not pin by pin. The clock edge at the engine clock pins was
not tried as the cause of the remaining 18.6 ps, and the edges were not held
to any limit.
