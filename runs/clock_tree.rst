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
=========================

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

4 Not done
==========

No trial rebuilt the trunk or the H branches at the west and east edges,
which would pull the late tail in at its cause. No trial was routed; each was
judged at the estimate only.
