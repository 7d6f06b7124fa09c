.. ---------------------------------------------------------------------------
.. ninth_pass.rst : design repair after the last hold repair at global route
..                  (pass-9, pass-10); the tree as the cause of the hold
..                  growth (trial grt-10); release 1.1
.. ---------------------------------------------------------------------------

==========================================================================
Runs pass-9 and pass-10: the last repairs at global route, and release 1.1
==========================================================================

1 Why
=====

Pass-8 (``eighth_pass.rst``) left setup -4.4 ps at SS on 2 endpoints, slew
over the limit on 11 pins, and utilization at 49.7% against the own check's
46 +- 2. Four of its 11 slew misses were pins of hold cells placed after the
only design repair of the global-route stage, and it had not separated the
two causes of its hold growth (the tree of commit ``272e598`` and the
reworked repair after global route). This round changed the global route's
repair and ran a full ``make signoff`` from a clean checkout:

* commit ``881f6ea`` (``flow/grt_post.tcl``): design repair and hold repair
  once more after the last hold repair, then the incremental route; and the
  worst load slews of the clock nets printed at the start of the repair and
  after it, to set beside sign-off's extraction;
* commit ``82318e4``: that last design repair works on slew and capacitance
  only, with the flow mode's fanout limit lifted and the delay cells barred
  (trial grt-10 below had it string a delay cell and five BUFx2 in series on
  one net over the fanout limit).

2 Trial grt-10: pass-6's tree through the reworked repair
=========================================================

Trial grt-10 ran the tree stage of commit ``58e45f3`` (pass-6's tree, on the
same placement as pass-8's) and then the global route of commit
``881f6ea``, so that it differs from pass-9 by the tree alone:

===================================== ================= =================
Figure                                grt-10            pass-9
===================================== ================= =================
tree                                  pass-6's          ``272e598``'s
tree stage's hold cells               7,192             7,123
latest register after the mean, tree  53.1              47.4
estimate, SS (ps)
worst clock-net load slew at global   137.3             474.7
route (ps)
design repair                         608 violations,   612 violations,
                                      887 buffers on    949 buffers on
                                      564 nets          567 nets
setup endpoints in the first repair   1,969             2,537
hold endpoints before repair          617 (602 s)       3,194 (3,196 s)
setup after the second setup and      +18.25            -0.85
hold pass, ``func`` (ps)
setup after the last design repair    -234.0            -0.85
(ps)
hold cells in the database            7,792             10,279
cell area (um2)                       21,503            21,761
===================================== ================= =================

With the same repair, pass-6's tree needed 617 hold endpoints repaired and
pass-9's tree 3,194, so the tree of commit ``272e598`` (the leaf split and
the gate climb), not the reworked repair, multiplied the hold repair and its
cells. Pass-6's tree, however, fails the clock-pin slew limit at TT (135 ps
against 60 in pass-6), which the leaf split of ``272e598`` cured.

The last design repair of grt-10 found one fanout violation and met it with
a delay cell ``HB3xp67`` and five ``BUFx2`` in series (``fanout42271``,
``load_slew42272`` to ``42276``) on a 36-stage path from ``_237309_`` to
``u_cache.u_queue.head_pointer[1][0]``, which took setup from +18.25 to
-234.0 ps. Commit ``82318e4`` is the fix: the last repair is for slew and
capacitance only.

The worst clock-net load slew (474.7 ps, net ``clknet_2_1_0_clk``) was read
on both trees. The net has the same pins in both (half-perimeter 208 um).
Its guides are 344 um long in grt-10 (50 um on M4, the rest on M5 to M7)
and 536 um in pass-9, 238 um of them on M2 to M4 in a staircase of one
gcell steps under the cache's RAM banks, from (126, 78) to (50, 89),
although M5, M6 and M7 were 11%, 17.5% and 0.7% used. The clock nets are
given M5 to M7 (``flow/grt_pre.tcl``); why the global router left this one
below that range was not found. 24 clock nets in pass-9 and 31 in grt-10
have over 20 um of guide on M2 to M4 beyond pin access, most of them leaf
nets. A larger driver for the net was tried at the placement estimate only
(BUFx24: 113 to 101.7 ps) and not taken.

