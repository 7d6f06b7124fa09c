.. ---------------------------------------------------------------------------
.. eighth_pass.rst : the tree's leaf fix routed, repair after global route
..                   with a slew margin and a second setup pass (pass-8);
..                   the cause of the ECO route's violations; the tree's
..                   late tail read further
.. ---------------------------------------------------------------------------

==========================================================================
Run pass-8: the leaf fix routed, and repair after global route reworked
==========================================================================

1 Why
=====

Pass-7 (``seventh_pass.rst``) met hold at every corner and left setup -9.1
ps at SS on 16 endpoints, slew over the limit on 64 pins, clock-pin slew
138.5 ps against 60 on 16 pins at TT, and the own check's utilization at
49.2% against 46 +- 2. Its ECO on the routed database failed in its detailed
route. Pass-8 takes the changes that can reach a routed database without the
ECO:

* the tree of trial cts-10: pass-6's placement through the tree stage of
  commit ``272e598`` (leaf buffers at their registers, spread leaves split,
  gate climb; ``seventh_pass.rst`` sections 4 and 5). It answers the
  clock-pin slew miss;
* repair after global route as in commit ``bc79fae`` (``flow/grt_post.tcl``):
  design repair with a 20% slew margin, since pass-7's extraction put 64 pins
  up to 17% over the limit that the estimate had met; setup repair in
  ``func`` with ``scan_en`` held at 0, since pass-7's pass ended on
  ``scan_en`` paths into clock-gate SE pins that ``func`` does not time; and
  a second setup and hold pass after the incremental route, since that route
  took 10 ps of setup slack in pass-7 (+7.3 ps at the repair's end, -2.7 ps
  after the route, -9.1 ps at sign-off).

It also reads the ECO's route failure further and the cause of the tree's
late tail (sections 3 and 5).

2 How it ran
============

Pass-8 is a clean clone of commit ``bc79fae`` (RTL ``7ad6ca3``) whose build
folder held trial cts-10's databases up to the tree stage. Trial cts-10 had
run the tree stage of the working tree that became commit ``272e598``; that
commit differs from it only by a procedure in ``flow/clock_leaf.tcl``
that returns the same lists, so the tree stage was not run again: the stamps
were written from the clone's files and the databases dated after them, and
``make global_route`` and then ``make signoff`` ran from global route on.
The detailed route had the machine to itself except for trial cts-11 and its
global-route reading (section 5), which ran beside its first 45 minutes.

3 The ECO's route: the cause of its violations
==============================================

Pass-7's ECO route and trial eco-9 reported over 2 million violations at
30% of the router's first pass (``seventh_pass.rst``, section 3). Three
tests were run this time to narrow the cause (scripts kept outside the
repository, router at 4 or 8 threads):

========================================= ==================================
Test                                      Result
========================================= ==================================
gcd, the platform's example design,       4 violations in the first pass,
routed by the stock flow; its routed      0 after the second; so a routed
database read from its file in a new      database read from a file is
session and routed again                  taken as routed
gcd: incremental global route, five       guides kept: 0 violations at the
wires destroyed, the database written;    end; guides cleared on the nets
routed again in a new session, with and   that kept their wires: 4
without the guides of the nets that       violations left after every pass,
kept their wires                          since the router cannot move a net
                                          without guides
pass-7's ``5_2_route.odb`` (clean, no     328 violations at 30% of the
change) read from its file and routed     first pass (the ECO's: 2.1
again in a new session, 8 threads         million); 43 GB resident at 30%,
                                          stopped there
========================================= ==================================

So the router takes the full design's routed database as routed when
nothing has changed, and the mass of violations comes from what the ECO
session did to it. A comparison of pass-7's ``5_4_eco_grt.odb`` with its
input, cell by cell and net by net, found 336 new cells, 339 cells with
another master (302 of them LVT to SLVT, whose outlines and pins are the
same: the two libraries' abstracts differ only in the threshold-voltage
implant layer of their obstructions), 14 cells moved, and 1,546 nets
without a wire; every other net kept a wire, and every net had guides. The
router's marker warnings name nets that kept their wires.

