.. ---------------------------------------------------------------------------
.. sixth_pass.rst : the release run (pass-6) and hold repair after global route
.. ---------------------------------------------------------------------------

==========================================================================
The release run pass-6, and hold repair after global route
==========================================================================

1 Why
=====

The sign-off run of pass-5 did not end: the machine was shut down while it
ran, and the build folder went with it (``fifth_pass.rst``, section 5).
Run pass-6 is therefore ``make signoff`` as one command again, on a clean
clone of commit ``58e45f3``, whose flow inputs are those of commit
``c905798`` (pass-5), with an empty ``build`` directory, started at 10:47.
It is the release run of release 1.0. While it routed, three trials on its
global-routed database tried hold repair in the sign-off modes (section 2),
which became the last step of ``flow/grt_post.tcl`` after the run.

2 Trials: hold repair after global route in the sign-off modes
==============================================================

Sign-off's hold misses of pass-4 and pass-5 lie below the late gate copies
in the middle of the die, and the flow repairs hold only in the tree stage,
against the placement estimate. At global route, the flow's mode shows them
too, but also paths from the ``scan_en`` port to scan-enable pins, which
neither sign-off mode times and on which a hold repair in the flow's mode had
not finished after 28 minutes (grtrep-2, ``fifth_pass.rst``). The trials
repaired hold with ``scan_en`` held at 0 (``func``) and then at 1
(``shift``) instead.

Each trial ran on a copy of pass-6's ``5_1_grt.odb`` (after the repair of
``flow/grt_post.tcl``), at one thread beside the detailed route, with SS and
FF loaded, the global route's parasitics, and the project's SDC read after
the parasitics, since its port budgets count from the mean clock arrival.
The trial scripts are kept outside the repository. grthold-1 and grthold-2
call ``repair_timing -hold`` with no setup margin and the hold margin named;
grthold-3 sources the hold block of ``flow/grt_post.tcl`` as committed,
from the flow-mode SDC that the route stage writes, with the flow's 15 ps
margin, and is the flow's form.

=========== ====== ========= ========== ========== ========== ========== ======= =======
Trial       Margin Endpoints func hold  func hold  shift hold shift hold Setup   Minutes
            (ps)   found     SS (ps)    FF (ps)    SS (ps)    FF (ps)    SS (ps)
=========== ====== ========= ========== ========== ========== ========== ======= =======
before      -      -         -22.1 (21) -37.0      +27.2      +10.8      -2.7    -
                                        (215)
grthold-1   10     350       +22.2      -0.6 (1)   +27.2      +10.8      -2.7    3.8
grthold-2   15     609       +28.8      +8.6       +33.5      +15.0      -2.7    4.3
grthold-3   15     625       +28.8      +8.6       +35.0      +15.0      -2.7    5.1
=========== ====== ========= ========== ========== ========== ========== ======= =======

Slack is the worst after the repair and the incremental route that follows
it, with the global route's parasitics; a count in brackets is the number of
endpoints below zero. Setup is the worst at SS in ``func`` (one endpoint
below zero in every row). The endpoints found are those below the margin in
``func``; the ``shift`` pass that followed found none in any trial.
The minutes are the repair's and the route's wall time at one thread.

- The worst endpoints before repair are the distribution stage's fiber and
  data registers and the cache's fill data registers
  (``u_distribution.stage_fiber[0]``, -37.0 ps at FF), the same class as
  sign-off's hold misses of pass-5.
- grthold-3 added 599 cells (158,358 to 158,957 in the session, taps
  included) and left the setup slack where it was. In the flow's mode the
  worst hold after it is -7.9 ps at SS and -4.3 ps at FF, on ``scan_en``
  paths that the repair did not see by design.
- The repair counted 350 to 625 endpoints, against the 5,880 that the tree
  stage's repair found on pass-6's tree, so the tree stage's repair carries
  most of the work and this one takes the part that the routed clock adds.

