.. ---------------------------------------------------------------------------
.. second_pass.rst : first full pass to GDS (run pass-2)
.. ---------------------------------------------------------------------------

=====================================
First full pass to GDS: run pass-2
=====================================

1 Run
=====

Run pass-2 takes the frozen RTL (commit ``7ad6ca3``) through the whole flow
of commit ``84b60e5`` from a clean build folder: synthesis, floorplan,
placement (the same 134,907 placed cells as place-8b, whose flow inputs it
shares), the clock tree, global route, detailed route, fill, final report and
GDS. The flow differs from pass-1 (``first_pass.rst``) in the clock tree
stage only: each SRAM clock pin gets a buffer of its own whose input is chosen
on the register tree by arrival (``flow/sram_clock.tcl``), and hold repair may
use the LVT HB delay cells. Every stage ran with 8 threads. The figures below
are the tools' own lines and the project's reports (``make clock-report``,
``make hold-report``), each naming its database.

2 Clock tree
============

The tree builder took 43 seconds and the post-tree script 16 minutes, 12 of
them in timing repair. Each SRAM clock buffer climbed the tree one level a
round while its pin's clock arrived after the registers' mean; the tag RAM,
whose nearest leaf was 4 um away, stopped 34 ps early, and one cache bank
stayed 40 ps late because the next level up came more than 60 ps early.

.. code-block:: text

   sram_clock: round 0, register mean 477.2 ps, 11 buffer inputs moved
   sram_clock: round 1, register mean 477.5 ps, 11 buffer inputs moved
   sram_clock: round 2, register mean 478.1 ps, 3 buffer inputs moved
   sram_clock: round 3, register mean 479.4 ps, 0 buffer inputs moved
   sram_clock: u_cache.u_tags.u_tag_ram.u_macro/clk on clknet_5_3_0_clk_regs (level 10, leaf 4.1 um away), arrival 445.4 ps, -34.0 ps from the register mean
   sram_clock: u_cache.g_bank[3].u_data_ram.u_macro/clk on clknet_3_3_0_clk_regs (level 9, leaf 96.8 um away), arrival 467.5 ps, -11.9 ps from the register mean
   sram_clock: u_cache.g_bank[0].u_data_ram.u_macro/clk on clknet_5_10_0_clk_regs (level 10, leaf 59.4 um away), arrival 519.3 ps, +39.9 ps from the register mean

The clock report of the tree after repair (``4_cts.odb``, placement
parasitics, one corner a session):

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     393.2     479.4     568.4     175.2         89.0
   port registers         693     432.1     521.6     568.4     136.3         89.0
   SRAM clock pins         11     445.5     467.2     519.4      73.9         40.0

   corner BC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     255.3     297.1     363.2     107.9         66.1
   port registers         693     278.3     324.2     363.2      84.8         66.1
   SRAM clock pins         11     275.0     292.8     329.1      54.1         32.0

The SRAM clock pins now lie within 40 ps of the mean at SS (pass-1: up to
170 ps late). The register tree is as wide as before, and the port registers
sit late in it: the west input registers hang on leaves that reach up to 89
ps after the mean at SS, so the port budgets, which count from the mean, give
them less hold than their neighbours.

