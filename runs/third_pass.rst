.. ---------------------------------------------------------------------------
.. third_pass.rst : second full pass to GDS (run pass-3)
.. ---------------------------------------------------------------------------

======================================
Second full pass to GDS: run pass-3
======================================

1 Run
=====

Run pass-3 takes the frozen RTL (commit ``7ad6ca3``) through the flow of
commit ``61b4c89``. Synthesis, floorplan and placement are those of pass-2,
whose inputs did not change, and the flow was run again from the clock tree
on. The clock tree stage differs from pass-2 in three ways: the early gates
and leaves are padded up to the late edge leaves (``flow/clock_balance.tcl``,
trials in ``clock_tree.rst``), the SRAM clock climb pads an overshoot back
toward the mean instead of taking it back, and repair covers half of the
failing endpoints with 20 ps of setup and 15 ps of hold margin, with design
repair after hold repair. Every stage ran with 8 threads.

2 Clock tree
============

The stage took 39 minutes: 18 for the balance and the SRAM clocks, 9 for
setup repair, 9 for hold repair and 2 for design repair and a second hold
pass. The balance added 2,335 BUFx2 pads and brought every SRAM clock pin
within 10 ps of the register mean.

.. code-block:: text

   [INFO RSZ-0094] Found 5849 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 2924 out of 5849 (50.00%) violating endpoints...
       final |       0 |    2104 |       28 |      2 |    22 |    +0.1% |  -13.230 |      -29.7 |     -211.7 |    363 | chunk_coord\[1\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 18115 endpoints with hold violations.
       final |       2 |     453 |            0 |    +6.0% | -17.264 | -604.189 | u_cache.fill_write_data[404]$_DFFE_PP_/SI
   repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0046] Found 727 endpoints with hold violations.
       final |       2 |       1 |            0 |    +0.2% |   6.317 |   0.000 | u_stationary.u_chunker.flit_element[118]$_DFFE_PP_/SI

The clock report of the tree after repair (``4_cts.odb``, placement
parasitics, one corner a session):

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     448.8     520.3     559.2     110.4         71.5
   port registers         693     475.7     536.7     559.2      83.5         44.6
   SRAM clock pins         11     517.9     523.7     532.0      14.0         11.7

   corner BC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     287.8     321.1     359.0      71.2         37.9
   port registers         693     318.0     332.7     357.6      39.6         36.5
   SRAM clock pins         11     317.9     324.6     333.7      15.8         12.6

``make hold-report`` finds no failing hold endpoint at FF in ``func`` or in
the flow mode (worst +6.3 ps). The tree has 160,874 cells against 153,141 on
pass-2's final database, of which 18,304 are HB4 delay cells (pass-2: 12,905)
and 2,335 are pads. Of the delay cells' chains 13,011 end at a scan input, so
hold repair is sized by the scan links, not by the tree (``clock_tree.rst``,
section 3).

3 Global route
==============

Global route took 17 minutes and 4.7 GB, with no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1399612        523818           37.43%             0 /  0 /  0
   M3             1925021        628819           32.67%             0 /  0 /  0
   M4             1480680        441511           29.82%             0 /  0 /  0
   Total          8491365       1995330           23.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1451613 um

4 Detailed route
================

Detailed route took 2 h 44 min at 8 threads (2 h 29 min in the router) and
peaked at 48.8 GB with the 72 GB swap file beside the 47 GB of memory, during
which the tree trial cts-6 and a CI rehearsal also ran. It ended with no
violation after 9 iterations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54692.
   [INFO DRT-0199]   Number of violations = 7931.
   [INFO DRT-0199]   Number of violations = 251.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:25:33, elapsed time = 02:29:25, memory = 43638.64 (MB), peak = 47646.61 (MB)
   Elapsed time: 2:43:45[h:]min:sec. CPU time: user 66231.72 sys 2400.85 (698%). Peak memory: 48790128KB.

5 Final database
================

Fill, the final report and the GDS took 14 minutes. The final database holds
160,874 cells (22,443 um2, 5.3% SLVT). The project's reports on it, with the
final SPEF, one corner a session:

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     455.3     518.3     660.5     205.2        142.2
   port registers         693     459.0     523.7     657.9     198.9        139.6
   SRAM clock pins         11     489.7     506.2     533.4      43.7         28.6

   corner TC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     357.3     395.1     532.8     175.4        137.7
   port registers         693     360.7     399.6     530.8     170.0        135.6
   SRAM clock pins         11     373.4     385.9     411.8      38.3         21.7

   corner BC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     299.4     325.6     460.7     161.3        135.1
   port registers         693     305.1     329.4     459.1     154.0        133.5
   SRAM clock pins         11     306.1     317.6     342.5      36.4         19.5

   check_floorplan: build/flow/results/asap7/lazarette_spmm/base/6_final.odb
     utilization 50.8 % (target 46 +- 2)
     SLVT share 5.3 % of 160874 cells (limit 28)
     16 chains of 1553 to 1554 flops
   VIOLATION: utilization 50.8 % is outside 46 +- 2 %

The registers' mean and minimum match the estimate of the tree stage within
a few picoseconds, but the routed tree has a late tail that the estimate did
not show: the latest registers arrive 142 ps after the mean at SS and 135 ps
at FF (estimate: 39 and 38), and some port registers are among them. The
tail comes from the trunk nets of three gated groups that cross the data RAM
banks and were routed round them at twice the estimated length
(``clock_tree.rst``, section 5, run grt-1). The
SRAM clock pins stay within 29 ps of the mean at every corner (pass-2: 50).

6 Not done
==========

The project's scan shift and four-state simulations were not run on this
netlist, nor were the views.
The sign-off command was not run on this database as a whole; the figures
above are the project's own reports.
