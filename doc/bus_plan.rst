Bus plan of the jump-diffusion path-stepper cluster
===================================================

Three kinds of long bus join the top to the engines. The step-parameter
broadcast leaves a head register in the strip and climbs its column, one
engine per cycle, through each engine's input station and out of its north
edge. Each engine's result bus runs the other way, south through the engines
below it into a one-entry station in the strip, moving up one position at every
engine it passes. The step-done and advance lines run in the spine between the
columns without pipeline stations, because the step barrier depends on their
latency. Every bus bit that crosses an engine is a feedthrough with exactly one
register inside the engine, and the facing pins of two engines in a column are
joined across the row gap by a short straight jumper.

Where the engines and the pin edges are placed is given in the section
Floorplan of *Design of the jump-diffusion path-stepper cluster*, and the
barrier round trip in its section Step barrier. Latency is counted in ``clk``
cycles from the edge of the launching register to the edge of the first
register that captures the bus.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 20 14

   * - Bus
     - Width
     - Route
     - Pipeline stations
     - Feedthroughs per engine
   * - Step-parameter broadcast
     - 128 data, kind, first, valid
     - column head register in the strip, then up the column through each
       engine and out of its north edge
     - one per engine, the engine's input register
     - 132 wires through one station
   * - Result buses
     - 8 x (96 data, valid, ready)
     - engine's output register, then south through the engines below by
       shifting position (own bus on position 0, bus ``k`` from above on
       ``k + 1``), then a one-entry station in the strip and the 4:1 merge
       under the column
     - one per engine passed and one in the strip, each a one-entry station
       with registered ready
     - 3 buses, 294 wires
   * - Step-done
     - 1 per engine
     - engine register, spine, top capture register
     - none
     - none
   * - Advance
     - 1 per engine
     - top register, spine, engine input register
     - none
     - none
   * - Core reset
     - 1 per engine
     - top reset register after the synchronizer, spine, engine input
       register
     - none
     - none
   * - Scan chains, ``scan_en``, ``test_mode``
     - 8 chain ends per engine, 2 shared nets
     - spine, with each chain ending in a strip flip-flop beside its port
     - none
     - none
   * - ``engine_id``
     - 3 per engine
     - tie cells in the spine
     - none
     - none

The scan nets are timed in ``shift`` only. In ``func`` the chain-end flip-flops
hold their value and ``scan_en`` and ``test_mode`` are constant, so none of
them has a latency. The ``engine_id`` inputs are static.

The top row's ``res_in_valid`` and ``res_in_data`` are tied low from the tie
strip, and its ``bc_out_*`` pins are left unconnected. Bus 3 of an engine above
row 0 would carry a fifth row, so its ready is tied low. In a column of three
rows, bus 3 at row 0 carries no result and is not connected to the merge.

Pipeline stations
-----------------

Every station is a register in the netlist. The count is for eight engines in
two columns of four.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 10 20

   * - Station
     - Module or register
     - Level and place
     - Count
     - Bus
   * - Broadcast head
     - ``jps_broadcast_head`` (``g_head[c].u_head``)
     - top, strip, under column ``c``
     - 2
     - broadcast
   * - Engine input station
     - ``bc_out_*`` registers of ``jps_engine``, which also forward the beat
       north
     - engine
     - 8
     - broadcast
   * - Engine output register
     - ``jps_result_fifo`` (``u_results``), result bus position 0
     - engine
     - 8
     - own result bus
   * - Pass station
     - ``jps_pass_station`` (``g_pass[k].u_station``), bus ``k`` in, bus
       ``k + 1`` out
     - engine, three per engine
     - 24
     - result buses from above
   * - Strip station
     - ``jps_result_station`` in ``jps_column_merge``
     - top, strip, one per result bus
     - 8
     - result buses
   * - Column and centre merge
     - ``jps_column_merge`` column register, ``jps_result_output`` and its
       output register
     - top, strip
     - 3
     - merged results
   * - Step-done register
     - ``jps_step_done`` (``u_barrier``)
     - engine
     - 8
     - step-done
   * - Capture register
     - ``captured`` in ``jps_barrier``, one bit per engine
     - top, spine
     - 8
     - step-done
   * - Advance register
     - ``bar_advance`` in ``jps_barrier``, one flip-flop per engine
     - top, spine
     - 8
     - advance
   * - Advance input register
     - ``advance_q`` of ``jps_engine``
     - engine
     - 8
     - advance

