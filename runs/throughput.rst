.. ---------------------------------------------------------------------------
.. throughput.rst : trial tp-1, product and merge rates by workload
.. ---------------------------------------------------------------------------

=====================================
Trial tp-1: throughput by workload
=====================================

1 Run
=====

The bench figures of the targets table are each measured on one case: IP on
``workload``, the OP merge on ``merge`` and Gust on ``gust`` (testbench
README, section 4). Trial tp-1 measured the same figures on other shapes, to
give the cost of a row, a k-chunk and an OP pass. Each shape was built with
the ``Case`` class of ``model/cases.py`` as a variant of the ``workload`` or
``merge`` case (other column counts, rows of two chunks, other pass sizes),
written with ``write_case`` into a scratch folder and run by the bench binary
with ``+test=workload``, ``+test=merge`` or ``+test=op`` and ``+cases=`` that
folder. The variant script was a scratch file and is not in the tree. The RTL
is that of commit ``09ec98a`` (6 lanes) and a copy of it with ``LANES`` = 12;
every case ended ``BENCH PASS``, so every result was compared with the
reference model.

2 IP rows of one chunk
======================

B is resident (one warm-up row), and 64 measured rows of one chunk each meet
every lane in every window. Cycles a row are the figure's window divided by
the 64 rows, so they include about 0.3 cycles of pipeline fill a row.

======= =============== ============= =============== =============
Columns Products a      Cycles a row, Products a      Cycles a row,
        cycle, 6 lanes  6 lanes       cycle, 12 lanes 12 lanes
======= =============== ============= =============== =============
64      5.88            65.3          11.76           65.3
16      5.56            17.3          11.09           17.3
8       5.17            9.3           10.31           9.3
7       -               -             9.05            9.3
6       -               -             7.77            9.3
5       4.78            6.3           6.49            9.2
4       3.84            6.3           5.20            9.2
2       1.93            6.2           2.61            9.2
======= =============== ============= =============== =============

A row takes one cycle more than its windows, and at least 6 cycles at 6 lanes
and 9 at 12. The lanes are therefore busy for columns / (columns + 1) of a
row from 5 columns up at 6 lanes and from 8 columns up at 12.

3 IP rows of two chunks
=======================

The same shape with rows of 12 elements over 64 one-line columns of 16
elements, at 6 lanes, gives 5.68 products a cycle (0.95 per lane), about 135
cycles a row against 2 x 65 for two rows of one chunk. The second chunk reads
the first one's partial sums and waits for its last write.

4 OP passes
===========

The ``merge`` figure counts the result elements of the final pass from its
first to its last result flit at the east port. Over 16 rows of 6, 12, 24 and
31 columns (passes of 96 to 496 entries) it reads 1.03, 1.02, 1.01 and 1.00.
Because it opens at the first result flit, the pass's start is outside it.

Whole OP layers with B resident (a warm-up layer, then the same layer
measured) over 16 rows, with 2, 4 and 8 columns of A of 16 elements (3 chunks,
so 3 passes each at 6 lanes), give the cycles below. The difference between
depths 4 and 8, over the 2 x 12 extra passes of both layers, is the cost of
one pass.

============ ============== ============== ============== ===============
Pass entries Cycles, depth  Cycles, depth  Cycles, depth  Cycles a pass
             2              4              8
============ ============== ============== ============== ===============
96           1,722          2,946          5,396          102
192          2,706          5,082          9,834          198
384          4,674          9,354          18,714         390
============ ============== ============== ============== ===============

A pass takes about 6 cycles more than its entries, so the merge rate over a
whole pass is about 0.94 at 96 entries, 0.97 at 192 and 0.98 at 384.

5 Not measured
==============

Gust shapes other than the ``gust`` case, and rows of two chunks at 12 lanes,
were not run.
