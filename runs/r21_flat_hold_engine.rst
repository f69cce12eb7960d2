Flat hold inside an engine at FF: the engine's clock entry
==========================================================

Run 10's flat timing gave +2.6 ps as the worst hold inside an engine at FF
(func and shift alike), and the engine's own sign-off gave +3.5 ps as its
worst hold. The record of run 10 read this as 0.9 ps lost in the assembly.
The two figures belong to different paths, and on one path the loss is
4.7 ps. This record names the path and the cause. Nothing in the design or
constraints was changed.

The two worst paths
-------------------

The engine's +3.5 ps is an input path. It starts at ``res_in_data[243]``,
whose minimum delay is the design point 0 at the engine's reference register
(``u_update.step_1[7]$_DFF_P_/CLK``), and ends at
``g_pass[2].u_station.out_data[51]$_DFF_P_``. In flat timing that input is fed
by the engine above over an abutment jumper (the result jumpers' worst hold is
+49.9 ps at FF), or held constant in the top row. The flat worst is a path
from a register to an SRAM:

.. code-block:: text

   Startpoint: g_engine[2].u_engine/u_update.accumulator[1]$_DFF_P_
   Endpoint: g_engine[2].u_engine/u_update.g_bank[1].u_state.u_macro
                       300.3  300.3   clock network delay (propagated)
                              400.9   data arrival time
                       358.9  358.9   clock network delay (propagated)
                       -18.6  348.3   clock reconvergence pessimism
                                2.6   slack (MET)

The engine's own run times the same path at +7.4 ps (sta.tsv of func FF:
``slack min hold 0 0.007367 u_update.g_bank[1].u_state.u_macro/wdata_in[1]
u_update.accumulator[1]$_DFF_P_/QN``), its worst register path there. The
engine's hold report does not show it, because it holds only the five worst
paths, all of them input paths. In flat timing the eight placements give
+2.6 to +2.9 ps on it.

How it was compared
-------------------

Separate sta sessions read run 10's own files, each single-threaded.
The engine session read the final netlist, the FF parasitics and the
effective constraints of func FF that the engine's sign-off wrote, with the
sign-off's copy of the sequential Liberty files; it gave the worst hold
+3.476 ps and the path +7.37 ps, as the sign-off did. The flat session read
everything as ``make flat-timing`` does (flow/checks/flat_timing.tcl up to
its constraints, the engine's parasitics with coupling grounded, read with
``-path`` for each instance); it gave +2.63 ps. Both then reported the path
with the clock expanded. The probe scripts and their logs stay in the build
folder /var/cache/umuarama-jps/h6/build/probe and are not part of the flow.

Point by point (ps, FF func, g_engine[2] in flat):

============================================  ==========  ==================
Point                                         Engine      Flat
============================================  ==========  ==================
last pin common to launch and capture         clk port    clk_branch_1_340/Y
launch clock at ``clkbuf_0_clk/A``            9.2         158.2
slew there                                    23.8        103.7
``clkbuf_0_clk`` delay                        18.0        26.0
launch clock at ``accumulator[1]/CLK``        142.7       300.4
data, CLK to ``wdata_in[1]``                  100.5       100.5
capture clock at ``delaybuf_2_clk/A``         8.8         179.9
slew there                                    21.8        103.7
``delaybuf_2_clk`` delay                      18.5        27.6
capture clock at ``wclk``                     177.9       358.9
clock reconvergence pessimism                 0.0         -18.6
clock uncertainty                             8.0         8.0
library hold time                             50.0        50.0
slack                                         +7.37       +2.63
============================================  ==========  ==================

The 4.74 ps splits as follows:

=================================================================  =======
Part                                                               Loss
=================================================================  =======
top's tree up to ``clk_branch_1_340/Y``, credited back by CRPR     0.00
wire from that pin to the two engine clock roots                   3.45
first two stages of both engine trees, slower input edge           1.30
rest of both trees and the data path                               0.00
=================================================================  =======

Cause
-----