The first pass was then run to its end on that database (trial eco-9b: pass-7's
``5_4_eco_grt.odb`` with the committed route session of commit ``5b27201``,
first pass only, 14 threads, beside trial grt-9): 2,132,173 violations at
30%, 5,483,755 at 100%, 57 minutes, 46 GB resident. The router then printed
``pin not visited`` for nets that had kept their wires (``net30774``: 17
pins, ``net26832``: 17, ``_007685_``: 5, and many more), stopped on
``checkConnectivity break`` and crashed (signal 11) before it wrote its
report. So in the router's eyes the kept wires no longer reached their pins.
Their encodings were then compared, net by net, between the routed database
and the ECO's: every net read differs, and the ECO's is the shorter, with
pin marks that the router's encoding has not (``net30774``: 420 steps
against 186; ``_036194_``: 54 against 22; ``u_distribution.stage_data[113]``:
282 against 102). The ECO's repair session had extracted the routed database
in the session that then wrote it for the router, and the extractor rewrites
each net's wire into its own order. That rewrite, rather than the ECO's
changes, is the likeliest reading of the wires that the router found
broken; trial eco-10 tests it.

The fix (``flow/eco_rc.tcl`` and the stage of ``flow/eco.mk``) extracts the
routed database in a session of its own, which writes only the SPEF; the
repair session reads that SPEF and writes the database for the router, and
the route session writes its database before it extracts for the
before-and-after table. The guides of kept nets now stay: on gcd, clearing
them left violations that no pass could repair (the table above). Trial
eco-10 runs the stage so changed on pass-8's routed database (section 9).

4 Global route
==============

Global route took 78 minutes (pass-7: 68), 4.8 GB at peak, with no
overflow. Its repair, step by step (``5_1_grt.log``):

=============================== ======================= =======================
Step                            pass-7                  pass-8
=============================== ======================= =======================
design repair                   397 slew violations,    612 below the 20%
                                624 buffers on 397      margin, 949 buffers on
                                nets, 10.5 min          567 nets, 220 resized,
                                                        10.1 min
setup repair (20 ps margin,     4,457 endpoints in the  2,537 endpoints in
20% of the failing endpoints)   flow mode; 1,850        ``func``; 2,790 resized
                                resized (1,322 by VT),  (2,520 by VT), 42
                                118 buffers, 22.6 min   buffers, 9.5 min
setup after the incremental     -                       +7.44 ps in ``func``
route
hold repair, ``func`` then      625 endpoints, worst    3,194 endpoints, worst
``shift`` (15 ps margin)        -37.0 ps; 174 cells,    -176.4 ps; 36.7 min
                                11.5 min
setup after hold repair and     -                       -36.5 ps in ``func``
route
second setup repair             -                       222 endpoints; 724
                                                        resized (698 by VT),
                                                        4 buffers removed
second hold repair              -                       127 endpoints, 45 cells
setup at the end (estimate)     -2.7 ps (flow mode)     -0.85 ps in ``func``,
                                                        -2.4 ps in all
slew violations at the end      0                       6
hold cells in the database      7,790                   10,273 (7,123 from the
                                                        tree stage)
cell area (um2)                 21,479 (final)          21,759
=============================== ======================= =======================

Two things went against the plan. The hold repair found five times pass-7's
endpoints, on cts-10's tree, and the hold cells took the setup slack of the
first repair (+7.44 ps) down to -36.5 ps; the second setup pass brought it
back to -0.85 ps. The hold cells also raise the area by 280 um2 over pass-7's
final database. And 6 pins ended over the slew limit after the hold cells,
which the design repair before them had not seen.

Why hold was five times worse: the tree of cts-10 was read at the global
route's estimate at FF before any repair (section 5). Its worst hold path was
-70.5 ps with one corner loaded (pass-6's tree: -76.4 ps), and -106.6 ps in
a session with both corners loaded, as the flow's repair runs. The two
sessions also read the clock port's input delay differently (24 against 51
ps at the port), so the 36 ps between them are not all the corners' doing;
the sign-off tool's notes warn that a session with several corners can time
hold worse than sign-off does, one corner at a time. This was not
separated further.

5 The late tail: gate copies reached over a detour
==================================================

