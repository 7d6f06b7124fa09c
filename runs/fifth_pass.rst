.. ---------------------------------------------------------------------------
.. fifth_pass.rst : repair after global route, and the release run (pass-5)
.. ---------------------------------------------------------------------------

=================================================================
Repair after global route, and the release run: run pass-5
=================================================================

1 Why
=====

In run pass-4 (``fourth_pass.rst``) the misses of sign-off's ``electrical``
and most of its setup miss sat on long single-load wires: 757 pins over the
320 ps slew limit at SS, worst 1,092 ps, behind BUFx2 and BUFx3 placement
buffers that drive 95 to 125 um, and setup at -182 ps through such wires.
Design repair had last run in the tree stage, against the placement
estimate. The trials below read the same classes on pass-4's global route
(``5_1_grt.odb``, flow of commit ``b7cf7d7``) with the global route's
parasitics, at SS and FF together, and tried the repair there. Each ran at 4
threads on a copy of the database, outside ``make``, with the trial scripts
kept outside the repository; the flow's own form is ``flow/grt_post.tcl``.

2 Trials on pass-4's global route
=================================

Before any repair the global route's parasitics show 683 pins over the slew
limit and 2 over the capacitance limit (sign-off on the routed database: 757
and 4), a worst setup slack of -151 ps (sign-off -182) and a total of
-650 ns, so the estimate finds the same classes as sign-off.

========= =============================================== ======= ========== ====== ==== ======= =======
Trial     Repair                                          Slew    WNS (ps)   TNS    Hold Buffers Minutes
                                                          pins               (ns)   (ps)
========= =============================================== ======= ========== ====== ==== ======= =======
before    none                                            683     -151.0     -650.2 -85  -       -
grtrep-1  design, no margin, platform don't-use list      0       -113.6     -242.7 -70  701     1.1
grtrep-2  grtrep-1, then setup on 20% of endpoints        0       -20.0      -1.5   -77  902     13.3
grtrep-3  design at 10% margin, then setup (commit        0       -51.4      -49.8  -72  869     9.2
          ``8950384``)
grtrep-4  design without margin, then setup (commit       0       -13.6      -0.7   -94  706     14.1
          ``c905798``)
grtrep-5  grtrep-3 with setup repair given no hold margin 0       -51.4      -49.8  -72  869     9.9
========= =============================================== ======= ========== ====== ==== ======= =======

Slack is the worst over SS and FF in the flow's SDC mode after the
incremental route that follows each repair; hold is the worst hold slack,
which the repair did not target. Buffers are those that the repairs
inserted; the minutes are wall time on a loaded machine.

- grtrep-1: design repair found 379 nets over the slew limit and one over
  the capacitance limit, inserted 701 buffers and resized 36 cells in 63
  seconds; the incremental route and detailed placement took 5 seconds (max
  displacement 19 um). Every slew and capacitance violation was gone.
- grtrep-2: setup repair found 15,112 endpoints below the 20 ps margin and
  worked on 3,022 (inserted 201 buffers, resized 1,814 cells, 1,423 of them
  by threshold voltage, cloned 26). Hold repair followed: it found 1,388
  endpoints, and after 28 minutes the total hold slack had gone from -8.0 to
  -1.0 ns while the worst, -75 ps at ``u_cache.line_data[12]/SE``, had not
  moved. It was stopped by hand.
- grtrep-3: the committed first form of ``flow/grt_post.tcl`` also allows
  the tree stage's HB delay cells and larger scan flops, and repairs design
  with a 10% slew and capacitance margin. Design repair then buffered 483
  nets (769 buffers), and setup repair stopped at -51 ps on
  ``lanes[0].u_lane.op_b[2]/D`` with 8,438 endpoints still below the
  margin.
- grtrep-4 and grtrep-5 split grtrep-3's two differences from grtrep-2.
  Without the margin (grtrep-4) design repair buffered 379 nets again and
  setup repair ended at -14 ps; without the hold margin in the setup repair
  (grtrep-5) nothing changed. The margin is therefore the cause, and the flow
  of commit ``c905798`` repairs design without it.

The worst hold slack of grtrep-4 (-94 ps) and of grtrep-2's unmoved endpoint
are paths from the ``scan_en`` port to scan-enable pins of the cache's line
registers (``u_cache.line_data[*]/SE``). The flow's SDC mode times
``scan_en`` as a west input so that the scan-enable tree gets built; in the
``func`` and ``shift`` modes of sign-off the port is held constant by case
analysis and these paths are not timed. They do not count against sign-off's
hold, but they make the flow's worst hold figure at global route useless as
a guide, and a hold repair at this stage would spend its time on them.

