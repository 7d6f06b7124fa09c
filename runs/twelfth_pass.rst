.. ---------------------------------------------------------------------------
.. twelfth_pass.rst : layer end after a pass with no live lane; pass-13
.. ---------------------------------------------------------------------------

=====================================================
Layer end after a pass with no live lane, and pass-13
=====================================================

1 Fault
=======

An IP layer whose last pass has no live lane (its last stationary fiber is
empty, or holds only elements beyond ``DIM_K``) ended before the walk over
its streamed fibers did. A start requested meanwhile was then taken while
the distribution still held that pass's chunk. With an OP or Gust layer
next, the new layer lost the partial sums of its first pass. With an IP
layer next, the new layer's walk was killed and the engine stopped with no
request outstanding. The fault needs a next start that is taken before the
last pass's walk ends, so it did not show in the bench's cases, where the
host sends the next layer's packet later or the last pass has live lanes.

The cause was read in the RTL:

1. An IP lane without an element sends its end token as soon as the chunk
   is present (``ip_idle_end`` in ``distribution``), so with no live lane
   the tree and the root close the pass at once. On the layer's last pass
   the root raised ``layer_done`` while the cache walker and the
   distribution still walked that pass's columns. The chunk slot is freed
   only when the walk's end marker arrives.
2. ``config_regs`` took the pending start on ``layer_done``, so
   ``layer_start`` came while the distribution still held the old chunk with
   its lanes not done.
3. With an OP or Gust layer next, the lanes read the new dataflow in the
   ``layer_start`` cycle, so ``lane_go`` and ``lane_end`` fired for every lane
   of the stale chunk in slot 0. The root took these ``LANES`` end tokens as
   the end of the new layer's first pass, which stored nothing, and every
   later pass took the tokens of the pass before it.
4. With an IP layer next, the old walk's end marker could reach the
   distribution in the ``layer_start`` cycle. ``layer_finished`` then rose one
   cycle later, and ``stream_cache`` flushed on it and cleared its active
   flag, which killed the new layer's walk.

2 Mend
======

A layer now ends when the root has sent its last result (``layer_done``)
and the distribution has seen the end of the walk over its last pass
(``layer_finished``), whichever comes later. ``config_regs`` keeps one flag
for each and drops ``BUSY`` on the later of the two, and a start is taken
only after that, so ``layer_start`` never meets a chunk or a walk of the
layer before it. Since the flush on ``layer_finished`` now always comes before
``layer_start``, point 4 cannot occur either. Error events are counted into
the layer until it ends, and its error packet follows that end.

Every pass that the root can close before its walk has ended was checked in
the RTL. Passes before the last are held in order by the tree's end tokens,
since the next chunk's tokens leave the distribution only after the current
chunk's walk marker. In OP and Gust a lane sends its end token only after its
walk marker, or at once when it has no element, and a slot is freed only
when its walk has been taken and every lane is done, so the distribution
ends before or with the root there. Only the IP pass with no live lane can
end at the root first.

In every other case the distribution ends before the root, so the flag of the
walk is already set when ``layer_done`` rises and the layer ends in the same
cycle as before. The bench figures on the mended RTL are unchanged: 5.88
products a cycle, 1.00 merged elements a cycle, 19 cycles of IP latency and
5.81 Gust products a cycle.

3 Directed cases
================

The bench's ``empty`` run now plays four layer-end cases after its file case
(testbench README, section 3), and ``make bench-lanes12`` plays the same run at
12 lanes on a copy of the RTL. Each case sends an IP layer of one row over
streamed columns, requests the next layer at edge 13 while that row is still
outstanding, sends the row at edge 14 (empty, or one element beyond
``DIM_K``) and checks every result flit. The OP cases follow with an OP layer
over 12 columns and 20-cycle fills. The IP cases follow with an IP layer of
rows of 24 elements, and their first layer walks 10 columns. Their stall
needs the walk to end in the cycle the next start is taken, so each is played
at every fill latency from 8 to 40 cycles (33 plays each).

The table below gives the outcome of the bench of commit ``09ec98a`` on the
RTL before the mend (as frozen at ``7ad6ca3``) and on the mended RTL of that
commit. The IP cases were played one at a time with ``+directed``,
because the ``empty`` run ends at the first failing OP case.

==================== ============================== ===================== ==========
Case                 Before, 6 lanes                Before, 12 lanes      After
==================== ============================== ===================== ==========
layer_end_op_empty   rows {(1, 0x4000), (2,         the same              pass
                     0x4000)} against 0x4080
layer_end_op_bound   the same                       the same              pass
layer_end_ip_empty   stall at fills of 8 and 9      stall at 12 to 16     pass
layer_end_ip_bound   stall at fills of 12 to 16     stall at 19           pass
==================== ============================== ===================== ==========

The failing lines read as below (6 lanes).

.. code-block:: text

   BENCH FAIL egress port, cycle 1833: result flit 1 (expected by the bench) mismatch
     expected kind 0 last 1 count 2 elements 0001:4080 0002:4080 0000:0000 0000:0000
     actual   kind 0 last 1 count 2 elements 0001:4000 0002:4000 0000:0000 0000:0000
   BENCH FAIL cycle 21773: case layer_end_ip_empty_fill8: no egress flit, request or
     fill for 20000 cycles while waiting for the sync of ingress.hex line 14 ...