3 Pass-9, whose results were lost
=================================

Pass-9 is ``make signoff`` on a clean clone of commit ``5d3d943`` with an
empty build folder up to the tree stage, and the global route of commit
``881f6ea`` from there on (the two differ only in ``flow/grt_post.tcl``).
Synthesis to placement took about 14 minutes, the tree stage 30, the global
route 1 h 52 min beside trial grt-10 (5.0 GB peak), the detailed route 1 h
25 min at 14 threads (48.9 GB peak), fill, final report and GDS 8 minutes.
The own checks: scan-sim, xprop-sim and views pass; final-checks fails on
utilization, 49.7% (SLVT 7.1% of 153,598 cells, 16 chains of 1,553 to 1,554
flops). The sign-off run (``-j 11 --record``) ended **SIGNOFF OPEN** with 26
groups passing; ``slack`` and ``electrical`` open.

The machine that held pass-9's build was then replaced, before its sign-off
report had been read by class and before its ``--record`` and its release
run. Its figures below the group level, its record of ``signoff.csv`` and
its databases are lost. Pass-10 is the same flow from a clean checkout of
commit ``82318e4``, whose only change against pass-9's flow is the last
design repair's limits.

4 Pass-10: how it ran
=====================

Pass-10 is ``make signoff`` on a clean clone of commit ``82318e4`` with an
empty build folder, with nothing else running beside it until its sign-off
run. Synthesis to placement took 11 minutes and the tree stage 26 minutes
(3.6 GB peak).

5 Global route
==============

The global route took 66 minutes (pass-9: 1 h 52 min beside trial grt-10),
5.0 GB at peak, with no overflow after its extra iterations (pin access 401
s, global route 379 s). Its repair, step by step (``5_1_grt.log``):

=============================== ======================= =======================
Step                            pass-8                  pass-10
=============================== ======================= =======================
design repair (20% slew         612 violations, 949     the same
margin)                         buffers on 567 nets,    
                                220 resized             
setup repair in ``func``        2,537 endpoints, 2,790  the same
                                resized, 42 buffers     
setup after the route           +7.44 ps                +7.44 ps
hold repair (15 ps margin)      3,194 endpoints         3,194 endpoints, 1,638
                                                        s
setup after hold repair         -36.5 ps                -36.52 ps
second setup and hold pass      222 and 127 endpoints   222 and 127 endpoints,
                                                        724 resized, 45 hold
                                                        cells
setup after it (estimate)       -0.85 ps                -0.85 ps
last design repair              -                       14 slew violations, 7
                                                        resized, 10 buffers on
                                                        8 nets, 45 s
last hold repair                -                       6 endpoints, 8 cells
setup at the end (estimate)     -0.85 ps                -0.85 ps
slew violations at the end      6                       3
worst clock-net load slew       -                       474.7 ps
                                                        (``clknet_2_1_0_clk``)
=============================== ======================= =======================

Up to the second setup and hold pass, pass-10 repeats pass-8 and pass-9
figure for figure. The last repairs left 3 slew misses at the estimate,
against 6 in pass-8, and cost no setup. The clock nets' worst load slews
are unchanged by the repairs, since the flow's design repair leaves clock
nets alone.

6 Detailed route, final report and GDS
======================================

============================== ============ ============ =====================
Stage                          pass-8       pass-10      Peak memory (pass-10)
============================== ============ ============ =====================
global route with repair       78 min       66 min       5.0 GB
detailed route, 14 threads     1 h 24 min   1 h 16 min   48.9 GB
fill, final report, GDS        9 min        8 min        5.6 GB (report)
============================== ============ ============ =====================

The detailed route reached 0 violations after six passes (53,653, 7,562,
5,372, 270, 32 and 0) with 1,181,182 um of wire (pass-8: seven passes,
1,181,336 um). Pass-9's route, on a database that differed from pass-10's by
two buffers of the last design repair, took 1 h 25 min at the same 48.9 GB.

