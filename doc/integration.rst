Integration notes for the jump-diffusion path-stepper cluster
=============================================================

The cluster (``jps_cluster``) is handed over as one hard macro that contains
its eight engine partitions (``jps_engine``) and their SRAMs. The chip places
32 of them. Each cluster needs a core clock, a ring clock, two resets, the two
streams, a place in the die's register ring and a bump array over its area.
The ports and their behaviour are specified in *Interface of the
jump-diffusion path-stepper cluster*, and the floorplan, clocking and budgets
inside the cluster in *Design of the jump-diffusion path-stepper cluster*.

Outline and pins
----------------

The routed cluster is 222.534 um wide and 444.960 um high (0.099 mm²). Every
signal pin is on the south or the west edge, and the north and east edges have
none.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Layer
     - Pins
   * - South
     - M5
     - ``s_axis_*`` west of centre, ``m_axis_*`` east of centre, ``clk`` at the
       centre, ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode`` (338 pins)
   * - West
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, at the
       strip (20 pins)

Signals use M1 to M7 inside the cluster and M8 and M9 carry power, so the LEF
abstract obstructs M1 to M9 over the whole outline and the chip routes nothing
over a cluster.

Tiling
------

Four rows of eight clusters take 1.780 mm by 1.780 mm before channels. Each
cluster needs a channel along its south edge for the streams, ``clk``,
``rst_n`` and the scan ports, and one along its west edge for the ring. The
north and east edges may abut a neighbour directly. Mirrored orientations keep
the direction of the M8 and M9 straps, so two rows can share one south channel
when the upper row is placed MX, and two columns one west channel when one is
placed MY. Mirroring moves the stream and ring edges with it. Rotations by 90
degrees are not used.

The M8 straps run from edge to edge, so clusters that abut on their east or
west edges join their M8 straps. The chip's grid must not rely on that joint,
because every cluster is fed from its own bumps.

Power
-----

The supplies are ``VDD`` and ``VSS``. The cluster's grid ends on M8 and M9 and
reaches the engines' own grids on their M6 supply pins. In the LEF abstract the
supply pins are the M8 and M9 straps themselves.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Direction
     - Width, pitch
     - Straps of each rail
   * - M9
     - vertical
     - 1.6 um, 5.76 um
     - 38 of ``VDD`` and 39 of ``VSS``, between y = 0.91 um and 443.15 um
   * - M8
     - horizontal
     - 1.6 um, 5.76 um
     - 77 of each, across the whole width

The chip connects its bumps to the M9 straps. The cluster's IR-drop analysis
assumed a rectangular array of each rail whose pitch divides the outline, 6 by
12 bumps a rail at 37.089 um by 37.080 um, with ``VSS`` offset from ``VDD`` by
half a pitch in both directions and 16 um pads. Each bump was modelled as
three ideal sources on the M9 strap under its pad. The chip's bumps of one rail
must therefore be at most 40 um apart over every cluster, or the cluster's
drop must be analysed again.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. Drop in the bumps, the package and the chip's distribution is
not part of it and must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Limit
     - Measured (VDD)
     - Run
   * - Engine
     - 0.8%
     - 0.623%
     - engine run of run 13
   * - Cluster top
     - 2.2%
     - 1.405%
     - top run of run 13
   * - Sum
     - 3%
     - 2.03%
     - both

All figures are from run 13 (the ``make signoff`` of e2171df), with 3 mW
assumed per SRAM macro. The cluster drew 341.7 mW at the sustained
workload (42.6 mW an engine), so 32 clusters draw about 10.9 W. These power and drop figures rest on the
assumed SRAM power and are estimates.

Clocks
------