The engine's clock port feeds two clock roots directly. ``clkbuf_0_clk``
starts the tree of the clock gates (the accumulator is clocked through
``u_update.u_accumulator_gate``), and ``delaybuf_2_clk`` starts the tree of
the ungated registers and the SRAM clock pins (``clk_regs``). The last pin
that launch and capture share is therefore outside the engine. In the
cluster it is ``clk_branch_1_340/Y``, a BUFx12f that drives the clock pins of
g_engine[2], [3], [6] and [7] over 10.3 fF of the top's wire, with a segment
of about 1.6 kOhm on each side of the branch. From that pin the wire runs
2.04 kOhm to g_engine[2]'s clock pin and, inside the engine, 0.54 kOhm more
to the node where the port net splits, then 0.76 kOhm to ``clkbuf_0_clk/A``
and 0.06 kOhm to ``delaybuf_2_clk/A`` (the engine's own net holds 5.8 fF).

Flat timing finds about 32 ps on that wire (32.4 ps to the launch root and
32.2 ps to the capture root with the net derates at 1.0), derated to 30.8 ps
for the launch and 33.9 ps for the capture. CRPR credits only up to the last
common pin, so the 3.05 ps spread counts in full, although most of that wire
is common to both paths. The same wire puts 99 to 108 ps of slew at both
roots in every placement. That makes the first two stages 8.6 ps slower on
the launch side and 9.9 ps slower on the capture side, 1.3 ps net.

The engine's own run sees none of this. Its constraints drive ``clk`` from a
BUFx4 with no input transition, the timer gives the port net no wire delay
past the port, and the roots see 22 to 24 ps of slew. The driving cell's
arrival is even 0.4 ps earlier for the capture than for the launch. With
the driving cell taken off in a copy of those constraints, the timer gives
the port net 3.8 ps to the launch root and 2.8 ps to the capture root, and
the path has +8.86 ps with an ideal edge at the port and +6.88 ps with a
100 ps edge.

With every derate set to 1.0 in both sessions the path is +28.64 ps in the
engine's run and +27.16 ps in flat timing. So 1.5 ps of the loss comes from
the wire and the slower clock edge themselves, and 3.3 ps from the 5% derates
on them past the last common pin.

What was checked and found equal
--------------------------------

* Coupling: both sessions ground the couplings on their own nets. The engine
  clock net carries 7.4 fF with its two root pins in both, and the top's
  driver sees 39.8 fF in flat timing (10.3 fF of its own wire and four
  engines' 7.4 fF).
* Parasitics read with ``-path``: the run's 4,319 boundary nets matched the
  sum of their two files, and the engine's clock-net resistances are present
  in flat timing (the wire delay above).
* Derates: 0.95 and 1.05 on cells and nets in both, and the SRAM's own derate
  does not act on this path (its hold check is a constant of the model).
* The engine's reference register and design points: they apply to port
  delays only, not to a register-to-register path.
* Liberty: the sign-off reads the sequential files with the ``when``
  conditions of the clock gates' GCLK arcs removed, flat timing reads them as
  the platform gives them. ``u_accumulator_gate`` has 11.84 ps on its GCLK arc
  in both.

Flat timing does not misread anything here. It is the engine's own run that
leaves out the clock entry, so the engine's hold repair never sees it.

What would win it back
----------------------

Not tried. A single root buffer close to the engine's clock pin, ahead of the
split into the two trees, would become the last common pin, and CRPR would
then credit the top's wire up to it (2.04 of the 3.34 kOhm between
``clk_branch_1_340/Y`` and ``clkbuf_0_clk/A``). How much of the 3.45 ps that
wins was not measured. Giving ``clk`` in the engine's constraints the edge
that the cluster gives it at FF would let the engine's own hold repair see the
slower roots (2.0 ps on this path with a 100 ps edge at the port), but not the
derate on the wire past the last common pin, which only flat timing sees.

Not looked at
-------------

The flat hold inside an engine at SS and TT (+8.7 and +6.6 ps) and the other
flat groups were not compared with the engine's own run. Every figure here is
from run 10's files, at FF func only.
