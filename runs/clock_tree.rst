.. ---------------------------------------------------------------------------
.. clock_tree.rst : clock tree trials on the placement of run pass-2
.. ---------------------------------------------------------------------------

=================
Clock tree trials
=================

1 Cause
=======

The routed register tree of run pass-2 spread by 194 ps at SS and 164 ps at
FF, and hold repair added 12,905 delay cells without closing hold. The trials
below were run on the placement of pass-2 (``3_place.odb``, RTL 7ad6ca3), each
from the stock tree with the SRAM clocks hung as in the flow, and judged with
placement parasitics and the clock wires on M5 at SS before any timing repair.
The arrivals were grouped by the clock gate above each register
(``build`` trial scripts, not kept). The stock tree of pass-2 gave this:

.. code-block:: text

   G u_ingress.u_fill_gate.u_icg        512  393.2  432.0  439.5
   G u_config.u_active_gate.u_icg      1118  479.6  488.6  502.0
   G _237291_                            66  543.7  544.9  546.6
   G (free registers)                  9035  467.1  489.5  568.4
   LEAVES 2569 mean-of-leaf min 393.2 mean 477.9 max 568.2

The builder treats each clock gate as a sink of a separate tree, with the
latency of its gated tree as the sink's insertion delay, and balanced the two
with 33 delay buffers. That left the gated groups' means between 432 and 545
ps, while the free registers themselves spread from 467 to 568 ps. The
within-leaf spread is at most 8 ps, so the skew lies between branches, not
inside them. The latest leaves lie at the west and east edges, where the
tree's H branches end 20 to 60 um short of the flops, and the port registers
sit on those leaves.

Comparing each group's estimate with the routed, extracted arrival of pass-2
gave differences from -32 to +14 ps by group (most groups 20 ps earlier once
routed), so a balance to about 10 ps at the estimate is as far as the
estimate can be trusted.

2 Trials
========

