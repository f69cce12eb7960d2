Design of the jump-diffusion path-stepper cluster
=================================================

The cluster steps Monte Carlo paths of a jump-diffusion model in ASAP7. It
holds ``ENGINES`` copies of one hardened engine partition (``jps_engine``)
under a top level (``jps_cluster``). Each engine steps 256 interleaved paths, one
path-step per cycle plus one cycle per jump. The top takes step records and
block commands from the input stream, broadcasts them to the engines, holds the
engines to a common step barrier and merges their results onto the output
stream. A die tiles 32 clusters, so area and wiring count as much as timing.

What is seen at the ports, the record and result formats, the numbers, the
ring registers and the resets are specified in *Interface of the jump-diffusion
path-stepper cluster*. This document covers how the cluster is built. The sizes
below are estimates. The first synthesis count and the first placement
replace them, and no figure here comes from a run.

Data flow
---------

A record enters on ``s_axis`` at the south edge and is registered at the
boundary. The record decoder checks its kind against the sequencer (see the
interface's section Record checking) and passes the beats of a good record to
two column broadcast heads, one under each column. Each head drives the
broadcast into the engine of row 0, which registers it in its input station
and passes it out of its north edge to the engine above. So a beat climbs one
row per cycle.

Each engine steps its paths with local generators, tables and jump queue.
When the last path of a step retires it pulses ``bar_done``. The sequencer
captures the pulses, and when all engines have finished the step it sends
``bar_advance`` to all of them, which frees that step's parameter slot for the
next step record.

In the last step of a block each engine sends one result per path on its
result bus, as each path retires. The bus runs south through the engines below,
one station per engine, into the strip. A 4:1 merge under each column and a 2:1
merge at the centre feed the output register and ``m_axis``. The ring head
sits at the west end of the strip in the ``ring_clk`` domain and reaches the
core through a request and acknowledge handshake.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - RTL top and sign-off name
     - Placement
   * - Engine partition
     - ``jps_engine``
     - hardened once, placed ``ENGINES`` times as a macro
   * - Cluster top
     - ``jps_cluster``
     - once, with the engines as macros

``ENGINES`` is a parameter of the top with a range of 6 to 8. We plan for 8,
which at about 24,000 cells per engine and 14,000 in the top gives about
206,000 placed cells. After the first synthesis it is set to the value that
brings the placed total nearest that figure. Throughput scales with it.

The first synthesis gave 29,190 engine cells and about 4,100 top cells, but the
floorplan removes the synthesis buffers, and the first placement holds 25,413
cells per engine and 5,139 in the top. Eight engines give 208,443 placed cells
and seven about 183,000, so ``ENGINES`` is 8 (run records R01 to R03).

The routed top holds 4,049 logic cells against the 14,000 that the plan set
aside for it, and the engines hold correspondingly more. The plan counted the
bus stations as top logic, but in this partitioning every engine carries its
own broadcast input station and forward (132 flip-flops) and its three result
pass stations (294 flip-flops), each with the hold multiplexer or data gate of
every bit. That is 426 station flip-flops an engine, 3,408 over the cluster
(engine netlist of the fifth engine run), which with their multiplexers make
up most of the difference. What remains in the top is the table under Cluster
top below, and each of those modules keeps its registers in the routed top's
netlist, so no function was cut to reach the count.

Engines are numbered from 0 up the west column and on up the east column, 0 to
3 and 4 to 7 at eight engines and 0 to 2 and 3 to 5 at six. With seven the
west column has three rows (0 to 2) and the east column four (3 to 6).
``engine_id`` is tied to that number by the top, and row ``r`` counts from 0 at
the strip.

The clocks are ``clk`` (core) and ``ring_clk`` (control ring). The engine has
``clk`` only. The modes are ``func`` and ``shift``. These names are used by the
sign-off limits and must not change.

Engine
------

An engine holds 256 paths, with paths 0 to 127 in state bank 0 and paths 128
to 255 in state bank 1. A path's state word is 64 bits wide and holds the
log-price, the jump count and the first-jump step. For each path-step the
engine reads the state, draws a uniform and finds the jump count by comparing
it with the step's seven Poisson thresholds, adds the diffusion increment and
one queued log-jump per jump, and writes the state back. The arithmetic is
given in the interface's section Path model.

Units
~~~~~

The units are listed hardest first.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Function
   * - Path update and jump accumulate
     - ``jps_path_update``, ``jps_prefix_adder``
     - state read and write, normal evaluation, diffusion, the
       jump-accumulate loop, the jump count, first-jump step and credit-mode
       freeze
   * - Quantile evaluator
     - ``jps_quantile``, ``jps_normalize``
     - piecewise quadratic evaluation of a 128-entry table in Horner form, six
       cycles from uniform to quantile, used for the normal draw and the jump
       draw
   * - Jump queue with prefetch
     - ``jps_jump_source``
     - jump evaluator, circular queue of log-jumps in an SRAM, and a
       four-entry prefetch buffer in flip-flops that presents the queue head
   * - Path issue
     - ``jps_path_issue``
     - walks the paths in index order, draws the Poisson and normal uniforms,
       inverts the Poisson table and leaves one empty slot per jump
   * - Parameter buffer
     - ``jps_param_buffer``
     - two slots of step parameters, filled from the broadcast
   * - Step done
     - ``jps_step_done``
     - ``bar_done`` pulse per retired step, and the slot release on
       ``bar_advance``
   * - Uniform generators and seeding
     - ``jps_taus88``, ``jps_seeder``, ``jps_block_control``
     - four combined Tausworthe generators, seeded from the block command
   * - Result output
     - ``jps_result_fifo``
     - eight-entry result FIFO and the output register of result bus 0
   * - Feedthrough stations
     - ``jps_engine``, ``jps_pass_station``
     - the broadcast input station and three one-entry result stations
   * - Wrappers
     - ``jps_sram_1r1w``, ``jps_sram_1rw``, ``jps_clock_gate``,
       ``jps_sync``, ``jps_reset_sync``
     - SRAMs, clock gates and synchronizers

Block start
~~~~~~~~~~~

A block command clears the parameter buffer, the jump queue, the prefetch
buffer and the evaluator pipeline, and latches the block's mode, step count,
tag and up threshold. The seeder then derives the twelve generator words one
after another, one every four cycles, so seeding takes 48 cycles. Generator 0
takes one extra draw, because issue runs it one draw ahead, and then both
evaluators start. They run until the last path of the block has issued.

Step 0 does not issue until the queue holds the prefetch depth plus seven
log-jumps (eleven), so the first paths cannot run the queue dry. Step 0 reads
no state and starts every path from zero.

Pipeline
~~~~~~~~

A path issues only when its parameter slot holds a complete record, the jump
queue holds enough log-jumps not yet reserved by earlier paths, and, in the
last step, the result FIFO has an entry free. Issue reserves those log-jumps
and that FIFO entry. Nothing after issue can stall, so the pipeline below has
a fixed timing.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - issue: the path's jump count ``N`` is already known, because the
       Poisson generator runs one draw ahead and the thresholds are compared
       a cycle early. The state read and the normal draw start.
   * - 1
     - state word out of the bank, uniform into the normal evaluator
   * - 2
     - state registered. The new jump count (saturating) and first-jump step
       are computed here, beside the loop, together with ``x + a``.
   * - 3 to 7
     - the path waits for its normal quantile ``z``
   * - 7
     - ``z * b``, split over the three bytes of ``b``
   * - 8
     - ``x + a + ((z * b) >>> 12)`` in one sum, loaded into the loop register
   * - 9 onward
     - one jump slot per jump, each adding the queue head to the loop
       register. The state is written in the cycle after the last jump, at
       most 16 cycles after issue.

Because issue leaves ``N`` empty slots behind a path, the path behind it
arrives at the loop just as the jump slots are used up. A path with three
jumps, for example, takes four cycles at the loop, and the next path issues
four cycles after it.

In credit mode a frozen path still draws its uniforms and still pops its
``N`` log-jumps, but its drift, diffusion product and log-jumps are replaced by
zero, so the draws do not depend on the mode.

Jump-accumulate loop
~~~~~~~~~~~~~~~~~~~~

The loop that sets the engine's timing is a 40-bit add and a queue-head select
in one cycle, between the state read and the state write. The loop register
loads ``x + d`` when a path arrives and adds the head of the prefetch buffer in
each of its jump slots. The add is a Sklansky parallel-prefix adder, because a
ripple of full adders takes about 1.8 ns at SS (plan estimate) against the
1,250 ps period. A log-depth adder brings the loop to an estimated 720 ps to
830 ps.

The queue head comes from flip-flops, because an SRAM read would take a full
cycle. The saturating jump count and the first-jump step are settled in cycle
2 from ``N``, so they add nothing to the loop.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 14 40

   * - Memory
     - Macro
     - Size (um)
     - Use
   * - State bank 0 and 1
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - path state, read at issue and written at retire
   * - Jump queue
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - log-jumps, written by the jump evaluator and read by the prefetch
   * - Normal table
     - ``fakeram7_128x64`` (1RW)
     - 16.72 x 21.6
     - normal quantile coefficients, read once per issued path
   * - Jump table
     - ``fakeram7_128x64`` (1RW)
     - 16.72 x 21.6
     - log-jump quantile coefficients, read by the jump evaluator

That makes five macros per engine and 40 in a cluster of eight engines. Each
sits behind a wrapper with a behavioural model written for it. The kit's
Verilog model of ``fakeregfile_128x64`` has a single address port, while its
LEF and Liberty have separate read and write ports, so it cannot stand for the
macro in simulation. The kit's SRAM Liberty is typical-only, so timing
through the macros rests on a derated typical view and is an estimate until
better views exist.

Ordering on the engine's memories
---------------------------------

The places where two requests can meet on one memory or register are listed
here with their outcomes.

State banks
~~~~~~~~~~~

A state bank is read at issue and written when the path retires, at most 16
cycles later. The same path is read again only in the next step, after all 256
paths have issued, so its write always lands first and a read never meets a
write of the same address in one cycle. Waits happen only at issue, where they
delay the next read and not the write before it. Reads and writes of
different addresses in one cycle are normal operation for the 1R1W macro.

Jump queue
~~~~~~~~~~

The queue is a circular buffer with a write pointer owned by the jump
evaluator and a read pointer owned by the prefetch. Two counts govern it: the
entries written or in flight in the evaluator, and the entries written and not
yet read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Outcome
   * - Full
     - The evaluator starts a log-jump only while the queue, counting the
       evaluations in flight, holds fewer than 128. Otherwise it does not
       draw, so generators 2 and 3 do not advance and no draw is discarded.
   * - Empty
     - The prefetch reads only entries that were written at an earlier edge,
       so it does not read an empty queue. Issue reserves a path's log-jumps
       before the path leaves, so a jump slot always finds a log-jump in the
       prefetch buffer.
   * - Same address
     - A read and a write can share an address only when the queue is empty
       (nothing is read) or full (nothing is written), so in one cycle they
       address different entries.
   * - Block command
     - The pointers, the counts, the prefetch buffer and the evaluator
       pipeline are cleared, so no log-jump of one block is used in the next.

Tables
~~~~~~

Both tables are single-port SRAMs, and a table write takes the port in the
cycle its beat leaves the engine's input station. The top accepts a table
write only while no block is open. An engine's evaluators start some 50 cycles
after the block command, once seeding is done, and stop when the block's last
path has issued, long before its last result leaves. So a table write never
meets an evaluator read, even when a block command follows it in the next
beat.

Parameter slots and barrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top writes a step record only into a slot that all engines have freed. An
engine frees a slot when ``bar_advance`` arrives for its step, and
``bar_done`` rises only when the last path of that step has retired, so no
stage still reads a slot while it is refilled. The top counts the slot as free
one cycle after the advance leaves, so a new step record cannot overtake the
advance on its way to an engine.

In the top, a ``bar_done`` pulse that arrives in the cycle the barrier
completes belongs to the next step. It is kept in the capture register while
the other bits clear.

Cluster top
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``jps_skid_buffer``
     - input register of ``s_axis`` and output register of ``m_axis``, both
       with registered ready
   * - ``jps_record_decoder``
     - record checks, block state, steps owed and parameter slots in use
   * - ``jps_broadcast_head``
     - one head register under each column
   * - ``jps_barrier``
     - capture of the ``bar_done`` pulses and the advance registers
   * - ``jps_column_merge``, ``jps_result_station``
     - one-entry station per result bus and a round-robin 4:1 stage under
       each column
   * - ``jps_result_output``
     - 2:1 stage at the centre, result count and ``m_axis_tlast``
   * - ``jps_ring_node``, ``jps_ring_control``
     - ring node in the ``ring_clk`` domain, and the core side of the
       handshake with the ``ERROR`` and ``CONTROL`` registers
   * - ``jps_scan_end``
     - chain-end flip-flops beside the ``scan_out`` ports

The decoder passes each beat of a good record to the broadcast heads in the
cycle it checks it. The sequencer opens a block when its command is accepted.
It then owes the block's step count in step records, and sends one only while
a parameter slot is free in every engine. Each engine has two slots, and the
barrier frees one per step. The next block command, and any table write, is
held until the last result of the open block has left the output stream (see
the interface's section Blocks).

The merge tree is laid out so that only two result buses cross the strip.
Each result bus leaving row 0 enters a one-entry station in the strip. A
round-robin arbiter under each column moves one station a cycle into the
column register, and the centre stage alternates between the two column
registers when both hold a result. When all engines are sending, each result
bus is therefore served once in eight cycles. The centre stage counts the
results of the block and marks the last with ``m_axis_tlast``.

The ring head is a node of the die's register ring. It keeps the cluster's
registers in the ``ring_clk`` domain and reaches the core by a request and
acknowledge handshake through two-flop synchronizers with held data. Engines
are configured only by the input stream, not by the ring, so the engine has a
single clock.

The core reset passes the top's synchronizer (two edges), a spine station with
one flip-flop per engine and the engine's input register, so the engine logic
sees it four edges after ``rst_n``. The input stream opens two cycles after
the top leaves reset, when the engines can take a broadcast.

Floorplan
---------

The cluster is two columns of four engines north of a strip of top logic on
the south edge. A spine channel at most 12 um wide runs between the columns
from the strip to the top row. Engines in a column are separated by routing
gaps of about 2 um with a placement blockage, where the top joins facing pins
with short straight jumpers. The west column is mirrored about the y axis (MY)
so that each engine's west edge faces the spine. MX is not used, so the rows
of both columns stay aligned. A thin tie strip along the north edge holds the
tie cells for the top row's unused feedthrough inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge (engine frame)
     - Pins
   * - South
     - ``bc_in_*``, ``res_out_*``
   * - North
     - ``bc_out_*``, ``res_in_*``
   * - West (spine)
     - ``clk``, ``rst_n``, ``bar_done``, ``bar_advance``, ``engine_id``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The input stream enters the strip's south edge west of centre and the output
stream leaves east of centre. The ring enters and exits on the west edge at the
strip. ``clk`` enters at the centre of the south edge, and the scan ports are
on the south edge.

Engine outline
~~~~~~~~~~~~~~

Starting utilization counts the standard cells of the synthesized netlist,
with scan flip-flops swapped in, plus the macros, over the core area. The
engines start at 56% and are rectangular. The outline is sized from the first
synthesized netlist. Until then the plan's estimate is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um²)
   * - 24,000 cells at 0.11 um²
     - 2,640
   * - growth from mapping at 800 MHz, 23% of the cells
     - 607
   * - scan flip-flops (SDFHx1 at 0.36 um² against 0.29 um²)
     - about 200
   * - three ``fakeregfile_128x64`` and two ``fakeram7_128x64``
     - 1,565
   * - sum
     - about 5,010
   * - core at 56%
     - about 8,950

An outline of 98 um by 91 um (8,918 um²) would meet that. The first
synthesis in the flow (``make engine-synth``, see the run record R01) gave
29,190 standard cells with 4,086 flip-flops, 3,753 um² of cells, 298 um² more
once the flip-flops are swapped for scan flip-flops, and the 1,565 um² of
macros. At 56% that needs a core of about 10,040 um², which
``flow/scripts/engine_outline.py`` rounds to the placement grid: a die of
105.408 um by 101.520 um with a core of 103.248 um by 97.200 um (55.96% starting
utilization). The estimate missed mainly in the carry-save product rows and
the kept prefix adders, which the RTL uses so that synthesis cannot rebuild
the arithmetic as ripple chains. The feedthrough
stations are part of the engine's netlist, so an outline sized from the
synthesized netlist already carries the bus plan.

The macros sit along the outer (east) edge and its corners with their pins
facing the logic, and with halos wide enough for pin access. They are placed
flush with the core edge, because rows shorter than a tap interval get no tap
cells. The update pipeline sits between the state banks, the queue and the
normal table.

The feedthrough pins are spread over the whole north and south edges on M5,
which runs over the macros because their obstructions stop at M4. The south
edge carries about 520 pins against about 2,040 M5 tracks over 98 um, so the
pins take about one track in four.

Each data input's first cell is a buffer of its own in the row nearest its
pin, so that the engine's wire between a pin and its first cell stays short.
The flow adds these buffers ahead of global placement, and the placer pulls
them towards their loads; after global placement they go back to the row
point nearest their pin (``flow/scripts/port_buffers.tcl``), and detailed
placement legalizes them. Behind each buffer the engine's own repair drives
the wire to the loads. The views give the top's driver as an edge at the pin,
and a long wire from the pin to the first cell would slow that edge inside
the engine where the views cannot see it. On the first build with these
buffers (42847af, runs/ record 26) the mean distance from pin to buffer fell
from 22.3 um to 6.4 um; pins over the east macros are furthest from a row, up
to 24.5 um. Outputs are not moved: the views measure each output through the
engine's own wire at every load, and an output that drives a neighbour
through a jumper is held to an edge budget (Partition port budgets).

Cluster outline
~~~~~~~~~~~~~~~

The strip is sized for its routing rather than its area. Under each column
about 520 bus nets (four result buses and the broadcast) enter the strip from
the row 0 engine's south pins and run along it to the merge and the broadcast
head. A 30 um strip has about 1,090 M4 and M6 tracks, which leaves about half
of them for the strip's logic.

With the plan's estimate of the engine outline the cluster was 208 um by
400 um (98 + 12 + 98 wide, 30 + 4 x 91 + 3 x 2 high, plus the tie strip).
With the engine outline of the first synthesis:

* width: 105.4 + 11.7 (spine) + 105.4 = about 222.5 um
* height: 30.2 (strip) + 4 x 101.5 (engines) + 3 x 2.2 (gaps) + 2.2 (tie
  strip) = about 445 um
* area: about 0.099 mm²

The spine holds about 110 signals and the clock trunk. Each engine has eleven
signals there besides its clock branch, and the ``engine_id`` ties and the
shared ``scan_en`` and ``test_mode`` nets make up the rest. In 12 um the spine
has about 250 M5 and 187 M7 tracks.

Bus plan
--------

The broadcast climbs each column one engine per cycle, each result bus runs
south through one station per engine into the strip, and the step-done and
advance lines cross the spine unpipelined. Every pipeline station, the layer
of each segment, the feedthroughs and each bus's latency at every engine are
given in *Bus plan of the jump-diffusion path-stepper cluster* (sections
Buses, Pipeline stations, Segments and layers, Feedthrough pins and Latency).

Step barrier
------------

The round trip runs from the edge that sets an engine's ``bar_done`` register
to the edge at which every engine's advance input register captures the
advance. Counted register by register:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 1
     - ``bar_done`` output register in the engine that finishes last
   * - 2
     - top capture register, after the spine run
   * - 3
     - top advance register, after the AND of the captured done bits
   * - 4
     - advance input register in each engine, after the spine run

The advance reaches all rows in the same cycle, because the spine runs are
unpipelined. The limit is given in the interface's section Step barrier, and
the three cycles of margin leave room for one pipeline station each way in the
spine if flat timing needs it. The count is checked in netlist simulation at
every engine.

An engine that finishes step ``t + 1`` before it has seen the advance of step
``t`` holds that ``bar_done`` until the advance arrives, so the top never sees
two pulses from one engine inside one barrier.

Clocking and timing
-------------------

Clocks and modes
~~~~~~~~~~~~~~~~

``clk`` clocks the top's core domain and the engines, and ``ring_clk`` clocks
only the ring head. The two are asynchronous. Their frequencies in each mode
are given in the interface's sections Ports of the cluster and DFT. In
``shift``, ``scan_en`` and ``test_mode`` are 1. In ``func`` both are 0 and are
held by case analysis.

Setup is checked at SS (0.63 V, 100 C) and hold at FF and SS, with 5% early
and late derates on the logic and 10% on the SRAMs because their views are
typical-only. Setup uncertainty is 40 ps and hold uncertainty 8 ps. SLVT cells
are limited to 32% of all cells, and LVT is unrestricted.

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the south edge and runs up a trunk in the spine
to a point between the middle rows. From there branches of equal length reach
each engine's clock pin on its west edge. The engine clock pins must lie within
10 ps of each other at every corner. A trunk that tapped the rows one after
another would put about 30 ps between neighbouring rows at FF, which the
abutment jumpers cannot absorb.

Every net from the ``clk`` port to an engine clock pin carries a non-default
rule of three times the spacing on M3 to M7. Without it, signal wires of the
spine took the tracks beside the branches to the inner rows, and their
coupling put those engines' clock pins 8 to 10 ps later at SS than the outer
rows' (10.9 ps of spread on the routed trunk against 2.9 ps estimated by the
tree stage, clean-checkout run of 7debe1d); with the rule the spread was
7.9 ps at SS on the routed trunk (run of 7944c44, runs/ record 14).

Inside the engine the SRAM clock pins hang on the register tree, not on a
separate tree. They are taken off the clock net before the tree is built and
each joins the earliest leaf of the ungated tree within 30 um, because the
macros need about 50 ps of hold on every input. A gated leaf would clock the
SRAM only while its gate is open. The tree builder clocks the engine's 41
clock gates about 150 ps ahead of the registers behind them. A gate enable
must therefore come from a register, never straight from a port (the pass
stations' data gates are enabled from ``in_ready`` for this reason).

The engine's registers sit a whole engine tree behind its clock pin (about
230 ps at SS and 136 ps at FF in the routed engine's views). The top's own
registers hang on branches of their own, each with a chain of buffers ahead of
it that is lengthened until its registers' mean arrival equals the engine pins'
arrival plus that latency at SS:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Branch
     - Registers
     - Buffer
   * - ``clk_strip``
     - the strip's 16 clock gates and the registers behind them
     - at the clock pin
   * - ``clk_strip_flops``
     - the strip's ungated flip-flops, the chain ends among them
     - at the clock pin
   * - ``clk_spine_row0`` to ``row3``
     - the spine's registers beside each engine row (merge stations, barrier,
       engine resets)
     - at the band's mean height, fed from the trunk's root

The tree builder does not balance a gated branch against a free one, and with
one branch for the strip its ungated registers came out 100 ps ahead of its
gated ones. The spine's registers are too few for the tree builder to split
into short leaves over 400 um, so each row's band has its own buffer. The port
budgets of both levels count from the mean arrival, so the jumpers between the
top and row 0 then see the same budgets as those between engines. The
``ring_clk`` tree is local to the ring head, and the top's scan chains end
beside their last flip-flop so that a ring chain's end stays on that tree.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

One set of budgets holds for all eight placements of the engine, since every
placement is the same hardened block with the same views and constraints. It
is rebudgeted only from flat timing, and then for all placements at once.
Every budget counts from the clock arrival at the engine's reference register,
the register nearest the mean arrival of its registers, which the constraints
pick at each corner (early arrival for hold, late for setup). Maximum delays
are the part of the 1,250 ps period (10 ns in shift) that lies outside the
engine, and minimum delays are the earliest change outside that the engine is
designed for.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 14 14 14

   * - Port group
     - Driven by
     - Input max, func
     - Input min, func
     - Input max, shift
     - Input min, shift
   * - ``bc_in_*``
     - broadcast head or the engine below
     - 950 ps
     - 0 ps
     - 2,500 ps
     - 0 ps
   * - ``res_in_*``, ``res_out_ready``
     - pass station above, merge station
     - 950 ps
     - 0 ps
     - 2,500 ps
     - 0 ps
   * - ``bar_advance``, ``rst_n``
     - spine stations
     - 950 ps
     - 0 ps
     - 2,500 ps
     - 0 ps
   * - ``scan_in``
     - chain ends and ports
     - 950 ps
     - 0 ps
     - 2,500 ps
     - 0 ps
   * - ``scan_en``, ``test_mode``
     - ports through buffers
     - held at 0
     - held at 0
     - 2,500 ps
     - 0 ps

Every output group (``bc_out_*``, ``res_out_*``, ``res_in_ready``,
``bar_done``, ``scan_out``) has a maximum delay of 950 ps in func and 2,500 ps
in shift and a minimum of -32 ps in both modes, so an output changes no earlier
than 32 ps after the reference arrival (40 ps with the hold uncertainty).

The maximum delays leave each side 300 ps of the period, from the pin to the
first register and from the last register to the pin. A path from one engine
to another or to a top register then has 1,250 ps less 40 ps of uncertainty and
the two 300 ps budgets, which leaves about 600 ps for the top's wiring. That
covers a spine run of about 330 um with repeaters, and an abutment path between
rows uses almost none of it.

For hold, every input is designed for data that changes right at the reference
arrival, and the 32 ps between that point and the output floor covers the
spread of the engines' reference arrivals and the abutment jumpers. The kit's
SDFHx1 takes about 40 ps from clock to output at FF, so the floor costs few
hold buffers. The layout flow repairs every output against a floor of 40 ps,
which leaves the engine's own output cells a margin over the budget.

This is the second budget. The first designed the station inputs for a change
25 ps after the reference arrival, with outputs at least 40 ps after it. It
could not be held at FF: the top's registers hang on buffer chains that are
balanced to the engines' registers at SS, while the engines' clock entry is a
long wire whose delay shrinks less from SS to FF than the chains' cells do, so
top registers launched into ``rst_n``, ``bar_advance`` and the broadcast up to
19.2 ps before that point at FF, and ``res_out`` came 4.5 ps short of the 48 ps
floor (clean-checkout ``make signoff`` of 7debe1d, runs/ record 13). On the
engine's layout of that run, hold against a floor of 0 on every input was met
at every corner (worst +4.5 ps, at FF), since the flow repairs against that
floor, so only the budget changed, for all eight placements at once, and the
engine's layout did not.

``make flat-timing`` holds every placement to this table. For each engine
instance and port group it takes the earliest data change at the engine's own
load or driving cells, less that instance's reference arrival, against the
design point, and the worst setup and hold slack of the flat paths through the
group's pins. Its summary gives the worst margin over the eight placements at
SS and FF. In run 13 (the ``make signoff`` of e2171df, runs/ record 25)
every group held its design point at every placement, at SS, TT and FF and in
both modes; the tightest were ``res_out`` at FF, 3.8 ps over the 40 ps point
at the driving cell, and ``bar_advance`` at FF, 27.3 ps after the reference
arrival. Every flat path met setup (+112.9 ps at SS) and hold (+3.9 ps at FF)
in that run.

Input edges
^^^^^^^^^^^

Each data input is also budgeted an edge. The engine is closed for the
slowest edge that the top may give the input, and its views limit the pin to
that edge with ``max_transition``, so the top's repair buffers any net that
would go beyond it. We chose this over closing the engine for one worst edge
on every input, because the groups differ by a factor of five.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Port group
     - Edge budget
     - Measured on run 10 (top on its views, SS)
   * - ``bc_in_*``
     - 320 ps
     - 319.6 ps at row 0 (strip), 100.3 ps at rows 1 to 3
   * - ``res_in_valid``, ``res_in_data``
     - 200 ps
     - 164.3 ps
   * - ``res_out_ready``
     - 80 ps
     - 53.9 ps
   * - ``rst_n``, ``bar_advance``, ``scan_in``, ``scan_en``, ``test_mode``,
       ``engine_id``
     - 60 ps
     - 33.0 ps

In run 13 the views sessions of flat timing measured 251.1 ps at row 0 and
124.8 ps at rows 1 to 3 on ``bc_in_*``, and 159.9 ps on ``res_in_*`` (SS, at
the pins); the other groups were not measured in that run.

An output that reaches a neighbouring engine does so through an abutment
jumper, a fixed M5 wire without a buffer that the top cannot repair, so the
edge at the output pin is the edge at the neighbour's input. Each such output
therefore carries its receiving input's budget
(``constraints/jps_engine_outputs.sdc``): ``bc_out_*`` 320 ps, ``res_out_*``
200 ps and ``res_in_ready`` 80 ps. The engine's sign-off judges them in both
modes, and the ECO's second round buffers at its pin any such output whose
edge exceeds 90% of its budget. In run 14 (ef4f952), before this budget,
``res_in_ready[0]`` reached the engine above with 90.0 ps at SS.

The broadcast budget is the kit's own transition limit. A lower one made the
top buffer 422 nets under the strip in an earlier trial, and global routing
overflowed. The layout flow gives the inputs these edges (the flow mode of the
engine's constraints, ``input_edges``), and hold is closed for a 10 ps edge.
Sign-off times the engine with a ``BUFx4_ASAP7_75t_R`` at every input, which
the sign-off limits require. The views' check tables run from 5 ps to each
budget, and ``make check-views`` compares them with the netlist at 10 ps and
at the budget. Flat timing reports the edges at the engines' first cells for
each bus and row.

The port budgets of the cluster itself, which the chip sees, are given in
*Integration notes for the jump-diffusion path-stepper cluster*.

Crossings
~~~~~~~~~

The only crossing between clocks is the ring head's handshake. Its request and
acknowledge lines go through two-flop synchronizers, and its data is held
stable from the request until the acknowledge, so the data paths need a bound
rather than single-cycle timing. The exceptions name exactly those endpoints:
the first stages of the synchronizers and the core's paths from the held
registers, 14 endpoints, plus the 6 reset synchronizer inputs behind
``rst_n`` and ``ring_rst_n``. No path between registers of one clock is
excepted. The test controls are given against ``clk`` only, so that in shift
they reach the ring head's registers as ordinary timed paths at the shift
period rather than as a second crossing into every core register. Each
exception carries its reason in the constraints. The behaviour under a reset of one side is given in the
interface's section Resets.

Power
-----

The engine's grid ends on M6 and the top's grid uses M8 and M9, reaching the
engines' M6 supply pins. Signals use M1 to M6 in the engine and M1 to M7 in the
top.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The engine gets 0.8% and the top 2.2%, with 3 mW assumed per
SRAM macro. The top's share is the larger because it carries the whole
cluster's current. The 40 macros draw about 120 mW, which over 0.083 mm² is
about 1.5 W/mm², and the logic is estimated to add about 0.7 W/mm².

The top is fed from a bump array over the cluster, with bumps of one rail at
most 40 um apart. The analysis models each bump as a source on the M9 straps
beneath it.

DFT
---

Every flip-flop except the two stages of each reset synchronizer is a scan
flip-flop. Registers use synchronous reset, because the kit's scan flip-flops
have no asynchronous reset. Each clock gate's enable is ORed with its domain's
synchronous reset, so a register behind a closed gate still resets, and the
gate's test enable is ``scan_en``.

Each engine has four chains and the top four more, two per clock domain. The
chain map is given in the interface's section DFT. Chains do not mix clocks
and do not end on a synchronizer's first stage. Each chain ends in a scan
flip-flop in the strip next to its ``scan_out`` port, and that flip-flop's
functional input holds its own output. So in ``func`` the port is launched
locally and the long spine run is timed only in ``shift``.

``scan_en`` and ``test_mode`` are buffered nets, never registered, so they
take no chain data during shift.

The RTL has no scan logic of its own. The engine leaves ``scan_in`` and
``test_mode`` open and ties ``scan_out`` low, and the top instantiates the
chain-end flip-flops (``jps_scan_end``). Scan insertion in the flow stitches
each chain and connects its last flip-flop to the chain-end flip-flop.

Throughput
----------

The bench's workload run prints ``FIGURE retire_pct N``. ``N`` is the number of
path-steps plus jumps retired per engine and cycle, in percent, over a whole
block of at least 256 steps, measured from the acceptance of the block command
to the acceptance of its last result on ``m_axis``. The goal is at least 95%.

The drain of the last step is inside the figure. During the last step the
engines could retire results much faster than the output stream takes them,
so issue waits for free result FIFO entries and the last step lasts about as
long as the output stream needs for all results:

* results in a block: 256 x 8 = 2,048, at one per cycle
* the last step alone would take 256 cycles without jumps
* drain cost: 2,048 - 256 = 1,792, about 1,800 cycles a block

For a block of ``S`` steps with no jumps, the figure is then
``256 S / (256 S + 1,792)``, which is ``S / (S + 7)`` at eight engines and
``S / (S + ENGINES - 1)`` in general:

* 256 steps: 65,536 / 67,328 = 97.3%
* 64 steps: 16,384 / 18,176 = 90.1%, under the goal, which is why the figure
  is taken on long blocks

The queue fill at block start, the broadcast and the merge latency add a few
tens of cycles, which the estimate leaves out. Jumps add one cycle each to both
the work and the time. Engines that draw different numbers of jumps wait for
each other at the barrier, which lowers the figure a little at high jump
intensity.

Verification plan
-----------------

The engine is tested where it stands, by the cluster's self-checking bench,
which compares each result with the reference model. The bench's runs are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Stimulus and check
   * - workload
     - long blocks back to back with both streams free, lognormal jumps at a
       moderate intensity. Prints ``retire_pct`` and gives the activity for
       power. Checks that the engines' results differ.
   * - credit
     - credit-mode blocks, where frozen paths still draw and take their
       log-jumps
   * - dexp
     - a lognormal block followed by a double-exponential block with a
       different jump table, and up thresholds near both ends
   * - intensity
     - a first block whose seed and step means put engine 0 more than a whole
       step ahead of the others, so that its ``bar_done`` must be held across
       a barrier (the first two step records of the next block are then taken
       back to back), and a 24-step block at a high jump intensity
   * - seeds
     - 24 one-step blocks, each with a block seed solved so that one start
       word of one engine and generator lies at or near its taus88 floor
   * - stalls
     - random gaps on ``s_axis_tvalid`` and random ``m_axis_tready``, which
       must give the same results as the run without stalls, and a long
       ``m_axis_tready`` stall across a block boundary
   * - errors
     - the cases of the interface's section Record checking, each followed by
       a correct block, with the ``ERROR`` bits read and cleared over the ring
   * - reset_bp
     - core reset under sustained output backpressure, then a new block, from
       which no old result may leave; then a core reset inside a dropped
       record and inside a step record after its first and after its second
       beat, each followed at once by a block that must run whole with no
       ``ERROR`` bit set
   * - resets
     - each reset alone and both together, at the minimum length, in
       mid-traffic, from a random start state, with an access in the first
       cycle after each reset, ``ring_rst_n`` in every cycle of a ring to
       core transfer, and writes to ``CONTROL`` and ``ERROR`` refused while
       ``rst_n`` is held low, followed by a block right after reset
   * - ring
     - reads and writes of each register through frames with various hop
       counts, passed operations, and writes refused while a transfer is
       pending
   * - saturate
     - every path passes the jump-count saturation (590 steps of seven jumps,
       about 1.2 million cycles). It has a design file of its own,
       ``designs/jps_cluster_saturate.json``, because gate-level simulation
       and mutants repeat the main runs.

The reference model has a self-test that checks its generators, seed
derivation, quantile evaluator and path update on small hand-worked cases, and
that no two generators of a block start alike.

The project's own scripts cover what the sign-off command does not measure.
``make signoff`` runs all of them after both levels' sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Script
     - Target
     - Check
   * - Scan shift
     - ``scan-shift-engine``, ``scan-shift-cluster``
     - a pattern shifted through each chain in ``shift`` on the netlist,
       checked at its ``scan_out``
   * - Four-state reset
     - ``reset-xcheck-rtl``, ``reset-xcheck-netlist``
     - an Icarus simulation from all-unknown state, in which no control
       output is unknown after reset
   * - Barrier round trip
     - ``barrier-trip``, ``barrier-trip-rtl``
     - the count of the Step barrier section at every engine, at most 7
   * - Flat timing
     - ``flat-timing``
     - both levels' final netlists and extracted parasitics linked in one
       session a corner and mode, overall, by path group, at the abutment
       jumpers and against the partition budgets of every placement; the
       boundary groups against the engine views, and the edges at the engine
       bus inputs
   * - Exceptions
     - ``check-exceptions``
     - the endpoints that each path exception of the top covers, and no path
       between registers of one clock among them
   * - Clock skew
     - ``check-clock-skew``
     - spread and insertion of ``clk`` at the engine clock pins, within
       10 ps of each other at every corner
   * - Utilization
     - ``check-utilization``
     - the engine's starting utilization as defined in Floorplan, 56% within
       one point
   * - SLVT share
     - ``check-vt-share``
     - SLVT cells of the engine, of the top and of all levels, at most 32%
   * - Channel widths
     - ``check-channels``
     - spine and gap widths in the final top, at most 12 um
   * - IR sum
     - ``check-ir-sum``
     - the engine's and the top's worst static drop added, per rail, at most
       3% of the supply, and each level within its share
   * - Bus plan check
     - ``check-bus-plan``
     - stations, feedthroughs, pin edges and layers, and latency per engine
       against *Bus plan of the jump-diffusion path-stepper cluster*
   * - Hand-off views
     - ``handoff``
     - the views' inputs against their sign-off runs, the abstracts against
       the routed databases, the engine's Liberty against its netlist

Scan shift simulates the netlist in Verilator with ``test_mode`` and
``scan_en`` at 1. All chains shift together for twelve phases, each as long
as the longest chain. In the first ten the bit that comes to rest in flop k is
bit p of k, so the states read after each phase give every flop's position,
and the last two are random. The chain order comes from the layout's
``scan_chains.txt``, and in the cluster each engine chain runs on into its
chain-end flip-flop. The kit's zero-delay flip-flop models race behind the
gated clocks (a flop takes its neighbour's new value in the same edge), so the
benches use sequential models with a 10 ps clock-to-output delay
(``tb/netlist/asap7_sequential.v``) and the kit's combinational models.

The four-state run holds both resets for their minimum lengths, then checks at
every falling edge of their own clock that ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``ring_out_valid``, ``ring_out_data`` and
``scan_out`` are known, and ``m_axis_tdata`` whenever ``m_axis_tvalid`` is 1.
It runs 64 idle cycles, a ring read of ``ID``, the table writes and one block
of the short cases, whose 2,048 results are checked against the model.

The barrier run reads each engine's ``bar_done`` and ``bar_advance`` pins at
every falling edge of ``clk``. At each engine the round trip runs from the
edge that set the last engine's pulse to the edge at which that engine's input
register takes the advance, counted as in the Step barrier table. The netlist
run plays the credit case (16 barriers), the RTL run the intensity case (33
barriers, one with a held ``bar_done``).

Flat timing links both levels' final netlists in one ``sta`` session for each
corner and mode. Each engine copy reads its own SPEF by ``read_spef -path``,
and a loaded driver without parasitics fails the session. The top's
constraints are read with the clock tree built, and their port delays count
from the reference registers that the top's own sign-off run chose. The SRAMs keep
their 10% derate. The abutment jumpers are the top nets that join one
engine's pins straight to another's.

The top's own sign-off times the engines through their views, so flat timing
also checks that the views do not flatter the boundary. Beside each flat
session a second ``sta`` session times the same top netlist and SPEF with the
engines as the view libraries that the top's sign-off reads
(``FLAT_VIEWS_DIR``, by default the build's own), under the top's constraints
as they stand, the views' early derate included. Its worst setup and hold
slack from the top's registers into the engines, from the engines to the
top's registers and from engine to engine are set beside the flat figures of
the same groups. A view may show at most 5 ps more slack than flat timing in
any of these groups; more fails the run, because the top's sign-off would
pass paths that flat timing does not.

The flat session also measures the edge at every ``bc_in`` and ``res_in``
pin of every engine, as the larger of the rise and fall transition at the
engine's own cells that load the pin. The timer keeps no slew at a
hierarchical pin, so the edge includes the engine's wire up to its first
cells. The summary gives the worst edge per bus and per row (engine index
mod 4, row 0 next to the strip) at each corner, beside the edge that the
views session sees at the same pin. It is judged only when
``FLAT_INPUT_EDGE_LIMIT`` (ps) is set.