The block that grthold-3 ran is the last step of ``flow/grt_post.tcl`` from
the commit that added this section on. No routed run has used it yet, so its
effect on sign-off's extracted hold is not measured, and the release run
below was built without it.

3 Run pass-6
============

============================== ================ =========================
Stage                          Wall time        Peak memory
============================== ================ =========================
Synthesis                      5 min            (not read)
Floorplan                      1 min            (not read)
Placement                      8 min            2.0 GB
Clock tree                     40 min           3.3 GB
Global route with repair       55 min           4.9 GB
Detailed route, 14 threads     2 h 11 min       48.8 GB
Fill and final report          4 min            (not read)
GDS                            16 min           (not read)
============================== ================ =========================

The flow took 4 h 19 min from an empty ``build`` to the final GDS (10:47 to
15:06). Every stage repeated pass-5: the tree stage split 29 gates into 62
copies and its repair found 6,837 setup and 5,880 hold endpoints as in
pass-5; the global route's repair ended at -2.74 ps with no slew or
capacitance violation, as in pass-5; and the detailed route went through
the same violation counts (53,203 after the first iteration, 0 after the
eighth) to the same 1,175,024 um of wire and 1,658,429 vias. The route took
14 minutes longer than pass-5's (its second iteration 47 minutes), because
the trials of section 2 ran beside it: they took about 5 GB, the router then
kept up to 21 GB in swap, and for some minutes the router waited on swap
with the machine's CPU 90% idle. Its own peak was 47.6 GB (pass-5: 47.7).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53203.
   [INFO DRT-0267] cpu time = 06:00:15, elapsed time = 00:32:01, memory = 44029.92 (MB), peak = 45603.39 (MB)
   [INFO DRT-0199]   Number of violations = 7156.
   [INFO DRT-0267] cpu time = 08:32:11, elapsed time = 00:47:20, memory = 44398.38 (MB), peak = 47646.46 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:39:39, elapsed time = 02:01:46, memory = 41936.87 (MB), peak = 47646.46 (MB)
   Elapsed time: 2:11:03[h:]min:sec. CPU time: user 83144.87 sys 4317.52 (1112%). Peak memory: 48789976KB.

4 Trial: the ECO stage's repair on pass-6's routed database
===========================================================

Trial eco-6 ran the first session of the ECO stage (``flow/eco.tcl``, in
the form that repairs setup in ``func`` and hold in ``func`` and then
``shift``, as after global route) on a copy of pass-6's ``5_2_route.odb``,
at two threads beside the final stage, with ``make eco-dev`` and a memory
need of 4,096 GB, so that the memory check stopped it before the ECO's
detailed route. The extraction took 4 minutes and the repairs 8.

.. code-block:: text

   eco: before {setup func WC} -15.5 {hold func WC} -19.6 {setup func BC} 312.1 {hold func BC} -36.9
               {hold shift WC} 25.1 {hold shift BC} 9.1 {max slew violations} 77 {max capacitance violations} 0
   [INFO RSZ-0034] Found 48 slew violations.
   [INFO RSZ-0038] Inserted 27 buffers in 49 nets.
   [INFO RSZ-0094] Found 1574 endpoints with setup violations.
       final |  0 | 1103 | 0 | 1 | 2 | +0.0% | 8.918 | -910.4 | 0.0 | 10 | u_stationary.u_chunker.fiber_index\[15\]$_SDFFE_PP0P_/D
   [INFO RSZ-0051] Resized 1103 instances: 12 up, 0 up match, 0 down, 1091 VT
   [INFO RSZ-0046] Found 784 endpoints with hold violations.
   [INFO RSZ-0033] No hold violations found.
   eco: 1925 cells changed, 4199 nets touched, 3268 wires destroyed

