.. ---------------------------------------------------------------------------
.. first_pass.rst : first pass from placement through the clock tree
.. ---------------------------------------------------------------------------

==========================================
First pass: clock tree and global route
==========================================

1 Run
=====

Run pass-1 takes placement place-8b (RTL and flow of commit a06d52e, core 353
x 177 um) on through ``make final``: the clock tree with the SRAM clock pins
hung on the register tree (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), setup
repair on the worst 5% of failing endpoints and hold repair on every endpoint
at SS and FF together, then global route, detailed route, fill and GDS. The
figures below are the tool's own lines and the project's clock report
(``make clock-report``), which times one corner a session with placement
parasitics.

2 Clock tree
============

The tree took 20 minutes, 18 of them in repair. Setup repair started at
-28.9 ps with 2,830 failing endpoints in the flow mode (``scan_en`` free) and
ended at -13.8 ps with 7 endpoints, after resizing 1,444 instances (1,208 of
them to another Vt), 45 new buffers and one clone.

.. code-block:: text

   [INFO RSZ-0094] Found 2830 endpoints with setup violations.
       final |       3 |    1444 |       45 |      1 |    13 |    +0.0% |  -13.777 |     -112.6 |      -20.5 |      7 |
   [INFO RSZ-0046] Found 13018 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -219.529 | -183995.125 | u_cache.g_bank[1].u_data_ram.u_macro/wd_in[1]
       final |       0 |    1179 |            0 |    +4.0% | -192.494 | -107686.430 | u_cache.g_bank[1].u_data_ram.u_macro/wd_in[1]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock report of the tree (``4_cts.odb``) is below. Skew is the spread of
the arrivals in each group, and the last column is the largest distance from
the registers' mean arrival.

.. code-block:: text

   corner WC     pins    min ps   mean ps    max ps   skew ps from mean ps
   registers    24863     393.2     477.2     546.6     153.4         84.0
   port regs      693     432.1     499.3     544.9     112.8         67.7
   SRAM clocks     11     489.2     549.6     646.7     157.5        169.5

   corner BC     pins    min ps   mean ps    max ps   skew ps from mean ps
   registers    24863     255.3     295.9     350.4      95.1         54.5
   port regs      693     278.3     312.1     350.4      72.0         54.5
   SRAM clocks     11     300.3     356.3     446.7     146.4        150.8

Hold at the fast corner after repair, grouped by endpoint (one corner loaded,
placement parasitics, mode ``flow``), is below. Setup at that corner had 197
ps to spare.

================================ ========= ==========
Endpoint                         Endpoints Worst (ps)
================================ ========= ==========
SRAM write data (``wd_in``)      828       -191.1
Flop data (D)                    540       -84.6
Scan input (SI)                  1,182     -65.7
SRAM enable and addresses        12        -16.0
Scan enable (SE)                 1         -4.1
================================ ========= ==========

The SRAM clock pins were each hung on the nearest leaf of the ungated
register tree, which lay up to 106 um from a cache bank, because the flops
around the banks are mostly behind clock gates. The long stub into the 25 fF
clock pin made the banks' clock 70 to 170 ps later than the registers' mean,
so the write data, launched by flops near the early end of the tree and
passing only an inverter, misses the macro's 50 ps hold by up to 191 ps. The
register tree itself spreads by 153 ps at SS, and the flop and scan hold
misses come from that spread.

Trials on the same placement, outside the flow (clock tree alone, SRAM pins
hung, timing at FF with no repair), tried two changes to the hanging. A
buffer of its own beside each SRAM clock pin, fed from the nearest leaf, put
the cache banks at 389 to 424 ps at FF (register mean 323 ps) with the worst
hold at -160 ps, so the stub alone was not the cause. Choosing,
for each pin, the tree net whose arrival plus wire and buffer comes nearest
the mean put every SRAM within 50 ps of the mean (worst hold -107 ps) when
nets up to 260 um away were allowed, and left one bank 100 ps late when the
reach was held to 80 um. The second pass needs the clock to reach the cache
banks early, either from a tree net chosen by arrival with a buffered route
or from a branch built for them.

