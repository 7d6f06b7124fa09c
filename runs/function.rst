.. ---------------------------------------------------------------------------
.. function.rst : bench, coverage and mutants on the RTL
.. ---------------------------------------------------------------------------

===========================
Bench, coverage and mutants
===========================

1 Run
=====

``signoff run signoff/lazarette_spmm.toml --only lock,design,bench,mutants,coverage``
at commit 4e13b65 (``LANES`` = 6), output in ``build/signoff/fn6``. The tool's
own lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 552 s
   figures: bench_lanes=6 bench_products_per_cycle=5.88 bench_merge_elements_per_cycle=1.01
            bench_ip_latency_cycles=18 bench_stream_lines_per_cycle=0.46
            bench_gust_products_per_cycle=5.81 bench_op_products_per_cycle=0.15

Coverage over the twelve runs is 99.6% of lines and 99.4% of branches, with
no exclusion. The mutants caught are 29 of 30 in the general draw (bar 26) and
15 of 20 in control logic (bar 14).

2 Findings on the way
=====================

The table below lists what the runs found before this state, with the fix.

=============================== ================================================ ==========================
Symptom                         Cause                                            Fix
=============================== ================================================ ==========================
stream, backpressure and reset  The tag word's variable-field insert was         Explicit two-way muxes in
fail on the RTL as Yosys reads  simulated wrongly after Yosys (its shifted       ``cache_tags``
it (no mutant on)               mask lost the field), so a reserved tag was
                                never written.
products_per_cycle 4.21 at 6    The shallow child of an unbalanced tree node     Matched delay registers on
lanes (0.70)                    arrived two cycles early in each window and      shallow links
                                stalled the line broadcast.
workload 7.38 at 8 lanes        The measured window opened while the warm-up     Sync after the warm-up
(0.92)                          row still fetched B from a cold cache.           row in the case
Five survivors in the first     Tests lacked a rounding carry at the root, huge  Directed content in
draw                            results, infinity in each lane, a readback       kchunk, config,
                                behind long results and full-cache reuse.        backpressure, stream,
                                                                                 gust and reset
=============================== ================================================ ==========================

3 Survivors
===========

The survivors of the run above are listed below. Each is a known weakness of
the tests, with the reason that no legal test reaches it yet.

======== ====================================================== ================================================
Mutant   Change                                                 Reason
======== ====================================================== ================================================
29       chunker ``direct_count`` bit 1 stuck at 1              Distribution counts live lanes only up to the
                                                                first empty coordinate, which hides the extra
                                                                count at the ports.
90       fill forwarding in Gust and OP skipped                 Results stay correct and only timing changes.
                                                                The datasheet states no latency bound for
                                                                Gust and OP, so no check holds it.
97       one set's least-recently-used bit never updated        Only the number of line requests changes. The
                                                                datasheet states no replacement order.
102      walker lane state not cleared at stop or start         A legal reset lasts at least 4 cycles and
                                                                clears the state again, and no load is pending
                                                                at a start or end.
106      chunker loads every lane's coordinate                  Lanes beyond the chunk count are idle, so the
                                                                loaded value is never used at the ports.
107      one lane's in-flight mask stuck at 1                   Only timing of one lane's refill changes.
======== ====================================================== ================================================

Other weaknesses found by reasoning: OP re-merges the whole stored partial
matrix in every pass, so its product rate (0.15 a cycle in the ``op`` run)
falls with the size of the stored matrix. Gust with fibers that do not start
on a line boundary reaches about 0.82 of the lanes, because every lane asks
for its refill in the same cycle.

4 Frozen RTL
============

The RTL of commit 7ad6ca3, at which the RTL is frozen, was run through
``signoff run --only lock,design,bench,mutants,coverage`` (run fn-8b, in a
clean worktree). Every group passed. The figures are below.

=========================== =====
Figure                      Value
=========================== =====
Lines covered               99.6%
Branches covered            99.4%
Mutants caught, all         29 of 30
Mutants caught, control     15 of 20
IP products a cycle         5.88
Merge elements a cycle      1.00
IP latency (cycles)         19
Gust products a cycle       5.81
Stream lines a cycle        0.46
=========================== =====

The survivors are the same six changes as in the table above, drawn with
other numbers (30, 90, 97, 103, 107 and 108), so the reasons above stand.
