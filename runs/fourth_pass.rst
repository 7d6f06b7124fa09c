.. ---------------------------------------------------------------------------
.. fourth_pass.rst : third full pass to GDS (run pass-4)
.. ---------------------------------------------------------------------------

======================================
Third full pass to GDS: run pass-4
======================================

1 Run
=====

Run pass-4 takes the frozen RTL (commit ``7ad6ca3``) through the flow of
commit ``b7cf7d7``. Synthesis, floorplan and placement are those of pass-2
and pass-3, whose inputs did not change; the flow ran again from the clock
tree on. Against pass-3 it adds two things: the scan chains are restitched
leaf by leaf after the tree (``flow/scan_reorder.tcl``, run cts-6 in
``clock_tree.rst``), and the global router keeps the clock nets on M5 to M7
(``flow/grt_pre.tcl``, run grt-1). Every stage ran with 8 threads.

2 Clock tree
============

The stage took 44 minutes (setup repair 11, hold repair 4). It repeats run
cts-6 exactly: the same 2,335 pads, the same restitch and the same repair.

.. code-block:: text

   scan_reorder: 2569 leaves in 16 chains, 22141 scan inputs moved, 0 buffers removed
   [INFO RSZ-0094] Found 5865 endpoints with setup violations.
       final |       0 |    2149 |       24 |      2 |    22 |    +0.1% |  -22.037 |      -65.6 |      -63.0 |    347 | u_stationary.u_chunker.u_chunk_gate.u_icg/ENA
   [INFO RSZ-0046] Found 5801 endpoints with hold violations.
       final |       2 |    3215 |            0 |    +2.4% |  15.002 |   0.000 | u_ingress.slots[2].slot_data[228]$_DFF_P_/SI
   [INFO RSZ-0033] No hold violations found.

``make clock-report`` (``4_cts.odb``, placement estimate, one corner a
session):

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     449.0     520.3     558.9     109.9         71.2
   port registers         691     478.7     536.7     558.9      80.2         41.5
   SRAM clock pins         11     517.9     523.7     532.0      14.0         11.7

   corner BC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     287.9     321.1     359.0      71.1         37.9
   port registers         691     318.1     332.6     357.2      39.1         36.1
   SRAM clock pins         11     317.9     324.6     333.7      15.8         12.6

The database has 149,685 cells (21,302 um2), of which 7,118 are HB delay
cells and 2,335 are pads (pass-3: 160,874 cells, 18,304 HB).

3 Global route
==============

Global route took 20 minutes and 4.7 GB, with no overflow after 17 of its
30 extra iterations (pass-3: 10).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1399628        560904           40.08%             0 /  0 /  0
   M3             1925021        674308           35.03%             0 /  0 /  0
   M4             1480680        444734           30.04%             0 /  0 /  0
   M5             1506219        165254           10.97%             0 /  0 /  0
   M6             1053691        185519           17.61%             0 /  0 /  0
   M7             1126142         13549            1.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1477392 um