``clk`` enters at the centre of the south edge and ``ring_clk`` on the west
edge. The chip balances its tree to the cluster's pins. The insertion delay
from the pin to the mean of the top's registers was read from the cluster's
sign-off run of run 13 (report figures ``clock_arrival_*``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 504.0 ps
     - 371.2 ps
     - 294.3 ps
   * - ``ring_clk``
     - 86.0 ps
     - 64.8 ps
     - 53.5 ps

The cluster's Liberty views carry these latencies in their arcs, so no source
latency is added for the cluster at the chip. ``clk`` runs at 800 MHz and
``ring_clk`` at 200 MHz in ``func``, and both at 100 MHz in ``shift``. The two
are asynchronous.

Timing views and on-chip variation
----------------------------------

Both levels' Liberty views carry sign-off's 5% derates (early 0.95 and late
1.05 on cells and nets, 0.90 and 1.10 on the SRAMs). We measure every port arc
on the routed netlist with those derates, one corner a session, and write it
over the clock pin's transition (5 to 160 ps) and, for a check, the data pin's
transition or, for an output, the load:

- A setup check is taken with late data and an early clock, a hold check with
  early data and a late clock. Check arcs are written as measured, because no
  level derates a check.
- A clock-to-output arc is the derated late arrival divided by 1.05, the late
  cell derate of the level above. That level's own global derate gives back
  the derated arrival, so nothing is counted twice.
- A view has one delay arc per edge. Early arrivals therefore come from an
  early cell derate on the view's cell, and the library comment of each view
  gives the largest value that keeps every early arrival at or before the
  netlist's. The cluster sets 0.89 on the engine views (it covers 0.8940 at
  SS, 0.8962 at TT and 0.9022 at FF on the engine of runs 12 and 13). A chip sets the value
  from each cluster view's comment on the cluster's cell, and no other derate
  beyond its global one.
- An output's load index includes the view pin's own capacitance, which is the
  level's wire to the pin, since the timer adds it to the load.
- Each data input has a ``max_transition``, the edge the level was closed for.
  The engine's are set in its constraints (320 ps on ``bc_in_*``, 200 ps on
  ``res_in_*``, 80 ps on ``res_out_ready``, 60 ps on the controls), and the
  cluster's inputs are limited to 80 ps.

``make check-views`` and ``make check-views-cluster`` time every port arc of
each view (setup, hold, early and late clock-to-output, both edges, every
corner, both modes) against the level's sign-off netlist and parasitics with
sign-off's constraints and the rule above, with the clock pins given 30 ps and
100 ps edges, and fail when a view is more optimistic than the netlist by more
than 1 ps. Both run in ``make handoff``, and the engine's in ``make signoff``.

Port budgets
------------

The cluster was closed against these budgets in ``func``. Inputs are driven by
a ``BUFx4_ASAP7_75t_R`` and outputs see the load given. The delays count from
the mean clock arrival at the top's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Ports
     - Input delay
     - Output delay
     - Load
     - Clock
   * - ``s_axis_*``, ``m_axis_*``
     - 500 ps
     - 560 ps
     - 10 fF
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns
     - 2.0 ns
     - 20 fF
     - ``ring_clk``
   * - all other ports
     - 500 ps
     - 560 ps
     - 10 fF
     - ``clk``

The minimum input and output delays are 0. In ``shift`` every port has 2.5 ns
on each side, a quarter of the period. Chip timing uses the cluster's Liberty
arcs, not these budgets. The engine budgets, which the chip never sees, are in
the design document's section Partition port budgets.

Streams and ring
----------------

Both streams are AXI4-Stream on ``clk``. Each passes a two-entry buffer with
registered ready at the boundary. ``s_axis_tready`` and ``m_axis_tvalid`` come
from flip-flops and fall as soon as ``rst_n`` is asserted (see Resets below).
The chip can connect the streams directly or through register slices.

The chip chains the clusters in one ring on ``ring_clk``, connecting
``ring_out_data`` and ``ring_out_valid`` of one node to ``ring_in_data`` and
``ring_in_valid`` of the next. Each node adds one ``ring_clk`` cycle. The
header's hop count is wide enough to address every node of a ring of 32
clusters, and the host addresses a cluster by its distance from the ring's
entry. Because the ring ports are on the west edge at the strip, each link
runs in the west channel from one cluster to the next.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the decoder, sequencer, engines, merge, ``ERROR`` and
       ``CONTROL``. Until ``s_axis_tready`` rises again, at the fifth rising
       edge of ``clk`` that samples ``rst_n`` high, the input stream accepts
       nothing and ``m_axis_tvalid`` is 0. Results inside the cluster are
       lost. The ring keeps working and reads ``STATUS`` bit 1 while the core
       is in reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Clears the ring node and the ring side of the handshake.
       ``ring_out_valid`` is 0 and ring bytes are ignored. Afterwards the node
       ignores ``ring_in`` until it has seen ``ring_in_valid`` at 0 for one
       cycle. The core goes on as before, and a write that was pending
       happens once or not at all.