The figures below are the register arrivals at SS, placement estimate, before
repair (percentiles over the 24,863 register clock pins; a dash where the
trial printed only the leaves' extremes).

======= =============================================== ======= ======= ======= ======= =======
Run     Change                                          p1 (ps) p50     p99     max     Result
======= =============================================== ======= ======= ======= ======= =======
cts-1   stock tree, SRAM clocks hung (pass-2 flow)      430.1   476.7   544.1   568.5   spread
                                                                                        114 ps
cts-2   every gate and leaf buffer moved to the tree     -       -       -       599.1   worse
        net whose arrival meets the mean
cts-3   late gates moved, late leaves one level up,      -       -       -       611.1   worse
        early ones padded
cts-4   early gates, then early leaves padded with      507.1   518.8   545.1   568.5   kept
        BUFx2 up to the 95th percentile of leaves
cts-5   cts-4, with late leaves and their drivers        507.1   518.8   556.4   585.4   worse
        sized up to BUFx24
======= =============================================== ======= ======= ======= ======= =======

Moves onto other tree nets (cts-2, cts-3) hang long branches on the trunk and
slow every register below it, so the register mean drifted up by 20 to 30 ps
and the late tail grew. A larger buffer on a late leaf (cts-5) loads its
parent by more than it gains. Padding (cts-4) leaves the trunk and the leaf
drive alone: a BUFx2 ahead of a leaf buffer or a clock gate adds about 28 ps
at SS and only its own input to the net above. In cts-4 the port registers
lay between 507 and 569 ps (mean 532) at SS against a register mean of 519,
exactly 50 ps from the mean at the late end, and 45 ps at FF. The flow
therefore pads to the 99th percentile of the leaves instead.

3 In the flow (run pass-3)
==========================

The flow of commit 33333c3 pads to the 99th percentile of the leaf branches'
means, which came to 527.5 ps on the placement of pass-2. The tree step's log
gives the rounds:

.. code-block:: text

   clock_balance: register mean 477.2 ps before
   clock_balance: gate round 5, target 527.5 ps, 2 pads added, register mean now 510.5 ps
   clock_balance: leaf round 3, target 527.5 ps, 434 pads added, register mean now 526.9 ps
   sram_clock: u_cache.g_bank[0].u_data_ram.u_macro/clk on clknet_5_10_0_clk_regs (level 10, ...),
               arrival 517.8 ps, -9.6 ps from the register mean

It added 2,335 pads (132 at clock gates, 2,200 at leaves, 3 at SRAM clocks).
``make clock-report`` on the tree after repair (``4_cts.odb``, placement
estimate) compares with pass-2's tree as follows.

===================================== =============== ===============
Figure, placement estimate            pass-2          pass-3
===================================== =============== ===============
Registers at SS, min to max (ps)      393.2 to 568.4  448.8 to 559.2
Register spread at SS (ps)            175.2           110.4
Port registers from the mean, SS (ps) 89.0            44.6
SRAM clock pins from the mean, SS     40.0            11.7
Register spread at FF (ps)            107.9           71.2
Port registers from the mean, FF (ps) 66.1            36.5
===================================== =============== ===============

The earliest registers (down to 449 ps) sit on nets that drive registers and
further buffers together, which the balance does not pad, because a pad there
would also delay the branches below. Hold repair still added 18,304 HB4 delay
cells (5,399 more than pass-2). Of their chains, 13,011 end at a scan input:
the scan links between neighbouring flops are shorter than the hold time of
the SI pin at FF plus the 8 ps uncertainty and the 15 ps margin, however well
the clock is balanced. The tree is therefore not the cause of the hold cells'
number, and the chain links or the margin on them are the next lever.

4 Scan links by leaf (run cts-6)
================================

A timing run on the padded tree before repair (cts-4's database, FF, flow
mode) put 13,980 scan inputs and 3,006 data inputs below the 15 ps hold
margin, 6,495 of the scan inputs below zero. Grouped by the clock arrival
of their two flops, 4,951 of those 6,495 links had the capture flop at most
10 ps later than the launch flop, or earlier, so skew was not their cause.

.. code-block:: text

   Startpoint: u_cache.fill_write_data[223]$_DFFE_PP_
   Endpoint: bypass_data[449]$_DFF_P_
                      298.2  298.2   clock network delay (propagated)
     2    2.0   18.1   30.9  329.1 v u_cache.fill_write_data[223]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                      361.6  361.6   clock network delay (propagated)
                        8.0  369.6   clock uncertainty
                       -5.1  364.5   clock reconvergence pessimism
                        5.9  370.4   library hold time
                             -41.2   slack (VIOLATED)

The chains are stitched by location at placement, so consecutive flops sit
on different leaves and share only the trunk, and the 5% early and late
derates on the rest of their clock paths, about 300 ps at FF, cost each such
link about 30 ps. Reordering windows of 8 or 16 consecutive flops by arrival
cut the negative scan inputs only to 5,709 and 5,285. Restitching each chain
leaf by leaf (``flow/scan_reorder.tcl``, commit 186f156) cut them to 950
(2,053 below the margin), and the scan wires grew from 58.4 to 67.9 mm, 0.7%
of all wire.

The tree stage with the restitch (run cts-6, same placement and flow
otherwise) then gave this:

.. code-block:: text

   scan_reorder: 2569 leaves in 16 chains, 22141 scan inputs moved, 0 buffers removed
   [INFO RSZ-0046] Found 5801 endpoints with hold violations.
       final |       2 |    3215 |            0 |    +2.4% |  15.002 |   0.000 | u_ingress.slots[2].slot_data[228]$_DFF_P_/SI

========================== ============ ============
Figure after the tree      pass-3       cts-6
========================== ============ ============
Endpoints below the margin 18,115       5,801
HB4 delay cells            18,304       7,118
Worst hold after repair    +6.3 ps      +15.0 ps
Setup after setup repair   -13.2 ps     -22.0 ps
Cells                      160,874      149,685
Cell area                  22,443 um2   21,302 um2
Utilization (own check)    not run      49.0%
========================== ============ ============

The own floorplan check on cts-6 traces 16 chains of 1,553 to 1,554 flops and
fails only on utilization (49.0% against 46 +- 2). The worst setup endpoint
of cts-6 is a clock gate's enable, which repair left 9 ps worse than in
pass-3. cts-6 was not taken to global route, because the route of pass-3 held
the machine's memory.

5 The routed late tail (run grt-1)
==================================

Pass-3's final database, read at SS in ``func`` once with its extraction and
once with the placement estimate, gives the same register mean (518.3 and
520.3 ps), but the leaves' means differ from -35 to +118 ps (median -9.7, 90th
percentile +26.6, 99th +89.4). The late leaves all sit below three clock gates
that stand at x = 87 um in the channel between data RAM banks 0 and 1, with
about 520 registers each spread from x = 3 to x = 192 um, on both sides of the
banks. Their trunk nets cross the banks, which block M1 to M4:

=============================== ========= ============ ============ ==========
Net (pass-3 final)              spread    routed wire  wire delay,  wire delay,
                                of pins   (um)         estimate     extracted
=============================== ========= ============ ============ ==========
``clknet_3_2_0__128670_``        102 um   217 (M4 75,  37 ps        106 ps
                                          M5 138)
``clknet_3_7_0__128646_``        120 um   204 (M4 115, 41 ps        83 ps
                                          M5 82)
=============================== ========= ============ ============ ==========