The clock arrivals with global-route parasitics at SS (the trial script of
run grt-1 on pass-4's ``4_cts.odb``, clock nets on M5 to M7):

.. code-block:: text

   group                 pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     533.3     606.3     709.9     176.6        103.5
   port registers         691     559.0     599.9     618.1      59.0         47.3
   SRAM clock pins         11     586.5     598.0     620.1      33.6         19.8

The port registers come within 50 ps of the mean at this estimate (pass-3's
tree on signal layers: 125). 1,065 registers sit on leaves whose latest
register is more than 50 ps after the mean; the latest are below the clock
gate of ingress slot 0, which stands in the channel east of data RAM bank 0
and reaches its first buffer west of the bank through 113 um of global route
for 22 um of distance.

4 Detailed route
================

Detailed route took 3 h 4 min at 8 threads (2 h 50 min in the router, 11
minutes of it in pin access) and ended with no violation after 9 iterations.
It peaked at 48.7 GB of resident memory (the router's own peak 47.5 GB) and
used up to 25 GB of the swap file, part of it while trials cts-7 and cts-8
and their global routes ran beside it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54257.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 7356.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 5273.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 246.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 8)
   [INFO DRT-0267] cpu time = 18:18:31, elapsed time = 02:50:06, memory = 38614.70 (MB), peak = 47549.58 (MB)
   Elapsed time: 3:03:30[h:]min:sec. CPU time: user 68399.50 sys 3135.14 (649%). Peak memory: 48690768KB.

5 Final database
================

Fill and the final report took 15 minutes. The final database has 149,685
cells and 21,302 um2 of cell area, as after the tree (no repair follows it),
with 7,118 HB delay cells and 2,335 pads. ``make final-checks`` (clock report
with the final SPEF, one corner a session, and the floorplan check) gives:

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     477.7     543.1     686.1     208.4        143.0
   port registers         691     494.3     547.6     570.8      76.5         48.8
   SRAM clock pins         11     520.6     535.1     551.2      30.6         22.5

   corner TC
   registers            24863     376.3     416.4     548.8     172.5        132.4
   port registers         691     393.8     418.2     433.2      39.5         22.7
   SRAM clock pins         11     398.1     410.6     431.4      33.3         18.3

   corner BC
   registers            24863     321.4     345.5     469.8     148.4        124.3
   port registers         691     329.6     345.9     363.6      34.0         18.1
   SRAM clock pins         11     327.0     340.4     363.5      36.5         18.5

   check_floorplan: .../6_final.odb
     utilization 49.0 % (target 46 +- 2)
     SLVT share 5.8 % of 149685 cells (limit 28)
     4 macro pairs face a channel, 4 soft blockages
     16 chains of 1553 to 1554 flops
   VIOLATION: utilization 49.0 % is outside 46 +- 2 %

With the clock nets on M5 to M7 the port registers come within 49 ps of the
mean at SS, 23 at TT and 18 at FF (pass-3: 140 at SS, 134 at FF), and the
SRAM clock pins within 23 ps. The registers' late tail remains, up to 143 ps
after the mean at SS: read leaf by leaf with the final SPEF at SS (the script
of run grt-1), 575 registers sit on leaves whose latest register is more than
50 ps after the mean, 550 of them below the three clock gates at x = 87 um
whose registers lie on both sides of the data RAM banks, and 15 below the gate
of ingress slot 2. These are the gates that the split of commit 147fa15
divides (``clock_tree.rst``, section 6).

``make scan-sim`` shifts a pattern through every chain of the final netlist
along the restitched order (``scan_chains_cts.txt``): 16 chains of 1,553 to
1,554 flops, chain 0 inverting, SCAN PASS (3 min 19 s). ``make xprop-sim``
releases reset after 8 cycles and finds no unknown control output and no
clock gate with an unknown enable; 3 of the 16 ``scan_out`` bits stay
unknown, which the check reports only, XPROP PASS.

6 Sign-off run
==============

``signoff run signoff/lazarette_spmm.toml -j 11 --record`` ran on the final
database from a checkout of commit ``b7cf7d7`` whose ``build/`` is the run's
own, beside the own checks, and took 60 minutes (the routing check alone 60). It ends **SIGNOFF FAIL**:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 1072 s
           fail slew/func/SS: 757 pins over; worst _149880_/A 1.092 ns (at most 0.32), _201153_/A 1.051 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst hold34516/Y 40.26 fF (at most 23.04), hold34786/Y 37.41 fF (at most 23.04)
   OPEN  slack        29 of 36 items passed, 1085 s
           fail setup/func/SS: -0.18208 ns (at least 0), _237309_/QN to u_distribution.stage_data[173]$_DFFE_PN_/D; 1288 of 50794 endpoints miss, by 46.31 ns in all
           fail hold/func/SS: -0.045714 ns (at least 0), u_distribution.stage_data[216]$_DFFE_PN_/QN to u_cache.line_data[29]$_DFFE_PP_/SI; 55 of 50794 endpoints miss
           fail hold/func/TT: -0.061071 ns ...; 94 of 50794 endpoints miss
           fail hold/func/FF: -0.067101 ns ...; 363 of 50794 endpoints miss
   FAIL  clocks       8 of 11 items passed, 2495 s
           fail pending/port_skew/*: nothing fails under the pending row lazarette_spmm:clocks:port_skew/*: remove the row
           fail slew/func/TT: 125.81 ps (at most 60), u_distribution.g_lane[0].buffer_last[1]$_DFFE_PP_/CLK; 24 of 24863 pins over
   PASS  routing      6 of 6 items passed, 3600 s
   SIGNOFF FAIL lazarette_spmm (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed: lock, size, placement, structure, bench, design,
crossings, coverage, equiv, grid, gatesim, lvs, power, mutants, parasitics,
corners, macros, drc, ir, rtl, constrained and sdc (antenna, frozen and
rebuilt do not apply). Against pass-2's full run:

========================== ======================== ========================
Class                      pass-2                   pass-4
========================== ======================== ========================
Setup, ``func``, SS        -238 ps, 1,879 endpoints -182 ps, 1,288 endpoints
Hold at SS, TT, FF         -77, -96, -105 ps        -46, -61, -67 ps
Hold endpoints             242, 680, 1,213          55, 94, 363
Slew over the limit, SS    617 ps, 476 pins         1,092 ps, 757 pins
Capacitance over the limit 31.5 fF, 2 pins          40.3 fF, 4 pins
Port registers (clocks)    up to 118 ps, FAIL       PASS
Clock-pin slew at TT       131 ps, 4 pins           126 ps, 24 pins
Static IR drop, VDD        1.83%                    1.84%
Cells; cell area (um2)     153,141; 21,717          149,685; 21,302
========================== ======================== ========================

The port registers pass at last, as the own clock report said. Hold improved
but still fails; its worst path (``slack`` report at FF) launches at 324 ps
from a flop below gate ``_237273_`` and captures at 468 ps on a flop below
gate ``_237288_``, whose net ``clknet_3_0_0__128670_`` takes 112 ps from its
buffer: one of the crossing nets of ``clock_tree.rst``, section 5. Setup's
worst path has a 1.09 ns data path through fourteen stages, where two
placement buffers and an OA21 drive 25 to 42 fF; the slew misses sit on
single-load nets of 95 to 125 um between BUFx2 or BUFx3 placement buffers and
their loads, read from the final database with its SPEF. Design repair after
the tree found only 9 slew violations at the placement estimate, so the
estimate misses the routed length of these wires just as it missed the clock
nets'.

7 Not done
==========

The gate split of commit ``147fa15`` was not routed. No repair was run with
global-route or extracted parasitics, and the ECO stage is not yet in the
flow, so the slew, setup and hold misses above stand as routed.
