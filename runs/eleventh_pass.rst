.. ---------------------------------------------------------------------------
.. eleventh_pass.rst : the ECO's lost wires; pass-11's ECO to sign-off;
..                     pass-12 with the M6 straps apart
.. ---------------------------------------------------------------------------

=====================================================================
The ECO without a route, and pass-12 with the M6 straps apart
=====================================================================

1 Why
=====

Pass-11 (``tenth_pass.rst``) took the ECO's repair onto a routed database
for the first time: 87 threshold-voltage swaps took setup in ``func`` at SS
from -5.5 ps at the extraction to +4.6 ps at the repair's estimate. Its
route session, which should have rerouted 25 nets, ran like a full route
(40 minutes a pass, 47.7 GB, 1,866 violations after the first pass) and was
stopped by the session's end, so the ECO had no sign-off figure. The slew
miss on the clock trunk net ``clknet_2_1_0_clk`` had its cause found in the
global router's layer assignment, with a grid change (trial grt-12) not yet
in the flow.

2 Why the ECO's route was a full route
======================================

Two faults were found, both by reading pass-11's databases before and after
the repair (``5_2_route.odb``, ``5_4_eco_grt.odb``) in scratch sessions.

The 12 cells that the stage took for changed pin shapes were not flavors of
one cell. The swap had replaced 12 hold cells ``HB4xp67_ASAP7_75t_L`` with
``BUFx4_ASAP7_75t_SL`` (``hold41600``, ``hold44718`` and ten more), which
have the same outline but other pins. That removes the delay that the hold
repair put on those paths. Commit ``e2bc121`` keeps every hold cell's master
in the ECO's repair. The 212 cells that the kit draws in LVT and in SLVT
have the same outline, pins and obstructions in its LEF, apart from the
implant layers (``LVTN``/``SLVTN``, ``LVTP``/``SLVTP``), read by a script
over both LEF files.

With the hold cells kept, the repair swapped 160 cells and marked no net,
but the route session's check stopped the stage: the repair's database had
390 nets with pins and no wire, the routed database none.

.. code-block:: text

   eco: 160 cells swapped to another flavor
   eco: 0 cells new, moved or with another footprint, 0 nets touched (0 clock nets), 0 wires destroyed
   eco: no net changed, detailed route not run
   Error: eco_route.tcl, 97 eco: detailed route left not run violations and unrouted nets (1)

A plain ``swapMaster`` on the routed database kept every wire of the cell's
nets, both without and with the global router's incremental mode started
(two cells, one each way). Without that mode, ``repair_timing`` stopped with
signal 11 in the router's callback of its first swap
(``GRouteDbCbk::instItermsDirty``, ``GlobalRouter::addDirtyNet``), so the
repair needs the mode, and the wires are lost when the router updates its
dirty nets during the repair. The exact call was not read in the source.
This also explains pass-11's first ECO: its router routed every net of the
87 swapped cells anew, not 25 nets.

Commit ``78a19d7`` is the fix. The repair writes its swaps to a list, and
where no net changed the route session reads the routed database itself and
makes the swaps there, so that every wire stays and no detailed route runs.
A repair that changes a net still goes through the repair's database and
the router, as before.

3 Pass-11's ECO to sign-off
===========================

