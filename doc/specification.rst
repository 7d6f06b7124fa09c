.. ---------------------------------------------------------------------------
.. specification.rst : block specification of lazarette_spmm
.. ---------------------------------------------------------------------------

=====================================
Lazarette-SPMM block specification
=====================================

1 Design
========

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of the inference accelerator. It computes C = A x B on matrices held
as compressed fibers and is hardened as one flat ASAP7 macro, the level
``lazarette_spmm``, at 1.0 GHz. The chip carries 32 copies, one per cluster.

An element is 32 bits, a BF16 value and a 16-bit coordinate. Products are
exact in FP32, every add rounds to nearest even in FP32, subnormals flush to
zero, and the position of a node in the reduction tree fixes the summation
order, so results are bit-exact against the reference model (``model/``).
Results leave as fibers of the same elements, rounded from FP32 to BF16 once.

The ports, packets, registers and reset rules are given in the interface
datasheet (``doc/interface.rst``). This document gives the design behind them.

The lane count ``LANES`` sizes the engine. Eight lanes were planned and 6 to 12
are accepted, and the count is the one whose cell count comes nearest to
52,000 while the latency bound of section 6 holds. The first synthesis gave
138,854 cells at 8 lanes and 119,290 at 6, both well above the estimate, so
``LANES`` is 6 (``runs/sizing.rst``). Every memory is a kit macro of the size
given in section 4 at every lane count.

The RTL is frozen at commit 7ad6ca3, the RTL of the first pass to GDS. From
then on, coverage runs in CI with the bench and the mutants, and an RTL change
needs a reason from a report, the review or a failing test, recorded in its
commit. One change followed, at commit 09ec98a: a layer ends only when the
walk over the streamed fibers of its last pass has ended as well as its last
result, because a pass with no live lane let the next layer start while the
walk still ran (``runs/twelfth_pass.rst``).

2 Dataflows
===========

The engine runs the six dataflows of *Flexagon: A Multi-Dataflow
Sparse-Sparse Matrix Multiplication Accelerator for Efficient DNN Processing*,
section 2.2 and Table 3: inner product (IP), outer product (OP) and Gustavson
(Gust), each stationary on A (M) or on B (N). The host swaps the roles of A
and B for the N variants, so the datapath sees three dataflows. Each layer's
output fibers have the orientation that the next layer's dataflow reads, so
no format conversion is needed between layers. The host's mapper tiles each
layer so that one pass fits the engine's buffers. The engine checks the
bounds, reports an overflow as an error, and never spills.

The stationary matrix S arrives as stationary packets on the ingress port. The
streamed matrix T is read from host memory through the engine's cache, in
64-byte lines, on line addresses relative to the start of the matrix. The line
size follows *Slice-and-Forge: Making Better Use of Caches for Graph
Convolutional Network Accelerators*, section 4.1, where 64 bytes is the
granularity of main memory and of the cache.

Each stationary fiber is split into chunks of ``LANES`` elements, and each
chunk is one pass of the datapath. In IP the lanes hold one chunk of a row of A
and every column of B streams past them, one line window a cycle. In Gust each
lane holds one element A[i][k] and streams row k of B, and the tree merges the
lanes' scaled rows by coordinate. In OP the lanes hold one chunk of column k of
A and each streams row k of B, producing partial rows of C that the root
merges into the stored partial matrix.

A fiber longer than ``LANES`` elements takes several passes. In IP these are
k-chunks, in Gust merge rounds and in OP the passes of one column. Each pass
merges its result with the partial sums of the pass before it, at the root, in
coordinate order. Only the last pass of a fiber (IP, Gust) or of the layer
(OP) sends its result to the egress port.

3 Units and pipeline
====================

The units are listed below in data-flow order.

================== =================== ======================================== ========================
Unit               Module              Contents                                 Macros
================== =================== ======================================== ========================
Ingress            ``ingress``         west port register, decode by kind,      none
                                       4-slot credit buffer, fill path
Configuration      ``config_regs``     shadow and active registers, layer       none
                                       control, status, readback and errors
Stationary FIFO    ``stationary_fifo`` 1 KB FIFO, two elements a word, bypass   1 x fakeregfile_128x64
                                       when empty, chunker and pass descriptors