The registers that come latest at SS lie below a few copies of clock gates
(``seventh_pass.rst``, section 5). Their clock paths were read at the global
route's estimate at FF (one corner loaded, clock nets on M5 to M7, script
kept outside the repository) on pass-6's tree and on trial cts-10's, and the
nets on the way were read on pass-7's routed database:

* ``_237264__part4``, a copy of a gate at (172, 152), hangs on
  ``clkbuf_leaf_5_clk`` at (76, 137), a leaf of the free trunk whose other
  loads, two copies of the same gate, stand at x = 26. Its own driver,
  ``clkbuf_2_1_0_clk``, stands at (127, 91). The clock to the copy runs 97
  um west to the leaf and 111 um back east; on pass-7's routed database the
  leaf's net has 305 um of wire (160 um on M5, 145 on M6) for four loads.
* At the global route's estimate at FF the stage into the leaf took 98 ps
  and the balance pad behind it 72 ps (cts-10), against 15 to 25 ps for a
  BUFx12 stage of the trunk. A register below that copy,
  ``u_cache.fill_write_data[246]``, missed hold by 67 ps before repair, and
  the paths into ``u_ingress.slots[3]`` pass the same kind of leaf
  (``clkbuf_leaf_4_clk``: 111.6 ps on pass-6's tree, 138.3 ps on cts-10's).
* Both trees have this shape, so it comes from the tree builder's clusters of
  the trunk's sparse sinks, not from the gate climb of commit ``272e598``;
  the climb and the balance pads work on the placement estimate, which puts
  the long nets on M5 and does not show the delay (the tree stage's estimate
  gave cts-10's latest register 47.4 ps after the mean at SS; the global
  route's estimate, 84.9 ps at FF).

Trial cts-11 tried the obvious cure at the tree stage: after the leaf
split, every clock-net load that lies over 30 um from its buffer and whose
path over that buffer is longer by over 50 um than the straight way from the
buffer's own driver moves to a copy of the buffer at the load (a branch of a
balanced H-tree makes no such detour). It ran before and after the gate
climb, on pass-6's placement, beside pass-8's detailed route; the change was
not committed (it is kept outside the repository):

================================== ============= ============= =============
Figure                             pass-6 tree   cts-10        cts-11
================================== ============= ============= =============
detour splits                      -             -             12
gates climbed                      -             69            75
balance pads                       2,359         2,209         3,217
tree stage's hold cells            7,189         7,123         7,701
latest register after the mean,    53.1          47.4          38.4
tree estimate, SS (ps)
port registers after the mean,     47.0          44.1          36.5
tree estimate, SS (ps)
latest register after the mean,    93.4          84.9          99.0
global route estimate, FF (ps)
port registers after the mean,     19.3          22.4          30.1
global route estimate, FF (ps)
worst hold before repair, global   -76.4         -70.5         -70.7
route estimate, FF (ps)
================================== ============= ============= =============

At the tree's estimate cts-11 is the best of the three; at the global route's
it is the worst. Its latest registers hang below other long stages:
``clkbuf_2_1_0_clk`` into ``delaybuf_36_clk`` (78 ps at FF, a trunk net with
branches across 162 um), the pad behind ``delaybuf_35_clk`` (54 ps) and a
gated tree's level ``clkbuf_4_8__f__128655__part4`` (61 ps). So the detour
is one case of a wider fault: the tree stage balances on the placement
estimate, under which long clock nets look far faster than the global route
makes them, and every balancing step (pads, climb, splits) that improves the
estimate can leave the routed tree worse. The fix that follows from this is
to balance on the global route's parasitics of the clock nets (route the
clock nets at the tree stage, estimate from that route, then climb and pad),
or to bound the clock nets' length when the tree is built; neither is
written yet.

6 Detailed route, final report and GDS
======================================

============================== ============ ============ =====================
Stage                          pass-7       pass-8       Peak memory (pass-8)
============================== ============ ============ =====================
global route with repair       68 min       78 min       4.8 GB
detailed route, 14 threads     1 h 45 min   1 h 24 min   48.2 GB
fill, final report, GDS        (not read)   9 min        5.5 GB (report)
own checks beside sign-off     45 min       47 min       (not read)
============================== ============ ============ =====================

