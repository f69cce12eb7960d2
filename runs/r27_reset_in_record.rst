Bench: core reset inside a record
=================================

The gap
-------

The record decoder (``rtl/top/jps_record_decoder.sv``) keeps its place in
the input stream in three flags: ``dropping`` (inside a bad record, dropped
to its last beat), ``in_step`` and ``step_final_beat`` (inside a step
record). The core reset clears all three (interface, Resets: ``rst_n``
clears the decoder). No bench run reset the core while the decoder was
inside a record, so with the reset of ``dropping`` taken out (line 154
replaced by an empty statement) every run passed, and so did every run with
the reset of ``in_step`` taken out (line 155), on the bench of cc1e4ef.

The test
--------

The bench run ``reset_bp`` (``tb/jps_cluster_tb.sv``, task ``cut_record``,
2b108da) now ends with three core resets at the minimum length, each with the
decoder inside a record: after the first beat of a record of unknown kind,
after the first beat of a step record of an open one-step block, and after
that record's second beat. Before each reset the bench reads ``ERROR``
(0x04, then 0x00 and 0x00) and ``STATUS`` bit 0 (block closed, then open and
open), which shows that the decoder took the beats. The case ``short_alt`` is
offered in the first cycle after each reset and must return all its 2,048
results with ``ERROR`` and ``STATUS`` at 0 afterwards. No RTL changed.

The runs
--------

``signoff run signoff/jps_cluster.toml --only bench -v``, each in a build
folder of its own:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sources
     - Result
   * - 2b108da
     - bench PASS, 16 of 16 items, ``rtl_simulation_s`` 10.3
   * - 2b108da, line 154 (reset of ``dropping``) removed
     - bench FAIL, in ``reset_bp`` only, at the first cut
   * - 2b108da, line 155 (reset of ``in_step``) removed
     - bench FAIL, in ``reset_bp`` only, at the second cut
   * - cc1e4ef's bench, line 155 removed
     - bench PASS, 16 of 16 items (the gap)

.. code-block:: text

   fail run/test=reset_bp: BENCH FAIL: 1 errors (bench 1, ring 0, source 0, sink 0), after: ERROR bench at 67204000: no progress for 50000 cycles: 279 beats accepted, block 0, 0 of 2048 results
   fail run/test=reset_bp: BENCH FAIL: 1 errors (bench 1, ring 0, source 0, sink 0), after: ERROR bench at 70542000: no progress for 50000 cycles: 286 beats accepted, block 0, 0 of 2048 results

The first line is the ``dropping`` fault, the second the ``in_step`` fault.
The runs with a fault were made on a copy of the repository and are not
committed.

A lost reset of ``step_final_beat`` (line 156) cannot show at any output:
the flag is read only while ``in_step`` is 1, and ``in_step`` is set only
together with a clear of ``step_final_beat``. The README lists it with the
known test weaknesses.

``.ci/run`` in a fresh clone of 2b108da with an empty HOME passed, rc 0, in
626 s: design, bench (16 of 16), coverage (lines 99.6%, branches 98.7%) and
mutants (100%, control 100%).

Not run
-------

Gate-level simulation of the new section, which ``make signoff`` runs on the
synthesized and final netlists. No layout was built, so this record has no
layout picture and changes no timing, power or layout figure.