The extraction's resistance and capacitance per micron match the estimate's
M5 values (24 ohm and 0.16 fF per um on the first net, vias included); the
wire is simply about twice as long as the estimate's Steiner tree, because
the router takes the horizontal runs round the banks on M4 instead of over
them on M6. The balance saw these gated groups early and padded their gates
by up to four BUFx2 (about 80 ps), which the routed wire then made late.

Global route on pass-3's tree (``4_cts.odb``), with global-route parasitics at
SS, shows the same tail, so trials can be judged there:

============================== ============ ============ ============
Figure (ps, SS, global route)  signal       clock nets   clock nets
                               layers       M4 to M7     M5 to M7
============================== ============ ============ ============
Register mean                  554.7        554.7        587.3
Registers from the mean        126.7        126.7        86.1
Port registers from the mean   125.1        125.1        70.4
SRAM clock pins from the mean  41.9         41.9         52.5
Total wire (um)                1,445,880    1,445,880    1,464,800
M2 usage                       37.25%       37.25%       38.82%
============================== ============ ============ ============

With M4 as the lowest clock layer nothing changed: the router already kept
the trunk on M4 and M5, and the leaf nets to the registers stay on M2 to M4
in every case. With M5 to M7 the horizontal trunk runs move to M6 over the
banks and the tail shrinks by 40 ps, but the net from the clock port to the
root buffer doubles (108 to 221 um), which moves every register 33 ps later.
The flow now routes the clock nets on M5 to M7 (``flow/grt_pre.tcl``), which
is also what the tree's estimate assumes; pass-4 is the first run with it.
The remaining tail is below the same three gates: their copies of the trunk
still cross the banks.

6 Clock gates split by region (runs cts-7 and cts-8)
====================================================

The three gates of section 5 and 24 others have registers spread over more
than 120 um (width plus height of their bounding box), most of them on both
sides of the data RAM banks. ``flow/gate_clone.tcl`` splits such a gate's
registers into parts and gives each part a copy of the gate (same clock,
enable and scan enable) at the part's centre, moved off any macro, before
the tree is built; the free trunk then makes the crossing with buffers that
the builder places and balances. Both trials ran the tree stage of pass-4's
flow on the same placement, and then global route with the clock nets on M5
to M7, read with global-route parasitics at SS.

* cts-7 split each gate by k-means on location alone, into at most three
  parts: 27 gates, 30 copies.
* cts-8 first splits by the gap between the macros level with each register
  (registers level with no macro join the nearest part, parts of fewer than 8
  join the nearest other), then cuts a part wider than 120 um by k-means:
  29 gates, 62 copies.

================================ ============ ============ ============
Figure                           pass-4       cts-7        cts-8
================================ ============ ============ ============
Clock gates (copies)             67           97 (30)      129 (62)
Pads added by the balance        2,335        1,941        2,359
Setup after repair, estimate     -22.0 ps     +13.6 ps     +9.8 ps
HB delay cells                   7,118        7,082        7,189
Cells; cell area (um2)           149,685;     149,153;     149,579;
                                 21,302       21,260       21,310
Global route, SS (ps):
register mean                    606.3        580.9        592.3
registers from the mean          103.5        128.8        51.0
registers on leaves over +50     1,065        26           15
port registers from the mean     47.3         31.4         29.2
SRAM clock pins from the mean    19.8         23.3         42.3
M2 usage; total wire (um)        40.08%;      39.45%;      37.70%;
                                 1,477,392    1,464,444    1,450,085
================================ ============ ============ ============

In cts-7 the tail is down to 26 registers on three leaves, all below the west
copy of the gate whose registers span 285 um: k-means gave that copy the
registers of the channel east of data RAM bank 0 as well, so its net to them
still crosses the bank (91 ps of wire at global route). cts-8's split by gap
is meant to remove exactly that case, and it does: in cts-8 the latest
register is 51 ps after the mean and the register spread is 101 ps at global
route (pass-4: 104 and 177), the port registers lie within 30 ps of the mean,
and the total wire is 1.8% shorter. The SRAM clock pins move out to 42 ps
from the mean (pass-4: 20); the SRAM clock step aims them with the placement
estimate, and why they moved was not read. After setup
repair the worst endpoint of cts-7 and cts-8 is a register's data input
(``u_cache.u_fill_fifo.entry_tag``, ``u_root.sum_near_difference``), no
longer a clock gate's enable as in pass-4; why the enables gained was not
read. The flow takes cts-8's split from commit 147fa15 on; it has not been
routed.

7 Not done
==========

No trial rebuilt the trunk or the H branches at the west and east edges. The
trials cts-1 to cts-6 were judged at the placement estimate only, and grt-1,
cts-7 and cts-8 at global route; none of the trials was routed in detail,
and the SRAM clock step still aims with the placement estimate.
