Interface of the jump-diffusion path-stepper cluster
=====================================================

The cluster (``jps_cluster``) steps Monte Carlo paths of a jump-diffusion
model. A host sends records on a 128-bit input stream: table writes and block
commands between blocks, and one step record per step inside a block. Each of
the ``ENGINES`` engines steps its own 256 paths and sends one 96-bit result for
each path as the path finishes the last step of a block. Results leave on a
128-bit output stream. A byte-wide register ring on its own clock gives
status, error bits and one control bit.

Everything below is what can be seen at the ports of ``jps_cluster`` and of the
engine partition ``jps_engine``. The numbers here are the ones the reference
model (``model/jps_model.py``) and the testbench use.

Ports of the cluster
--------------------

============================  =====  =================  ==============  =======================================================
Port                          Dir    Width              Clock           Use
============================  =====  =================  ==============  =======================================================
``clk``                       in     1                  core            core clock, 800 MHz
``rst_n``                     in     1                  async           core reset, active low, asynchronous assert
``ring_clk``                  in     1                  ring            ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``                in     1                  async           ring reset, active low, asynchronous assert
``s_axis_tdata``              in     128                ``clk``         input records
``s_axis_tvalid``             in     1                  ``clk``
``s_axis_tlast``              in     1                  ``clk``         last beat of a record
``s_axis_tready``             out    1                  ``clk``         from a flip-flop, and 0 as soon as ``rst_n`` falls
``m_axis_tdata``              out    128                ``clk``         results, bits 127:96 are zero
``m_axis_tvalid``             out    1                  ``clk``         from a flip-flop, and 0 as soon as ``rst_n`` falls
``m_axis_tlast``              out    1                  ``clk``         last result of a block
``m_axis_tready``             in     1                  ``clk``
``ring_in_data``              in     8                  ``ring_clk``    ring bytes from the previous node
``ring_in_valid``             in     1                  ``ring_clk``
``ring_out_data``             out    8                  ``ring_clk``    ring bytes to the next node, from flip-flops
``ring_out_valid``            out    1                  ``ring_clk``    from a flip-flop, and 0 as soon as ``ring_rst_n`` falls
``test_mode``                 in     1                  static          0 in functional mode
``scan_en``                   in     1                  static          0 in functional mode
``scan_in``                   in     4 x (ENGINES + 1)  see DFT         scan chain inputs
``scan_out``                  out    4 x (ENGINES + 1)  see DFT         scan chain outputs
============================  =====  =================  ==============  =======================================================

Both streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and
``tready`` are both 1 at a rising edge of ``clk``. ``s_axis_tready`` may be low
for any number of cycles and the host may hold ``s_axis_tvalid`` low between
any two beats. Neither changes any result.

Numbers
-------

Every quantity is a two's complement (signed) or plain binary (unsigned)
fixed-point number. ``Qm.n`` has ``m`` integer bits including the sign and
``n`` fraction bits.

================  ==========  =========  ===========================================
Quantity          Format      Bits       Notes
================  ==========  =========  ===========================================
log-price ``x``   signed      Q8.32, 40  log of price over spot, or log-survival
drift ``a``       signed      Q8.32, 40  per step
scale ``b``       unsigned    Q0.24, 24  per step, volatility times root of step
threshold ``T``   unsigned    Q0.32, 32  cumulative Poisson probability times 2^32
uniform ``u``     unsigned    Q0.32, 32
quantile ``q``    signed      Q8.20, 28  evaluator output
normal ``z``      signed      Q4.20, 24  low 24 bits of the normal ``q``
log-jump ``J``    signed      Q8.32, 40  ``q`` shifted left by 12, sign applied
jump count        unsigned    12         saturates at 4,095
first-jump step   unsigned    12         step index plus 1, 0 before any jump
================  ==========  =========  ===========================================

All additions of log-prices wrap modulo 2^40. The range of Q8.32 is about
plus or minus 128, far beyond any path that a model of interest reaches, so the
cluster does not saturate the log-price. A shift right written ``>>>`` is
arithmetic and rounds toward minus infinity.

Input records
-------------

A record is one or more beats, and its last beat has ``s_axis_tlast`` set. The
kind is in bits 3:0 of the first beat. Later beats of a record carry no kind.
Reserved bits should be sent as 0, and the cluster ignores them.