Setup repair on the worst 5% of failing endpoints (flow mode, SS and FF
together) started at -268.3 ps on a clock gate's scan enable and ended at
-20.6 ps with 101 endpoints. Hold repair then found 12,817 failing endpoints
at the hold margin of 10 ps and inserted 12,905 HB4 delay cells (the tool's
count, 342, is reset by each rolled-back insertion; the number here is the
database's), for +4.4% area, and stopped with the worst at -57.6 ps.

.. code-block:: text

   [INFO RSZ-0094] Found 3203 endpoints with setup violations.
       final |       3 |    1823 |       48 |      1 |    12 |    +0.0% |  -20.593 |     -307.8 |     -459.4 |    101 | _237273_/SE
   [INFO RSZ-0046] Found 12817 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -138.674 | -124346.258 | bypass_data[422]$_DFF_P_/D
       final |      10 |     342 |            0 |    +4.4% | -57.592 | -6418.542 | bypass_data[355]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold at FF after repair by endpoint kind (``make hold-report``, ``4_cts.odb``,
placement parasitics):

===================== ============ =========== ============ ===========
Endpoint              func: count  func: worst flow: count  flow: worst
===================== ============ =========== ============ ===========
Register D            316          -50.0 ps    316          -50.0 ps
Register SI           179          -49.0 ps    179          -49.0 ps
SRAM ``wd_in``        45           -9.4 ps     45           -9.4 ps
Register SE           0            -           30           -3.7 ps
===================== ============ =========== ============ ===========

The worst path runs from the input port ``w_in_data[422]`` through two HB4
cells to its input register, whose clock arrives at 360.9 ps at FF while the
register that the port budget counts from sees 245.0 ps. The 12,905 delay
cells against a tree that spreads by 108 ps at FF show that the tree's
spread, not the SRAM hanging any longer, is what the next pass must narrow.

3 Global route
==============

Global route took 22 minutes (pin access included) and left no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1399523        517446           36.97%             0 /  0 /  0
   M3             1925021        625352           32.49%             0 /  0 /  0
   M4             1480680        439638           29.69%             0 /  0 /  0
   M5             1506219        188796           12.53%             0 /  0 /  0
   M6             1053691        198088           18.80%             0 /  0 /  0
   M7             1126142         22197            1.97%             0 /  0 /  0
   Total          8491276       1991517           23.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1440192 um
   [INFO GRT-0014] Routed nets: 152405

4 Detailed route
================

The router keeps each worker of a batch until the whole batch is committed,
and its violation count moved in steps at about each quarter of the workers,
so its memory follows the routed area of a batch, as pass-1 found, and not
the thread count. With a 72 GB swap file added beside the machine's 47 GB (by
hand, outside the repository; the process peaked at 47.7 GB resident, with
up to 13 GB swapped out), the route ran on. Its first iteration took 41 minutes and left 52,804 violations, most
of them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52804.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    462      0    237      0     39      0      3      0
   EOL                  0      0   3034      0    533      0    274      0     19      0      0      0      0
   Metal Spacing       61      0   1240      0   2585      0    553      0    104      0     16      0      2
   Recheck             54      0   9477      0   5730      0   1234      0    263      0     87      0     18
   Short                0      7   4865    165   1143     29    583     29    134     14    117      5      1
   eolKeepOut           0      0  16440      0   1832      0   1319      0     93      0      3      0      0
   [INFO DRT-0267] cpu time = 05:12:43, elapsed time = 00:41:06, memory = 46673.98 (MB), peak = 47723.89 (MB)

The route ended clean after nine iterations, 2 hours 33 minutes in all (10
minutes of pin access), with a peak of 48.9 GB by the process's own count.
No wire runs above M7.

============ ============ ========== ==========
Iteration    Kind         Violations Minutes
============ ============ ========== ==========
0            optimization 52,804     41.1
1            optimization 7,614      48.1
2            optimization 5,207      28.1
3            optimization 290        12.6
4            optimization 26         2.1
5            guide tiles  17         1.8
6            guide tiles  13         1.1
7            guide tiles  13         1.4
8            stubborn     0          4.1
============ ============ ========== ==========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1151860 um.
   Total wire length on LAYER M2 = 243683 um.
   Total wire length on LAYER M3 = 375663 um.
   Total wire length on LAYER M4 = 298559 um.
   Total wire length on LAYER M5 = 106952 um.
   Total wire length on LAYER M6 = 114369 um.
   Total wire length on LAYER M7 = 12631 um.
   Total wire length on LAYER M8 = 0 um.
   Total wire length on LAYER M9 = 0 um.
   Total number of vias = 1659018.
   [INFO DRT-0198] Complete detail routing.
   Elapsed time: 2:33:17[h:]min:sec. CPU time: user 63855.53 sys 2324.36 (719%). Peak memory: 48881220KB.

check_antennas found no net or pin violation after global and after detailed
routing (``ANT-0002 Found 0 net violations``, ``ANT-0001 Found 0 pin
violations``); the kit's technology LEF states no antenna rule, so this is
no evidence of antenna safety.
Fill cells then took the free sites (208,739 fillers and decaps).

5 Final database and GDS
========================

Fill, the final report (extraction at SS and FF) and the GDS merge took 9
minutes. The GDS holds the standard cells' layouts; the four SRAM masters are
LEF abstracts without a layout and are left empty by ``GDS_ALLOW_EMPTY``. The
final database has 153,141 cells besides fill (12,905 of them HB4 delay cells
of hold repair and 11 SRAM clock buffers) and fills 49.6% of the core.

The routed layout, drawn without cell outlines (``make layout-image-final``):

.. image:: layout_final.png