With 12 streamed columns, as first written, no fill latency from 8 to 40
stalls the IP successor, so those cases passed on the faulty RTL. The sweep
over 10 columns was found by playing column counts from 1 to 12 against
every latency on the faulty RTL. The coincidence is narrow: at 6 lanes the
empty case stalls only at the two shortest fills, and at 12 lanes the bound
case at one fill, so a change of two cycles in the engine's timing could move
it out of the sweep. After the mend, the twelve runs pass in about 1.3 s
together.

4 Pass-13
=========

Pass-13 is ``make signoff`` on a clean clone of commit ``cd67c96`` with an
empty ``build/``, with the RTL change of commit ``09ec98a`` applied as its
only change (the same file contents), and pulled to commit ``54320cf`` before
its sign-off run. No flow input differs between these commits, so the
databases are those that ``make signoff`` builds at ``54320cf``. It ran on
the machine alone apart from bench runs and, from the fill on, the CI
rehearsal. The stage times are below.

=================== =========== ==========================================
Stage               Time        Figures
=================== =========== ==========================================
synthesis           4 min
floorplan, place    7 min
clock tree          29 min      7,033 and then 7 hold cells
global route        1 h 13 min  setup +4.9 ps at the estimate, slew and
                                capacitance 0, worst trunk load slew
                                314.8 ps (``clknet_2_1_0_clk``)
detailed route      1 h 31 min  8 passes with 53,959, 7,967, 5,756, 290,
                                11, 2, 2 and 0 violations, 48.7 GB peak,
                                1,286,680 um of wire
ECO                 11 min      764 flavor swaps, no net rerouted
fill, final, GDS    11 min      with the CI rehearsal beside it
=================== =========== ==========================================

The ECO's own table, on its extraction of the routed database, is below.

.. code-block:: text

   figure                           before      after     change
   setup func WC                     -42.0       10.4       52.4
   hold func WC                        9.9        9.9          0
   setup func BC                     308.7      310.3        1.6
   hold func BC                       -2.0       -2.0          0
   hold shift WC                      33.6       33.6          0
   hold shift BC                       4.9        4.9          0
   max slew violations                  11         11          0
   cells swapped                                  764
   nets rerouted                                    0

5 Pass-13 sign-off
==================

The own checks ran beside the full sign-off run (``signoff run -j 11
--record``). SCAN, XPROP and ``make views`` pass. final-checks fails on
utilization only, as below.

.. code-block:: text

   utilization 49.8 % (target 46 +- 2)
   SLVT share 8.1 % of 153469 cells (limit 28)
   16 chains of 1554 to 1555 flops
   VIOLATION: utilization 49.8 % is outside 46 +- 2 %

The sign-off run's lines for the groups that carry figures read as below.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 821 s
           fail slew/func/SS: 11 pins over; worst _151036_/A 0.3426 ns (at most 0.32), _151667_/A 0.3387 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over; worst _151036_/A 0.3426 ns (at most 0.32), _151667_/A 0.3387 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 833 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 1121 s
   PASS  lvs          7 of 7 items passed, 673 s
   PASS  clocks       10 of 10 items passed, 1829 s
   PASS  routing      6 of 6 items passed, 2608 s
   SIGNOFF OPEN lazarette_spmm (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 43 minutes. Port registers lie within 35.5, 28.4 and 25.9 ps of
the mean clock arrival at SS, TT and FF, the worst clock-pin slew at TT is
33.2 ps, and power is 112.5 mW at SS on the workload run. ``make signoff``
fails on final-checks alone, and ``runs/signoff.csv`` holds the run's
recorded figures.

The 11 slew pins were read on the final database. Five are inputs on the
trunk net ``clknet_2_1_0_clk`` (``clock_pad_13`` to ``clock_pad_15`` and
``clkbuf_leaf_10_clk``, ``clkbuf_leaf_11_clk``, worst 325.7 ps). In pass-11
the global router's layer assignment took this net below the clock layers
(``tenth_pass.rst`` section 2), and its layers in pass-13 were not read. The
M6 straps half a pitch apart took its load slew at global route to 314.8 ps,
within the limit there but not after extraction at SS. The other six are data
pins on single-load nets: ``net27053`` from the BUFx3 ``place27054``
(342.6 ps at ``_151036_/A``), ``net27247`` from the BUFx2 ``place27248``,
``_060462_`` from the AO21x1 ``_215289_`` (both of its pins), and the D pins
of ``u_cache.fill_write_data[18]`` and ``[19]``. The repair after global
route saw no slew miss at its estimate, and the ECO swaps flavors on setup
paths only, so neither changed them. Their wires were not
read, and no fix was tried in this round.

The table below compares pass-13 with pass-11b, the best earlier routed
database (RTL ``7ad6ca3``).

==================================== ====================== ======================
Figure                               pass-11b               pass-13
==================================== ====================== ======================
setup at SS, ``func``                +1.8 ps                +10.4 ps
hold at SS, TT, FF                   +8.8, +6.8, +1.9 ps    +9.9, +3.7, +0.1 ps
slew over 320 ps                     3 pins at each corner, 11 pins at SS only,
                                     worst 378.4 ps         worst 342.6 ps
IR drop, VDD and VSS                 1.85%, 1.68%           1.78%, 1.66%
utilization                          49.7%                  49.8%
SLVT share                           7.2%                   8.1%
ECO swaps                            160                    764
==================================== ====================== ======================

Hold at FF keeps only 0.1 ps. The repair after global route holds a 15 ps
margin at its estimate, so the extraction at FF takes most of it.