Streamed cache     ``stream_cache``    16 KB, 2 ways, 128 sets, 64-byte lines,  4 x fakeram_256x128, 1 x
                                       look-ahead requester, fill forwarding    fakeram7_128x64
Distribution       ``distribution``    512-bit broadcast, two line buffers and  none
                                       a 16-to-1 select in each lane
Lane               ``lane``            BF16 multiply with exact FP32 product    none
Reduce/merge tree  ``merge_tree``,     binary tree of LANES - 1 nodes, each     none
                   ``tree_node``       compare-and-pop with a two-stage FP32
                                       add
Root               ``root_unit``       two interleaved accumulators, merge with none
                                       stored partials, FP32 to BF16 rounding
Partial-sum buffer ``psum_buffer``     1,024 partial sums with row and          4 x fakeram_256x64
                                       coordinate, circular allocation by pass
Egress             ``egress``          east port, packs 0 to 4 elements a flit, none
                                       readback and error packets
================== =================== ======================================== ========================

Streamed cache
--------------

The cache data banks each hold one 16-byte quarter of every line, so one
access reads or fills a whole line. A bank word address is {way, set}. The
tag array holds both ways of a set in one 64-bit word. The valid, pending and
held state of each way is kept in flops, so reset and a change of streamed
matrix clear it in one cycle. A least-recently-used bit is kept per set.

A walk is the sequence of lines that a pass needs. In IP it is every line of
streamed fibers 0 to N-1, the same for every chunk. In Gust it is the lines of
fiber k for each lane's element (k, a), and in OP the lines of fiber k for
every lane. The look-ahead requester walks ahead of the readers, looks up each
line in the tag array and writes a location entry for the reader. A line that
is neither resident nor pending is given a way that is neither pending nor
held, its tag is written as pending and a request is sent. Fills return in
request order, so a 64-entry FIFO of {set, way} places them, and the engine
keeps at most 64 requests outstanding.

A way is held while a location entry that points at it is unread, so a line
that the look-ahead has found or fetched is never replaced before it is read.
When both ways of a set are pending or held, the entry is marked bypass. Its
reader sends its own request when it is ready, and the fill is forwarded to it
without being allocated. The look-ahead therefore never waits on a reader, and
a reader never waits on the look-ahead for longer than one memory round trip.

A fill has priority on the data banks and is written in the cycle after it
arrives, so the engine accepts a fill in every cycle and fills need no credit.
A fill that a reader waits for is forwarded to it as well. A line that is not
resident costs a bank write and, if it arrives early, a later bank read, so
streaming through the cache is bounded at half a line a cycle. A resident B,
the case that the cache exists for, is read at one line a cycle.

Distribution and lanes
----------------------

The distribution network is a multicast crossbar. Every line read is broadcast
to all lanes with a lane mask. The broadcast is registered once before the
lanes, so that the 512-bit load into the line buffers starts at flops. Each
lane has two line buffers and is refilled while it consumes the other. In IP each lane compares its stationary
coordinate with the elements of one window a cycle and selects the match. In
OP and Gust each lane follows its own fiber, one element a cycle. A crossbar
is strictly nonblocking, so it meets the requirement of a rearrangeable
nonblocking network, and it needs no routing at run time.

Reduce/merge tree and root
--------------------------

The tree node has two stages. The first holds the heads and makes the
compare-and-pop decision, a one-cycle loop between a node and its children.
It pops the smaller key, pops both on equal keys, and also compares exponents
and aligns the smaller operand. The second stage adds, normalizes and rounds.
A two-entry skid buffer on each link keeps every ready signal within one
level. Where ``LANES`` is not a power of two, the shallower child of a node
gets two registers per missing level in front of its buffer, so that the
tokens of one window meet at the node in the same cycle and the tree keeps
one token a cycle. The key is {row, coordinate}, so OP partial rows merge in row order.

The root is the single retirement point and retires one element a cycle. A
run of equal keys (the windows of one IP column) is accumulated in two
interleaved accumulators by window parity, because the two-stage add cannot
close a one-cycle loop. The run's sum is merged with the stored partial sums
of the previous pass, then either written to the partial-sum buffer or
rounded to BF16 and sent.

