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
stage) and was to run the flow of commit ``11a7d6a`` from global route on, with
the ECO in the path to GDS, and then the own checks and the whole sign-off
run. The ECO's detailed route failed (section 3), and pass-7 was finished
without it: its sign-off figures are those of hold repair after global route
(section 6). While it ran, the clock-pin slew and the tree's late tail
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

How it ran
----------

Pass-7 is a clean clone of commit ``5a9f723`` (RTL ``7ad6ca3``) with a build
folder that held pass-6's databases and stamps up to the tree stage, copied
from the release build; the stamps of the tree stage and before matched, so
``make`` began at global route. The global route ran with the flow of that
commit (hold repair of commit ``fa5c487``); the clone was then moved to
commit ``11a7d6a`` (the ECO in the path to GDS, which changes no input of
global route) and ``make signoff`` ran the rest: detailed route, the ECO,
fill, final report, GDS, the own checks and the whole sign-off run with
``--record``. Both stages of the route ran with the machine to themselves:
the tree-stage trials cts-9 and cts-10 ran beside the global route only.

============================== ============ ============ =====================
Stage                          pass-6       pass-7       Peak memory (pass-7)
============================== ============ ============ =====================
global route with repair       55 min       68 min       4.9 GB
(``flow/grt_post.tcl``)
detailed route, 14 threads     2 h 11 min   1 h 45 min   48.9 GB
ECO repair session             -            8 min        -
ECO detailed route, 14 threads -            stopped      45 GB resident,
                                            after 35 min 63 GB virtual
============================== ============ ============ =====================

Global route took 13 minutes more than pass-6's for the hold repair in
``func`` and ``shift`` (11 min 29 s and 31 s): in ``func`` it found 625
endpoints below the 15 ps margin and inserted 174 hold buffers, as trial
grthold-3 had found on the same database; ``shift`` found none. Design
repair (10 min 31 s: 624 buffers on 397 nets) and setup repair (22 min 33 s,
to -2.7 ps in the flow mode) were pass-6's. Global route ended with no
overflow (1,476,897 um estimated). The detailed route needed eight
passes to reach 0 violations (35,747, 6,197, 4,195, 204, 11, 1, 1 and 0),
as pass-6 did, in 26 minutes less.

Hold after global route, routed
-------------------------------

The ECO's repair session extracts the routed database before it repairs, and
its figures (``5_4_eco_before.txt``) are the first routed, extracted reading
of the hold repair after global route. They are the flow's own figures with
the flow's extraction, SS and FF loaded, each SPEF read per corner, and the
SDC's uncertainty; sign-off's figures follow in section 6.

============================ ========== ========== =============
Figure (own extraction)      pass-6     pass-7     change
============================ ========== ========== =============
setup, ``func``, SS (ps)     -15.5      -9.1       +6.4
hold, ``func``, SS (ps)      -19.6      +26.2      +45.8
hold, ``func``, FF (ps)      -36.9      +2.9       +39.8
hold, ``shift``, SS (ps)     +25.1      +29.6      +4.5
hold, ``shift``, FF (ps)     +9.1       +12.3      +3.2
slew limit violations        77         64         -13
capacitance violations       0          0          0
============================ ========== ========== =============

pass-6's column is the same session's reading of pass-6's routed database
(trials eco-6 and eco-7). The hold repair after global route met its 15 ps
margin at the global route's estimate; on the routed, extracted database the
worst at FF in ``func`` stood at +2.9 ps, 12.1 ps below that estimate.

The ECO
-------

The repair session (8 minutes) started from the figures above: 46 slew
violations on 47 nets took 23 buffers and 3 resized cells; setup repair in
``func`` worked 808 of 1,616 endpoints below its 20 ps margin and resized 350
cells (310 by threshold voltage) to a worst of +20.1 ps at its estimate; hold
repair in ``func`` found 302 endpoints below the 15 ps margin and inserted
312 hold cells; ``shift`` found none. Its selection freed 377 new or
re-footprinted cells, touched 788 nets (no clock net) and destroyed 452
wires.

Its detailed route failed. Track assignment handled 681,235 vertical and
499,174 horizontal wires, those of a full route, and the first pass reported
0 violations at 10% and 20%, 2,131,888 at 30% and 3,422,844 at 70%, 25
minutes in, with the process at 45 GB resident and 63 GB virtual and 26 GB
of swap in use. It was stopped at 20:57, 35 minutes after it began, since at
that rate it could not end within the session. Why every net was routed:
the repair session's ``global_route -end_incremental`` runs in a session
that read the database from a file, where every net counts as changed
(OpenROAD pull request 5997, "grt: ensure only modified nets are rerouted",
describes it), so every net got new guides, and the ECO's own choice of nets
never reached the router. Whether that also caused the violations was
tested by trials eco-8 and eco-9 below; it did not.

Trial eco-8 read the ECO's global-routed database (``5_4_eco_grt.odb``) in a
session of its own, cleared the guides of the 149,272 nets that kept their
wires, and left 1,546 nets to route; track assignment then handled 11,184
vertical and 8,042 horizontal wires. Its first pass reported 0 violations at
10% and 20%, but it still visits every routing window: at 8 threads, beside
the sign-off run, it held 25 GB and took about 4 minutes for each 10%, and
it was stopped after 12 minutes so as not to slow the sign-off run (whose
time-outs would fail checks). The route session of the ECO stage clears
those guides since commit ``5b27201``. The ECO was taken out of the path to
GDS again by the same commit (``ECO_IN_PATH = 1`` puts it back), so that
``make signoff`` does not depend on a stage whose route has never ended.