3 Clock-pin slew of pass-4
==========================

Sign-off's ``clocks`` failed pass-4 on clock-pin slew at TT (126 ps on 24
pins against 60). A report session on pass-4's final database with its SPEF
at TT listed every register clock pin over 60 ps with its leaf net. All four
nets are gated trees' nets driven by one BUFx12:

================================ ====== ================ ============ ==========
Net                              Loads  Spread (um)      Pins over 60 Worst (ps)
================================ ====== ================ ============ ==========
``clknet_3_3_0__128664_``        21     33 x 15          21           82.2
``clknet_2_1__leaf__128655_``    15     64 x 33          1            83.8
``clknet_3_0__leaf__128640_``    6      77 x 16          1            125.8
``clknet_leaf_53__128646_``      6      26 x 7           1            67.6
================================ ====== ================ ============ ==========

The first drives 21 registers directly from a branch of a gated tree, and
the other three drive a few loads over 60 to 80 um: in each the gated tree
was built over a wide group of registers, which is what the gate split of
commit ``147fa15`` divides. Pass-5 is the first routed run with the split,
so its sign-off run tells whether these nets remain.

4 Run pass-5
============

Run pass-5 is ``make signoff`` as one command on a clean clone of commit
``c905798`` (RTL of commit ``7ad6ca3``, flow with the gate split, the clock
layers and the repair after global route), with an empty ``build``
directory, started at 06:01. Its stages and their figures follow as they
end.

============================== ================ =========================
Stage                          Wall time        Peak memory
============================== ================ =========================
Synthesis                      7 min            0.6 GB
Floorplan                      1 min            1.0 GB
Placement                      10 min           2.0 GB
Clock tree                     42 min           3.3 GB
============================== ================ =========================

The tree stage split 29 clock gates into 62 copies (the largest,
``u_config.u_active_gate.u_icg``, 1,118 registers over 194 um, into 6), as
in trial cts-8, and repeated cts-8's database exactly: 149,579 cells and
21,310 um2 of cell area, utilization 49.0% by the project's cell report.
Setup repair ended at +9.8 ps against the 20 ps margin (6,837 endpoints
found); hold repair found 5,880 endpoints and left none below the 15 ps
margin. ``clock_report.tcl`` on ``4_cts.odb`` (placement estimate, one corner
a session):

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     474.2     527.3     574.3     100.1         53.1
   port registers         691     520.4     540.0     574.3      53.9         47.0
   SRAM clock pins         11     514.3     522.9     532.7      18.4         13.0

   corner BC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     291.0     323.3     357.5      66.5         34.3
   port registers         691     318.8     334.4     357.5      38.7         34.3
   SRAM clock pins         11     318.4     324.5     334.3      15.9         11.1

Global route took 53 minutes: 9 minutes of pin access, 8 of routing with no
overflow (M2 39.5%, M3 35.2%, 1,476,897 um), and 35 of the repair in
``flow/grt_post.tcl``. On this tree the repair had fewer endpoints to work
than on pass-4's: design repair buffered 397 nets (624 buffers, 110 cells
resized, 10 minutes), and setup repair found 4,457 endpoints below the 20 ps
margin (15,523 in trial grtrep-4), worked on 891, inserted 118 buffers,
resized 1,850 cells (1,322 of them by threshold voltage) and cloned 27, in
24 minutes. The machine reported 14% of its CPU time stolen by the host
during this stage, which is why the same work took about twice the trials'
time.

.. code-block:: text

       final |     +0.3% |     110 |     624 |           397 |         0
   [INFO RSZ-0094] Found 4457 endpoints with setup violations.
       final |       1 |    1850 |      118 |     27 |    73 |    +0.1% |    7.307 |        0.0 |        0.0 |     98 | _237306__part4/SE
   worst slack max -2.74
   tns max -2.74
   worst slack min -36.98
   grt_post: slew 0, capacitance 0

After the repair and its incremental routes the global route's parasitics
give a worst setup slack of -2.7 ps (pass-4 at the same point: -151 ps), no
slew or capacitance violation, and a worst hold slack of -37 ps in the
flow's mode, which also times the ``scan_en`` paths (pass-4: -85 ps).