Partial-sum buffer
------------------

The buffer holds 1,024 entries of 64 bits: an FP32 value, a 16-bit coordinate
and a 16-bit row. The four banks are used side by side, entry e in bank e mod
4 and word e / 4, as one circular buffer. Each pass appends its result at the
tail, and the next pass consumes it from the head. A pass may use at most
1,024 entries less those of its input, and drops every further sum with an
overflow error. The output of a pass is read only after its last write, so a
k-chunk that follows its predecessor closely reads the right sum.

4 Memories
==========

The ten macros are listed below. The power figures are those that the
specification sets for the static IR-drop analysis.

==================== ===== ================= ================ =========== ==========
Macro                Count Size (um)         Use              Ports       Power (mW)
==================== ===== ================= ================ =========== ==========
fakeram_256x128      4     16.72 x 84.00     cache data       1 RW        4.0 each
fakeram7_128x64      1     16.72 x 21.60     cache tags       1 RW        1.5
fakeregfile_128x64   1     8.36 x 33.60      stationary FIFO  1 R, 1 W    1.5
fakeram_256x64       4     16.72 x 42.00     partial sums     1 RW        2.5 each
==================== ===== ================= ================ =========== ==========

The macros' Liberty views are typical only, so every figure that rests on
them is an estimate. The kit's simulation models are a stub, have the wrong
ports or OR new data into old, so the project keeps its own behavioural model
of each kind in ``tb/models/`` with the kit's pin names.

5 Clocks, reset and test
========================

There is one clock, ``clk``, and one reset, ``rst_n``. The sign-off modes are
``func`` (1.0 GHz, ``scan_en`` = 0) and ``shift`` (100 MHz, ``scan_en`` = 1).
Capture is timed by ``func``. The clock rate follows from the memory system:
each cluster's HBM3 channel delivers 64 GB/s, one 64-byte line a cycle.

The reset is synchronous, because no ASAP7 scan flop has an asynchronous
reset. It is registered once at the pin, and every port flop, credit counter
and the ingress decode take that register, so a port and the logic behind it
leave reset in the same cycle. Inner units take later copies, never deeper
than their distance in cycles from a port.

Scan is full and mux-D with SDFH cells, which invert, so the chains invert.
There are 16 chains of near-equal length, stitched by location after global
placement, each from its ``scan_in`` port to its ``scan_out`` port on the west
edge. Clock gates are ICG cells behind the wrapper ``clock_gate``, with the
test enable on ``scan_en``. Synthesis infers further clock gates for
registers with a common enable.

6 Latency
=========

One IP result without contention must reach the east port at most 22 cycles
after its last operand enters the west port, counted from the edge that
samples the last operand's flit at the west port to the edge that samples the
result's first flit at the east port. The budget at ``LANES`` = 6 or 8
(three tree levels) is given below.

=========================================================== ======
Stage                                                       Cycles
=========================================================== ======
West port register, decode                                  2
Fill forwarded, or stationary flit bypassed, to the lanes   2
Coordinate match and select                                 1
BF16 multiply                                               2
Tree, 3 levels of 2 stages                                  6
Root accumulate and combine                                 4
Round, egress pack, east port register                      3
Total (bound 22)                                            20
=========================================================== ======

The bound must hold for every order of arrival. With A last, the stationary
FIFO is empty and the flit is bypassed to the chunker. With B last as a demand
fill, the reader is waiting and the fill is forwarded. With B last as a
prefetched fill, the look-ahead requested the line before the stationary
fiber arrived and the fill is forwarded on arrival. Each tree level above
three adds two cycles, so ``LANES`` above 8 is accepted only if the bound
still holds. The ``latency`` testbench run measures all three orders.

7 Throughput
============