Trial eco-9 then ran that route session as committed (``flow/eco_route.tcl``
of commit ``5b27201``) on the same database at 14 threads, from 21:50, after
pass-7's sign-off run had ended. It cleared the guides of 149,272 nets and
left 1,546 to route, and track assignment again handled 19,226 wires; but
the first pass reported 0 violations at 10% and 20% and 2,132,173 at 30%,
nearly the count of pass-7's ECO at 30% (2,131,888), with the process at the
machine's 47 GB and 25 GB of swap. It was stopped 19 minutes in. So the mass
of violations does not come from the nets that global route gave new guides;
it appears in one part of the die in the first pass whichever nets are
routed, and its cause has not been found. The router's marker warnings name
signal nets there (``u_distribution.stage_data[113]`` most often); the
violation report is written only at the end of the route, so it was not
read. The ECO's route stays open.

Pass-7 therefore went on without the ECO: the fill steps of the route
recipe of commit ``5a9f723`` ran on the detailed route's database, the clone
was put back to that commit, and its ``make signoff`` ran the final report,
GDS, own checks and the sign-off run. The figures of section 6 are those of
pass-7 without the ECO: the routed effect of hold repair after global route.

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

6 Sign-off of pass-7
====================

``make signoff`` of commit ``5a9f723`` on pass-7's build ran the final
report, GDS, the own checks and ``signoff run signoff/lazarette_spmm.toml
-j 11 --record`` (``runs/signoff.csv`` is renewed from it); the sign-off run
took 45 minutes, from 21:05 to 21:50, the routing check the longest (45 min).
Its last line: **SIGNOFF FAIL** (25 groups pass; ``slack`` failed;
``clocks`` and ``electrical`` open), and ``make signoff`` exited 2, since
``final-checks`` failed too. The sign-off tool's lines for the
groups that did not pass:

.. code-block:: text

   SIGNOFF FAIL lazarette_spmm (not signed off): 25 passed; failed: slack;
         open: clocks, electrical
   FAIL  slack        35 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row
              lazarette_spmm:slack:hold/*: remove the row
         fail setup/func/SS: -0.009145 ns (at least 0), cfg_dataflow_copy[9]
              to lanes[2].u_lane.op_a[5]; 16 of 50856 endpoints miss,
              by 0.06592 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 64 pins over; worst fill_data[96]/D 0.3745 ns
              (at most 0.32)
         fail slew/func/TT: 3 pins over; worst
              u_distribution.stage_data[253]/D 0.3448 ns
         fail slew/func/FF: 2 pins over; worst
              u_distribution.stage_data[253]/D 0.335 ns
         (the same in shift)
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 138.54 ps (at most 60),
              u_distribution.g_lane[0].buffer_last[1]/CLK; 16 of 24863 pins
              over (the same in shift)

``slack`` failed only because the hold row of ``signoff/pending`` had
nothing left under it; the row is removed. Hold, read from sign-off's
reports (``timing/MODE/CORNER/hold.rpt``), is met at every corner in both
modes:

=================================== =========== =========== ==================
Class (sign-off, extracted)         pass-6      pass-7      Cause of change
=================================== =========== =========== ==================
setup, ``func``, SS                 -15.5 ps,   -9.1 ps,    another route
                                    12          16          after the hold
                                    endpoints   endpoints   cells (not read
                                                            further)
hold, SS (both modes)               -19.6 ps    +26.2 ps    hold repair after
                                                            global route
hold, TT (both modes)               -27.1 ps    +13.7 ps    the same
hold, FF (both modes)               -36.9 ps    +2.9 ps     the same
slew, SS / TT / FF (pins over)      77 / 13 / 4 64 / 3 / 2  another route
                                                            (not read
                                                            further)
capacitance                         none        none        -
clock-pin slew, TT                  135 ps on   138.5 ps on the same tree
                                    16 pins     16 pins
port registers from the mean        pass        pass        the same tree
DRC, LVS, IR, power                 pass        pass        -
power at SS                         111.0 mW    111.0 mW    -
IR drop, worse rail                 1.85%       1.85%       -
wire length                         1,175,024   1,175,050   -
                                    um          um
=================================== =========== =========== ==================

Item 2 of the closure work is met: with hold repaired after global route in
``func`` and ``shift`` at a 15 ps margin, sign-off's hold, with its 8 ps
uncertainty, is met at SS, TT and FF in both modes; the worst, at FF, has
2.9 ps to spare, 12.1 ps less than the margin at the global route's
estimate. No further margin was set, since nothing misses.

Own checks of the same run: ``scan-sim`` PASS, ``xprop-sim`` PASS,
``views`` PASS, ``final-checks`` FAIL on utilization, 49.2% against
46 +- 2 (pass-6: 49.1%; the 174 hold cells of the repair after global
route).

7 What follows
==============

* The cause of the ECO route's mass of violations at 30% of its first pass
  (section 3), read from a route that writes its violation report; then
  that route run to its end, ``ECO_IN_PATH = 1`` and sign-off's ``slack``,
  ``electrical`` and ``clocks`` on its database.
* The tree changes of commit ``272e598`` (leaf buffers at their registers,
  gate climb) taken to global route, where the late tail shows, and the climb
  run again on the global route's parasitics.
* ``make signoff`` from a clean checkout with both, which is release 1.1.