====  ===============  =====  ===========================================
Kind  Record           Beats  Accepted when
====  ===============  =====  ===========================================
1     block command    1      no block is open
2     table write      1      no block is open
3     step record      3      a block is open and it still owes a step
====  ===============  =====  ===========================================

Block command
~~~~~~~~~~~~~

=========  ======================================================================
Bits       Field
=========  ======================================================================
3:0        kind, 1
4          credit mode: 1 freezes a path after its first jump
5          jump model: 0 lognormal, 1 double-exponential
7:6        reserved
19:8       step count ``S``, 1 to 4,095
35:20      block tag, copied into every result
67:36      block seed
99:68      up threshold ``P``: a double-exponential jump is upward when its side
           draw is below ``P``, so the up probability is ``P / 2^32``
127:100    reserved
=========  ======================================================================

Table write
~~~~~~~~~~~

=========  ======================================================================
Bits       Field
=========  ======================================================================
3:0        kind, 2
4          table: 0 normal table, 1 jump table
7:5        reserved
14:8       entry address, 0 to 127
63:15      reserved
127:64     entry
=========  ======================================================================

The write goes to the same address of the same table in every engine. Both
tables are SRAMs that no reset clears. The host must write all 128 entries of
both tables after power-up before the first block. They keep their contents
across either reset.

Step record
~~~~~~~~~~~

========  =========  ==============================================================
Beat      Bits       Field
========  =========  ==============================================================
0         3:0        kind, 3
0         7:4        reserved
0         47:8       drift ``a``, Q8.32
0         71:48      scale ``b``, Q0.24
0         127:72     reserved
1         31:0       ``T1``
1         63:32      ``T2``
1         95:64      ``T3``
1         127:96     ``T4``
2         31:0       ``T5``
2         63:32      ``T6``
2         95:64      ``T7``
2         127:96     reserved
========  =========  ==============================================================

The n-th step record of a block (counting from 0) gives the parameters of step
n. ``T1`` to ``T7`` are the Poisson distribution function of the step's jump
count: ``Tk`` is ``P(N < k)`` times 2^32, rounded to the nearest integer and
limited to 2^32 - 1.

Record checking
~~~~~~~~~~~~~~~

The decoder checks each record against its kind and the block state. A record
that fails is dropped up to and including its ``tlast`` beat, and sets one
sticky bit of the ring's ``ERROR`` register. The input stream never stops for
good because of a bad record.

========================================================  ===========  =========================
Case                                                      Error bit    Effect
========================================================  ===========  =========================
kind 0 or 4 to 15                                         2 (kind)     dropped
step record while no block is open                        0 (place)    dropped
step record when the open block owes no step              0 (place)    dropped
block command or table write while the block owes steps   0 (place)    dropped
``tlast`` before the kind's last beat                     1 (length)   dropped
no ``tlast`` on the kind's last beat                      1 (length)   dropped
block command with step count 0                           3 (steps)    dropped
========================================================  ===========  =========================

The rows are tried from the top, so a record sets exactly one bit. Beats of a
step record are passed to the engines as they arrive. The last beat is passed
only if it carries ``tlast``. An engine counts a step record as complete only
on its last beat, and a first beat always restarts the record, so a short or
long step record leaves no trace in the engines. The block still owes that
step, and the next step record fills it.

A block command or table write that arrives after the last step record of a
block, while the block is still open, is held in the two-entry input buffer
until the block closes, and is then taken normally. So is a block command while
the ring's ``CONTROL.pause`` bit is 1. The buffer takes the held record and at
most one more beat, and ``s_axis_tready`` is then low. The kind and place rows
are checked before the hold, and the length and step-count rows when the held
record is taken. For example, a block command that arrives while the open
block still owes steps is dropped with bit 0 even while ``pause`` is 1, and a
held block command with step count 0 sets bit 3 only when the hold ends.

Blocks
------

A block is open from the cycle its block command leaves the input buffer until
its last result has been accepted on the output stream. A held command (see
Record checking) therefore opens its block when the hold ends, not when it
crossed the port. While a block is open, exactly ``S`` step records are
accepted, and exactly ``256 x ENGINES`` results leave.