In IP with B resident, the cache delivers one line a cycle and every lane
multiplies once a cycle, so the engine takes ``LANES`` products a cycle. The
next chunk's stationary elements are loaded while the current chunk streams,
but a chunk still takes one cycle more than its windows, and at least 6
cycles at ``LANES`` = 6 (9 at 12). A row of one chunk over 64, 16 or 8
one-line columns therefore takes 65, 17 or 9 cycles at 6 and at 12 lanes, and
with fewer than 5 columns at 6 lanes (8 at 12) the lanes are idle for part of
each row. A chunk that reads stored partial sums (the second chunk of a row
and later) waits for the previous pass's last write, so a row of two chunks
over 64 columns takes about 135 cycles at 6 lanes instead of 130. In OP with B
resident, a pass takes about 6 cycles more than the entries that it merges
(about 102 cycles for 96 entries and 390 for 384). These counts come from
trial tp-1 (``runs/throughput.rst``). In OP and Gust the product rate is bounded by
the root at one element a cycle, except where the tree adds matching heads.
Gust with fully overlapping fibers keeps every lane busy, because each lane
holds two line buffers. Streaming B through the cache is bounded at half a
line a cycle, as section 3 explains.

8 Floorplan
===========

The first core estimate was 6,000 um2 of cells (52,000 cells at about 0.115
um2) and 9,069 um2 of macros, which at 46% utilization gives 32,800 um2, or a
core of about 256 x 128 um. The first synthesis measured about four times
that logic (``runs/sizing.rst``). The six-lane placement place-8a measured
19,430 um2 of standard cells with 9,069 um2 of macros, 48.0% of a core of 346 x
173 um (``runs/placement.rst``). At 46% this gives a core of 353 x 177 um and
a die of 357.3 x 181.4 um, still 2:1 with the long side east-west, which the
flow sets. The regions below are scaled with it. The outline is fixed at RTL
freeze and never grows after it.

Data flows west to east, and the floorplan follows it in five regions.

The regions are given below at the first estimate of 256 um. The floorplan
script keeps the widths of the two macro regions and shares the width that
the core gains among the three logic regions in their planned proportions.

================== =========== ==============================================
Region             x (um)      Contents
================== =========== ==============================================
West port strip    0 to 24     ingress, request port, configuration,
                               stationary FIFO macro
Cache              24 to 136   four data banks in two mirrored pairs flush
                               with the north edge, each pair facing a
                               channel of at least 16 um; tag array flush
                               with the south edge
Center             136 to 196  lane buffers and lanes in a column, tree
                               converging eastward
Root, partial sums 196 to 246  root at the east center; four partial-sum
                               banks in mirrored pairs flush with the north
                               and south edges, pins facing the root
East port strip    246 to 256  egress and port registers
================== =========== ==============================================

Macros are placed by a script that finds them by instance query, on the
manufacturing grid, in R0 or MY only, because the fakeram pins lie on one
vertical edge on M4. The four banks in 80 um would leave 6.6 um channels for
534 pins, so the cache region spans 112 um with channels of at least 16 um.
Channels between macros get soft placement blockages. Pins are placed by
script in the order of their buses, ``w_`` and ``scan_`` on the west edge and
``e_`` on the east, on M4 and M6.

The power grid uses M1 and M2 rails, M5 and M6 straps, M7 straps at a wide
pitch, and an M8 and M9 mesh that carries the block's power pins on M9. Each
SRAM is strapped to the grid over its own power pins. Signals route from M2 to
M7.

9 Timing
========

The period is 1000 ps, with a setup uncertainty of 30 ps and a hold
uncertainty of 8 ps, and 5% derates early and late on cells and nets at SS and
FF. The SRAMs get 10%, because their Liberty is typical only. After
clock-to-output (about 60 ps), setup (about 40 ps), uncertainty and the
derate, about 810 ps remain for logic and wire, or about 24 LVT gate levels at
SS. No FP32 add fits one stage, so every add has two.

The west ports have 400 ps outside the block and the east ports 500 ps, so
each port has exactly one flop at the pin and no logic before or after it,
apart from the synchronous reset gate in front of the ``e_out_credit`` flop,
which voids a credit pulse during reset. The
SRAM clock-to-output (218 ps typical, 240 ps derated) is followed by a
register before any logic. Flops and clock buffers are LVT, and SLVT is held
to 28% of the cells. In ``shift`` the period is 10 ns, and the ports are held
to 40% of it (50% on the east edge).

