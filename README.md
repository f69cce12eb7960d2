# umuarama-jps

The jump-diffusion path-stepper cluster of a Monte Carlo accelerator, in ASAP7
at 800 MHz. Eight hardened engine partitions (`jps_engine`, five SRAMs each)
step 256 interleaved paths apiece under a top level (`jps_cluster`) that takes
step records from a 128-bit AXI4-Stream, holds the engines to a common step
barrier and merges their 96-bit results onto a 128-bit output stream. A
byte-wide register ring on its own clock gives status and error bits.

<img src="runs/jps_cluster_route.png" alt="routed cluster" width="240">

## Status

Run 14b (record runs/r26_port_buffers.rst), on 2026-12-26: the steps of
`make signoff` (`make -j4 signoff-steps`) at 9426350 in a fresh clone whose
build folder began as a copy of run 14's (`make signoff` of ef4f952), with
the locked limits beside it. The engine carries its input buffers at their
pins (42847af), a second ECO round (ef4f952) and an edge budget on the
outputs that drive a neighbour through a jumper (fda7d68, 9426350); its ECO
round two ran again in the clone, and both rounds of the top's ECO ran again
with the bus guides of 96d4de0. The top's base stages were found up to date.

```
01 engine-final PASS, 53 s             08 signoff-jps_cluster FAIL (record), 1153 s
02 check-utilization PASS, 2 s         08 signoff-jps_cluster_saturate PASS (only bench,gatesim), 195 s
02 engine-views PASS, 316 s            09 check-bus-plan FAIL, 2 s
02 scan-shift-engine PASS, 214 s       10 scan-shift-cluster PASS, 1445 s
02 signoff-jps_engine PASS, 484 s      13 check-clock-skew PASS, 11 s
05 cluster-final PASS, 3779 s          13 check-ir-sum PASS, 0 s
06 check-views PASS, 56 s              13 flat-timing PASS, 960 s
08 check-channels PASS, 1 s            14 check-exceptions PASS, 11 s
08 check-vt-share PASS, 3 s            15 handoff FAIL, 0 s (the top's run ended FAIL)
18 reset-xcheck-netlist PASS, 254 s    19 barrier-trip PASS, 986 s

SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF FAIL jps_cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
```

The engine signed off (setup +8.3 ps, hold +1.5 ps). The top passed every
check but `record`: its setup slack (+68.5 ps) and wire length (93,783 um)
had moved beyond the tolerances recorded from run 12, as the engine views now
carry the engine's wire behind each input buffer. `signoff run
signoff/jps_cluster.toml --record` on the same layouts then ended `SIGNOFF
PASS jps_cluster: 29 passed` (lock judged) and rewrote the top's rows of
runs/signoff.csv, so both levels of run 14b sign off. Flat timing
meets every path (setup +66.5 ps at SS, hold +4.2 ps at FF) and every
boundary group is within +2.0 ps of the views. `check-bus-plan` still fails
(30 of 784 strip result runs leave M4 to M7 away from their pins, no spine
run), and with the top's run ended FAIL the hand-off was not made, so `make
signoff` of this state ends FAIL.

Run 14 itself (ef4f952) failed the top's `electrical` check at
`res_out_ready[0]` of six engines (90.0 ps at SS against 80 ps, reached from
the engine below through a jumper), which the output budget of fda7d68 and
9426350 removed. Run 13 below is the last `make signoff` whose two levels
signed off and whose hand-off passed.

Run 13, `make signoff` of e2171df in a fresh clone with `build/` a link to an
empty folder and the locked limits beside it (record
runs/r25_ring_write_in_reset.rst), on 2026-12-26. Its layouts carry the ring
node that refuses writes while the core is in reset (d520c1a). The engine's
stages were built in the same clone at 9f14d40 from 03:34 to 04:38 UTC, as the
ring node is no engine input, and `make signoff` then ran from 04:38 to 07:16
UTC (2 h 37 min) with no change to the clone. It found the engine's stages up
to date:

```
01 engine-final PASS, 45 s             08 signoff-jps_cluster PASS, 1417 s
02 check-utilization PASS, 2 s         08 signoff-jps_cluster_saturate PASS (only bench,gatesim), 229 s
02 engine-views PASS, 281 s            09 check-bus-plan FAIL, 2 s
02 scan-shift-engine PASS, 178 s       10 scan-shift-cluster PASS, 1759 s
02 signoff-jps_engine PASS, 408 s      13 check-clock-skew PASS, 13 s
05 cluster-final PASS, 6198 s          13 check-ir-sum PASS, 0 s
06 check-views PASS, 53 s              13 flat-timing FAIL, 921 s
08 check-channels PASS, 1 s            14 check-exceptions PASS, 12 s
08 check-vt-share PASS, 2 s            15 handoff PASS, 237 s
18 reset-xcheck-netlist PASS, 247 s    19 barrier-trip PASS, 917 s

SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS jps_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
make signoff: FAIL, not every step passed
```

Both levels signed off with `lock` judged, the top's figures stayed within
the tolerances recorded in runs/signoff.csv, and the hand-off passed. Two
project checks fail as listed misses: `check-bus-plan` (short pieces below M4
on the routed top, `bus_plan_layers`) and `flat-timing`'s boundary rule
(engine-to-engine setup 5.9 ps at TT and 7.6 ps at FF more optimistic with
the views than flat, against 5 ps, `flat_views`). Every flat path meets
timing (setup +112.9 ps at SS, hold +3.9 ps at FF).

Run 12 (runs/r24_release_1_1.rst) holds the layouts of the first release 1.1
candidate, and run 10 (runs/r16_clean_run_10.rst) those of release 1.0.1.

## Release 1.0

**Release 1.0** is marked on the layouts and figures of the `make signoff`
of commit 9224144 (run 8), with runs/signoff.csv recorded from them (f0e9e69)
and `signoff/pending` then empty. `signoff run --release` on both levels:

```
SIGNOFF PASS jps_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS jps_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
```

A first release run of the top failed `routing` only because the kernel's
out-of-memory killer stopped its openroad (6.8 GB) while both release runs
and the barrier simulation shared the machine; run again alone, it passed.
`lock` is not applicable in the clone; `signoff lock` in the working copy
gave `LOCK PASS`. The release rests on run 8, which reused the engine's build
of run 7; its figures are in runs/r14_budgets_and_trunk.rst. A `make
signoff` of the release commit from an empty build folder (run 9) gave
another engine and failed. The layout pictures in runs/
(`jps_cluster_route.png`, `jps_engine_route.png`, the `make pictures` rule)
are of run 14b's layouts (record runs/r26_port_buffers.rst).

## Release 1.0.1

**Release 1.0.1** is marked on commit 429f51e, whose layouts are run 10's
(2ca2f7d onward changes the README and runs/ only). In run 10's clone, moved
to 429f51e with the locked limits beside it, `signoff run --release` on both
levels and `make handoff` gave (runs/r22_release_1_0_1.rst):

```
SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS jps_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
handoff: PASS, views in build/handoff
```

`lock` was judged and passed at both levels. The hand-off of 429f51e has the
faults that the review of release 1.0 found (design review, rows R18 and
R19): its provenance check passes without a report, and its Liberty views
carry no on-chip variation (up to 26.9 ps optimistic in hold at SS against
the engine's own netlist). Its ring node, like release 1.0's, answers a
write made while the core is in reset with operation 2 and drops it; the RTL
from d520c1a on refuses it (operation 4). Release 1.0 stays as described
above.

## Release 1.1 (not marked)

Release 1.1 is **not marked**. Its first candidate, 5ab5cbf on run 12's
layouts, passed both release runs and failed its hand-off on the cluster view
check (up to 1.35 ps against 1 ps, runs/r24_release_1_1.rst). The view writer
measured the cluster's outputs below 10 fF at the constraints' 10 fF; each
load session now puts its load where the constraints set theirs (3671f2a).
On run 13's layouts, in a clone of 786ae78 with the locked limits beside it,
the release runs and the hand-off gave (runs/r25_ring_write_in_reset.rst):

```
signoff run signoff/jps_engine.toml --release -j 4     07:07 to 07:22 UTC
SIGNOFF PASS jps_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff run signoff/jps_cluster.toml --release -j 8    07:07 to 07:31 UTC
SIGNOFF PASS jps_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
make handoff HANDOFF_SIGNOFF=../release HANDOFF_OUT=../handoff   07:31 to 07:35 UTC
check_gds: PASS (both levels); check_abstract: PASS (jps_cluster 358 signal pins, jps_engine 967)
check-views: PASS, 6 sessions (engine views, at most 0.56 ps optimistic)
check-views-cluster: PASS, 6 sessions (cluster views, at most 0.46 / 0.50 / 0.27 ps at SS / TT / FF)
handoff: PASS, views in ../handoff
```

`lock` was judged and passed at both levels, and the provenance check held
every hand-off input to the two release reports. `make signoff` of e2171df
still fails `check-bus-plan` and flat timing's boundary rule, so no release
is marked on these layouts. Release 1.0.1 stays
the last marked release.

## Targets and measured results

Figures are from run 13 (`make signoff` of e2171df, record
runs/r25_ring_write_in_reset.rst; the run folders `build/signoff/jps_engine`,
`jps_cluster` and `build/checks` of that clone) unless a row names run 14b
(the steps of `make signoff` at 9426350, record runs/r26_port_buffers.rst),
whose layouts are the current ones.
Release 1.0 rests on run 8's layouts (runs/r14_budgets_and_trunk.rst) and
release 1.0.1 on run 10's (runs/r16_clean_run_10.rst). Open (see Open items):
the bus plan's layers fail on the routed top, and the engine's hold and
setup margins are thin. The flat boundary rule, which run 13 failed in the
engine-to-engine setup group at TT and FF, passes in run 14b (Status).

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, 5% OCV, 40 ps setup uncertainty | 800 MHz | run 14b: engine setup +8.3 ps, top +68.5 ps (run 13: +11.9 and +114.7 ps) |
| Hold at every corner and mode, 8 ps uncertainty | no negative slack | run 14b: engine +1.5 ps, top +7.1 ps (FF shift); run 13: engine +0.1 ps (FF, the input budget of `bc_in_data[45]`), top +5.5 ps |
| Clocks: tree, port skew, clock-pin slew | per sign-off | pass at both levels (top clock slew 39.7 ps, limit 60; port skew 30.0 ps; engine 51.1 ps and 26.2 ps) |
| Slew and capacitance | per sign-off | pass at both levels |
| Throughput `retire_pct`, 256-step workload | at least 95 | 97.3 |
| Bench, coverage, mutants | all pass | pass (top, CI at 2b108da: lines 99.6%, branches 98.7%, mutants 100%; runs/r27_reset_in_record.rst) |
| Gate-level simulation, equivalence, RTL | all pass | pass at both levels |
| Cells | about 206,000 | 209,135 logic cells (8 x 25,635 + 4,055) |
| Outlines | engine 10,701.1 um2, top 99,018.8 um2 | 10,701.0 um2 and 99,018.7 um2 |
| Engine starting utilization | 56% | 55.87% (`check-utilization`) |
| Channels between partitions | at most 12 um | 11.688 um (`check-channels`) |
| SLVT share | at most 32% of cells | engine 18.4%, top 9.3%, all levels 18.1% (`check-vt-share`) |
| Static IR drop, each level | engine 0.8%, top 2.2% | engine 0.623% (VDD), 0.627% (VSS); top 1.405%, 1.163% |
| Static IR drop, sum of levels | at most 3% per rail | VDD 2.03%, VSS 1.79% (`check-ir-sum`) |
| Power at the workload | (reported) | run 14b: 341.3 mW in all, 42.5 mW an engine (run 13: 341.7 and 42.6 mW; estimates, SRAMs at 3 mW) |
| DRC, LVS | no error beyond a stock block's | pass at both levels |
| Bus plan against the layout | as planned | stations, latencies and jumpers on M5 alone pass; layers **fail**: run 14b (with the bus guides of 96d4de0) 24 of 24 spine and 754 of 784 strip result runs on M4 to M7, 30 strip runs with short pieces on M3 (run 13: 18 of 24 and 729 of 784) (`check-bus-plan`) |
| Timing exceptions | each with a reason, no same-clock path | 80 excepted endpoints, none same-clock (`check-exceptions`) |
| Engine clock pins | within 10 ps | 5.3 ps at SS, 4.9 ps at TT, 4.6 ps at FF, late arrivals (`check-clock-skew`) |
| Flat timing across both levels | no negative slack, budgets held | run 14b: every path met, setup +66.5 ps at SS, hold +4.2 ps at FF inside an engine (`flat-timing` PASS); run 13: every path met: setup +112.9 ps at SS, hold +3.9 ps at FF inside an engine, +5.5 ps from a port (shift), jumpers hold +48.4 ps or more; 257,608 nets with parasitics and none without; 4,345 boundary nets' wire capacitance equal to the two files' sum; every partition budget point held at every placement (tightest `res_out` at FF, 3.8 ps over its 40 ps point) |
| Views against the netlists | no arc more than 1 ps more optimistic | engine: at most 0.56 ps, 15,352 figures a corner in `func` (`check-views`); cluster: at most 0.50 ps (TT, hold check of `scan_in[34]`), about 5,140 figures a session (`check-views-cluster` in `make handoff` on the release runs of 786ae78; 0.85 ps in run 13's own hand-off, before 3671f2a); release 1.0's engine views up to 26.9 ps optimistic in hold (SS, runs/r23_scratch_run_11.rst) |
| Boundary groups, views against flat | views at most 5 ps more slack than flat in any boundary group | run 13 **failed** in one group (engine to engine setup +5.9 ps at TT and +7.6 ps at FF, `res_in_data[165]`); run 14b passes, every group within +2.0 ps (engine to engine setup -0.2 / -0.1 / +0.2 ps at SS / TT / FF) |
| Edges at the engine bus inputs | (reported) | flat, at the engine's own input cells: `bc_in` row 0 251.2 ps at SS and 187.2 ps at FF, rows 1 to 3 130.8 ps at SS; `res_in` 231.4 ps at SS (149 to 160 ps at the pins with the views, where the engine is closed for 320 and 200 ps) |
| Scan shift through every chain | all chains | engine 4 of 4; cluster 36 of 36 (`scan-shift-cluster`) |
| Four-state reset simulation | no unknown control output | pass on the top's final netlist (`reset-xcheck-netlist`) |
| Barrier round trip, netlist simulation | at most 7 cycles | 4 cycles at every engine (`barrier-trip`) |

SRAM timing and power rest on the kit's typical-only fake macro views, so the
paths and power through them are estimates, as are the power figures, which use
3 mW for each SRAM.

## Open items

`signoff/pending` holds one row of the project's own, `bus_plan_layers`
(below). Weaknesses and deviations that are written down:

- Run 14b's top failed only `record` in the steps, since its figures moved
  with the new engine views, and signed off in the `--record` run that
  rewrote runs/signoff.csv; no hand-off was made from run 14b. Run 13 is the
  last `make signoff` whose hand-off passed.
- The bus plan's layers (`bus_plan_layers`). The flow types the spine and
  strip result runs as clock nets while they are globally routed, the only
  per-net layer range of this router, and every run keeps to M4 to M7 in
  global routing. The detailed router has no per-net range and leaves short
  pieces on M3 and M2. Of the 76 pieces on run 13's top, 59 were M3 jogs of
  at most 0.5 um between M4 tracks where the guide lay on M4 alone, and 12
  were pin stubs of 1.07 to 1.78 um. From 96d4de0 every run net also gets M5
  guides over its M4 guides and M4 guides under its M5 guides; on run 14b's
  top 30 of 784 strip result runs and no spine run leave their layers away
  from their pins (run 14 without the guides: 54 and 6 of 24), so
  `check-bus-plan` still fails and `make signoff` fails at that step. A
  scratch step, obstructions over the pieces away from pins and a second
  route of their nets, took 18 such runs to 7 once; it is not in the flow. If
  a later router changes how it reads a net's type, only `check-bus-plan
  --guides` would show it.
- Engine outputs that drive a neighbour through an abutment jumper carry
  their receiving input's edge budget (constraints/jps_engine_outputs.sdc),
  which the engine's sign-off judges; the engine's layout flow meets it only
  in the ECO's second round, which buffers at its pin any such output over
  90% of its budget (three in run 14b, `res_in_ready[0]` to `[2]`). The
  flow's own constraints (`SDC_FILE`) do not carry it, and the hand-off's
  engine SDC is written from constraints/jps_engine.sdc alone.
- The input buffers sit at the row point nearest their pin, up to 24.5 um
  from it where the pin lies over the east macros. Flat timing's boundary
  groups are within +2.0 ps of the views in run 14b (+7.6 ps in run 13).
- The top's ECO round two meets the router's DRT-1231 (a pin without access
  point on a net the round did not touch) by starting the round again with
  that net routed as well (42e9703), and the engine's ECO does the same in
  its route and its repair rounds (0a4cfbb) and, from ef4f952, in its second
  round, a session of its own that routes again only the nets it changed. The router raises the error when
  none of a pin's access points lies in the routing window that holds the
  pin; why that happened on the top's flop was not found. The engine's
  handling has been run only with a stub router, since the engine's ECO has
  never met the error. The top ECOs of runs 12 and 13 did not meet it either
  (their second rounds had nothing to repair).
- The timing views are measured over the clock pin's transition (5 to 160 ps)
  and the data pin's transition or the load, and checked against the netlist
  at two clock edges (30 and 100 ps) and two data edges (10 ps and each pin's
  limit). Between those points the tables are read by linear interpolation,
  which the check does not judge. The timer keeps a port's first load on an
  annotated net when `set_load` lowers it again, and a load set after the
  constraints' derates gives other delays than the constraints' own
  `set_load`, so each output load is measured in a session of its own (seven
  a corner), and the cluster's sessions put their load in place of the
  constraints' `set_load` lines (3671f2a). The engine's writer, whose load
  columns rise with the load, was not changed.
- A view has one clock-to-output arc per edge, and its early arrivals come
  from one early derate on its cell. For the engine that is 0.89 (0.8940
  allowed at SS in runs 12 and 13, 0.8934 in run 11); for the cluster the views' comments give
  0.8145 at SS in run 13 (`m_axis_tlast`; 0.68 in run 12, from a `ring_out`
  output), which makes a chip's hold checks on the cluster's outputs
  pessimistic. No
  separate early view for `read_liberty -min` is written.
- The engine's own sign-off drives every input from a BUFx4, which the
  sign-off limits require, while its layout flow closes the inputs for the
  top's edges (up to 320 ps). The slow edges are judged by the views' check
  tables, the views check and flat timing, not by the engine's sign-off.
- The top gives the engines' clock pins a 95 to 107 ps edge (run 10, SS),
  through a wire past the last point that launch and capture share. Flat
  timing derates that wire early for launch and late for capture, and the
  engine's own run, which drives its clock from an ideal BUFx4, does not;
  this is the cause of the flat hold inside an engine being 0.9 to 4.7 ps
  below the engine's own (runs/r21_flat_hold_engine.rst). The engine's
  constraints were not changed.
- The engine's margins are thin: setup +8.3 ps at SS and hold +1.5 ps at FF
  in run 14b (+8.8 and +1.3 ps in run 14; +11.9 and +0.1 ps in runs 12 and
  13, the same build repeated; setup +13.1 ps in run 11, +10.2 ps in run 10,
  +5.9 ps in run 8). The ECO's second round stopped short of its 10 ps hold
  target at the feedthrough stations' inputs (+4.7 ps on its own extraction
  in run 14b, RSZ-0064). Inside the engine, flat hold is +4.2 ps at FF
  (run 14b).
- Stages follow content, not dates (c26870c): before make reads a rule, every
  file of the repository whose content equals the one last seen gets that
  content's date back (flow/scripts/content_dates.py, manifest
  `build/content_dates.tsv`), and the engine views replace the old files only
  when their content changed. Files outside the repository (the kit, the
  tools) still follow their dates, and a build folder without the manifest
  takes the files' present dates as they are. `make check-content-dates` tests
  the script on a small makefile (and fails on a copy that restores no date).
- `make handoff` gives no views for a level whose run ends SIGNOFF OPEN.
- The engine ECO's routing check reroutes the whole engine each time it
  finds a marker (the router in this version routes every net again when
  called a second time in a session), about 24 minutes a round.
- Known test weaknesses: a core reset that might act twice on a ring write is
  not observable at the ports, so the resets run checks only that the write
  takes effect once or not at all as seen through the registers. The resets
  run's case of writes during a long core reset sees only its `CONTROL`
  write fail on a node that answers 2 there, since the dropped write leaves
  `STATUS` bit 2 set and the `ERROR` write after it is refused for that. A
  write whose header arrives in the first three `ring_clk` edges after
  `rst_n` falls can still be answered 2 and dropped (interface, Register
  ring); no test aims at that window. A mutant that
  keeps an engine's block running after its last issue (`block_issued` stuck
  at 0) changes nothing at the ports. Nor does a lost reset of the record
  decoder's `step_final_beat`: it is read only while `in_step` is 1, and
  `in_step` is set only together with a clear of `step_final_beat`.

## Hand-off views

`make handoff` writes the views of both levels into `build/handoff` from the
signed-off databases and committed files only, and checks them. For each of
`jps_cluster` and `jps_engine` it writes the GDS (the cluster's with the engine
merged in), a LEF abstract, Liberty at SS, TT and FF (one corner per session,
from constraints without a driving cell), the final netlist, SPEF for each
corner and the SDC of each mode. Every input must be listed, with its
checksum, by its level's sign-off report, and that run must be a whole one
(neither `--only` nor `--early`) that ended SIGNOFF PASS. The netlist and SPEF
are sign-off's own export and extraction, and without them the hand-off fails.
The abstracts are compared with the routed databases (pins, layers,
obstructions), and the engine's Liberty with the engine's netlist and
parasitics at its ports. The views are not committed. `make handoff` on copies
of run 10's databases and sign-off folders ended `handoff: PASS`
(runs/r17_handoff_provenance.rst), before the view checks joined it. It
failed `check-views-cluster` on the release runs of 5ab5cbf (run 12's
layouts) and passed in run 13 (Release 1.1). The chip team's notes are in *Integration notes for the
jump-diffusion path-stepper cluster*.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification: `interface.rst` (ports, formats, registers, resets), `plan.rst` (design, floorplan, clocking, budgets, verification), `bus_plan.rst`, `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog: `engine/`, `top/`, and `lib/` (SRAM, clock gate and synchronizer wrappers) |
| `model/` | the bit-exact Python reference model and the quantile table fitter |
| `tb/` | the self-checking testbench of `jps_cluster`, `macros/` (own SRAM models) and `netlist/` (benches of the netlist simulations) |
| `tests/` | `gen_cases.py` and the cases it writes into `tests/cases/`, the model's self-test, and the netlist simulation drivers |
| `constraints/` | SDC of both levels, modes `func` and `shift` (and `flow`, read by the layout flow only) |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of both levels, the timing ECOs, the project's checks, the netlist simulations, the hand-off views, the pictures and the CI rules |
| `signoff/` | `signoff` configurations, the locked limits, the top's bump list and `pending` |
| `runs/` | the table of runs, run records, layout pictures and `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

## Building

`make engine-final` builds the engine to GDS and runs its timing ECO
(`make engine-eco`, variant `eco`). `make engine-views ENGINE_VIEW_STAGE=6_final.odb
ENGINE_VIEW_VARIANT=eco` writes its abstract and its Liberty at SS, TT and FF,
one corner per session. `make cluster-final` builds the top on those views and
runs its own timing ECO (`make cluster-eco`, variant `eco`). `make signoff`
does all of this from a clean checkout, runs `signoff` on both levels and the
project's own scripts side by side where they share no input, and ends with one
verdict line per step. `make handoff` then writes the views, and `make pictures`
the layout pictures in `runs/`.

## Test command

`make check` is what CI runs (`.ci/run`): the model's self-test and a check
that the cases regenerate identically, the test of the content-date
script (`make check-content-dates`), `signoff run signoff/jps_cluster.toml
--only lock,design,bench,coverage,mutants`, the engine flow through global
placement with its stage and floorplan checks, and `signoff run --early` on
both levels.
