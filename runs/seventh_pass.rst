.. ---------------------------------------------------------------------------
.. seventh_pass.rst : the routed ECO and hold after global route (pass-7),
..                    clock-pin slew and the tree's late tail (cts-9, cts-10)
.. ---------------------------------------------------------------------------

==========================================================================
Run pass-7: the routed ECO and hold after global route; the tree's leaves
==========================================================================

1 Why
=====

Release 1.0 (run pass-6, ``sixth_pass.rst``) missed sign-off by small
margins: setup -15.5 ps at SS on 12 endpoints, hold down to -36.9 ps at FF,
slew 373 ps against 320 on 77 pins, clock-pin slew 135 ps against 60 on 16
pins at TT, and the own check's utilization, 49.1% against 46 +- 2. Two
fixes had been written and judged only at an estimate: hold repair after
global route in the sign-off modes (commit ``fa5c487``, trials grthold-1 to
-3) and the ECO stage on the routed database (commit ``540b4cd``, trial
eco-6, which stopped before its detailed route). Run pass-7 routes both: it
starts from pass-6's tree (``4_cts.odb``, the same flow inputs up to the tree
stage) and runs the flow of commit ``11a7d6a`` from global route on, with
the ECO in the path to GDS, and then the own checks and the whole sign-off
run (section 3). While it ran, the clock-pin slew and the tree's late tail
were read on pass-6's databases and two tree-stage trials tried fixes
(sections 4 and 5).

2 The ECO's selection of cells and nets (trial eco-7)
=====================================================

Trial eco-6 (``sixth_pass.rst``) destroyed 3,268 wires for 27 repair
buffers, 262 hold repairs and 1,103 resized cells, 1,091 of them swapped in
threshold voltage. A comparison of its database after repair with its input,
cell by cell (a script run in OpenROAD's Python, kept outside the
repository), found:

============================================ =======
Change                                       Cells
============================================ =======
new HB4xp67 and HB1xp67 (hold repair)        909
new BUFx2, BUFx4, BUFx6f (design repair)     22
other master, same outline and pins (VT)     1,087
other master, other footprint                13
same master, moved by legalization           130
============================================ =======

The 130 moved cells were loads of new buffers: the stage took every cell
with a reconnected pin for a changed one, left it free for legalization and
destroyed the wires of all its nets, its clock and scan nets too. The stage
now (commit ``11a7d6a``, ``flow/eco.tcl``) frees only new cells and cells
that took another footprint, locks every other cell, reconnected ones
included, and reroutes a net only when its list of pins changed or a cell on
it moved or took another footprint.

Trial eco-7 ran the repair session of that stage on the same input (pass-6's
``5_2_route.odb``, 4 threads, the memory check before the route given an
impossible need so that the route session did not start; script kept
outside the repository). The repair is the same as eco-6's, since it comes
before the selection; the selection is not:

============================== ========= =========
Figure                         eco-6     eco-7
============================== ========= =========
cells freed for legalization   1,925     944
cells moved by legalization    1,925     944
nets touched                   4,199     1,756
of them clock nets             (not      0
                               counted)
wires destroyed                3,268     825
============================== ========= =========

The ECO's detailed route on pass-6's database was not run in this trial: the
machine's memory was kept for pass-7's detailed route, and pass-7's ECO is
the stage's first routed run (section 3).

The route session also runs again, up to four times, when the router stops on
a pin without an access point (DRT-1231, which the sign-off tool's notes
report for ECOs on a routed block); each such pin's net then loses its wire
too. This path has not been met yet.

3 Run pass-7
============

(Filled in from the run's logs below.)

4 Clock-pin slew at TT: the leaf nets
=====================================

Sign-off's ``clocks`` group of pass-6 failed clock-pin slew at TT on 16
register clock pins, up to 135 ps against 60. A script run in OpenROAD on
pass-6's ``6_final.odb``, with the TT Liberty views, sign-off's TT SPEF and
the project's SDC (``scan_en`` at 0), listed the register clock pins over
60 ps and read the nets that drive them (script kept outside the
repository). All 16 hang on four leaf nets below copies of clock gates made
by the gate split (``flow/gate_clone.tcl``):

=================================== ===== ====== ======================== ========
Leaf net                            Loads Pin    Pins over 60 ps (worst)  Layers
                                          spread
                                          (um)
=================================== ===== ====== ======================== ========
``clknet_3_0__leaf__128640__part1`` 11    75.3   9 (135.0 ps)             M1-M4
``clknet_4_0__leaf__128637__part1`` 6     94.4   2 (73.8 ps)              M1-M5
``clknet_4_0__leaf__128636__part1`` 7     77.0   2 (87.4 ps)              M1-M7
``clknet_4_8__leaf__128655__part4`` 9     70.3   3 (63.5 ps)              M1-M4
=================================== ===== ====== ======================== ========

Each is driven by one BUFx12. On the worst, the buffer stands at x = 210 um
and its registers at x = 147 to 205 um; the two pins at 135 ps, the
``buffer_last[1]`` and ``buffer_marker[1]`` registers of lane 0, are the
farthest, 60 to 64 um away. The wires are on M2 and M3, where the tree
builder timed them as M5 (``flow/cts_pre.tcl``). On pass-6's tree database
(``4_cts.odb``), 27 of the 2,433 leaf nets had a register more than 30 um
from its buffer, 4 more than 60 um; their buffers stood up to 42 um from
their registers' centre. The tree builder places a leaf buffer where its
level of the tree branches; below a gate copy with a dozen registers strung
along a macro's edge, that point is far from the registers.

The fix is in the tree stage (``flow/clock_leaf.tcl``, run first in
``flow/cts_post.tcl``): a leaf buffer whose farthest register lies more than
30 um away moves to the register nearest its registers' median, and a leaf
whose registers do not all lie within 30 um of one point is halved along its
longer side, each half with a copy of the buffer fed from the same net, until
each group fits. Balancing follows and sees the new arrivals.

Trial cts-9 ran the tree stage with it on pass-6's placement (a clone of the
working tree with its own build folder, 8 threads, 40 minutes), and trial
cts-10 with it and the gate climb of section 5. The figures are the
project's clock report (``make clock-report``) at SS, with the placement
estimate, and cell counts read from ``4_cts.odb``:

=============================== ========= ========= =========
Figure (tree stage, estimate)   pass-6    cts-9     cts-10
=============================== ========= ========= =========
leaf nets with a register       27 (4)    0         0
over 30 um (over 60 um) away
register mean at SS (ps)        527.3     531.2     522.7
latest register after the       53.1      67.7      47.4
mean at SS (ps)
port registers from the mean    47.0      67.7      44.1
at SS (ps)
SRAM clock pins from the mean   13.0      12.3      15.8
at SS (ps)
balancing target (ps)           527.2     532.3     521.8
balance pads                    2,359     2,414     2,209
hold cells (HB)                 7,189     7,355     7,119
tree buffers                    3,015     3,079     3,079
hold endpoints found            5,880     5,910     5,777
(15 ps margin)
setup after the stage's repair  +9.8      +5.7      +8.7
(ps, estimate)
=============================== ========= ========= =========

In cts-9 the moved and split leaves came later against their parents, the
balancing target (the 99th percentile of the leaves' means) rose by 5 ps,
and with pads of about 25 ps one port register overshot to 67.7 ps after the
mean, over the specification's 50. With the gate climb (cts-10) the target
fell by 5 ps against pass-6 and every figure of the table but the SRAM
clocks' came out at or better than pass-6's. Neither trial has been taken to
global route or routed, so the clock-pin slew on a routed, extracted database
is not yet measured; the leaf geometry that caused the misses is gone from
both.

5 The routed tree's late tail
=============================

The same script read the arrival of every register clock pin at SS on
pass-6's final database with its SPEF and without derates (mean 492.0 ps,
latest 582.2 ps), and walked each register's clock path up to the port. The
registers more than 50 ps after the mean all lie below eight gate copies:

================== ========= ========= ========= ======== ======== ============
Gate (copy)        Registers Over +50  Mean (ps) Buffers  Buffers  Gate at
                                                 below    above    (x, y um)
================== ========= ========= ========= ======== ======== ============
``_237288__part4`` 205       205       553.0     3        9        175, 117
``_237252__part1`` 195       195       552.2     3        9        166, 96
``_237253__part1`` 194       194       553.1     3-4      9        166, 96
``_237273__part4`` 188       188       558.0     3-4      9        164, 104
``_237264__part3`` 101       101       556.4     2        10       133, 130
``_237273__part2`` 89        89        550.4     2        10       178, 144
``_237288_``       22        22        562.9     2        11       172, 141
``_237264_``       16        16        564.8     2        11       171, 126
================== ========= ========= ========= ======== ======== ============

The gates stand in the middle of the die, nine to eleven buffer levels below
the port, and their own trees add two to four more. At the placement
estimate the same gates were not late, since the tree was balanced with
clock wires timed as M5; the lateness comes with the routed trunk
(``runs/clock_tree.rst``, section 5). Since pads only delay, the balancing
pads the rest of the tree toward the late groups of its estimate.

The gate climb (``clock_balance::climb`` in ``flow/clock_balance.tcl``)
moves the clock input of each gate whose registers' mean lies more than half
a pad's delay after the register mean to the parent net of its input, one
ungated level a round, for up to six rounds, as the SRAM clocks climb; pads
then bring a gate that climbed past the mean back to it. In cts-10 it moved
69 gates up one to three levels, and the figures are those of the table in
section 4. A gate that climbs loses setup on its enable: during cts-10's
repair the worst path ended on an enable pin (``_237268_/ENA``, -48.6 ps),
and the stage's repair ended at +8.7 ps. Because it works on the placement
estimate, the climb does not see the lateness that the routed trunk adds to
the five middle gates; that needs the same climb on the global route's
parasitics, which has not been written. The hold cells of the tree stage
stayed at about 7,100 in both trials: 5,880 endpoints fail the 15 ps margin
at the estimate in pass-6, and of its 7,189 HB cells 2,637 end on logic A
pins, 1,808 on scan inputs, 1,031 on B pins and 604 on D pins (read from
``4_cts.odb``). Their cause has not been read further.