7 Sign-off
==========

``make signoff`` ran the own checks beside the whole sign-off run (``-j 11
--record``, 45 minutes). The sign-off run ends **SIGNOFF OPEN** with 26
groups passing; ``slack`` and ``electrical`` are open, every other group
passes (``clocks`` included). The own checks: scan-sim, xprop-sim and views
pass; final-checks fails on utilization, 49.7%. ``make signoff`` exited 2.

========================================== ================ ================
Class (sign-off unless named)              pass-8           pass-10
========================================== ================ ================
setup, ``func``, SS                        -4.4 ps, 2       -5.5 ps, 13
                                           endpoints, 7.4   endpoints, 37.0
                                           ps in all        ps in all
setup, ``func``, TT / FF                   met              +235.7 / +305.6
hold, SS / TT / FF, both modes (ps)        +9.2 / +7.2 /    +8.8 / +6.8 /
                                           +2.3             +1.9
slew over 320 ps, SS / TT / FF (pins)      11 / 4 / 3,      3 / 3 / 3,
                                           worst 387 ps     worst 378.4 ps
capacitance                                none over        none over
clock-pin slew at TT                       53.3 ps          53.4 ps
port registers from the mean, SS / TT / FF 39.2 ps at SS    39.1 / 33.9 /
                                                            31.2 ps
cell area                                  21,759 um2       21,761 um2
utilization (own final-checks)             49.7%            49.7%
power at SS                                111.1 mW         111.1 mW
IR drop, VDD / VSS                         1.85%            1.85% / 1.68%
wire                                       1,181,336 um     1,181,182 um
DRC, LVS, routing                          pass             pass
========================================== ================ ================

Read by class:

* Slew: the design and hold repair after the last hold repair (commit
  ``881f6ea``) cleared the hold-cell and data pins of pass-8's list. The 3
  pins left at every corner are inputs of leaf buffers of the free trunk
  (``clkbuf_leaf_4_clk/A`` 378.4 ps, ``clkbuf_leaf_3_clk/A`` 378.0 ps at
  SS) on the net of ``clkbuf_2_1_0_clk``, the net that the global route's
  clock report put first (474.7 ps at its estimate) and whose guide runs
  238 um on M2 to M4 (section 2). The flow's repair leaves clock nets alone.
* Setup: -5.5 ps on 13 endpoints against -4.4 on 2; the worst path is
  pass-8's (``bypass_data[276]`` to
  ``u_stationary.u_chunker.flit_element[282]``), with the clock skew of the
  two gates in series against it. The other 11 endpoints were not read.
  The global route's estimate had left -0.85 ps, as in pass-8.
* Hold is met at every corner in both modes (+1.9 ps at FF), and the
  clock-pin slew and port registers are met.
* Utilization stays at 49.7%: the tree of commit ``272e598`` needs 3,194
  hold endpoints repaired at global route (section 2).

8 Release 1.1
=============

Release 1.1 is commit ``82318e4``, built by pass-10. ``signoff run
signoff/lazarette_spmm.toml --release -j 4 --out build/signoff/release`` ran
on the same build beside the sign-off run and ended with exit 1:

.. code-block:: text

   SIGNOFF FAIL lazarette_spmm (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars an item on the pending list fails, so ``slack`` and
``electrical`` fail with the items of the sign-off run; ``record`` passes
against ``signoff.csv`` (23 of 23), and every other group passes. Release
1.1 is **not signed off**.

9 What follows
==============

* The routed ECO in the path to GDS: not run in this round. Pass-9's build
  was lost with its machine, and pass-10's route, fill and sign-off filled
  the session; the ECO's route has still not been run to its end.
* The clock net ``clknet_2_1_0_clk``: find why the global router leaves it
  below M5 despite the clock layer range, or route the clock nets before
  the signal nets; this is the whole of the slew miss.
* The tree's hold growth comes from the tree of commit ``272e598`` (trial
  grt-10): a tree that keeps its leaf buffers at their registers with fewer
  leaf moves, judged at global route against grt-10's 617 hold endpoints,
  for the setup skew and the utilization.
