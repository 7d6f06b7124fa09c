.. ---------------------------------------------------------------------------
.. placement.rst : first placements at 1.0 GHz, six lanes
.. ---------------------------------------------------------------------------

=======================================
First placements at 1.0 GHz, six lanes
=======================================

1 Runs
======

Two placements of the six-lane RTL (commit 4e13b65) were run with 8 threads
through synthesis, floorplan, global and detailed placement (``make place``).
Scan flops were swapped in before placement and the 16 chains stitched after
global placement, so the placed timing includes them. Timing is at the slow
corner with placement parasitics, an ideal clock, 5% derates and 30 ps of
setup uncertainty, in mode ``func``.

The first (place-6a, flow of commit 8ae6018) used a core of 372 x 186 um,
sized for eight lanes, and filled 39.8% of it, so the floorplan check failed
it against the target of 46 +- 2%. The cells, taps and macros of that
placement at 46% give a core of 346 x 173 um, still 2:1 with the long side
east-west, which the second (place-6b, flow of commit 222e552) used. The
project's cell report (``flow/report_cells.tcl``) gave the lines below for
place-6b.

.. code-block:: text

   standard cells         121115
   scan flops             24265
   clock gates            318
   buffers                10460
   tap cells              7762
   macros                 10
   SLVT share             5.1 %
   cell area              18155 um2
   macro area             9069 um2
   core area              59794 um2
   utilization            45.9 %

2 Timing
========

The project's timing report (``flow/report_timing.tcl``) gave these lines.

.. code-block:: text

   place-6a  worst slack max -280.39   tns max -1438955.75   worst slack min 10.63
   place-6b  worst slack max -216.74   tns max -1037096.00   worst slack min 9.09

The failing endpoints of place-6b are grouped by the unit of the start and end
register in the table below. Registers that synthesis left without a name are
counted as ``top``.

=================== ========= ========== ===========
Start, end          Endpoints Worst (ps) Total (ps)
=================== ========= ========== ===========
top, distribution   6,334     -216.7     -992,489
top, lanes          102       -162.1     -10,720
top, cache          132       -151.3     -12,375
top, top            13        -126.7     -1,071
cache, cache        742       -44.0      -18,664
root, root          68        -30.9      -1,387
top, stationary     3         -29.0      -57
tree, tree          34        -22.8      -253
tree, root          15        -9.3       -66
top, root           2         -9.1       -15
=================== ========= ========== ===========

In both runs the worst path starts at an unnamed flop of the cache's read
path, fans out through four buffers, crosses about twenty levels of the
line-broadcast decision, and ends at a lane operand buffer
(``u_distribution.g_lane[3].buffer_data``) behind a buffer with over thirty
loads. The line broadcast and its load decision are one combinational cycle
from the cache's line register (or an arriving fill) into every lane's
512-bit buffers, which the target of 5% of the period cannot hold. The cure
is in the RTL: the broadcast is registered, with its enable duplicated per
lane, and the reader's flow control counts the extra stage. That change and a
new placement are the next work, so the placed timing target is open at -217
ps.

The smaller core shortened wires and gained 64 ps on the worst path. The tree
and the root, which hold the FP32 adders, are within 31 ps. Hold at placement
is met by 9.1 ps with an ideal clock.

3 Registered broadcast (place-7a)
=================================

The third placement (place-7a, RTL and flow of commit 66ac863) carries two
RTL changes made for the paths above. The line broadcast is registered once
in front of the lane buffers, so that their 512-bit load starts at flops, and
each lane and the cache walker decode their own copy of the dataflow select.
In the same commit the flow-mode multicycle path on ``scan_en`` was removed,
so the flow now times the scan-enable tree at the clock period. The project's
reports gave the lines below.

.. code-block:: text

   standard cells         121096
   scan flops             24856
   clock gates            325
   buffers                9455
   SLVT share             5.6 %
   cell area              18243 um2
   utilization            46.1 %

   func  worst slack max -113.46   tns max -14068.05   worst slack min 9.01
   flow  worst slack max -113.46   tns max -84684.25   worst slack min 9.01

=================== ========= ========== ===========
Start, end          Endpoints Worst (ps) Total (ps)
=================== ========= ========== ===========
top, cache          344       -113.5     -9,623
top, top            12        -81.4      -640
distribution, lanes 45        -60.4      -887
root, root          99        -48.2      -2,018
top, root           5         -36.0      -110
stationary, top     1         -35.2      -35
tree, tree          56        -27.6      -467
tree, root          24        -23.7      -277
top, distribution   3         -5.9       -11
=================== ========= ========== ===========