With the extracted parasitics of the routed database, the figures before
the repair are those of sign-off (section 5): setup -15.5 ps at SS, hold
-19.6 ps at SS and -36.9 ps at FF in ``func``, and 77 pins over the slew
limit. Design repair buffered 49 nets, setup repair worked on half of the
1,574 endpoints below its 20 ps margin, mostly by threshold voltage
(1,091 of 1,103 resized cells), and ended at +8.9 ps, and hold repair in
``func`` left no endpoint below 15 ps. These after-figures time the
changed nets without wires, so they are not a result: the ECO's detailed
route would reroute 4,199 nets (3,268 of them with wires destroyed), and
that route, about 45 GB on pass-2's database, was not run here, since the
sign-off runs of pass-6 were using the machine.

5 Own checks and sign-off run
=============================

The own checks ran one after another beside the sign-off run, as ``make
signoff`` orders them, and repeated pass-5's figures: ``make scan-sim``
SCAN PASS (16 chains of 1,553 to 1,554 flops), ``make xprop-sim`` XPROP
PASS (3 of the 16 ``scan_out`` bits unknown after reset, reported only),
``make final-checks`` FAIL on utilization alone (49.1% against 46 +- 2;
SLVT 6.5% of 150,347 cells), with the clock report of section 4 of
``fifth_pass.rst`` unchanged (port registers within 42.1, 32.8 and 28.2 ps
of the mean at SS, TT and FF), and ``make views`` PASS (LEF; Liberty at SS and FF with no port budget missed by the models; the netlist with its SPEF and SDC in OpenSTA within 1.0 ps in both modes at SS and FF).

