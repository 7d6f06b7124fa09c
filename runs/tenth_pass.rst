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
was not tried by another means. Why the layer assignment leaves this net's
steps below the range is still not known. A fix must give this net a route
on M5 to M7 before the repairs read it; the next things to try are a route
of the clock nets on their own, ahead of the signal nets, and a tree whose
level-2 buffer for this group does not stand below the banks, judged at
global route by this table.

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

4 What follows
==============

* Pass-11 from its global route's database to its end (about 2 hours of
  detailed route on this machine, then the ECO): the ECO's table (setup, hold and slew with extracted
  parasitics before and after the swaps, cells swapped, nets changed), its
  time and memory, and sign-off's figures on the database after it.
* The trunk net ``clknet_2_1_0_clk`` (section 2): a route of the clock nets
  ahead of the signal nets, or a tree that does not put this group's
  level-2 buffer below the cache banks, judged at global route.
* The tree's hold growth and the utilization (``ninth_pass.rst``, section 9).