An engine starts the block when the command reaches it: it empties its jump
queue and evaluator pipelines, seeds its four generators and starts the jump
evaluator. Results leave as the paths of the last step retire, so none leaves
before the last step record has been taken. The output stream then carries one
result a cycle for about ``256 x ENGINES`` cycles at the end of each block, and
the last step lasts about that long. This drain costs about 1,800 cycles a
block at eight engines, which is why the sustained rate is stated for long
blocks.

The results of a block never mix with the next block's, because the next block
command is held until the block closes. ``m_axis_tlast`` is 1 on the last
result of each block and 0 on every other.

Path model
----------

Each engine steps paths 0 to 255. In step ``s`` (0 to ``S - 1``) it takes the
paths in index order. For path ``p`` with state ``(x, c, f)``, which is
``(0, 0, 0)`` at step 0:

1. Draw ``uP`` from generator 0 and ``uN`` from generator 1.
2. The jump count is ``N``, the number of ``k`` in 1 to 7 with ``uP >= Tk``.
3. ``z`` is the normal table's quantile of ``uN`` (see Quantile evaluator),
   cut to its low 24 bits.
4. The diffusion increment is ``d = a + ((z * b) >>> 12)``. The product is
   signed and 48 bits wide, and its shifted value is sign-extended to 40 bits.
5. Take the next ``N`` log-jumps ``J1 .. JN`` from the engine's jump sequence.
6. In credit mode a path with ``f != 0`` is frozen and keeps ``(x, c, f)``.
   Otherwise the new state is ``x' = x + d + J1 + ... + JN`` (modulo 2^40),
   ``c' = min(c + N, 4095)``, and ``f' = s + 1`` if ``f = 0`` and ``N > 0``,
   else ``f' = f``.

A frozen path still draws ``uP`` and ``uN`` and still takes its ``N`` log-jumps
from the sequence. So the draws that a path sees depend only on the block, the
engine and the records, never on credit mode or timing.

The jump sequence of an engine is made by its jump evaluator. The j-th log-jump
of a block (from 0) draws ``uJ`` from generator 2. In lognormal mode it is
``J = q << 12`` where ``q`` is the jump table's quantile of ``uJ`` in split
addressing. In double-exponential mode it also draws ``uS`` from generator 3,
the side is up when ``uS < P``, ``q`` is the jump table's quantile of ``uJ`` in
side addressing, and ``J = q << 12`` upward or ``-(q << 12)`` downward.
Generator 3 does not advance in lognormal mode.

The result of path ``p`` is its state after step ``S - 1``.

Uniform generators
------------------

Each engine has four combined Tausworthe generators (taus88): 0 for the Poisson
draw, 1 for the normal draw, 2 for the jump draw and 3 for the side draw. A
generator holds three 32-bit words ``s1``, ``s2``, ``s3``. A draw first updates
them and then returns ``s1 ^ s2 ^ s3``::

    s1 = ((s1 & 0xFFFFFFFE) << 12) ^ (((s1 << 13) ^ s1) >> 19)
    s2 = ((s2 & 0xFFFFFFF8) <<  4) ^ (((s2 <<  2) ^ s2) >> 25)
    s3 = ((s3 & 0xFFFFFFF0) << 17) ^ (((s3 <<  3) ^ s3) >> 11)

Shifts are on 32-bit words and drop the bits shifted out. A generator advances
only when its value is used: generators 0 and 1 once for every path issued,
generator 2 once for every log-jump, generator 3 once for every
double-exponential log-jump.

Seeds
~~~~~

Each engine and each generator gets its own seed from the block seed ``B``, the
engine's number ``e`` and the generator's number ``g``, so no two of the
``4 x ENGINES`` generators of a block start alike. Word ``k`` (0 to 2) of
generator ``g`` starts as ``mix(B ^ E[e] ^ K[g][k])``, where ``mix`` applies
this step four times to a 32-bit word::

    v = v ^ (v << 13)
    v = v ^ (v >> 17)
    v = v ^ (v << 5)

``E[e]`` is ``e x 0x9E3779B9`` and ``K[g][k]`` is ``(3g + k + 1) x 0x85EBCA6B``,
both modulo 2^32:

=====  ============  =====  ============  ============  ============
e      E[e]          g      K[g][0]       K[g][1]       K[g][2]
=====  ============  =====  ============  ============  ============
0      0x00000000    0      0x85EBCA6B    0x0BD794D6    0x91C35F41
1      0x9E3779B9    1      0x17AF29AC    0x9D9AF417    0x2386BE82
2      0x3C6EF372    2      0xA97288ED    0x2F5E5358    0xB54A1DC3
3      0xDAA66D2B    3      0x3B35E82E    0xC121B299    0x470D7D04
4      0x78DDE6E4
5      0x1715609D
6      0xB54CDA56
7      0x5384540F
=====  ============  =====  ============  ============  ============

A taus88 word must be at least 2, 8 and 16 for ``k`` = 0, 1 and 2. A seed word
below its limit gets bit 31 set.

Quantile evaluator
------------------

Each table has 128 entries of three coefficients:

=======  ==========  ============
Bits     Field       Format
=======  ==========  ============
25:0     ``c0``      signed Q6.20
47:26    ``c1``      signed Q2.20
63:48    ``c2``      signed Q2.14
=======  ==========  ============

An evaluation maps a 32-bit uniform ``u`` to an entry address and a 16-bit
local coordinate ``t``, then computes::

    h = c1 + ((c2 * t) >>> 10)          signed, 23 bits
    q = c0 + ((h * t) >>> 16)           signed, 28 bits

``c0``, ``c1`` and ``c2`` are sign-extended and ``t`` is unsigned Q0.16, so
``q`` is Q8.20.

Segments halve toward the ends of the unit interval. For a ``W``-bit word
``w``, ``seg(w)`` gives a 5-bit octave ``o``, a sub-segment bit ``m`` and
``t``. With ``i`` the position of the highest 1 of ``w``:

* ``o = W - 1 - i``, limited to 31. If ``w = 0``, ``o = 31``.
* ``m`` is bit ``i - 1`` of ``w``, or 0 if ``i = 0`` or ``w = 0``.
* ``t`` is bits ``i - 2`` down to 0 of ``w``, left-aligned in 16 bits: the top
  16 of them, padded with zeros below when there are fewer. ``t = 0`` when
  ``i < 2`` or ``w = 0``. When ``o`` is limited to 31, ``i``, ``m`` and ``t``
  are still those of ``w``.

Split addressing (the normal table, and the jump table in lognormal mode) uses
``H = u[31]``. For ``H = 0``, ``w = u[30:0]``. For ``H = 1``,
``w = ~u[30:0]`` (the distance from the top). The address is ``{H, o, m}``
with ``W = 31``.

Side addressing (the jump table in double-exponential mode) uses
``w = u[31:0]``, ``W = 32`` and address ``{side, o, m}``, with ``side`` 1 for up
and 0 for down.

So in split addressing entries 0 to 63 hold the lower half of the distribution
and entries 64 to 127 the upper half. In side addressing entries 0 to 63 hold
the downward one-sided quantile and 64 to 127 the upward one, as positive
magnitudes, both over ``w / 2^32``. The model's table generator
(``model/jps_tables.py``) fits the coefficients and reports the fit error.

Results
-------

One result per path, 96 bits in ``m_axis_tdata[95:0]``:

=========  =============================
Bits       Field
=========  =============================
39:0       log-price ``x``
51:40      jump count ``c``
63:52      first-jump step ``f``
79:64      block tag
87:80      path index ``p``
90:88      engine number ``e``
127:91     zero
=========  =============================

Results of one engine leave in path order. Results of different engines
interleave in any order. The receiver sorts them by engine and path.

Register ring
-------------

