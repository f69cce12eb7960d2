Runs
====

Each row is one run that decided something. WNS, TNS and hold are at SS
(setup) and FF (hold) with 5% derates and 40 ps setup uncertainty, in ps.
Placement figures have ideal clocks and estimated parasitics. The record of
each run is the file named in the last column. The layout pictures of the
placed levels are jps_engine_place.png (run R02) and jps_cluster_place.png
(run R03), of the routed levels jps_engine_route.png and jps_cluster_route.png
(written by flow/pictures/gds_image.py, the ``make pictures`` rule, from the final GDS of run 14b, record R26). Routed figures are sign-off's, with
extracted parasitics.

========================  ========  =================  ======  =====  =====  ========  =====  ================  ==========================
Run                       Commit    Stage reached      WNS     TNS    Hold   Overflow  DRC    Area              Record
========================  ========  =================  ======  =====  =====  ========  =====  ================  ==========================
engine synthesis counts   ca38ac5   synthesis          n/a     n/a    n/a    n/a       n/a    29,190 cells      r01_engine_count.rst
build/lead/fn9 (bench)    200ed3f   RTL simulation     n/a     n/a    n/a    n/a       n/a    n/a               r01_engine_count.rst
build/lead_engine         97f6821   detailed place     -18.6   -18.6  -14.8  n/a       n/a    105.4 x 101.5 um  r02_engine_place.rst
build/jps_cluster         97f6821   detailed place     +270.7  0.0    -3.5   n/a       n/a    222.5 x 445.0 um  r03_cluster_place.rst
build/jps_engine          9be2a90   detailed place     -7.0    -7.0   -15.1  n/a       n/a    105.4 x 101.5 um  r02_engine_place.rst
CI clone                  e9b8a69   global place       n/a     n/a    n/a    n/a       n/a    n/a               r04_ci_floorplan_check.rst
engine CTS, first         fd5b06f+  CTS (stopped)      -195.2  n/a    n/a    n/a       n/a    105.4 x 101.5 um  r05_engine_cts.rst
engine CTS and route      b0a2586   GDS                +2.5    0.0    +10.0  0         0      105.4 x 101.5 um  r05_engine_cts.rst
signoff/jps_engine run 1  b0a2586   sign-off           +2.2    n/a    -19.5  0         0      105.4 x 101.5 um  r06_engine_signoff.rst
signoff/jps_engine run 2  e463da6   sign-off           -8.5    -8.5   -10.1  0         0      105.4 x 101.5 um  r06_engine_signoff.rst
signoff/jps_engine run 3  7ca131c   sign-off (ECO 1)   +8.5    0.0    -5.8   0         9,539  105.4 x 101.5 um  r06_engine_signoff.rst
signoff/jps_engine run 5  ca9c92c   sign-off (ECO 2)   +7.7    0.0    -5.0   0         0      105.4 x 101.5 um  r06_engine_signoff.rst
cluster_probe (partial)   e463da6   sign-off, partial  +137.8  0.0    -76.6  0         n/a    222.5 x 445.0 um  r07_cluster_route.rst
signoff/jps_cluster_v3    ac60934   sign-off           +125.5  0.0    -48.6  0         0      222.5 x 445.0 um  r07_cluster_route.rst
checks_v3 (flat timing)   ac60934   flat timing        +25.6   0.0    -48.0  n/a       n/a    n/a               r08_flat_timing.rst
signoff/jps_cluster v4    ca9c92c   sign-off           +120.3  0.0    -8.8   0         0      222.5 x 445.0 um  r09_cluster_rebuild.rst
signoff_eng_t1 (timing)   0cbb37d   sign-off, timing   +7.7    0.0    +5.2   0         n/a    105.4 x 101.5 um  r10_engine_shift_budget.rst
signoff_v4_newsdc         7b3a1bb   sign-off, timing   +120.3  0.0    -18.1  0         n/a    222.5 x 445.0 um  r11_constraints_and_checks.rst
cluster_v6 (trial)        7b3a1bb   sign-off, timing   +103.2  0.0    -43.7  0         0      222.5 x 445.0 um  r12_cluster_v6_v7.rst
cluster_v6 ECO (trial)    a72dd00   sign-off, timing   +97.7   0.0    +8.6   0         0      222.5 x 445.0 um  r12_cluster_v6_v7.rst
cluster_v7 ECO (trial)    a72dd00   sign-off, timing   +57.0   0.0    +8.1   0         0      222.5 x 445.0 um  r12_cluster_v6_v7.rst
checks_v7 (flat timing)   a72dd00   flat timing        -55.2   n/a    +1.4   n/a       n/a    n/a               r12_cluster_v6_v7.rst
cluster_v8 (trial)        ca96260   global route       n/a     n/a    n/a    38,639    n/a    222.5 x 445.0 um  r12_cluster_v6_v7.rst
clean run 1               a72dd00   engine floorplan   n/a     n/a    n/a    n/a       n/a    n/a               r13_clean_signoff.rst
clean run 2               7dc6bae   engine sign-off    +11.7   0.0    +5.1   0         0      105.4 x 101.5 um  r13_clean_signoff.rst
clean run 5, engine       7debe1d   sign-off (PASS)    +1.7    0.0    +8.5   0         0      105.4 x 101.5 um  r13_clean_signoff.rst
clean run 5, top          7debe1d   sign-off (record)  +59.6   0.0    +6.7   0         0      222.5 x 445.0 um  r13_clean_signoff.rst
clean run 5, flat         7debe1d   flat timing        +57.2   0.0    +2.2   n/a       n/a    n/a               r13_clean_signoff.rst
top --record rerun        7debe1d   sign-off (PASS)    +59.6   0.0    +6.7   0         0      222.5 x 445.0 um  r13_clean_signoff.rst
clean run 6, top          1f9785f+  sign-off (slew)    +59.6   0.0    +8.4   0         0      222.5 x 445.0 um  r14_budgets_and_trunk.rst
clean run 7, engine       7944c44   sign-off (PASS)    +5.9    0.0    +4.5   0         0      105.4 x 101.5 um  r14_budgets_and_trunk.rst
clean run 7, top          7944c44   sign-off (slew)    +31.9   0.0    +7.9   0         0      222.5 x 445.0 um  r14_budgets_and_trunk.rst
clean run 7, flat         7944c44   flat timing        +29.0   0.0    +4.6   n/a       n/a    n/a               r14_budgets_and_trunk.rst
ECO round 2 trial         9224144   ECO (flow's STA)   +18.7   0.0    +5.6   n/a       0      222.5 x 445.0 um  r14_budgets_and_trunk.rst
run 8, engine             9224144   sign-off (PASS)    +5.9    0.0    +4.5   0         0      105.4 x 101.5 um  r14_budgets_and_trunk.rst
run 8, top                9224144   sign-off (record)  +30.3   0.0    +5.6   0         0      222.5 x 445.0 um  r14_budgets_and_trunk.rst
run 8, flat               9224144   flat timing        +27.5   0.0    +4.6   n/a       n/a    n/a               r14_budgets_and_trunk.rst
run 8, top --record       9224144   sign-off (PASS)    +30.3   0.0    +5.6   0         0      222.5 x 445.0 um  r14_budgets_and_trunk.rst
run 8, top --release      f0e9e69   sign-off (PASS)    +30.3   0.0    +5.6   0         0      222.5 x 445.0 um  r14_budgets_and_trunk.rst
run 9, engine             6f6be4c   sign-off (route)   +8.4    0.0    +5.3   0         1      105.4 x 101.5 um  r15_clean_run_9.rst
run 9, top                6f6be4c   sign-off (record)  +88.4   0.0    +4.5   0         0      222.5 x 445.0 um  r15_clean_run_9.rst
run 9, flat               6f6be4c   flat timing        +85.6   0.0    -1.7   n/a       n/a    n/a               r15_clean_run_9.rst
run 9, flat again         10fa215   flat timing        +85.6   0.0    +4.5   n/a       n/a    n/a               r15_clean_run_9.rst
run 8, flat again         10fa215   flat timing        +27.5   0.0    +4.6   n/a       n/a    n/a               r15_clean_run_9.rst
engine of 5f9e9c1         5f9e9c1   sign-off (PASS)    +10.2   0.0    +3.5   0         0      105.4 x 101.5 um  r15_clean_run_9.rst
scratch top, ECO round 2  7674f46   ECO (DRT-1231)     n/a     n/a    n/a    n/a       n/a    222.5 x 445.0 um  r16_clean_run_10.rst
scratch top, attempt 2    42e9703   sign-off (PASS)    +66.2   0.0    +4.7   0         0      222.5 x 445.0 um  r16_clean_run_10.rst
scratch engine --record   42e9703   sign-off (PASS)    +10.2   0.0    +3.5   0         0      105.4 x 101.5 um  r16_clean_run_10.rst
scratch flat              2ca2f7d   flat timing        +62.1   0.0    +2.6   n/a       n/a    n/a               r16_clean_run_10.rst
run 10, engine            7674f46   sign-off (PASS)    +10.2   0.0    +3.5   0         0      105.4 x 101.5 um  r16_clean_run_10.rst
run 10, top               2ca2f7d   sign-off (PASS)    +66.2   0.0    +4.7   0         0      222.5 x 445.0 um  r16_clean_run_10.rst
run 10, flat              2ca2f7d   flat timing        +62.1   0.0    +2.6   n/a       n/a    n/a               r16_clean_run_10.rst
hand-off, scratch report  63df792   hand-off (FAIL)    n/a     n/a    n/a    n/a       n/a    n/a               r17_handoff_provenance.rst
hand-off, run 10 copies   63df792   hand-off (PASS)    n/a     n/a    n/a    n/a       n/a    222.5 x 445.0 um  r17_handoff_provenance.rst
run 10, flat vs views     d46d2ab   flat (views FAIL)  +62.1   0.0    +2.6   n/a       n/a    n/a               r19_flat_boundary.rst
flat hold probe, run 10   429f51e   flat timing        n/a     n/a    +2.6   n/a       n/a    n/a               r21_flat_hold_engine.rst
engine ECO, stub router   0a4cfbb   ECO (stub router)  n/a     n/a    n/a    n/a       n/a    105.4 x 101.5 um  r20_engine_eco_retry.rst
engine ECO, run 10 copy   0a4cfbb   ECO (flow's STA)   +3.2    0.0    +5.8   n/a       0      105.4 x 101.5 um  r20_engine_eco_retry.rst
engine ECO, attempt 2     0a4cfbb   ECO (flow's STA)   +3.2    0.0    +5.8   n/a       0      105.4 x 101.5 um  r20_engine_eco_retry.rst
layer rule, global route  36d594a   global route       +123.2  0.0    +10.0  0         n/a    222.5 x 445.0 um  r18_bus_layers.rst
layer rule, top           36d594a   sign-off, timing   +97.7   0.0    +2.4   0         0      222.5 x 445.0 um  r18_bus_layers.rst
release 1.0.1, engine     429f51e   sign-off (PASS)    +10.2   0.0    +3.5   0         0      105.4 x 101.5 um  r22_release_1_0_1.rst
release 1.0.1, top        429f51e   sign-off (PASS)    +66.2   0.0    +4.7   0         0      222.5 x 445.0 um  r22_release_1_0_1.rst
scratch run 11, engine    6d1d2ae   sign-off (PASS)    +13.1   0.0    +5.5   0         0      105.4 x 101.5 um  r23_scratch_run_11.rst
scratch run 11, top ECO   c0c6ed9   ECO (lost)         +103.5  n/a    +8.3   0         n/a    222.5 x 445.0 um  r23_scratch_run_11.rst
run 12, engine            c26870c   sign-off (PASS)    +11.9   0.0    +0.1   0         0      105.4 x 101.5 um  r24_release_1_1.rst
run 12, top               c26870c   sign-off (record)  +105.7  0.0    +2.9   0         0      222.5 x 445.0 um  r24_release_1_1.rst
run 12, flat              c26870c   flat timing        +103.6  0.0    +2.9   n/a       n/a    n/a               r24_release_1_1.rst
run 12, top --record      c7edab5   sign-off (PASS)    +105.7  0.0    +2.9   0         0      222.5 x 445.0 um  r24_release_1_1.rst
run 12, engine --release  5ab5cbf   sign-off (PASS)    +11.9   0.0    +0.1   0         0      105.4 x 101.5 um  r24_release_1_1.rst
run 12, top --release     5ab5cbf   sign-off (PASS)    +105.7  0.0    +2.9   0         0      222.5 x 445.0 um  r24_release_1_1.rst
run 12, hand-off          5ab5cbf   hand-off (FAIL)    n/a     n/a    n/a    n/a       n/a    222.5 x 445.0 um  r24_release_1_1.rst
ring write case, old RTL  e2171df   RTL simulation     n/a     n/a    n/a    n/a       n/a    n/a               r25_ring_write_in_reset.rst
run 13, engine            e2171df   sign-off (PASS)    +11.9   0.0    +0.1   0         0      105.4 x 101.5 um  r25_ring_write_in_reset.rst
run 13, top               e2171df   sign-off (PASS)    +114.7  0.0    +5.5   0         0      222.5 x 445.0 um  r25_ring_write_in_reset.rst
run 13, flat              e2171df   flat timing        +112.9  0.0    +3.9   n/a       n/a    n/a               r25_ring_write_in_reset.rst
run 13, hand-off          e2171df   hand-off (PASS)    n/a     n/a    n/a    n/a       n/a    222.5 x 445.0 um  r25_ring_write_in_reset.rst
cluster views, scratch    3671f2a   views check, TT    n/a     n/a    n/a    n/a       n/a    n/a               r25_ring_write_in_reset.rst
run 13, engine --release  786ae78   sign-off (PASS)    +11.9   0.0    +0.1   0         0      105.4 x 101.5 um  r25_ring_write_in_reset.rst
run 13, top --release     786ae78   sign-off (PASS)    +114.7  0.0    +5.5   0         0      222.5 x 445.0 um  r25_ring_write_in_reset.rst
run 13, hand-off, fixed   786ae78   hand-off (PASS)    n/a     n/a    n/a    n/a       n/a    222.5 x 445.0 um  r25_ring_write_in_reset.rst
engine, buffers at pins   42847af   sign-off (FAIL)    +9.0    0.0    -3.1   0         0      105.4 x 101.5 um  r26_port_buffers.rst
bus guides, scratch       96d4de0   detailed route     n/a     n/a    n/a    0         n/a    222.5 x 445.0 um  r26_port_buffers.rst
run 14, engine            ef4f952   sign-off (PASS)    +8.8    0.0    +1.3   0         0      105.4 x 101.5 um  r26_port_buffers.rst
run 14, top               ef4f952   sign-off (FAIL)    +66.8   0.0    +7.1   0         0      222.5 x 445.0 um  r26_port_buffers.rst
run 14, flat              ef4f952   flat timing        +64.8   0.0    +4.2   n/a       n/a    n/a               r26_port_buffers.rst
run 14b, engine           9426350   sign-off (PASS)    +8.3    0.0    +1.5   0         0      105.4 x 101.5 um  r26_port_buffers.rst
run 14b, top              9426350   sign-off (record)  +68.5   0.0    +7.1   0         0      222.5 x 445.0 um  r26_port_buffers.rst
run 14b, flat             9426350   flat timing        +66.5   0.0    +4.2   n/a       n/a    n/a               r26_port_buffers.rst
run 14b, top --record     9426350   sign-off (PASS)    +68.5   0.0    +7.1   0         0      222.5 x 445.0 um  r26_port_buffers.rst
bench, reset in a record  2b108da   RTL simulation     n/a     n/a    n/a    n/a       n/a    n/a               r27_reset_in_record.rst
========================  ========  =================  ======  =====  =====  ========  =====  ================  ==========================