``signoff run signoff/lazarette_spmm.toml -j 11 --record`` ran on the final
database in the clone's own ``build/``, with the clone's ``signoff/pending``
(that of commit ``58e45f3``, whose rows carry pass-4's figures), and took
71 minutes. It ends **SIGNOFF OPEN**:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1822 s
           fail slew/func/SS: 77 pins over; worst fill_data[96]$_DFF_P_/D 0.3732 ns (at most 0.32), _201031_/A 0.3671 ns (at most 0.32)
           fail slew/func/TT: 13 pins over; worst u_distribution.stage_data[253]$_DFFE_PN_/D 0.3357 ns (at most 0.32)
           fail slew/func/FF: 4 pins over; worst u_distribution.stage_data[253]$_DFFE_PN_/D 0.326 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1846 s
           fail setup/func/SS: -0.015453 ns (at least 0), _237327_/QN to lanes[3].u_lane.op_key[10]$_SDFFE_PP0P_/D; 12 of 50856 endpoints miss, by 0.07307 ns in all
           fail hold/func/SS: -0.019589 ns (at least 0), u_cache.line_data[132]$_DFFE_PP_/QN to u_distribution.stage_data[132]$_DFFE_PN_/D; 26 of 50856 endpoints miss
           fail hold/func/TT: -0.027057 ns (at least 0), u_distribution.g_lane[4].buffer_data[0][370]$_DFFE_PP_/QN to u_distribution.stage_data[441]$_DFFE_PN_/SI; 49 of 50856 endpoints miss
           fail hold/func/FF: -0.036888 ns (at least 0), u_cache.line_fiber[0]$_DFFE_PP_/QN to u_distribution.stage_fiber[0]$_DFFE_PN_/D; 133 of 50856 endpoints miss
   OPEN  clocks       8 of 10 items passed, 3294 s
           fail slew/func/TT: 134.95 ps (at most 60), u_distribution.g_lane[0].buffer_last[1]$_DFFE_PP_/CLK; 16 of 24863 pins over
   PASS  routing      6 of 6 items passed, 4280 s
   SIGNOFF OPEN lazarette_spmm (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``shift`` items of ``electrical``, ``slack`` and ``clocks`` fail with
the same figures and paths as those of ``func`` (left out above). Every other
group passed: lock, size, placement, structure, design, bench, coverage,
crossings, equiv, grid, gatesim, lvs, mutants, power (111.0 mW at SS with the
``workload`` activity), macros, parasitics, corners, ir (1.85% on ``VDD``,
1.68% on ``VSS``), drc (137 of 684 windows), rtl, exceptions, constrained,
sdc, routing (1,175,024 um of wire, none above M7) and goals. The port
registers pass ``clocks`` again. The verdict is OPEN because every failing
item had a row in the clone's ``signoff/pending``; those rows carried
pass-4's figures, and the rows of the commit that records this run carry
pass-6's. The run wrote ``runs/signoff.csv`` with ``--record``.

The setup miss is a path of fifteen cells, three of them placement buffers,
whose launching register ``_237327_`` hangs below three balance pads on a
late leaf: the clock reaches it at 552 ps and the capturing register at 442
ps (with the late and early derates), so 110 ps of the tree's spread run
against the path. The clock-pin slew miss is at the pin that was worst in
pass-4 (126 ps there), with 16 pins over against 24; the gate split did not
reach its net, and the nets of pass-6's pins were not read in this session.

6 ``signoff run --release``
===========================

``signoff run signoff/lazarette_spmm.toml --release -j 4 --out
build/signoff/release`` started at 15:06 on the same build, beside the
sign-off run, and ended at 16:38 with exit 1:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 2290 s
   FAIL  slack        29 of 36 items passed, 2307 s
   FAIL  clocks       8 of 10 items passed, 3693 s
   PASS  routing      6 of 6 items passed, 4879 s
   PASS  drc          3 of 3 items passed, 5410 s
   PASS  mutants      2 of 2 items passed, 5516 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL lazarette_spmm (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The three groups fail with the same items as in the sign-off run, since with
the release bars an item on the pending list fails; every other group
passes, and ``record`` compares the figures with ``runs/signoff.csv``.

7 Before and after, by class
============================

========================== ======================== ========================
Class                      pass-4                   pass-6
========================== ======================== ========================
Setup, ``func``, SS        -182 ps, 1,288 endpoints -15.5 ps, 12 endpoints
Hold at SS, TT, FF         -46, -61, -67 ps         -19.6, -27.1, -36.9 ps
Hold endpoints             55, 94, 363              26, 49, 133
Slew over the limit, SS    1,092 ps, 757 pins       373 ps, 77 pins
Capacitance over the limit 40.3 fF, 4 pins          none
Port registers (clocks)    PASS                     PASS
Clock-pin slew at TT       126 ps, 24 pins          135 ps, 16 pins
Static IR drop, VDD        1.84%                    1.85%
Power at SS                110.6 mW                 111.0 mW
Cells; cell area (um2)     149,685; 21,302          150,347; 21,418
========================== ======================== ========================

The repair after global route (design and setup with that route's
parasitics) is what moved setup and slew: setup from -182 to -15.5 ps and
the slew misses from 757 to 77 pins, with no capacitance miss left. Hold
improved with the gate split but is still repaired only in the tree stage in
this flow. The cell count rose by 662 and the area by 116 um2, so the
utilization stayed at 49.1%.

8 Not done, and next
====================

- The ECO stage is not in the path to GDS. Its repair session (trial eco-6)
  repaired every class of pass-6's misses at its estimate; its detailed
  route needs about the memory of a full route and has not been run. The
  next pass should run it from ``5_2_route.odb`` with the machine to itself,
  and make it a stage of ``make signoff`` if the route comes back clean.
- Hold after global route (commit ``fa5c487``) has been judged at global
  route only; the next routed run shows its effect on sign-off's hold.
- The slew misses of pass-6 are wires that the global route's estimate
  puts under the limit and the extraction over it by up to 17%; the ECO's
  design repair with extracted parasitics took them (48 found, 49 nets
  buffered in eco-6).
- The setup miss runs against 110 ps of the tree's spread: its launching
  register hangs below three balance pads on a late leaf. The late tail of
  the routed tree (section 4 of ``fifth_pass.rst``) is the common cause of
  the setup and hold misses that remain.
- Utilization stays at 49.1% against 46 +- 2; the tree stage's 7,189 HB
  delay cells and the repairs' buffers are the growth since placement.