Detailed route took 1 h 57 min at 14 threads (1 h 47 min in the router, 7
minutes of it in pin access), against 3 h 4 min at 8 threads in pass-4, and
ended with no violation after 8 iterations. It peaked at 48.9 GB of resident
memory (the router's own peak 47.7 GB, pass-4 at 8 threads 47.5 GB) and used
up to 25 GB of the swap file: the thread count shortened the route and did
not raise its memory, as pass-1 found for 4 and 8 threads. The router kept
about 12.6 threads busy in each long iteration, so the swap did not hold it
back. It left 1,175,024 um of wire and 1,658,429 vias.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53203.    (iteration 0, 29.6 min)
   [INFO DRT-0199]   Number of violations = 7156.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 4913.     (iteration 2, 22.0 min)
   [INFO DRT-0199]   Number of violations = 244.      (iteration 3, 12.0 min)
   [INFO DRT-0199]   Number of violations = 37.       (iteration 4)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 7)
   [INFO DRT-0267] cpu time = 21:20:49, elapsed time = 01:47:21, memory = 41508.80 (MB), peak = 47725.68 (MB)
   Elapsed time: 1:56:52[h:]min:sec. CPU time: user 79841.05 sys 3158.95 (1183%). Peak memory: 48871092KB.

Fill, the final report and the GDS took 11 minutes; the flow from an empty
``build`` to the final GDS took 4 h 6 min (06:01 to 10:07). The final
database has 150,347 cells without fill (pass-4: 149,685). The own checks
then ran beside the sign-off run, as ``make signoff`` orders them:

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     473.3     516.6     611.3     138.0         94.6
   port registers         691     495.8     524.9     558.8      63.0         42.1
   SRAM clock pins         11     488.4     505.5     531.0      42.6         28.3

   corner TC
   registers            24863     356.7     389.3     466.0     109.3         76.8
   port registers         691     371.2     396.4     422.1      50.8         32.8
   SRAM clock pins         11     365.0     382.7     407.0      42.0         24.3

   corner BC
   registers            24863     290.8     317.2     384.3      93.5         67.1
   port registers         691     300.6     324.0     345.4      44.8         28.2
   SRAM clock pins         11     295.2     313.2     336.4      41.2         22.0

   check_floorplan: .../6_final.odb
     utilization 49.1 % (target 46 +- 2)
     SLVT share 6.5 % of 150347 cells (limit 28)
     4 macro pairs face a channel, 4 soft blockages
     16 chains of 1553 to 1554 flops
   VIOLATION: utilization 49.1 % is outside 46 +- 2 %

The gate split shortened the routed tree's late tail: the latest register
now arrives 95 ps after the mean at SS (pass-4: 143), the spread is 138 ps
(pass-4: 208) and 94 at FF (148). The port registers stay within 42, 33 and
28 ps of the mean at SS, TT and FF (pass-4: 49, 23, 18); the SRAM clock pins
moved from 23 to 28 ps at SS. At global route with the estimate of the same
tree (``5_1_grt.odb``, report session outside ``make``), the 921 registers on
the 80 leaves whose latest register is more than 50 ps after the mean all lay
below eight clock gates and gate copies in the middle of the die (x 132 to
189 um, y 85 to 154 um): copies of the three channel gates of pass-4
(``_237288_``, ``_237273_``, ``_237264_``; 621 registers) and of two others
(``_237252_``, ``_237253_``; 300). Their leaf nets are 5 to 70 um long; the
delay gathers along the whole path, from the free trunk's delay buffers
through the balance pads and the gate to the gated tree's four levels.

``make scan-sim``: 16 chains of 1,553 to 1,554 flops in the restitched
order, SCAN PASS (10 s). ``make xprop-sim``: XPROP PASS, with 3 of the 16
``scan_out`` bits unknown after reset, as in pass-4. ``make final-checks``
fails on utilization alone, 49.1% against 46 +- 2 (pass-4: 49.0%).

5 The sign-off run of pass-5
============================

The sign-off run began at 10:07, beside the own checks. The machine was shut
down at about 10:50, before the run had ended, and the build folder went
with it, so pass-5 has no report of its own and none of its sign-off figures
is used anywhere. The flow inputs of commit ``c905798`` were run again
unchanged, as the release run pass-6 (``sixth_pass.rst``), which repeated
pass-5's databases stage by stage and took its sign-off run to the end.