The ring carries frames of exactly 3 bytes, on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` at 1, and at least one cycle with ``ring_in_valid`` at 0
between frames. The node copies every byte to ``ring_out`` one ``ring_clk``
cycle later, changed only as below, so a frame takes one cycle to pass.

=====  =================================================
Byte   Content
=====  =================================================
0      header: bits 7:5 operation, bits 4:0 hop count
1      register address
2      data
=====  =================================================

=========  ===========================================================
Operation  Meaning
=========  ===========================================================
0          write request
1          read request
2          write done
3          read data
4          write refused, busy: try again
5 to 7     passed on unchanged
=========  ===========================================================

A request with a hop count other than 0 is for a later node: the node passes it
on with the hop count lowered by 1. A request with hop count 0 is for this node,
which answers in the same frame: a read becomes operation 3 with the register in
byte 2, and a write becomes operation 2, or 4 if it was refused. Operation 2
means that the node has taken the write, and a read shows its effect once
``STATUS`` bit 2 reads 0. A response is passed on unchanged. Unknown addresses
read as 0 and ignore writes.

A node acts on no frame shorter than three bytes, though it passes its bytes on
with the header changed as above. A cut write writes nothing, and a cut read
carries no data byte.

=======  ===========  ======  ============================================================
Address  Register     Access  Bits
=======  ===========  ======  ============================================================
0x00     ``ID``       R       0x4A
0x01     ``CONFIG``   R       3:0 ``ENGINES``, 7:4 zero
0x02     ``STATUS``   R       0 block open, 1 core in reset, 2 transfer pending, 7:3 zero
0x03     ``ERROR``    R/W1C   0 place, 1 length, 2 kind, 3 steps, 7:4 zero
0x04     ``CONTROL``  R/W     0 ``pause``: hold block commands, 7:1 zero
=======  ===========  ======  ============================================================

``STATUS`` bits 0 and 1 and all of ``ERROR`` and ``CONTROL`` live in the core
domain and are read through two-flop synchronizers, so a read shows a change
about three ``ring_clk`` cycles after the core makes it. A write to ``ERROR``
or ``CONTROL`` is sent to the core domain by a request and acknowledge
handshake with held data. ``STATUS`` bit 2 is 1 from the write until the
handshake is idle again. While ``STATUS`` bit 1 or bit 2 is 1, every write to
the node is refused (operation 4) and has no effect, whatever its address. The
node sees the core reset through its synchronizer, so a write whose header
arrives at one of the first three rising edges of ``ring_clk`` after ``rst_n``
falls can still be answered 2 and then be dropped. Writing 1 to an ``ERROR`` bit
clears it, unless the decoder sets it again in the same core cycle, in which
case the set wins.

Resets
------

===============  ==================================================================  ================
Reset            Clears                                                              Minimum length
===============  ==================================================================  ================
``rst_n``        the decoder, sequencer, engines, merge, ``ERROR``, ``CONTROL``      4 ``clk`` cycles
``ring_rst_n``   the ring node and the ring side of the handshake                    4 ``ring_clk`` cycles
===============  ==================================================================  ================

Each reset is asserted at once, and the outputs that the port table marks so
fall with it. It is released through a two-flop synchronizer in its own clock,
with that clock running. Every register behind it has a
synchronous reset and clock gates open while their domain is in reset, so one
edge clears the domain. The engines get the core reset through two more
registers. The minimum length covers those four edges.

While ``rst_n`` is low, and until ``s_axis_tready`` first rises after it,
the input stream accepts nothing and ``m_axis_tvalid`` is 0. Counting the first
rising edge of ``clk`` that samples ``rst_n`` high as the first,
``s_axis_tready`` rises at the fifth. A beat offered in
the first cycle after ``rst_n`` rises is held until ``s_axis_tready`` rises,
and is then taken normally. Results that were inside the cluster are lost. The
ring side sees ``STATUS`` bit 1 while the core is in reset, and ``ERROR`` and
``CONTROL`` read as 0 afterwards.

While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and ring bytes are
ignored. After the ring reset ends, the node ignores ``ring_in``, and passes
none of it on, until it has seen ``ring_in_valid`` at 0 for one cycle, so a
frame cut by the reset is never taken in part. Counting the first rising edge
of ``ring_clk`` that samples ``ring_rst_n`` high as the first, the node takes a
frame whose header arrives at the fourth edge or later. A frame that starts
earlier is dropped whole. The core domain goes on as before.

A transfer to the core that a reset interrupts happens once with its data or
not at all:

* The held data is not reset. If ``ring_rst_n`` falls while a request is
  pending, the core may still act on it in the next few ``clk`` cycles, with
  the data that was written.
* After its own reset, each side treats the handshake as busy until it has seen
  the other side's line at 0. A core that leaves reset with the request still
  high acknowledges it without acting, so a request is never acted on twice.
* The ring side refuses writes (operation 4) until the handshake is idle and
  while the core is in reset.

Engine partition
----------------

``jps_engine`` is hardened once and placed ``ENGINES`` times. Every functional
port is registered inside the engine. ``rst_n`` is synchronous, active low and
already synchronized. ``scan_en`` and ``test_mode`` are buffered nets, never
registered.

=======================  =====  =====  ========================================================
Port                     Dir    Width  Use
=======================  =====  =====  ========================================================
``clk``                  in     1      core clock
``rst_n``                in     1      synchronous reset
``engine_id``            in     3      engine number, tied by the top
``bc_in_valid``          in     1      broadcast beat
``bc_in_first``          in     1      first beat of a record
``bc_in_kind``           in     2      0 block command, 1 table write, 2 step record
``bc_in_data``           in     128    the record beat as received
``bc_out_*``             out    same   the same beat one cycle later, to the engine above
``res_out_valid``        out    4      result buses toward the top: 0 own, 1 to 3 passed through
``res_out_ready``        in     4
``res_out_data``         out    384    bus ``k`` in bits ``96k+95 : 96k``
``res_in_valid``         in     3      result buses from the engine above
``res_in_ready``         out    3
``res_in_data``          in     288
``bar_done``             out    1      pulse when the last path of a step retires
``bar_advance``          in     1      pulse when every engine has finished the step
``test_mode``            in     1
``scan_en``              in     1
``scan_in``              in     4
``scan_out``             out    4
=======================  =====  =====  ========================================================

Bus ``k`` of ``res_in`` leaves on bus ``k + 1`` of ``res_out``. A result bus
moves a result in a cycle where valid and ready are both 1. Because ready is
registered at both ends, a receiver drops ready in the cycle after each
transfer, and a sender drops valid in the cycle after each transfer. A bus
therefore carries at most one result every two cycles. ``res_out_data`` of a
passed-through bus follows ``res_in_data`` while that bus holds no result, so
its data is defined only while its valid is 1.

The broadcast has no ready. The top sends a step record only into a slot that
every engine has freed, and a block command or table write only while no block
is open.

Step barrier
~~~~~~~~~~~~

Each engine holds the parameters of two steps, and both slots are free when a
block opens, so the cluster takes the first two step records of a block back to
back without waiting for a barrier. It issues step ``t + 1`` as soon
as step ``t`` is issued, if the slot of ``t + 1`` holds a complete record. It
raises ``bar_done`` for one cycle when the last path of a step retires. The top
captures the pulses, and when every engine has sent one it sends
``bar_advance`` to all engines, which frees the slot of that step. An engine
that retires step ``t + 1`` before it has seen the advance of step ``t`` holds
that pulse until the advance arrives, so the top never sees two pulses of one
engine inside one barrier.

From an engine's ``bar_done`` flip-flop to the advance reaching every engine's
input register takes 4 ``clk`` cycles, against a limit of 7.

DFT
---

``scan_in[4e + i]`` and ``scan_out[4e + i]`` are chain ``i`` of engine ``e``.
Chains ``4 x ENGINES`` and ``4 x ENGINES + 1`` are the top's ``clk`` chains,
and ``4 x ENGINES + 2`` and ``4 x ENGINES + 3`` its ``ring_clk`` chains. Each
chain ends in a flip-flop beside its ``scan_out`` port. In functional mode that
flip-flop holds its value, which is 0 after the reset of its clock.

In shift mode (``test_mode`` and ``scan_en`` at 1) both clocks run at 100 MHz.
A chain takes its first bit from ``scan_in`` and shifts one position per edge
of its clock. The scan flip-flops of the kit have only an inverted output, so a
bit may come out inverted. The project's shift test says how each chain maps.


RTL freeze
----------

The RTL is frozen from commit ``b0a2586`` on. A later change to ``rtl/`` needs
a reason from a report, a review or a failing test, and is recorded in the
run records. Two have been made since: the engine's assertions check only
after the first reset cycle (commit ``ca9c92c``, no change of logic), and
the ring node refuses writes while the core is in reset (commit
``d520c1a``), the rule given in Register ring. The outlines that the frozen
RTL is built in are these (Floorplan section of the design document):

========================  ============  ============  ===========
Level                     Width (um)    Height (um)   Area (um2)
========================  ============  ============  ===========
``jps_engine`` (die)      105.408       101.520       10,701
``jps_cluster`` (die)     222.534       444.960       99,018
========================  ============  ============  ===========