6 Project checks on the final netlist and database
==================================================

.. code-block:: text

   make scan-sim                         (6_final.v, Verilator)
   chain  0  scan_in[0] scan_out[0]  length 1553  measured 1553  inverting yes  pass
   chain  1  scan_in[1] scan_out[1]  length 1554  measured 1554  inverting no   pass
   ...        (chains 2 to 15 alike, 1554 flops, not inverting)
   measured lengths 1553 to 1554, spread 1, limit 15
   SCAN PASS

   make xprop-sim                        (6_final.v, Icarus)
   unknown bits at the last edge: w_req_data 0 of 64, e_out_data 0 of 128, scan_out 4 of 16 (x11xx11111111x11)
   XPROP PASS

   scripts/check_floorplan.py            (6_final.odb)
     utilization 49.6 % (target 46 +- 2)
     SLVT share 5.5 % of 153141 cells (limit 28)
     4 macro pairs face a channel, 4 soft blockages
     16 chains of 1553 to 1554 flops
   VIOLATION: utilization 49.6 % is outside 46 +- 2 %
   check_floorplan: FAIL, 1 violations

The first run of ``make final-checks`` reported all 16 chains broken and every
scan flop off a chain, while the scan shift simulation of the same netlist
measured every chain: the check's tracer followed only BUF cells, and hold
repair had put HB4 cells on SI nets. The tracer now follows HB cells too
(commit ``0eb329f``) and still fails on the planted broken chain (``make
own-checks-bad``). The utilization stays a failing item: the outline was
derived at 46% from placement, and the tree, repair and the 12,905 hold
delay cells added 3.5 points.

The clock report on the final database with its extracted parasitics
(``make final-checks``, ``6_final.spef``):

.. code-block:: text

   corner WC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     405.1     472.5     599.1     194.0        126.6
   port registers         693     441.6     505.0     597.7     156.1        125.2
   SRAM clock pins         11     422.6     446.1     502.0      79.4         49.9

   corner TC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     315.2     360.3     488.4     173.2        128.1
   port registers         693     336.6     385.4     487.2     150.6        126.9
   SRAM clock pins         11     321.2     342.1     386.5      65.3         39.1

   corner BC             pins    min ps   mean ps    max ps   skew ps from mean ps
   registers            24863     262.1     297.2     425.9     163.8        128.7
   port registers         693     275.9     318.8     424.9     148.9        127.7
   SRAM clock pins         11     263.2     283.1     321.4      58.2         34.0

Against the tree's estimate (section 2) the routed tree is about 30 ps later
at its late end at SS and 60 ps at FF, so the spread that hold repair worked
against was smaller than the one that sign-off times. The estimate takes
every clock wire at M5's resistance (``set_wire_rc -clock -layer M5``); how
much of each leaf net the router put on lower layers was not read.

7 Full sign-off run
===================

``signoff run signoff/lazarette_spmm.toml -j 11 --record`` ran every check
on the final database, GDS and netlist of pass-2, in the ``func`` and
``shift`` modes at SS, TT and FF with parasitics that it extracted itself,
before ``signoff/pending`` existed. It took about 50 minutes, 47 of them in the
routing check, and ended:

.. code-block:: text

   SIGNOFF FAIL lazarette_spmm (not signed off): 24 passed; failed: structure, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own lines for the failed checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 65 s
           fail constant_output: 36 constant outputs not listed under [[allow]] what = "constant_output": w_req_data[12], w_req_data[13], w_req_data[14], w_req_data[15], w_req_data[16] and 31 more
   FAIL  electrical   1 of 13 items passed, 786 s
           fail slew/func/SS: 476 pins over; worst hold34705/Y 0.6165 ns (at most 0.32), _149742_/A 0.5895 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst hold34705/Y 31.54 fF (at most 23.04), hold34448/Y 26.03 fF (at most 23.04)
           fail slew/func/TT: 98 pins over; worst _149742_/A 0.5495 ns (at most 0.32), _149775_/A 0.5441 ns (at most 0.32)
           fail slew/func/FF: 66 pins over; worst _149742_/A 0.5287 ns (at most 0.32), _149775_/A 0.5229 ns (at most 0.32)
           (the same in the shift mode, and the capacitance misses at every corner)
   FAIL  slack        29 of 36 items passed, 799 s
           fail setup/func/SS: -0.23833 ns (at least 0), u_ingress.read_pointer[1]$_SDFFE_PN0P_/QN to u_stationary.u_storage.u_macro/wdata_in[50]; 1879 of 50794 endpoints miss, by 63.37 ns in all
           fail hold/func/SS: -0.077183 ns (at least 0), u_ingress.slots[2].slot_data[187]$_DFF_P_/QN to u_cache.line_data[193]$_DFFE_PP_/SI; 242 of 50794 endpoints miss, by 4.022 ns in all
           fail hold/func/TT: -0.095607 ns (at least 0), u_ingress.slots[2].slot_data[187]$_DFF_P_/QN to u_cache.line_data[193]$_DFFE_PP_/SI; 680 of 50794 endpoints miss, by 12.9 ns in all
           fail hold/func/FF: -0.10517 ns (at least 0), u_ingress.slots[2].slot_data[187]$_DFF_P_/QN to u_cache.line_data[193]$_DFFE_PP_/SI; 1213 of 50794 endpoints miss, by 24.11 ns in all
           (hold in the shift mode alike)
   FAIL  clocks       5 of 10 items passed, 1950 s
           fail port_skew/func/SS/clk: 0.11568 ns (at most 0.05), u_cache.line_data[253]$_DFFE_PP_/CLK at 0.5584, mean 0.4427; 204 of 693 port registers over
           fail slew/func/TT: 131.34 ps (at most 60), u_distribution.stage_data[134]$_DFFE_PN_/CLK; 4 of 24863 pins over
           fail port_skew/func/TT/clk: 0.11747 ns (at most 0.05), u_cache.line_data[253]$_DFFE_PP_/CLK at 0.4552, mean 0.3378; 112 of 693 port registers over
           fail port_skew/func/FF/clk: 0.1184 ns (at most 0.05), u_cache.line_data[253]$_DFFE_PP_/CLK at 0.3972, mean 0.2788; 67 of 693 port registers over

The checks that passed, with the notes that say what they left out:

================= ========================================================================
Check             Result and notes
================= ========================================================================
lock, size        PASS
placement         PASS (153,141 placed cells, 21,717 um2 of cells, 49.6% of the core)
bench, design     PASS (12 runs on the RTL)
coverage          PASS; 17 points in constant functions or code that constants switch off are not counted
mutants           PASS; the six survivors of ``function.rst`` again
crossings         PASS; the shift mode was not searched
equiv, rtl        PASS; compared with ``scan_en`` = 0, the 16 ``scan_out`` outputs not compared
gatesim           PASS (24 items: synthesised and final netlist, three random starts and all ones)
grid, macros      PASS
lvs               PASS; ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted; the SRAMs are LEF pins only
drc               PASS; the deck ran on 137 of the die's 684 windows, and 69,277 markers in 16 rules that stock blocks break too were not judged
routing           PASS (0 router markers, no open or short); nets with a non-default rule were held to the LEF's spacing
parasitics        PASS; corners PASS, one set of RC rules serving SS and FF
power             PASS: 108.4 mW at SS (macros 60.3 mW from the specification's figures, clock 15.5 mW, leakage 3.8 mW); activity from a run without cell delays
ir                PASS: 1.83% (11.5 mV), static, fed over the M9 pins
sdc, constrained  PASS
exceptions        PASS
goals             PASS (lane utilization 0.98, Gust 0.97, merge 1.00, latency 19)
================= ========================================================================

``antenna`` is not applicable (the kit has no antenna rules), as are
``frozen``, ``rebuilt``, ``levels`` and ``faults``, for which the
configuration lists nothing. ``record`` wrote its 21 figures to
``runs/signoff.csv`` and compared nothing.

The structure failure is the line request's reserved fields, which the
interface datasheet (section 6) drives to 0; they are listed under
``[[allow]]`` since commit ``0eb329f``, after this run. ``signoff run
--only structure`` on the same netlist then passed (``PASS  structure  7 of
7 items passed``, ``note: constant outputs that are listed: 36``). Every other failed item stands in
``signoff/pending`` with its figure and cause.

The worst setup path launches at the ingress read pointer (clock at 512 ps),
fans out through six buffers and a chain of AO21, OR and OA cells, two of
them driving 25 to 29 fF with 330 to 380 ps slews, into the register file's
write data; the register file's write clock comes at 391 ps, from the SRAM
clock buffer that the climb moved up the tree. The worst hold path is a scan
input: the launching flop's clock arrives at 256 ps at FF and the capturing
flop's, behind a clock gate, at 425 ps, with one HB4 cell between them.
