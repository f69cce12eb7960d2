Design review of the jump-diffusion path-stepper cluster
========================================================

Each row is a fault that a review of the plan showed with a concrete case,
with the fix that the design adopted and the test or run that covers it (rows
R14 to R17 come from a second review, rows R18 to R22 from a review of
release 1.0). Sections named in the table belong to
*Design of the jump-diffusion path-stepper cluster* (design) and *Interface of
the jump-diffusion path-stepper cluster* (interface).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An engine with fewer jumps finishes step ``t + 1`` before the barrier
       of step ``t`` closes. Its second ``bar_done`` pulse hits a captured bit
       that is still set and is lost, so its later pulses count one step early
       and the block's last barrier never completes. Once the jump spread
       between engines passes about 20 this happens on most steps.
     - high
     - An engine holds ``bar_done`` of step ``t + 1`` until it has seen the
       advance of step ``t``.
     - bench run intensity, with the block completing and every result
       checked
   * - R2
     - The jump evaluator refilled the queue between blocks and after reset.
       The next block then popped up to about 130 log-jumps drawn from the
       previous block's table, or from an unwritten table after reset, and
       evaluator reads could meet a table write on the single-port table.
     - high
     - Evaluators run only inside a block. A block command stops them, empties
       the queue, the prefetch buffer and the evaluator pipeline, and reseeds.
       Tables are written only while the evaluators are stopped, and step 0
       waits until the queue holds the prefetch depth plus seven.
     - bench runs dexp (two blocks with different jump tables) and resets (a
       block right after reset), and the four-state reset simulation
   * - R3
     - With the normal evaluator reading every cycle, a gap of a few cycles in
       ``s_axis_tvalid`` or a throttled ``m_axis_tready`` discarded draws, so
       one block gave different results from run to run.
     - medium
     - Each generator advances only when its value is used, and the normal
       draw is part of the path pipeline. Results depend only on the seeds and
       the records.
     - bench run stalls, which must match the run without stalls
   * - R4
     - The output stream carries one result a cycle, so the last step of a
       block takes about 2,048 cycles. A 64-step block with no jumps reaches
       about 90%, under the goal, and a figure taken over the stepping phase
       alone would hide that cost.
     - high
     - ``retire_pct`` covers the whole block, from the acceptance of the
       command to its last result, over at least 256 steps. The drain cost is
       derived in the design (section Throughput).
     - ``FIGURE retire_pct`` of the workload run, held to the goal by the
       sign-off command
   * - R5
     - A register behind a closed clock gate gets no edge during a
       synchronous reset. A reset under long output backpressure left the
       result FIFO looking full, and old results left after the reset.
     - high
     - Each clock gate's enable is ORed with its domain's synchronous reset.
     - bench run reset_bp, and the four-state reset simulation
   * - R6
     - A table write arriving while step records were still owed was held
       with ``s_axis_tready`` low while the engines waited for the step record
       behind it, so the cluster stopped until reset.
     - high
     - The decoder checks each record's kind against the sequencer. A
       misplaced record is dropped up to its ``tlast`` and sets a sticky bit
       of the ring's ``ERROR`` register.
     - bench run errors, each case followed by a correct block and a read of
       ``ERROR`` over the ring
   * - R7
     - With every engine port registered, ``scan_en`` passed through scan
       flip-flops and took chain data during shift. In ``func`` the
       ``scan_out`` ports were held to the output stream budget from a
       flip-flop four rows away, leaving about 350 ps for the spine.
     - medium-high
     - ``scan_en`` and ``test_mode`` are buffered nets, never registered,
       timed in ``shift`` and held by case analysis in ``func``. Each chain
       ends in a strip flip-flop beside its port that holds its value in
       ``func``.
     - early sign-off and full timing in both modes at both levels, and the
       scan shift simulation through each chain
   * - R8
     - The 12-bit jump count wrapped after 585 steps of seven jumps.
     - medium
     - The count saturates, with the increment outside the one-cycle loop.
     - bench run saturate, and the model's self-test
   * - R9
     - A clock trunk that taps the rows one after another puts about 30 ps
       between neighbouring engines at FF. Data over an abutment jumper then
       changes about 5 ps before the receiving clock, and hold fails on every
       broadcast bit and north-going ready. Each engine passes alone, so only
       flat timing shows it.
     - high
     - The top clocks the engines from a mid-spine point by equal branches,
       and a hold floor on engine outputs and a hold design point on inputs
       cover the remaining spread (design, section Clocking and timing).
     - flat timing with hold at FF across both levels, and the clock skew
       script at the engine clock pins
   * - R10
     - With the SRAMs at about 1.5 W/mm² and the logic at about 0.7 W/mm²
       more, the kit's notes scale to between 2.0% and 4.0% of drop in the
       top against a 2.0% share, while the engine's own drop is about 0.4%
       against 1.0%.
     - medium-high
     - The split is 0.8% for the engine and 2.2% for the top. Bumps of one
       rail are at most 40 um apart and are modelled as sources on the M9
       straps beneath them.
     - IR-drop sign-off at both levels, and the IR sum script
   * - R11
     - The feedthrough nets packed into the spine half of an engine took most
       of its M5 tracks and left little for the logic there.
     - medium
     - Feedthrough pins are spread over the whole north and south edges on
       M5, which runs over the macros.
     - engine global route after placement (congestion and overflow), and the
       bus plan check
   * - R12
     - The first area estimate left out the scan flip-flops and the growth of
       mapping at 800 MHz, so a 92 um by 82 um outline would start at about
       66%, and the macros did not fit with pin-access halos.
     - medium
     - The outline is sized from the scan-swapped synthesized netlist, with
       the estimate derived in the design (section Floorplan).
     - first synthesis count and the utilization script on the floorplan
   * - R13
     - A ripple of full adders in the 40-bit jump-accumulate loop takes about
       1.8 ns at SS, so the loop fails unless the add is a parallel-prefix
       adder.
     - note
     - The design requires a parallel-prefix adder in the loop.
     - placed timing at SS, with the loop's worst path in the run record
   * - R14
     - A broadcast block command gave all engines the same seeds, so the
       paths of all engines repeated each other.
     - high
     - Each engine and each generator derives a distinct seed from the block
       seed, with the rule for illegal seed words (interface, section Seeds).
     - the model's self-test, and the bench's check that the engines' results
       differ
   * - R15
     - A step record of the wrong length could hang the cluster or shift the
       parameters of later steps.
     - high
     - The decoder checks ``tlast`` against each kind's length, the broadcast
       marks the first beat, and an engine counts a slot as filled only after
       a full-length record (interface, section Record checking).
     - bench run errors
   * - R16
     - Results of the next block could overtake those of the previous block,
       which made ``m_axis_tlast`` wrong.
     - medium-high
     - The next block command, and any table write, is held until the last
       result of the open block has left (interface, section Blocks).
     - bench run stalls, with a long output stall across a block boundary
   * - R17
     - A reset of one clock domain alone could corrupt or repeat a transfer
       from the ring to the core.
     - medium
     - The held data is not reset. Each side treats the handshake as busy
       after its own reset until it sees the other side's line at 0, and a
       core that leaves reset with the request high acknowledges it without
       acting (interface, section Resets).
     - bench run resets, with the ring reset swept over every cycle of a
       transfer
   * - R18
     - The timing views left out on-chip variation: ``write_timing_model``
       wrote the same tables with and without derates, and the old check
       compared them with an underated netlist. The top's hold checks at the
       engine inputs missed about 5% of the engine's tree, and a chip timing
       the cluster would miss about 15 ps of hold at its inputs at FF. On run
       10's engine the views were up to 26.9 ps optimistic in hold (SS,
       ``res_in_data``).
     - high
     - Both levels' views are measured on the routed netlist with sign-off's
       derates, over the clock pin's transition and the data pin's
       transition or the load, and the early clock-to-output arrivals are
       covered by one early derate on the view cell that each view's comment
       gives (Integration notes, section Timing views and on-chip variation).
     - ``make check-views`` and ``check-views-cluster`` (fail beyond 1 ps),
       in ``make handoff`` and ``make signoff``; flat timing's boundary
       groups against the views (fail beyond 5 ps). Run 13 (runs/
       r25_ring_write_in_reset.rst): engine views within 0.56 ps, cluster
       views within 0.85 ps; flat boundary groups within 1.9 ps except
       engine-to-engine setup at TT and FF (5.9 and 7.6 ps, still open)
   * - R19
     - ``make handoff`` passed without a signed-off run: a missing report
       exited 0, the verdict was never read, and the SPEF fell back to an
       extraction of its own, so a GDS whose sign-off had failed would ship.
     - high
     - Every hand-off input is held to its level's report, which must come
       from a whole run that ended SIGNOFF PASS and list the file's checksum.
       There is no fallback extraction.
     - runs/r17_handoff_provenance.rst (fails on a missing report and on a
       failing verdict)
   * - R20
     - The engine views limited the transition only on the scan, test,
       reset and advance inputs, while the strip drives row 0's broadcast
       inputs with up to 320 ps (run 10 at SS) and the engine was closed for
       a buffer-driven edge. A rebuild could repeat trial v7 (flat setup
       -55.2 ps behind a 709 ps edge while the top passed on its views).
     - high
     - The engine is closed for the slowest edge the top may give each
       input (320 ps on ``bc_in_*``, 200 ps on ``res_in_*``, 80 ps on
       ``res_out_ready``, 60 ps on the controls), and its views limit each
       pin to that edge, so the top repairs any net beyond it.
     - the engine's own constraints and sign-off; ``max_transition`` in the
       views, held by the top's sign-off; flat timing reports the edges per
       bus and row
   * - R21
     - The plan put the spine runs on M5 and M7 and the strip's result runs
       on M4 and M6, but the flow set no layer: the router put the spine's
       barrier and reset runs 91% on M3 beside the engines' clock trunk, and
       the bus plan check accepted any layer.
     - medium
     - The flow gives each segment of the bus plan its layers for global
       routing, and ``check-bus-plan`` holds each segment to its own layers.
     - ``check-bus-plan`` (fails on run 10's top; on run 13's top it still
       fails on short pieces below M4 that the detailed router leaves, runs/
       r25_ring_write_in_reset.rst, still open)
   * - R22
     - The build did not repeat: a DRT-1231 in the engine's ECO stopped the
       run, and ``make signoff`` again in a built folder rewrote the engine
       views and so redid the top's layout after a change to documents only.
       The run record had no path excerpts, and the flat hold inside an
       engine was unexplained.
     - medium
     - The engine's ECO restarts in a new session with the pins' nets routed
       again, as the top's does. The engine views are written to a staging
       folder and replace the old files only when their content changed,
       and before make reads a rule every repository file whose content was
       seen before gets that content's date back, so that every stage
       follows content. ``make run-excerpts`` writes each level's and flat timing's worst
       paths. The flat hold loss is the top's clock wire to the engine pin,
       which is derated and lies past the last common point.
     - runs/r20_engine_eco_retry.rst, runs/r21_flat_hold_engine.rst,
       ``make check-content-dates`` and runs/r24_release_1_1.rst (paths in
       runs/r24_release_1_1_paths.txt)
