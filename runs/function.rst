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
the tests, with the reason that no legal test reaches it yet. Section 5 gives
the tests and arguments that now answer them.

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

5 Survivor tests
================

The six survivors of section 4 were answered with directed cases in the bench
(*Lazarette-SPMM testbench*, section 3) and with two equivalence arguments. The
command below was run on the bench changes, which are uncommitted work on top
of commit 00ed8c2. The RTL is unchanged. Its output is in
``build/tbwork/signoff``, and the same command at 00ed8c2 without the changes
wrote ``build/tbwork/signoff_before``.

.. code-block:: text

   signoff run signoff/lazarette_spmm.toml --only lock,design,bench,mutants,coverage -j 3 --out build/tbwork/signoff

The tool's own lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 554 s
           note: survivor 30 (all): rtl/stationary_chunker.sv:286: u_stationary.u_chunker.direct_count[1] stuck at 1 ...
           note: survivor 103 (control): rtl/cache_walker.sv:241: 'rst || stop || start' stuck at 0 ...
   figures: bench_lanes=6 bench_products_per_cycle=5.88 bench_merge_elements_per_cycle=1 bench_ip_latency_cycles=19
            bench_stream_lines_per_cycle=0.46 bench_gust_products_per_cycle=5.81 bench_op_products_per_cycle=0.15

The mutants caught are now 29 of 30 in the general draw (bar 26) and 19 of 20
in control logic (bar 14), against 29 and 15 before. The draw did not move, so
the numbers are those of section 4. Coverage is 99.6% of lines and 99.4% of
branches, as before. The twelve runs take 114,841 cycles together, against
107,893 before, and 1.7 s of simulation in the bench check.

The survivors before and after are listed below, with the run that catches
each one now.

====== ================================================ ========== ==============================
Mutant Change                                           Before     After
====== ================================================ ========== ==============================
30     chunker ``direct_count`` bit 1 stuck at 1        survived   survived, equivalent (5.1)
90     fill forwarding in Gust and OP skipped in lane   survived   caught by ``latency``
       1 (``!line_valid`` stuck at 0 in
       ``forward_lane``)
97     least-recently-used bit of set 126 never         survived   caught by ``stream``
       updated
103    lane 0's walk-state load wins over the clear at  survived   survived, equivalent under the
       reset, stop and start                                       datasheet's inputs (5.2)
107    chunker loads lane 2's coordinate at every       survived   caught by ``kchunk``
       chunk write
108    lane 5's in-flight mask stuck at 1               survived   caught by ``latency``
====== ================================================ ========== ==============================

The lane or set of each mutant was read from the mutated netlist
(``mutants/mutated.v``), where each mutant is one gate on its select bit.

Every new check was seen to fail once, as listed below. The mutants were run
from the signoff run itself and from a bench built against its mutated
netlist. The local edits were made to copies in ``build/tbwork`` and were
never in the tree.

=========================== ========================================= ===========================================
Check                       Bad input                                 Failure
=========================== ========================================= ===========================================
request order, replacement  mutant 97                                 line request 385 is stream 5 line 126,
                                                                      listed stream 5 line 128
request order, extra        requests of the tag-3 layer left out of   line request 513 (stream 5 line 384)
request                     the list                                  beyond the 512 listed
request order, missing      last layer, which only hits, listed with  640 of 768 listed line requests were
request                     its requests                              made
Gust demand-fill latency    mutant 90                                 Gust demand-fill latency is 23 cycles,
                                                                      the IP demand case took 19
OP demand-fill latency      RTL copy without forwarding in Gust and   OP demand-fill latency is 23 cycles, the
                            OP, OP case run first                     IP demand case took 19
Gust latency, every lane    mutant 108                                Gust A-last latency with 6 lanes is 39
                                                                      cycles, expected 36
chunks across full flits    mutant 107                                result flit 0 mismatch, expected
                                                                      ``0000:4280``, actual ``0000:427c``
=========================== ========================================= ===========================================

The replacement case walks lines 0 to 511 of one stream in seven IP layers,
which keep the cache because the stream does not change. The
*Lazarette-SPMM block specification*, section 3, keeps one least-recently-used bit per set and gives
a missing line a way that is neither pending nor held, so between layers a
miss in a full set replaces the line used less recently. The 640 requests must
follow that order exactly. The Gust and OP demand-fill cases must take as long
as the IP demand case of the same run (19 cycles), because a fill that a lane
waits for is forwarded in every dataflow and the result then passes the stages
of section 6. The stage table there is a budget of 20 cycles, so the count is
taken from the IP case. With B resident and A last, a Gust row that keeps
every lane busy must take ``LANES`` - 1 cycles more than a row of one lane (31
and 36 cycles), since a resident line is read in one cycle.

5.1 Mutant 30
-------------

The chunk count feeds only the distribution's count of live lanes, which is
the first lane below the count whose coordinate is the empty code, or the
count itself when there is none. On the direct path every lane takes its
coordinate from the flit, a dropped element's coordinate is made empty, and
``direct_count`` is the number of present slots among lanes 0 to 5. Let c be
that number. If some lane below c is empty, the first such lane is the live
count under the bound c and under c with bit 1 set alike. Otherwise lanes 0 to
c - 1 are present and kept, so lane c is empty, since only c slots are
present, and the live count is c under either bound. A count of 2, 3 or 6
already has bit 1 set. The live count, and with it every port, is therefore
the same for every input, and the mutant is equivalent.

5.2 Mutant 103
--------------

In the mutated netlist the gate removes the clear's priority over lane 0's
load only, so a lane-0 load pending in the cycle of a reset, stop or start
sets that lane's walk state instead of clearing it. A reset lasts at least 4
cycles (*Lazarette-SPMM interface datasheet*, section 10). Its first edge clears the pending
load and the walker's running flag, so the second edge clears lane 0 again,
and in between the walker can neither send a lookup nor begin a chunk, which
are the only uses of the state. A load is pending only while the walker loads
a chunk of a running layer that is not yet walked. The stationary FIFO hands
the chunker only the active layer's fibers, and chunks are walked in order,
so when the last chunk is released and the walker stops, no chunk waits. A
start, legal or not, comes only when no layer is active and the walker has
been stopped since the last one ended. No port sequence can therefore change
under the datasheet's inputs. Only a reset of a single cycle, exactly one
cycle after a chunk starts to load, leaves lane 0 busy, which is why the proof
over every input does not close. A copy of the RTL with this change and a
print at the coincidence passed all twelve runs, and the coincidence occurred
in none of them.

5.3 Not checked
---------------

The gate-level runs (``gatesim``) were not repeated with the new cases. An OP
demand-fill result with two or more rows takes 20 cycles, one more than with
one row, which the specification neither requires nor forbids, so the OP
check uses one row.
