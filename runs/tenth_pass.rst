.. ---------------------------------------------------------------------------
.. tenth_pass.rst : the ECO in the path to GDS (pass-11); the clock trunk net
..                  that the global router leaves below its layer range
..                  (trial grt-11)
.. ---------------------------------------------------------------------------

=====================================================================
Run pass-11: the ECO in the path to GDS, and the clock trunk net
=====================================================================

1 Why
=====

Pass-10 (``ninth_pass.rst``) ended SIGNOFF OPEN on two items: setup -5.5 ps
at SS on 13 endpoints, and slew 378.4 ps against 320 on 3 leaf-buffer
inputs of the clock trunk net ``clknet_2_1_0_clk``. The ECO on the routed
database was still out of the path to GDS, since its route, after the full
repair of trial eco-10 (345 wires destroyed, mostly for 323 hold cells on
endpoints that met hold without margin), took 25 minutes and 46 GB for its
first pass alone and had never run to its end.

Commit ``8e784cd`` puts the ECO in the path to GDS with a repair that keeps
every footprint:

* setup is repaired in ``func`` by threshold-voltage swaps only
  (``repair_timing -sequence vt_swap``, with pin swaps, cloning, buffer
  removal and the last-gasp pass off); a swap keeps the cell's outline and
  pin shapes, so no wire is destroyed. In eco-10, 91 of the 98 setup
  resizes were such swaps and took the estimate from -4.4 to +20.1 ps;
* hold, slew and capacitance are not repaired there, since each needs new
  cells and wires; the ECO's table gives their figures after the swaps;
* the route session runs the detailed router only where a net changed, and
  the memory check before it only then.

Trial eco-11 ran that repair, with the stage's settings (setup margin
20 ps, ``TNS_END_PERCENT`` 50, ``func``), in a scratch session on pass-11's
tree-stage database with placement parasitics, since no routed database was
at hand: the worst setup slack at the estimate went from -30.3 to +10.0 ps
in 241 s, with 938 cells swapped to another threshold voltage, no cell
added, and no cell that changed width or place. It shows that the repair
takes only footprint-keeping moves; its slack is not a routed figure.

2 Trial grt-11: the trunk net's global route
============================================

Trial grt-11 read pass-11's tree-stage database (``4_cts.odb``, the same
as pass-10's: every stage up to the detailed route repeats at its fixed
thread count) in a session of its own at 6 threads, sourced
``flow/grt_pre.tcl``, ran ``pin_access`` and ``global_route`` with the
stage's arguments (global route 15 minutes), and printed each level-2 trunk
net's route by layer with ``report_wire_length -global_route -verbose`` and
its load slews at the global route's estimate. The script was a scratch
probe outside the repository; the figures below are from its log.