The failing endpoints fell from 7,445 to 589 and the total from -1,037,096 ps
to -14,068 ps. The worst path now starts at the walker's copy of the dataflow
select, passes the fiber offset table and its 16-bit compare, and ends at a
walker lane state. Synthesis built the 64-way offset read as a priority
chain, three OA stages and four AO222 and AO21 pairs in series (400 ps). The next group starts at the fill
FIFO's read pointer, which compares against every waiting reader and decides
the location queue's pop and the clock-gate enables of its head pointers
(-96 ps at the queue, -81 ps at a gate enable). The flow-mode total is larger
because the scan-enable tree is now timed at 1 GHz.

4 Clock tree of place-7a
========================

A clock tree was built on place-7a with the stock builder (BUFx12 buffers,
clock wires estimated on M5, SRAM clock pins off the tree). The registers'
clock arrivals lay between 449 and 574 ps (median 510 ps), while the 325
clock gates' clock pins lay between 249 and 479 ps. A gate's clock pin is
therefore about 250 ps ahead of the flops that it drives, and its enable has
that much less time. The worst setup skew, 313 ps, was such a pair (a fill
FIFO entry flop launching into a gate's enable). Setup repair started at
-231 ps with 13,392 failing endpoints in the flow mode and was stopped. Two
causes are addressed in the next run. Groups of fewer than 64 flops, 258 of
the 317 gates with 5,601 flops, often have their enable at the end of deep
control logic and are better served by an enable mux. The scan-enable tree,
whose scan-enable pins failed by up to 120 ps, gets a fanout limit in the
flow mode so that it is built as a tree from the start.

5 Walker read, fewer clock gates (place-8a)
===========================================

place-8a (flow and RTL of commit 322a2e8, core 346 x 173 um) took three
changes from the two records above. The walker reads its fiber offsets by
index, which synthesis builds as a balanced mux. Synthesis gates a clock only
for an enable shared by 64 flops or more, which removed 258 of the 325 gates
and added an enable mux to 5,601 flops. The flow mode sets a fanout limit of
24, so that the scan-enable tree is buffered from the start.

.. code-block:: text

   synthesis              133725 cells   26352 um2
   standard cells         134050
   scan flops             24856
   clock gates            67
   buffers                10833
   SLVT share             5.3 %
   cell area              19430 um2
   utilization            48.0 %

   func  worst slack max -64.29   tns max -2496.89    worst slack min 8.03
   flow  worst slack max -64.29   tns max -12656.35   worst slack min 8.03

====================== ========= ========== ==========
Start, end             Endpoints Worst (ps) Total (ps)
====================== ========= ========== ==========
stationary, top        1         -64.3      -64
top, cache             100       -52.7      -2,054
distribution, lanes    32        -30.8      -350
top, lanes             3         -12.1      -25
stationary, stationary 3         -1.7       -3
top, distribution      1         -0.3       -0
====================== ========= ========== ==========

The worst path is the stationary bound check, a 16-bit ripple compare of
twelve MAJ stages that ends at the sticky error flop beside the configuration
registers. The next group starts at the fill FIFO's read pointer, which
reaches every waiting reader's compare through four buffer stages (240 ps)
before the location queue's pop logic. Both were changed in the RTL for the
next run: the drop is registered once in the chunker, and the readers compare
against a copy of the pointer. The cells filled 48.0% of the core, so the
outline at 46% was derived from this placement (``floorplan.py size``) as
353 x 177 um.

6 Placement at the set outline (place-8b)
=========================================

place-8b (commit a06d52e, core 353 x 177 um, die 357.3 x 181.4 um) carries
the registered bound check and the copied fill FIFO head index. It meets the
placed timing target of -50 ps.

.. code-block:: text

   synthesis              133565 cells   26315 um2
   standard cells         134907
   scan flops             24863
   clock gates            67
   buffers                11800
   tap cells              8001
   SLVT share             4.5 %
   cell area              19499 um2
   macro area             9069 um2
   core area              62513 um2
   utilization            46.1 %

   func  worst slack max -46.62   tns max -2415.62   worst slack min 8.20

===================== ========= ========== ==========
Start, end            Endpoints Worst (ps) Total (ps)
===================== ========= ========== ==========
top, cache            107       -46.6      -2,118
top, lanes            15        -41.8      -198
top, distribution     2         -29.8      -53
root, top             6         -10.9      -45
cache, cache          3         -0.7       -2
===================== ========= ========== ==========

The worst path still starts at the fill FIFO's read pointer, now through its
compare with the request pointer (whether a fill is expected) into the
location queue's pop logic. It is left to timing repair after the clock
tree.