Three settings of the tree builder were tried the same way (tree alone, SS,
arrivals at the register clock pins, SRAM pins off the tree). None moved the
clock gates' clock pins, which stay 230 to 260 ps ahead of the flops.

================================= ======= ======= ======= ======= ===========
Setting                           Min ps  P10 ps  Median  P90 ps  Max ps
================================= ======= ======= ======= ======= ===========
BUFx12 (the flow's)               406.1   450.4   476.6   511.4   546.5
BUFx12, -balance_levels           406.1   450.4   476.6   511.4   546.5
BUFx12, clusters of 20 in 40 um   389.8   458.6   480.5   518.7   543.5
BUFx16f                           396.4   435.0   464.9   488.0   516.5
================================= ======= ======= ======= ======= ===========

The netlist of the tree (``4_cts.odb``, 164,465 instances with the clock
buffers and 1,179 hold buffers) was written out and run through the
project's gate-level simulations. Both passed.

.. code-block:: text

   make scan-sim NETLIST=build/gate/cts/4_cts.v CHAINS=build/gate/cts/scan_chains.txt
   chain  0  scan_in[0] scan_out[0]  length 1553  measured 1553  inverting yes  pass
   chain  1  scan_in[1] scan_out[1]  length 1554  measured 1554  inverting no   pass
   ...        (chains 2 to 15 alike, 1554 flops, not inverting)
   measured lengths 1553 to 1554, spread 1, limit 15
   SCAN PASS

   make xprop-sim NETLIST=build/gate/cts/4_cts.v
   unknown control bits before reset: 9 of 9
   clock gates with an unknown enable at edges -1 to 50: 0
   unknown bits at the last edge: w_req_data 0 of 64, e_out_data 0 of 128, scan_out 4 of 16 (x11xx11111111x11)
   XPROP PASS

No control output was unknown at any edge after reset. Four ``scan_out`` bits
stay unknown in the functional mode, where each is a chain's last flop,
which has no reset, and is read only while ``scan_en`` is 1.

3 Global route
==============

Global route started after 18 minutes of pin access and needed extra
iterations to remove overflow.

4 Detailed route
================

Detailed routing with 8 threads began with 19 minutes of pin access and was
killed by the kernel's out-of-memory handler 72 minutes in, at 70% of the
first iteration. The process held 49 GB (the machine has 47 GB and no swap).
Its own lines are below.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:19, memory = 16797.62 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:09:38, memory = 32207.12 (MB).
       Completing 30% with 10680 violations.
       elapsed time = 00:15:15, memory = 37189.84 (MB).
       Completing 50% with 21474 violations.
       elapsed time = 00:27:06, memory = 40456.85 (MB).
       Completing 70% with 21490 violations.
       elapsed time = 00:43:12, memory = 42180.54 (MB).
   Command terminated by signal 9
   Elapsed time: 1:11:42[h:]min:sec. CPU time: user 31133.01 sys 903.24 (744%). Peak memory: 48986228KB.

The violations arrived in two steps of about 10,700, each within one tenth of
the workers, which points at two regions rather than a spread of small
conflicts.

To see whether the memory follows the thread count, the same route was
started again with 4 threads and stopped at 20% of its first iteration
(``build/flow``, outside ``make``). Its memory matched the 8-thread run at
each step, so it follows the routed area, and fewer threads will not bring
the route within the machine.

========= ========================= =========================
Progress  8 threads                 4 threads
========= ========================= =========================
10%       16.8 GB after 4.3 minutes 15.9 GB after 7.9 minutes
20%       32.2 GB after 9.6 minutes 31.5 GB after 17.8 minutes
========= ========================= =========================

The next pass had to find what the router keeps for each routed region (the
power grid's straps and vias over the macros, and the pin-dense channels
between the cache banks, were the first suspects) before a full route was
tried again. Run pass-2 (``second_pass.rst``) found that the router keeps
each worker of a batch until the batch is committed, neither suspect, and
routed the design with swap added. No fill, GDS or sign-off run exists from this pass, so
``signoff/pending`` has no rows from it yet.