The database holds the clock layer range M5 to M7 after ``grt_pre.tcl``
(M4 to M7 before it, from the platform's floorplan setting), and
``clknet_2_1_0_clk`` is a ``CLOCK`` net with no non-default rule, driven by
``clkbuf_2_1_0_clk`` (BUFx12, at 127.1, 91.5 um) and loaded only by the
inputs of five buffers (``clkbuf_leaf_3``, ``_4``, ``_5``, ``_9`` and
``delaybuf_36``), so it is a non-leaf clock net, to which the router gives
the clock range.

================== ========== ======= ======= ======= ======= ======= =======
Net                Length     M2      M3      M4      M5      M6      M7
                   (um)       (um)    (um)    (um)    (um)    (um)    (um)
================== ========== ======= ======= ======= ======= ======= =======
clknet_2_0_0_clk   103.7      -       -       -       58.1    45.6    -
clknet_2_1_0_clk   462.3      59.9    92.3    30.2    161.3   102.0   16.5
clknet_2_2_0_clk   340.3      -       -       -       170.4   169.9   -
clknet_2_3_0_clk   192.7      -       -       -       76.4    116.3   -
================== ========== ======= ======= ======= ======= ======= =======

So the miss is already in the first global route, before any repair: the
router gives three of the four level-2 nets only M5 and M6, and this one
182.4 um of M2 to M4, in one-gcell steps between x 40 and 148 um and y 59
and 100 um, below the cache's data banks (which stand from y 95 to 179 um),
on a route of 462 um for a half-perimeter of 208 um. Its load slews at the
estimate are 474.7, 474.3 and 461.1 ps at ``clkbuf_leaf_4``, ``_3`` and
``_5`` (the first two are pass-10's sign-off misses), against 110 to 158 ps
at the two loads to the right of the driver. M5, M6 and M7 were 11.0%,
17.5% and 0.7% used at the end of that route (pass-11's log), so the
layers of the range were not full on the whole.

The same session then disconnected and reconnected the driver's pin and ran
``global_route -start_incremental`` and ``-end_incremental``: the end took
1 s and left the route and the slews unchanged, so that reconnection does
not make the router route the net again, and a reroute of the net alone
was not tried by another means.

The cause, from the router's source
-----------------------------------

The global router's layer assignment (OpenROAD's FastRoute, function
``assignEdge``, read in the public source; the installed build carries no
source) gives each edge of a net's two-dimensional route the cheapest layer
of the net's range that has a free track on that edge. Where no layer of
the range has one, and the two-dimensional route has no overflow (the case
here: the final route has none), it lowers the net's minimum layer to the
nearest layer below the range that has one, and keeps the lowered minimum
for the rest of the net. From then on every edge of the net may take M2 to
M4, and the assignment, whose cost counts vias, prefers the lower layers
that the cell pins on M1 reach with fewer vias. In the range M5 to M7,
M6 is the only horizontal layer, so one horizontal edge whose M6 tracks are
all taken, by the grid's M6 strap pairs (0.288 um straps 0.096 um apart,
0.672 um in all, against gcells 0.57 um high) or by signal wires, is enough
to lower the whole net. That matches the route above: it leaves the driver
on M3 and M4 and then runs in M2 and M3 steps, while its M5 and M6 pieces
stand where those are the cheapest layers left. The edge at which the
minimum was lowered was not identified; the router prints nothing when it
does so. A reroute of the net in the same state meets the same edge, which
agrees with the unchanged incremental route.

Two fixes follow from this mechanism, to be judged at global route with
the table above extended to every non-leaf clock net: M6 straps placed
apart, VDD and VSS half a pitch from each other, so that no gcell row
loses all its M6 tracks to the grid; or the trunk nets routed before the
global route, since the router does not route a net that already has
wires (same source; how the detailed router then treats such wires was
not read). The first changes the floorplan's power grid and so the whole
run; the second needs a router of its own for about ten nets. The clock
range M4 to M7, which would give the trunk a second horizontal layer, was
judged in trial grt-1 (``clock_tree.rst``, section 5): the router then kept
the horizontal trunk runs on M4, round the banks that block it, as the
assignment's preference for fewer vias predicts, and the late tail was
40 ps longer than with M5 to M7.

Trial grt-12: M6 straps apart
-----------------------------

Trial grt-12 read the same tree-stage database in a scratch session at 4
threads, took up the power grid (``pdngen -ripup``) and built it again from
a copy of ``flow/pdn.tcl`` whose only change is the M6 strap spacing, 2.412
um in place of 0.096, so that VSS runs half a pitch (2.7 um) from VDD
instead of beside it; then it ran ``flow/grt_pre.tcl``, pin access and the
global route as in grt-11, and the global route's estimate. The placement
is the tree stage's, made with the old grid. The rebuilt grid left 16 vias
between M5 and M6 out (PDN-0110), all at y = 178.03 um over the SRAM grid
at the top edge, against none in the floorplan stage's log.

=================================== =============== ===============
Figure (first global route)         grt-11          grt-12
                                    (pass-11 grid)  (M6 straps apart)
=================================== =============== ===============
Worst trunk load slew (ps)          474.7           260.8
``clknet_2_1_0_clk`` M2, M3, M4     59.9, 92.3,     37.1, 82.1,
(um, guides)                        30.2            124.3
Total wire (um)                     1,482,853       1,438,222
M2, M3 usage                        40.4%, 35.8%    38.1%, 32.5%
M6 usage                            17.5%           19.9%
Overflow                            0               0
=================================== =============== ===============

The guide lengths are the long sides of the guide boxes of ``write_guides``
(so longer than the router's own figures). With the straps apart the trunk
net's worst load slew falls to 260.8 ps, under the limit of 320, and no
other load of the 2,973 clock nets that the probe read is over 200 ps; the
total wire falls by 3% and the use of M2 and M3 falls, as signal wires move
up to M6. The trunk net still has wire below
M5, mostly on M4: the straps apart make its minimum layer drop less costly
but do not stop it, since M6 tracks can still run out on an edge. The fix
changes the floorplan's grid, so it takes a whole run; static IR drop with
the new grid has not been computed.

3 Pass-11: how it ran
=====================

Pass-11 is ``make cts`` and then ``make signoff`` on a clean clone of
commit ``71c2163`` with an empty build folder, pulled to commit
``8e784cd`` before the global route (the two differ only in the ECO stage
and the README, so the stages up to the detailed route are those of
``82318e4``, pass-10's flow). On this machine the stages ran slower than
in pass-10, with nothing else beside them up to the tree's end:

=============================== ================= =================
Stage                           pass-10           pass-11
=============================== ================= =================
synthesis to detailed placement about 11 min      about 20 min
tree stage                      26 min            58 min (3.6 GB)
global route: pin access        401 s             862 s
global route: first route       379 s             1,024 s
global route stage in all       66 min            2 h 45 min (5.1 GB)
=============================== ================= =================

The global route's first route ran beside trial grt-11 (4 threads, then
6), and its repairs beside trials eco-11 and a CI rehearsal (2 jobs); the
repairs are mostly single-threaded, so these took cores that the stage did
not use. Its figures repeat pass-10's: the worst clock-net load slew is
474.7 ps on ``clknet_2_1_0_clk`` before and after the repairs; setup in
``func`` at the estimate is +7.44 ps after the first setup repair, -36.52
ps after the hold repair and -0.85 ps (-2.39 ps in all) at the stage's end,
with 3 pins over the slew limit and none over the capacitance limit. The
detailed route started at 21:42 UTC at 14 threads. Its first pass took
42 min 22 s and ended with 53,653 violations, as pass-10's did, at a peak
of 47.7 GB; the second pass was at 20% after 9 minutes when this record
was written. The session's end stops the run there: the detailed route,
the ECO, fill, final report, GDS and sign-off of pass-11 have not run, and
the global route's database stays in the build cache, from which the next
run can start at the detailed route.

The next session restarted pass-11 there (``make route`` in the same
clone, 23:20 UTC, the machine to itself), with the detailed route's input
unchanged. The detailed route took 2 h 38 min at 14 threads (pass-10: 1 h
16 min; about 25 GB of the swap files were in use in its first two
passes), with the same passes as pass-10's (53,653, 7,562, 5,372, 270, 32
and 0 violations), 1,181,182 um of wire and 1,679,953 vias, at a peak of
48.9 GB: the route repeats pass-10's.

The ECO then ran on it. Extraction took 3 minutes, the repair 8 (105 s of
it in ``repair_timing``): at the extraction, setup in ``func`` at SS was
-5.5 ps, and the threshold-voltage swaps of 87 cells took it to +4.6 ps at
the repair's estimate, short of the 20 ps margin (RSZ-0062), with the
worst endpoint ``u_stationary.u_chunker.fiber_index[15]``. Twelve of the 87 swaps changed a cell's pin
shapes (the variants of a few cells are drawn differently), so 24 nets
were marked for the router and no wire was destroyed. The route session's
router stopped about 6 minutes into its first pass with DRT-1231 on the
pin ``SE`` of ``u_distribution.g_lane[1].buffer_data[1][98]`` (a flop on
an untouched net), as the stage foresees; but the error reached the script
as its code alone, so the stage recorded no pin and stopped after its
first try. Commit ``d90060f`` reads the pin from the router's log line
instead (checked on this log, and on a log without the error, which gives
none), and the ECO stage ran again from its start with it.

The second run of the stage repeated the extraction and the repair (same
87 swaps), stopped again on the same pin in its first route session (26
minutes with pin access), destroyed that net's wire and ran the route
session a second time. Its router's first pass took 40 minutes at 14
threads and a peak of 47.7 GB, as much as a full route's first pass, and
ended with 1,866 violations on M1 to M5:

=============== ====== ====== ====== ====== ====== ====== ====== ====== ======
Violation       M1     M2     V2     M3     V3     M4     V4     M5     V5
=============== ====== ====== ====== ====== ====== ====== ====== ====== ======
Cut spacing     0      0      0      0      31     0      6      0      1
End of line     0      16     0      30     0      10     0      1      0
Metal spacing   351    585    0      41     0      6      0      4      0
Recheck         0      39     0      28     0      7      0      1      0
Short           0      168    14     185    2      71     0      3      0
EOL keep-out    0      117    0      98     0      42     0      9      0
=============== ====== ====== ====== ====== ====== ====== ====== ====== ======

The detailed route before it had none, and the route session routes only
25 nets anew (the 24 of the changed pin shapes and the one of the pin
without access). By reasoning, 25 nets alone would hardly give 1,866
markers; one candidate is that the swapped cells' drawn shapes other than
their pins, which the stage's footprint test does not compare, meet the
old wires. Where the markers stand was not read. The second pass took another 40 minutes and left 942
violations; the third was running when this record was written, and the
session's end stops it there: the ECO's
database, fill, the final report, GDS and sign-off of pass-11 have not
been made. The ECO in the path to GDS therefore costs, on this design, a
second detailed route of about the full route's length, and its result is
not known.

4 What follows
==============

* Where the ECO route's markers stand (its DRC report is written only at
  the route's end, so a run to its end or a report of the first pass), and
  whether a threshold-voltage swap on ASAP7 keeps a routed cell clean;
  until then the ECO's route costs about a full route's time.
* Pass-12 with the M6 straps of VDD and VSS half a pitch apart (trial
  grt-12), judged first at global route by the trunk table of section 2,
  then routed and signed off.
* The tree's hold growth and the utilization (``ninth_pass.rst``, section 9).