The detailed route reached 0 violations after seven passes (53,967, 7,292,
5,180, 295, 27, 3 and 0) with 1,181,336 um of wire (pass-7: eight passes,
1,175,050 um). Trial cts-11 and its global-route reading ran beside its
first 45 minutes and put up to 23 GB in swap; the route still took 21
minutes less than pass-7's.

7 Sign-off
==========

``make signoff`` ran the own checks beside the whole sign-off run (``-j 11
--record``). The sign-off run ends **SIGNOFF FAIL** with 25 groups passing:
``clocks`` failed only on its pending row for clock-pin slew, under which
nothing fails any more, and ``slack`` and ``electrical`` stay open. The own
checks: scan-sim, xprop-sim and views pass; final-checks fails on
utilization, 49.7%. ``make signoff`` exited 2.

========================================== ================ ================
Class (sign-off unless named)              pass-7           pass-8
========================================== ================ ================
setup, ``func``, SS                        -9.1 ps, 16      -4.4 ps, 2
                                           endpoints, 66    endpoints, 7.4
                                           ps in all        ps in all
hold, SS / TT / FF, both modes (ps)        +26.2 / +13.7 /  +9.2 / +7.2 /
                                           +2.9             +2.3
slew over 320 ps, SS / TT / FF (pins)      64 / 3 / 2,      11 / 4 / 3,
                                           worst 374 ps     worst 387 ps
capacitance                                none over        none over
clock-pin slew at TT                       138.5 ps, 16     53.3 ps, none
                                           pins over 60     over 60
port registers from the mean, SS           41.8 ps          39.2 ps
latest register after the mean, SS (own    95.9 ps          152.7 ps
clock report, extracted)
latest register after the mean, FF (own)   67.7 ps          135.1 ps
hold cells (tree stage + global route)     7,790            10,273
cell area                                  21,479 um2       21,759 um2
utilization (own final-checks)             49.2%            49.7%
power at SS                                111.0 mW         111.1 mW
IR drop, worse rail                        1.85%            1.85%
DRC, LVS, routing                          pass             pass
========================================== ================ ================

Read by class:

* Clock-pin slew is met: the leaf buffers at their registers and the split
  spread leaves (commit ``272e598``) took the worst clock pin at TT from
  138.5 to 53.3 ps, with none over 60. Its pending row is removed.
* Setup: the repair in ``func`` and the second pass after the incremental
  route took the miss from -9.1 ps on 16 endpoints to -4.4 ps on 2. Both
  endpoints are ``u_stationary.u_chunker.flit_element[282]`` and ``[283]``,
  launched from the port register ``bypass_data[276]``, whose clock arrives
  at 533.8 ps at SS, and captured below two gates in series
  (``u_flit_gate`` and a copy of a gate) at 437.2 ps: 97 ps of skew against
  the path. The global route's estimate had left -0.85 ps.
* Slew: the 20% margin cleared the data pins of pass-7's list. Of the 11
  pins at SS, three are inputs of leaf buffers of the free trunk
  (``clkbuf_leaf_4_clk``, ``_3_``, ``_5_``, up to 387 ps), all on the net of
  ``clkbuf_2_1_0_clk``, which reaches five BUFx12 over 162 um (section 5);
  four are pins of hold cells (``hold41608`` and others), and four are data
  and scan pins whose drivers were not read. The hold cells came after the design repair, and the global route
  already showed 6 pins over the limit at its end. Design repair of clock
  nets is not part of the flow's repair, which leaves clock nets alone.
* Hold is met at every corner, by less than pass-7 (+2.3 ps at FF).
* The routed tree's tail is worse: the latest register comes 152.7 ps after
  the mean at SS against 95.9 in pass-7, and 135.1 against 67.7 at FF. The
  clock cells moved by at most 2.2 um between the tree stage and the global
  route (216 of 7,360 moved), so the tail does not come from clock cells
  that the repairs pushed aside. With the same placement, pass-8's tree
  differs from pass-6's by the leaf split and the gate climb, and its global
  route by the reworked repair. Trial grt-9 (section 9) took cts-9's tree,
  the leaf split without the climb, through pass-8's global route: its hold
  repair met 3,249 endpoints (pass-8: 3,194; pass-7: 625), so the climb is
  not what multiplied the hold endpoints; the leaf split or the reworked
  repair did, and the two have not been separated. The hold cells of global
  route (3,150 against about 600 in pass-7) and the utilization follow.