Both resets assert asynchronously and are released inside the cluster through
a two-flop synchronizer in their own clock, which must be running.
``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` fall when their
reset is asserted, not at a clock edge. A neighbour that is not reset with the
cluster therefore sees that edge asynchronously, so the chip must assert
``rst_n`` synchronously to ``clk``, and ``ring_rst_n`` synchronously to
``ring_clk``, whenever it resets a cluster or a ring node while its neighbours
run. The chip can share one ``ring_rst_n`` among all nodes, or reset them one
at a time with ``ring_rst_n`` asserted synchronously to ``ring_clk``.

A node in reset drives ``ring_out_valid`` low, which can cut short a frame
that is passing through it. The nodes after it pass a short frame on but act
on none of it (see the interface's section Register ring), so the host
discards a short frame and repeats its request. The host should also repeat
any read or ``CONTROL`` write that was in flight on the ring when a ring reset
was applied. A write-1-to-clear of ``ERROR`` is not repeated, because it may
already have taken effect and the decoder may have set the same bit again
since. Instead the host reads ``ERROR`` again and clears what it shows.

Scan
----

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. The chain map follows the rule in the interface's section DFT.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Chains
   * - 0 to 31
     - ``clk``
     - engine ``e`` on bits ``4e`` to ``4e + 3``
   * - 32, 33
     - ``clk``
     - top
   * - 34, 35
     - ``ring_clk``
     - top

Chains do not mix clocks. The chip may join chains of one clock from several
clusters into longer chains or give each its own tester channel. Each chain ends in
a flip-flop beside its ``scan_out`` port on the south edge. The reset
synchronizers are outside the chains, so ``rst_n`` and ``ring_rst_n`` must be
held high through scan test to keep the synchronous resets inactive during
capture.

Estimates
---------

The kit's SRAM models are typical-only. Timing through the macros at SS and FF
rests on the typical view with a 10% derate, and their power on the assumed
3 mW, so every figure that depends on them is an estimate. The kit provides no
layout for the SRAM macros, so the GDS holds empty cells in their place, and
the chip's DRC and LVS see nothing inside them. The cluster's own sign-off
times the engines through their Liberty views and abstract.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` (variable
``HANDOFF_OUT``), one folder for each level. It takes the final databases that
the sign-off runs under ``build/signoff`` read. Every file that a view is
copied or written from must be listed, with its checksum, in its level's
``report.json``, and that run must be a whole one (neither ``--only`` nor
``--early``) that ended SIGNOFF PASS. Otherwise the hand-off fails, as it does
when a report is missing. The views are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - Files
     - Source and check
   * - GDS
     - ``NAME.gds``
     - The flow's final GDS. The cluster's has the engine merged in, and the
       script checks that the engine cell has shapes and is placed eight times.
   * - LEF abstract
     - ``NAME.lef``
     - The engine's is the abstract the cluster was built with. Both are
       compared with their routed databases (pins, layers, edges and positions
       within one database unit, supply pins, obstructions).
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - Measured port arcs with the derates, one corner a session (section
       Timing views and on-chip variation). The cluster's link the engine's
       view of the same corner.
   * - Netlist
     - ``NAME.v``
     - Verilog after routing as the sign-off run wrote it from the database,
       the engines as instances of one module.
   * - SPEF
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - The sign-off run's extraction. There is no other source.
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The committed constraints of the mode, written out as sign-off reads
       them on the routed tree at SS. The reasons for each exception are in
       the committed files.

``SHA256SUMS`` lists every file. ``make handoff`` also runs both view checks
(section Timing views and on-chip variation).

Sign-off status
---------------

The sign-off status of each level, and of the flat run across both, is kept in
the README with the targets and measured results. ``make handoff`` holds the
views to the two levels' runs only. The project's own checks, such as flat
timing, the IR sum and the barrier count in netlist simulation, are not read by
it, so until the README reports a pass in those too, the views are not signed
off. A level whose run ends SIGNOFF OPEN, with its misses in the pending list,
gets no views from ``make handoff``.