A pass station and a strip station hold one result each and have registered
ready at both ends, so a result bus moves at most one result every two cycles.
That is enough, because the merge serves each bus once in eight cycles when all
engines are sending. The reset also passes a spine station (one flip-flop per
engine) and the engine's input register, which the latency table below counts.

Segments and layers
-------------------

Each bus is made of the segments below. The engine pins of both buses are on
M5, which runs over the engines' SRAMs because their obstructions stop at M4.
The top joins two engines only by a jumper on the same M5 track, so a jumper
that needs another layer has been bent by the router.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Segment
     - Nets
     - Layers
   * - Strip, broadcast
     - broadcast head to the row 0 engine
     - M1 to M7
   * - Strip, result buses
     - row 0 result buses (data, valid and ready) between the engine pins
       and their strip stations
     - M4 to M7
   * - Engine feedthrough pins
     - ``bc_*`` and ``res_*`` pins on the north and south edges
     - M5
   * - Row-gap jumpers
     - one net from a north pin to the south pin of the engine above
     - M5
   * - Spine
     - ``bar_done``, ``bar_advance`` and the core reset between the engines'
       west edges and the barrier, with their repeaters
     - M4 to M7

The kit's routing layers alternate in direction, M4 and M6 horizontal and M5
and M7 vertical. On M4 to M7 the spine's runs therefore climb the spine on M5
and M7 and reach the engines' west pins (on M4) on M4 and M6, while the
strip's result runs spread along the strip on M4 and M6 and drop from the
engines' south pins on M5 and M7. This is the layer plan of the design
document, and it keeps the barrier and reset runs off M3, where the engines'
clock trunk climbs the spine. A run leaves its layers only to reach its own
cells, so every wire below them lies within 1 um of a pin of one of its
cells. The broadcast's strip runs have no layer of their own.

The global router keeps a layer range of its own only for clock nets, so the
flow types every net of these runs, repeaters included, as a clock net while
it is globally routed (the clock range is M4 to M7) and as a signal net again
before detailed routing, which follows the guides. A net that repair adds to
a run takes the type of the net that it splits, and the flow routes it again
in the clock range if it has not.

Feedthrough pins
----------------