Timing is repaired three times. Placement repairs design and setup against
the placement estimate; the tree stage repairs setup with a 20 ps margin,
hold with 15 ps, and design again after hold, at SS and FF together; and after
global route the design and setup repair run once more with the global
route's parasitics (``flow/grt_post.tcl``), because the routed wires of long
single-load nets were the cause of the slew and setup misses of run pass-4.
Hold follows last there, with the 15 ps margin and no setup margin, in
``func`` and then in ``shift`` (``scan_en`` held at 0 and then 1 by case
analysis), since the flow's own mode also times paths from the ``scan_en``
port that neither mode of sign-off times (``runs/sixth_pass.rst``, section 2).

9.1 Clock tree
--------------

The clock enters at the west pin (101.6 um from the south-west corner, on M4)
and reaches every clock pin through BUFx12 buffers. The tree builder takes
the registers as one sink set and the clock gates as another. The register
set (9,035 free registers and the gates' own trees below them) is clustered
at up to 10 sinks within 50 um, the builder's own choice among the sizes it
tried, which gives about 780 leaf buffers. An H tree rooted at the die centre
feeds the clusters, so the trunk runs from the west pin to the centre first.
The gates sit on a second tree of their own, and the builder balances the
two by the latency of each gated tree, with about 30 delay buffers in the
trunk.

That balance is coarse. On the placement of run pass-2 the gated groups'
mean arrivals lay between 432 and 545 ps at SS and the free registers between
467 and 568 ps, while each leaf spread by at most 8 ps. The latest leaves are
those at the west and east edges, 20 to 60 um beyond the ends of the H tree's
branches, and the port registers sit on them. The tree is therefore balanced
after it is built by padding, as follows. The target is the 99th percentile of
the leaves' mean arrivals. Each clock gate whose registers' mean lies earlier
gets BUFx2 buffers ahead of its clock pin, one a round, until it lies within
half a buffer's delay (about 28 ps at SS) of the target, and then each leaf
buffer does the same. A pad adds only its own input to the net above and
leaves the drive at the clock pins unchanged. Moving branches to other tree
nets, and sizing late leaves up, both loaded the trunk and widened the spread
(``runs/clock_tree.rst``). Because the target lies at the late edge leaves,
the port registers stay near the registers' mean, which the port budgets
count from.

Before the tree is built, a clock gate whose registers lie on both sides of a
macro, or spread over more than 120 um (width plus height of their bounding
box), is split (``flow/gate_clone.tcl``): its registers are grouped by the gap
between the macros level with them, registers level with no macro join the
nearest group, a group wider than 120 um is cut by k-means, and each group
gets a copy of the gate, with the same clock, enable and scan enable, at its
centre. The free trunk then crosses the data RAM banks, with buffers that the
builder places and balances, instead of a gated tree's long nets: the banks
block M1 to M4, and such nets were routed at twice their estimated length,
which left registers up to 142 ps late in run pass-3 (``runs/clock_tree.rst``,
sections 5 and 6). On the placement of pass-2 the split makes 62 copies of 29
gates.

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the padded register tree afterwards, each through a BUFx12 of its own
beside its pin edge. The buffer's input starts on the nearest free leaf and
climbs the tree, one level a round, while the macro's clock arrives after the
registers' mean, and pads then bring an SRAM whose climb overshot back
toward the mean. A late SRAM clock costs hold at its write data, and an early
one costs setup into it (the register file's write data in run pass-2), so
each macro is aimed at the mean.

The clock nets that drive buffers and gates are routed on M5 to M7
(``flow/grt_pre.tcl``), so that their horizontal runs cross the banks on M6;
the leaf nets to the registers use the signal layers. The tree is estimated
with M5's resistance and capacitance, 19 ohm and 0.17 fF a micron. The
builder gives its root nets a non-default rule of its own (148 nets in run
pass-4). Clock gates serve only enables shared by 64 flops or
more (the lane buffers and other wide registers), because a gate's clock pin
sits well ahead of its flops in the tree and its enable loses that time. The
block is one flat level with no hardened partitions, so timing across a
hierarchy does not apply.

10 Power
========

The static IR-drop target is 3% of the supply on each rail at the slow corner
(0.63 V), or 18.9 mV. The analysis uses 4 mW for each 256x128 macro, 2.5 mW
for each 256x64 and 1.5 mW for each 128x64, 29 mW in all, with the cell power
of the ``workload`` run.