The ECO stage of commit ``78a19d7`` ran on pass-11's detailed route
(commit ``d90060f``; the route repeats pass-10's) in the same clone, with
the flow's other stages unchanged, and then fill, the final report and GDS
(``make final``). The stage took 28 minutes at 8 threads: extraction 7,
repair 10 (153 s in ``repair_timing``), route session 10 (fill and the
extraction for its table).

The stage's table, from the extractions before and after:

.. code-block:: text

   ECO on 5_2_route.odb, extracted parasitics, slack in ps
   figure                           before      after     change
   setup func WC                      -5.5        1.8        7.3
   hold func WC                        8.8        8.8          0
   hold func BC                        1.7        1.7          0
   hold shift WC                      33.9       33.9          0
   hold shift BC                      10.1       10.1          0
   max slew violations                   3          3          0
   cells swapped                                  160
   nets rerouted                                    0
   route violations                           not run
   unrouted nets                                    0

The whole sign-off run (``signoff run signoff/lazarette_spmm.toml -j 8
--out build/signoff/eco11b``, without ``--record``) read the final database
of this run, which is named pass-11b below. Beside it ran the global route
of pass-12 and, for part of the time, a CI rehearsal. The figures by class,
against pass-10's:

========================================== ================ ================
Class (sign-off unless named)              pass-10          pass-11b
========================================== ================ ================
setup, ``func``, SS                        -5.5 ps, 13      +1.8 ps (met)
                                           endpoints
setup, ``func``, TT / FF (ps)              +235.7 / +305.6  +235.7 / +305.6
hold, SS / TT / FF, both modes (ps)        +8.8 / +6.8 /    +8.8 / +6.8 /
                                           +1.9             +1.9
slew over 320 ps, SS / TT / FF (pins)      3 / 3 / 3,       3 / 3 / 3,
                                           worst 378.4 ps   worst 378.4 ps
capacitance                                none over        none over
clock-pin slew at TT                       53.4 ps          53.4 ps
port registers from the mean, SS / TT / FF 39.1 / 33.9 /    39.1 / 33.9 /
(ps)                                       31.2             31.2
power at SS                                111.1 mW         111.1 mW
IR drop, VDD / VSS                         1.85% / 1.68%    1.85% / 1.68%
utilization (own ``check_floorplan.py``)   49.7%            49.7%
SLVT share (own check)                     7.1%             7.2%
DRC, LVS                                   pass             pass
========================================== ================ ================

The run took 1 h 42 min and ended ``SIGNOFF FAIL`` with 27 groups
passing. ``slack`` fails only because nothing fails under the pending row
of setup, which must then be removed (it is, with this record), and
``electrical`` is open:

.. code-block:: text

   SIGNOFF FAIL lazarette_spmm (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        36 of 37 items passed, 2400 s
           fail pending/setup/func/SS: nothing fails under the pending row lazarette_spmm:slack:setup/func/SS: remove the row
   OPEN  electrical   7 of 13 items passed, 2374 s
           fail slew/func/SS: 3 pins over; worst clkbuf_leaf_4_clk/A 0.3784 ns (at most 0.32), clkbuf_leaf_3_clk/A 0.378 ns (at most 0.32)

The swaps changed no hold figure at any corner. The slew miss is pass-10's
on the clock trunk, which no flavor swap can cure, since its cause is the
trunk's wire on M2 to M4 (``tenth_pass.rst``, section 2). Pass-11b is no
build of one commit: its stages up to the detailed route are those of
commit ``d90060f``, whose grid differs from the grid of commit ``e2bc121`` on,
so it serves as the record of the ECO and not as a release.

4 Pass-12: the M6 straps apart
==============================

Pass-12 is ``make signoff`` on a clean clone of commit ``e2bc121`` with an
empty build folder, started at 05:33 UTC and pulled to commit ``78a19d7``
(the ECO stage only) during its tree stage. The grid of ``e2bc121`` puts
the VDD and VSS straps of M6 half a pitch apart. ``pdngen`` then leaves 16
vias between the macro grid's M5 straps and the top M6 VDD strap out
(PDN-0110, at y = 178.03 um, over the SRAMs at the die's top edge, where
the strap overlaps the M5 straps by 0.05 um); pass-11's grid had none.
CI's grid check passes on this grid (rehearsal of ``.ci/run`` at commit
``78a19d7``: exit 0 in 2,587 s), and sign-off's ``grid`` and ``ir`` groups
have not yet read it.

The stages ran slower than pass-10's, beside pass-11b's ECO and sign-off,
a CI rehearsal and a tree-stage trial of 3 threads: synthesis to detailed
placement 30 minutes, the tree stage 1 h 25 min (pass-10: 26 min), pin
access 1,198 s and the first global route 493 s. The global route's clock
report reads as trial grt-12 did:

.. code-block:: text

   grt_post: worst clock-net load slews at the global route, of 5477 clock nets
   grt_post:     260.8 ps  clknet_2_1_0_clk                             6 pins
   grt_post:     181.9 ps  delaynet_35_clk                              9 pins
   grt_post:     176.0 ps  clknet_2_2_0_clk                             12 pins
   grt_post:     144.2 ps  delaynet_13_clk                              24 pins
   grt_post:     127.9 ps  clknet_2_0_0__128636__part1                  8 pins
   grt_post:     124.0 ps  clknet_5_10_0_clk_regs                       5 pins

Against pass-11, the trunk net of ``clkbuf_2_1_0_clk`` falls from 474.7 to
260.8 ps and ``clknet_5_10_0_clk_regs`` from 258.2 to 124.0 ps. The tree
stage's database has the same cell count and area as pass-11's (149,332
cells, 7,119 hold cells, 21,303 um2), since the grid does not reach the
placement or the tree. The global route's repairs, step by step
(``5_1_grt.log``), against pass-11's:

======================================= ================ ================
Step (global route parasitics)          pass-11          pass-12
======================================= ================ ================
design repair                           612 slew         388 slew
                                        violations, 949  violations, 431
                                        buffers          buffers
setup in ``func`` after the first setup +7.44 ps         -9.81 ps
repair
hold endpoints below the 15 ps margin   3,194, worst     2,248, worst
                                        -176.4 ps        -57.6 ps
hold repair time                        4,158 s          1,230 s
setup in ``func`` at the stage's end    -0.85 ps         +7.98 ps
slew and capacitance misses at the end  3 and 0          0 and 0
hold cells in the database              10,205           8,175
cell area                               21,757 um2       21,490 um2
global route stage in all               2 h 45 min       1 h 38 min
======================================= ================ ================

The hold misses that the repair meets are far smaller (total negative
slack -13,402 against -194,713 ps), as section 5 foresees, and the stage
adds 1,056 hold cells where pass-11's added 3,086. With 267 um2 less cell
area, the utilization reckoned from it is about 49.3%, still over the own check's
48%. The detailed route started at 09:12 UTC at 14 threads, with nothing
else running beside it. Its first pass took 36 minutes and ended with
53,899 violations (pass-10: 53,653), at a peak of 47.7 GB with up to 15 GB
of the swap files in use; the second took 44 minutes and left 8,124
(pass-10: 7,562); the third was at 80% with 5,835 at 11:01 UTC. The
session's end stops the run there: pass-12's detailed route, ECO, GDS and
sign-off have not run, and its databases up to the global route
(``5_1_grt.odb``) stay in the build cache, from which the next run starts
at the detailed route.

5 The tree's hold growth (trials cts-12 and cts-13)
====================================================

Trial cts-12 timed pass-11's tree-stage database at BC in ``func`` twice:
once at the placement estimate, and once with the clock nets taken from
pass-11's extraction of its routed database (the ECO's
``5_4_eco_before.spef``, cut to its 5,456 clock nets) and every other net
at the estimate. The clock nets are the same in both databases, since no
repair after the tree touches them. The global route's own estimate could
not be rebuilt from its database (``read_guides`` gives no parasitics,
GRT-0008), so the figures are those of the routed tree:

===================================== =============== ===============
Figure, BC, ``func``                  estimate        routed clock
===================================== =============== ===============
endpoints below the 15 ps margin      242             3,235
worst hold slack (ps)                 -5.8            -118.6
===================================== =============== ===============

The repair after global route in pass-11 met 3,194 endpoints (worst
-176.4 ps, after its design and setup repairs). Of the 3,235, 2,866 are
captured below one trunk net of the clock gates' tree,
``clknet_2_1_0_clk``, the net of the slew miss:

===================== ========= ===================== =====================
Branch                Registers Late arrival from the Same, routed clock
                                mean, estimate (ps)   (ps)
===================== ========= ===================== =====================
below                 5,027     -30 to +16 (mean +2)  -3 to +132 (mean +73)
``clknet_2_1_0_clk``
other gated branches  10,801    -15 to +17            -38 to +5 (mean -17)
register tree         9,035     -12 to +37            -34 to +15 (mean -20)
===================== ========= ===================== =====================

The wire of that net to its farthest load costs 32.7 ps at the estimate
and 123.0 ps routed (238 of its 536 um of guide on M2 to M4), and its slow
slew makes the three leaf buffers below it slower too. The four ingress
slot gates, the fill gate and copies of the cache and distribution gates
hang below it, and their data comes from flops of the register tree a few
um away (``bypass_data`` launches 1,962 of the misses, ``fill_data`` 377),
which routes about 20 ps early. Launch and capture share only the port
buffer for 2,056 of the pairs, so the whole movement falls on hold. Scan
order (297 of the misses are scan inputs) and the SRAM clocks (37 misses,
none below +0.7 ps) are not the cause. The tree of commit ``58e45f3`` had
the same net with the same pins on M5 to M7 (``ninth_pass.rst``, section
2). That the clock nets that commit ``272e598`` added around it changed
the router's layer choice is a reading, not a measurement.

The grid change of pass-12, which keeps that net on its layers, took the
global route's hold misses from a worst of -176.4 to -57.6 ps and its hold
cells from 3,086 to 1,056 (section 4). The tree stage's own 7,119 hold
cells remain. The gate trunk parts from the register tree right after the
port buffer, so a gated and a free register share about 34 ps of about
300 ps of insertion at BC, and the derates alone cost such a pair about
25 ps of hold at the estimate; the tree stage finds 5,843 endpoints below
the margin before its repair.

Trial cts-13 ran the tree stage on a copy of pass-11's placement with a
step that hangs each gate of the gate trunk on a buffer of its own fed from
the nearest register-tree net, in place of the climb (a change kept
outside the repository), stopped before the tree stage's repair, at the
placement estimate:

======================================= ================ ================
Figure                                  flow as is       cts-13
======================================= ================ ================
gates moved to the register tree        0                81 of 121
latest register after the mean, SS (ps) 45.1             36.8
endpoints below 15 ps, BC, ``func``     5,843            6,323
endpoints below 0 ps; worst (ps)        3,235; -77.2     2,824; -69.7
balance pads                            2,209            3,673
time at 3 threads                       3,561 s          3,762 s
======================================= ================ ================

The step capped the gates a net may take at three, which left four of the
five large ingress gates on the old trunk, and it aimed by the arrival at
the net's driver instead of the pin where each buffer stands, so the hung
gates came late and the balance target rose from 532 to 567 ps. The trial
is not taken. No global route ran on it.

6 What follows
==============

* Pass-12 through its detailed route, the ECO, GDS and the whole sign-off
  run, with the hold repair's cells and the utilization read against
  pass-11's.
* Utilization: the tree stage's hold cells, by hanging the gates on the
  register tree so that gated and free registers share more of their
  clock path (trial cts-13 again, aimed by each buffer's pin arrival and
  without the cap of three gates a net), judged at the tree and at global
  route.
* The ECO's setup margin: 160 swaps reached +1.8 ps, short of the stage's
  20 ps margin (RSZ-0062), so a route that comes out a few ps slower may
  miss again.
* Release 1.1 stays commit ``82318e4`` (pass-10) until a build of one
  commit passes.