The pins are 24 nm wide and 192 nm long, and each sits on an M5 track (48 nm
pitch, 12 nm offset in the engine's frame). The south pins are spread evenly
over the edge between 1.08 um margins, and every north pin sits above the south
pin that the engine above drives or reads, so that each jumper is straight.
The cluster shifts both columns so that these pins also land on the top's M5
tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Pins
     - Layer
     - Tracks
   * - ``bc_in_*``, ``res_out_*`` (south)
     - 524
     - M5
     - 524 of 2,196 tracks, spaced 4 tracks apart (5 at 55 places)
   * - ``bc_out_*``, ``res_in_*`` (north)
     - 426
     - M5
     - 426 of 2,196 tracks, each above its south partner
   * - spine signals (west)
     - 17
     - M4
     - see the design document's section Floorplan

The 426 north pins face 426 south pins of the engine above, so each row gap
carries 426 jumpers, and a cluster of two columns of four has 2,556.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 28 9 7 12 12 11 11 10

   * - Engine
     - Column
     - Row
     - Broadcast
     - Result bus
     - Step-done
     - Advance
     - Core reset
   * - ``g_engine[0].u_engine``
     - west
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``g_engine[1].u_engine``
     - west
     - 1
     - 2
     - 2
     - 1
     - 1
     - 1
   * - ``g_engine[2].u_engine``
     - west
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
   * - ``g_engine[3].u_engine``
     - west
     - 3
     - 4
     - 4
     - 1
     - 1
     - 1
   * - ``g_engine[4].u_engine``
     - east
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``g_engine[5].u_engine``
     - east
     - 1
     - 2
     - 2
     - 1
     - 1
     - 1
   * - ``g_engine[6].u_engine``
     - east
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
   * - ``g_engine[7].u_engine``
     - east
     - 3
     - 4
     - 4
     - 1
     - 1
     - 1

The broadcast is counted from the head register to the engine's input
station. The result bus of an engine is counted from its output register to
its station in the strip, so it takes one cycle more for each row. The column
register and the output register after the strip station add the same latency
for every engine. Step-done is counted from the engine's step-done register to
the capture register, and the advance from the advance register to the
engine's input register. Both spine runs are unpipelined, so the advance
reaches all rows in the same cycle. The core reset is counted from the spine
station to the engine's input register.

Results
-------

The check ``make check-bus-plan`` holds the engine abstract, the engine's
routed database and the routed top to this document. It counts the stations in
the netlists (all but the merge), traces every latency above register by
register, and reads the pin layers from the abstract and the wire layers of
each segment from the routed top (``BUS_PLAN_ARGS=--guides`` reads the guides
of a globally routed top instead). The figures below are from the final top of
run 10 (clean-checkout ``make signoff`` of 7674f46), which the flow built
before it set the layers of this document, and from a scratch build of the top
with those layers on run 10's engine (runs/ record 18).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - run 10
     - layers set (scratch top)
   * - feedthroughs and latencies
     - as in the tables above
     - as in the tables above
   * - stations
     - as in the table above
     - as in the table above
   * - barrier round trip
     - 4 edges
     - 4 edges
   * - engine bus pins on M5
     - 950 of 950
     - 950 of 950
   * - row-gap jumpers on M5 alone
     - 2,556 of 2,556
     - 2,556 of 2,556
   * - strip result wiring (784 runs)
     - M2 12%, M3 38%, M4 23%, M5 26%
     - M2 1%, M3 6%, M4 33%, M5 58%, M6 1%
   * - spine wiring (24 runs)
     - M2 7%, M3 90%, M4 3%
     - M3 1%, M4 9%, M5 89%, M6 1%
   * - runs on their layers, global-routing guides
     - strip 189, spine 0
     - strip 784, spine 24
   * - runs on their layers, routed top
     - strip 233, spine 0
     - strip 725, spine 17

On the scratch top every run keeps to its layers in global routing. The
detailed router follows the guides but has no per-net layer range, and it left
short pieces below M4 away from the pins on 7 spine runs (0.72 um of M3 in
all) and 59 strip result runs (25.6 um of M3 and 4.3 um of M2), so the
routed top fails the check.

On v4 (commit ``ca9c92c``, build/checks_busdev/bus_plan) the check failed in
two places, both fixed since. Synthesis had merged
the two heads' ``out_valid`` flip-flops, so ``g_head[1].u_head.out_valid``
drove ``bc_in_valid`` of both row 0 engines; the flow now keeps both. Six
jumpers of the west column left M5: ``bc_in_data[137]``, ``bc_in_data[265]``
and ``bc_in_data[393]`` (broadcast bit 9 between rows 0 and 1, 1 and 2, 2 and
3) and ``res_in_data[133]``, ``res_in_data[421]`` and ``res_in_data[709]``
(result bit 133 in the same gaps). Each ran up M5 from the lower pin for about
0.1 um, stepped two tracks east on M4, climbed the gap on M5 and stepped back.
The flow now draws every jumper pin to pin as a fixed M5 wire ahead of
detailed routing.

Nothing occupies the straight track in those gaps in the routed top: no other
net's wire or via, no power strap, no routing obstruction, and the engine's
obstructions end at its edges. The global router gave each of the six a guide
of M5 alone. Their pins are centred on a global-routing cell boundary
(x = 94.620 um and 62.700 um, 166 and 110 cells of 0.570 um), and their guides
start at the pin centre, so half of each pin lies outside its guide. 18 other
jumpers share that position and are straight. The bend is therefore the
detailed router's own choice and not a blockage.