8 What follows
==============

* Separate the causes of the routed tail and the hold growth: pass-6's tree
  through pass-8's global route, and cts-9's tree routed.
* Give the free trunk's long nets repeaters, or split them, at the tree
  stage: ``clkbuf_2_1_0_clk``'s net misses the slew limit at its far loads
  and feeds the latest registers (section 5); or balance the tree on the
  global route's parasitics of the clock nets.
* Repair the design once more after the last hold repair at global route,
  so that hold cells on long wires meet the slew limit.
* The ECO on the routed database with its extraction in a session of its
  own (section 3; trial eco-10 in section 9), then in the path to GDS.

9 Trials after the sign-off run
===============================

Two trials ran after pass-8's sign-off run, beside each other and beside the
CI rehearsal.

Trial grt-9 took trial cts-9's tree (``seventh_pass.rst``: the leaf split
without the gate climb, on pass-6's placement) through the global route of
commit ``efa42cf`` (repair as in ``bc79fae``), to tell the climb's share of
pass-8's hold growth:

================================= ============ ============ ============
Figure at global route            pass-7       pass-8       grt-9
================================= ============ ============ ============
tree                              pass-6's     cts-10's     cts-9's
design repair                     397 nets     567 nets     541 nets
setup endpoints in the first      4,457 (flow  2,537        2,030
repair                            mode)
setup after the first repair and  -            +7.44 ps     +7.08 ps
route (``func``)
hold endpoints at FF before       625, worst   3,194, worst 3,249, worst
repair                            -37.0 ps     -176.4 ps    -152.4 ps
hold TNS before repair            -1,977 ps    -194,713 ps  -122,492 ps
setup after hold repair and       -            -36.5 ps     +0.10 ps
route (``func``)
setup at the end (``func``)       -2.7 ps      -0.85 ps     +0.96 ps
                                  (flow mode)
slew violations at the end        0            6            5
hold cells in the database        7,790        10,273       10,167 (7,357
                                                            from the tree)
cell area (um2)                   -            21,759       21,748
wall time                         68 min       78 min       98 min (beside
                                                            eco-9b, eco-10
                                                            and CI)
================================= ============ ============ ============

Without the climb the hold misses are smaller (worst and total), but as
many, and the hold cells nearly as many (2,810 added at global route,
against 3,150): the climb is not what multiplied them. Setup held up better
through the hold repair (+0.10 ps against -36.5 ps) and ended at +0.96 ps
at the estimate. What pass-8 and grt-9 share
against pass-7 is the leaf split and the reworked repair after global route,
and which of the two it is has not been separated.

Trial eco-10 ran the ECO stage as changed in commit ``74c2ef5`` (extraction
in a session of its own, guides kept) with ``make eco-dev`` on pass-8's
routed database, 14 threads. Its extraction session took 156 s, and the
repair session's figures before repair equal sign-off's (setup -4.4 ps at
SS in ``func``, hold +2.3 ps at FF). The repair: design repair 3 buffers on
5 nets; setup repair on 137 of 275 endpoints below the 20 ps margin, 98
resized cells (91 by threshold voltage), to +20.1 ps at its estimate; hold
repair 323 cells on 294 endpoints below the 15 ps margin; 349 cells new or
with another footprint, 672 nets touched, no clock net, 345 wires
destroyed. Track assignment handled the wires of every net (the guides of
all nets stay), and the router's first pass reported 0 violations at 10%
and 20% and 1,011 at 30%, against 2,132,173 at the same point in eco-9,
and it ended with 2,655 (pass-8's full route: 53,967 after its first pass).
So the extraction's rewrite of the wires was the cause of the mass of
violations. The first pass took 25 minutes, at 46 GB; the second was running when
this record was written, and the route's end, its time, its memory and the
before-and-after table of the ECO are not known yet. The stage stays out of
the path to GDS until a full run has routed it clean.
