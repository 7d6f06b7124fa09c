.. ---------------------------------------------------------------------------
.. integration.rst : chip integration datasheet of lazarette_spmm
.. ---------------------------------------------------------------------------

====================================
Lazarette-SPMM integration datasheet
====================================

1 Block
=======

``lazarette_spmm`` is the sparse-sparse matrix multiply engine of one compute
cluster, hardened as one flat ASAP7 hard macro with ten SRAM macros inside.
The chip places 32 copies, one per compute cluster. Each copy has one clock
(``clk``), one synchronous reset (``rst_n``), a west edge that faces the
cluster's fabric router and an east edge that faces the activation unit across
a channel. The ports, packets and registers are those of the interface
datasheet, and this datasheet gives what the chip needs to place, power, clock
and time the copies.

The block is **not signed off**. The figures here that come from a layout
are from run pass-6, the release run, which took the RTL of commit
``7ad6ca3`` through the flow of commit ``c905798`` (checkout of commit
``58e45f3``) to a routed GDS, unless a figure names run pass-2. The full
sign-off run on pass-6 ends **SIGNOFF OPEN**: setup at SS, hold at every
corner and the slew limit are missed, and the clock-pin slew at TT is over its limit (run record *The release run
pass-6, and hold repair after global route*, section 5). The figures of the
layout are gathered, each with its run, in section 13, and the clock
insertion delay, the port timing and the power will change with the next
pass. Sections 2 to 12 give the rules that the specification, the
constraints and the pin and grid scripts fix, and the few measured figures
among them name their run.

Release 1.1 is commit ``82318e4``, built by run pass-10 (run record *Runs
pass-9 and pass-10: the last repairs at global route, and release 1.1*,
sections 7 and 8), and is not signed off either: setup at SS misses by 5.5
ps and the slew limit on 3 clock-trunk pins; hold, clock-pin slew and the
port registers are met (port registers within 39.1, 33.9 and 31.2 ps of the
mean at SS, TT and FF; registers' mean clock arrival 483.4 ps at SS; power
111.1 mW at SS; IR drop 1.85% on ``VDD`` and 1.68% on ``VSS``). The views
of pass-10 were built and read back (``make views`` PASS). The tables of
this datasheet, section 13 included, have not yet been rewritten from
pass-10 and still give pass-6's figures. This datasheet stays on release 1.0 (run pass-6) in its tables. The
later run pass-7 (run record *Run pass-7: the routed ECO and hold after
global route; the tree's leaves*, section 6) kept pass-6's tree, so its
clock insertion delay and port registers match pass-6's within a few ps
(own report at SS: port registers within 41.8 ps of the mean, against
42.1); it meets sign-off's hold at SS, TT and FF in both modes (worst
+2.9 ps at FF) and still misses setup at SS by 9.1 ps, the slew limit on 64
pins and the clock-pin slew at TT. Its views were built and read back
(``make views`` PASS) but are not the hand-off views listed here.

Run pass-8 (run record *Run pass-8: the leaf fix routed, and repair after
global route reworked*, section 7) has a new tree: the registers' mean
clock arrival at SS is 484.9 ps in sign-off's reading and 517.5 ps in the
own clock report (pass-7, on pass-6's tree: 515.4 ps), and its port
registers lie within 39.2 ps of the mean at SS (own report: 43.5 ps). It meets the clock-pin slew at TT (53.3 ps) and
hold at every corner, and misses setup at SS by 4.4 ps and the slew limit
on 11 pins; power is 111.1 mW at SS. Its views were built and read back
(``make views`` PASS) but are not the hand-off views listed here either.

The hand-off views were written by ``make views`` from the final database of
pass-6, the release run, and are listed below. They are in ``build/views/``, whose
``README.txt`` describes each file.

=================================== ============================================================
View                                Content
=================================== ============================================================
``lazarette_spmm.lef``              abstract: outline, signal pins, M9 supply pins, obstructions
``lazarette_spmm_ss.lib``, ``_ff``  timing models at SS and FF, without derates
``lazarette_spmm.v``                netlist for timing and simulation, without supply pins
``lazarette_spmm_pg.v``             netlist with ``VDD``, ``VSS`` and every physical cell
``lazarette_spmm.gds``              layout, the SRAM masters left empty (LEF abstracts only)
``lazarette_spmm_ss.spef``, ``_ff`` parasitics of the final database (one RC model for both)
``lazarette_spmm_<mode>_<corner>``  the block's constraints in ``func`` and ``shift`` (``.sdc``)
``pin_order.csv``                   every signal pin with edge, layer and offset
=================================== ============================================================

2 Outline and orientation
=========================

The die is 357.264 um east-west by 181.440 um north-south (64,822 um2), about
2:1 with the long side east-west. The outline was fixed at RTL freeze and does
not grow (block specification, section 8). The origin is the south-west
corner. The standard-cell rows stay inside a core inset by 2.16 um from every
die edge.

Signal pins lie on the west and east edges only, on the horizontal layers M4
and M6, and the supply pins are vertical M9 straps. The block may therefore be
placed in R0, MX (mirrored north-south), MY or R180. MY and R180 put the west
ports on the chip's east side. A rotation by 90 degrees would turn the pins'
layers and the supply straps across their preferred directions and is not
supported.

3 Pins
======

The pins are placed by the floorplan's pin script in the order of their buses,
south to north, each bus in index order. The table below summarises them by
bus, with the offset of the first and last pin centre from the die's
south-west corner along the edge (final database of run pass-2).

====================== ==== ==== ====== ================== =========================
Bus                    Edge Bits Layers Offset (um)        Note
====================== ==== ==== ====== ================== =========================
``w_req_data[63:0]``   west 64   M4, M6 2.316 to 21.392    bits 31:12, 63:48 tied 0
``w_req_valid``        west 1    M4     21.708
``w_req_credit``       west 1    M6     21.968
``w_in_credit``        west 1    M4     22.284
``w_in_valid``         west 1    M6     22.608
``w_in_kind[1:0]``     west 2    M4, M6 22.908 to 23.184
``w_in_last``          west 1    M4     23.484
``w_in_data[255:0]``   west 256  M4, M6 23.824 to 101.004
``rst_n``              west 1    M6     101.328
``clk``                west 1    M4     101.628            middle of the west edge
``w_in_data[511:256]`` west 256  M4, M6 101.904 to 179.148
``scan_en``            west 1    M4     91.740             among ``w_in_data``
``scan_in[15:0]``      west 16   M4     7.692 to 173.724   bit i near 7.69 + 11.07 i
``scan_out[15:0]``     west 16   M6     7.696 to 173.776   beside ``scan_in`` bit i
``e_out_data[63:0]``   east 64   M4, M6 2.796 to 84.816
``e_out_valid``        east 1    M4     86.172
``e_out_kind[1:0]``    east 2    M6, M4 87.504 to 88.764
``e_out_last``         east 1    M6     90.064
``e_out_count[2:0]``   east 3    M4, M6 91.404 to 93.996
``e_out_credit``       east 1    M6     95.376
``e_out_data[127:64]`` east 64   M4, M6 96.588 to 178.640
====================== ==== ==== ====== ================== =========================

The west edge holds 618 signal pins and the east edge 136. Along an edge the
pins alternate between M4 and M6, each on its layer's routing track and at
least two tracks from the next pin of the same layer (0.096 um on M4, 0.128 um
on M6). In run pass-2 the west pins are 0.287 um apart on average and the east
pins 1.30 um. Each pin shape reaches 0.2 um into the die and is as wide as its
layer's minimum width (0.024 um on M4, 0.032 um on M6). The scan pairs sit at
the centres of 16 equal bands of the west edge, between the ingress data pins,
so that each chain starts and ends beside its own band.

The full list is ``doc/pin_order.csv``, written by ``scripts/pin_order.py``
from the final database of run pass-2 and regenerated with each pass. The
offsets follow from the outline and the pin script alone, so they stay the
same while neither changes.

The reserved fields of the line request, ``w_req_data[31:12]`` and
``w_req_data[63:48]``, are driven 0 (interface datasheet, section 6). The
timing models give these 36 outputs no arc.

4 Layers and supply pins
========================

Signals route from M2 to M7 inside the block, and M8 and M9 carry only the
power grid. The use of each layer and what the abstract leaves to the chip are
listed below (grid from the power-grid script, obstructions from the LEF
abstract of run pass-2).

======== ========================================== ==========================================
Layer    Use in the block                           In the abstract
======== ========================================== ==========================================
M1 to M3 cell rails (M1, M2), signals               obstructed over the whole outline
M4       signals, signal pins                       obstructed except a notch at each pin
M5       signals, power straps every 5.40 um        obstructed over the whole outline
M6       signals, signal pins, straps every 5.40 um obstructed except a notch at each pin
M7       top signal layer, straps every 21.60 um    obstructed over the whole outline
M8       horizontal power straps, 1.6 um wide       obstructed as drawn (14.6% of the outline)
M9       vertical power straps, the supply pins     supply pins only
Pad      not used                                   free
======== ========================================== ==========================================

The supply pins are 33 vertical M9 straps, 1.6 um wide (LEF abstract of run
pass-2), which run from y = 2.151 um to about y = 180 um. ``VSS`` has 17
straps whose left edges lie at x = 5.68 + 21.6 k um (k = 0 to 16), and ``VDD``
has 16 at x = 8.88 + 21.6 k um (k = 0 to 15). Each net's straps repeat every
21.6 um, and a ``VDD`` strap lies 3.2 um east of each ``VSS`` strap. The
chip's grid must connect to every strap of both nets (section 10). The SRAMs
are strapped to the block's grid inside the block and need no connection of
their own.

5 Clock
=======

``clk`` enters on M4 at the middle of the west edge and drives the block's own
clock tree, which reaches every register and SRAM clock pin. It runs at 1.0
GHz in ``func`` and 100 MHz in ``shift``. The constraints time ``clk``, like
every input, as driven by a ``BUFx4_ASAP7_75t_L``.

The port budgets of section 6 count from the block registers' mean clock
arrival, not from the ``clk`` pin. The chip's tree must therefore reach each
copy's ``clk`` pin earlier than the partner registers on the fabric router and
the activation unit, by the block's mean insertion delay, so that the partner
registers and the block's registers' mean see the same edge. The spread of the
block's tree around that mean is the block's own and is inside its timing. The
chip's tree must balance the 32 copies against each other and against their
partners, at SS and at FF.

The Liberty models carry the minimum and maximum insertion delay
(``min_clock_tree_path``, ``max_clock_tree_path``) but not the mean, so the
mean must be given to the chip's clock tree tool as the pin's insertion delay.
The mean, minimum and maximum of run pass-6 are in section 13. They are
figures of a run that has not passed sign-off and will change with the next
pass; the port registers of pass-6 sit within 42 ps of the mean at SS against
the specification's 50 ps.

6 Port timing
=============

Each data, valid and credit port has one flop at the pin, with only buffers
and hold delay cells between the pin and the flop. The ``e_out_credit`` flop
also has its synchronous reset gate in front of it, which voids a pulse during
reset, and the timing models include that gate. The block expects the time
outside the block listed below, counted from the reference edge at the
registers' mean clock arrival (constraints of ``func`` and ``shift``, from the
block specification, section 9).

============ ================================================ ============ ============= ==== =============
Group        Ports                                            ``func`` max ``shift`` max Min  Drive or load
                                                              (ps)         (ps)          (ps)
============ ================================================ ============ ============= ==== =============
West inputs  ``w_in_valid``, ``w_in_kind``, ``w_in_last``,    400          4000          0    BUFx4 drive
             ``w_in_data``, ``w_req_credit``, ``rst_n``,
             ``scan_en``, ``scan_in``
West outputs ``w_in_credit``, ``w_req_valid``,                400          4000          0    5 fF
             ``w_req_data``, ``scan_out``
East input   ``e_out_credit``                                 500          5000          0    BUFx4 drive
East outputs ``e_out_valid``, ``e_out_kind``, ``e_out_last``, 500          5000          0    10 fF
             ``e_out_data``, ``e_out_count``
============ ================================================ ============ ============= ==== =============

For an input, the partner's clock-to-output and the wire to the pin may take
at most the listed time after the reference edge. For an output, the wire to
the partner and the partner's setup may take up to the listed time before the
next reference edge, so the block delivers the output within the rest of the
cycle, less the uncertainty. The minimum outside delay of 0 ps means that the
block's hold timing assumes that an input changes no earlier than the
reference edge, and that an output may change right after it. The period is
1000 ps in ``func`` and 10 ns in ``shift``, with 30 ps of setup and 8 ps of
hold uncertainty, and the block signs off with 5% derates on cells and nets
(10% on the SRAMs).

The Liberty models express the same ports as setup and hold arcs and
clock-to-output delays from the ``clk`` pin, with the block's insertion delay
inside them, and they are what the chip's timing should use. They carry no
derate and no output hold arc, since they hold the late clock-to-output only.
The worst arc of each bus in run pass-2, and its slack against the budgets
above, are in section 13. Those figures belong to a run that failed sign-off
and will change with the next pass.

7 Reset
=======

``rst_n`` is synchronous and active low, and must be held low for at least 4
cycles (interface datasheet, section 10). It is registered once at the pin,
and that flop is timed as a west input, so the chip must drive ``rst_n``
synchronous to each copy's ``clk`` within the west input budget of section 6.
Every port flop and credit counter takes the registered reset, so a port and
the logic behind it leave reset in the same cycle.

The sequence below counts rising edges of ``clk``, with edge 0 the first edge
at which ``rst_n`` is sampled high.

=============== ==============================================================
Edge            Behaviour
=============== ==============================================================
n               ``rst_n`` is sampled low and the registered reset is set
n+1             the port flops are cleared, so the outputs read low, and data
                0, when sampled at edge n+2 and later
0               ``rst_n`` is sampled high and the registered reset clears
1 and later     ingress flits and credit pulses are accepted
=============== ==============================================================

What each port does during reset and right after it is listed below.

============== ================================== ===================================================
Group          Ports                              During reset and right after it
============== ================================== ===================================================
Ingress        ``w_in_valid``, ``w_in_kind``,     ignored while the registered reset is set, and a
               ``w_in_last``, ``w_in_data``       flit sampled at edge 1 or later is accepted
Credit inputs  ``w_req_credit``, ``e_out_credit`` a pulse while the registered reset is set is void
Ingress credit ``w_in_credit``                    low when sampled at edge n+2 and later, then a
                                                  pulse for each slot freed after reset (the host
                                                  starts with all 4 credits)
Line request   ``w_req_valid``, ``w_req_data``    valid low and data 0 when sampled at edge n+2 and
                                                  later, and no fill answers a request outstanding
                                                  at reset
Egress         ``e_out_valid``, ``e_out_kind``,   valid low and the other outputs 0 when sampled at
               ``e_out_last``, ``e_out_data``,    edge n+2 and later
               ``e_out_count``
Scan outputs   ``scan_out``                       not reset, each follows the last flop of its chain
Scan inputs    ``scan_en``, ``scan_in``           ``scan_en`` is held at 0 in functional operation,
                                                  and ``scan_in`` is then not used (section 9)
============== ================================== ===================================================

Reset also clears the configuration registers, the cache's valid state and the
partial-sum buffer, discards the stationary fibers held and any partly
received packet, and ends any layer. The fabric router, the memory behind the
request port and the activation unit must share the block's reset, so that
both ends of each credit link restart together (section 8).

8 Credits
=========

Each link is flow-controlled by credits, and each counter starts full when
reset ends (interface datasheet, section 7). The depths are listed below.

=========== ========================== =================== =================
Link        Counter held by            Value at reset end  Credit returned on
=========== ========================== =================== =================
ingress     host (fabric router)       4                   ``w_in_credit``
request     engine                     6                   ``w_req_credit``
egress      engine                     6                   ``e_out_credit``
=========== ========================== =================== =================

The engine returns no credit at reset, so the host's ingress counter must
itself start at 4, the memory side must accept 6 requests and the activation
unit 6 flits. Fills need no credit and are accepted in every cycle. Config,
stationary and kind-3 flits use ingress credits. The engine keeps at most 64
line requests outstanding, and every request must be answered by exactly one
fill, in request order.

9 Scan
======

Scan is full and mux-D, with 16 chains of near-equal length, each from
``scan_in[i]`` to ``scan_out[i]`` on the west edge. The chains are stitched by
location after placement, so their lengths and whether each inverts are
properties of the run (section 13). Clock gates take ``scan_en`` as their test
enable, so every gate is open while ``scan_en`` is 1.

The two sign-off modes hold ``scan_en`` constant. In ``func`` (1.0 GHz)
``scan_en`` is 0, the scan muxes pass the functional data and capture is
timed. In ``shift`` (100 MHz) ``scan_en`` is 1, the muxes pass the scan data
and the west and east budgets are 4000 ps and 5000 ps. Neither mode times a
change of ``scan_en``. Its transitions are timed only in the implementation
mode (``flow``), as a west input with the 400 ps budget at the 1000 ps period,
and the timing models carry its arcs from that mode. The chip must therefore
settle ``scan_en`` before the first shift edge and before the capture edge,
within the west input budget. In functional operation ``scan_en`` is held at
0, ``scan_in`` is not used and ``scan_out`` toggles with the last flop of each
chain.

10 Power and IR drop
====================

Power was computed by the sign-off run at SS in ``func`` at 1.0 GHz, with the
switching activity of the bench run ``workload`` (a simulation without cell
delays, so glitch power is left out). The SRAM models are typical only, and
the SRAM share rests on their Liberty and on the specification's per-macro
figures, so the power and the IR drop are estimates.

The static IR drop was analysed at SS with the specification's SRAM power (4
mW for each 256x128 macro, 2.5 mW for each 256x64 and 1.5 mW for each 128x64,
29 mW in all) and the cell power of the ``workload`` run. The analysis assumes
ideal supplies on every M9 supply pin, 16 shapes of ``VDD`` and 17 of ``VSS``,
so the block's drop is measured from its own pins. The limit is 3% of the
supply on each rail (18.9 mV at 0.63 V, block specification, section 10) and
applies to the block alone. The chip's grid must feed every M9 strap, and its
own drop to the block's pins comes on top. The figures of run pass-2 are in
section 13.

11 Halo and keep-outs
=====================

The block needs no halo for its own cells. Its rows stay 2.16 um inside the
die edge, its power grid about 2.15 um in run pass-2, and its SRAM halos (2
um) and placement blockages lie inside the outline. The LEF abstract obstructs
M1 to M7 over the whole outline, except for a notch at each signal pin on M4
and M6, and obstructs M8 where the block's straps are drawn. Chip routing may
therefore cross the block only on M8 between the block's straps and on M9
between its supply pins. Such routes were not part of the block's extraction
and their coupling to the block's M7 signals and M8 straps has not been
analysed.

The north and south edges have no pins. The west and east edges need routing
channels for 618 and 136 pins on M4 and M6. No chip-level halo or channel
width has been derived for this datasheet, and abutment of copies has not been
checked.

12 Build host
=============

Detailed routing of the block is the flow's largest job. In run pass-14t it
ran with 14 threads for 1 hour 32 minutes and peaked at 43.2 GB of resident
memory (43,183,720 kB) on a 47 GB host without swap, so a host that rebuilds
the block needs about 42 GB of 1,048,576 kB, physical or with swap
(``ROUTE_MEMORY_GB``, which the flow checks before the route). The router
holds each routing window's data until its batch of windows is done, so the
memory follows the routed area and the fixed shapes in it, not the thread
count. The whole flow from an empty build to the final GDS took 3 hours 52
minutes in run pass-13, and its own checks and sign-off run 43 minutes more.

13 Figures that depend on the final run
=======================================

The figures below come from the layout and are to be replaced when a later run
passes sign-off. Run pass-6 (RTL ``7ad6ca3``, flow ``c905798``) **did not
pass sign-off**, so none of them is final. SS and FF are the flow corners WC (0.63
V) and BC (0.77 V), and the paths under ``check/`` are those of the views
folder.

================================ ============================================== ====== ========================
Figure                           Value                                          Run    Source
================================ ============================================== ====== ========================
Sign-off verdict                 **OPEN**: setup, hold, slew, clock-pin slew    pass-6 sign-off run, run record
                                                                                       section 5
Setup slack, ``func``, SS        **-15.5 ps** (12 endpoints)                    pass-6 sign-off ``slack``
Hold slack, SS, TT, FF           **-19.6, -27.1, -36.9 ps** in both modes       pass-6 sign-off ``slack``
Clock insertion at SS            min 407.3, registers' mean 463.4, max 553.7 ps pass-6 ``check/clock_ss.txt``
                                 (no derate)
Clock insertion at FF            min 257.6, registers' mean 290.8, max 354.7 ps pass-6 ``check/clock_ff.txt``
                                 (no derate)
Port registers from the mean     42.1, 32.8, 28.2 ps at SS, TT, FF (limit 50    pass-6 ``make final-checks``
                                 ps; the project's clock report, final SPEF)
Port registers in sign-off       within the 50 ps limit at every corner         pass-6 sign-off ``clocks``
Clock-pin slew at TT             **135 ps** on 16 pins (limit 60 ps)            pass-6 sign-off ``clocks``
``clk`` pin capacitance          17.15 fF at SS, 17.64 fF at FF                 pass-2 Liberty models
Scan chain lengths               1,553 flops (chain 0), 1,554 (chains 1 to 15)  pass-6 ``make scan-sim``
Inverting chains                 chain 0 only                                   pass-6 ``make scan-sim``
``scan_out`` unknown after reset 3 of 16 bits                                   pass-6 ``make xprop-sim``
Power at SS, ``func``, 1.0 GHz   111.0 mW (``workload`` activity)               pass-6 sign-off ``power``
Power of 32 copies at SS         3.55 W (32 x 111.0 mW)                         pass-6 arithmetic
Static IR drop, ``VDD``          1.85% (11.6 mV), limit 3%                      pass-6 sign-off ``ir``
Static IR drop, ``VSS``          1.68% (10.6 mV), limit 3%                      pass-6 sign-off ``ir``
Wire above M7                    none (1,175,024 um of wire in all)             pass-6 sign-off ``routing``
================================ ============================================== ====== ========================

The worst arcs of each bus in the Liberty models of run pass-2 are listed
below, in ps from the ``clk`` pin edge and without derates. A setup arc is the
time before a capturing edge at the ``clk`` pin by which the input must
arrive, negative where it may arrive after that edge. A hold arc is the time
after the edge for which the input must stay, and the clock-to-output is the
late delay at the load of section 6 (``check/liberty_ss.txt`` and
``check/liberty_ff.txt`` read the same models).

================== ===== ============ =========== ============ =========== =======
Bus                Dir   SS setup     SS hold     FF setup     FF hold     Run
================== ===== ============ =========== ============ =========== =======
``w_in_data``      in    -199.6       364.6       -158.6       253.2       pass-2
``w_in_valid``     in    -234.0       302.3       -179.3       207.2       pass-2
``w_in_kind``      in    -268.8       316.9       -191.6       217.8       pass-2
``w_in_last``      in    -262.1       302.1       -184.8       208.1       pass-2
``w_req_credit``   in    -233.3       301.6       -179.1       207.0       pass-2
``rst_n``          in    -267.4       335.8       -197.8       225.7       pass-2
``scan_en``        in    173.1        351.7       162.4        282.9       pass-2
``scan_in``        in    -214.9       399.3       -166.4       315.7       pass-2
``e_out_credit``   in    -264.5       321.3       -181.4       209.7       pass-2
================== ===== ============ =========== ============ =========== =======

================== ===== ====================== ====================== =======
Bus                Dir   SS clock-to-output     FF clock-to-output     Run
================== ===== ====================== ====================== =======
``w_in_credit``    out   586.0                  351.8                  pass-2
``w_req_valid``    out   550.3                  340.2                  pass-2
``w_req_data``     out   570.2                  350.3                  pass-2
``scan_out``       out   610.8                  378.9                  pass-2
``e_out_valid``    out   618.6                  378.0                  pass-2
``e_out_kind``     out   631.8                  376.8                  pass-2
``e_out_last``     out   577.2                  349.6                  pass-2
``e_out_count``    out   641.5                  384.2                  pass-2
``e_out_data``     out   600.7                  361.8                  pass-2
================== ===== ====================== ====================== =======

Against the budgets of section 6, counted from the registers' mean, the models
of run pass-6 meet every budget of both modes. The smallest slacks are given
below (``make views`` read-back, ``check/liberty_ss.txt`` and
``check/liberty_ff.txt``, without derates or a driving cell). The bus tables
above are still pass-2's models; the worst arcs of pass-6 by edge and kind
are in the same two files.

=========== ========================= ============= ============= =======
Mode        Check                     SS slack (ps) FF slack (ps) Run
=========== ========================= ============= ============= =======
``func``    west input hold           101.6         48.4          pass-6
``func``    east input hold           159.8         85.9          pass-6
``func``    west input setup          265.4         428.5         pass-6
``func``    east input setup          260.0         352.9         pass-6
``func``    west output setup         345.6         455.5         pass-6
``func``    east output setup         228.3         349.3         pass-6
``shift``   west input hold           67.5          38.9          pass-6
=========== ========================= ============= ============= =======

The models of run pass-2 missed the ``shift`` hold budget at FF on
``scan_in[12]`` by 50.2 ps; those of pass-6 meet it, with 38.9 ps to spare
on ``scan_en``.

14 Not measured
===============

The figures below are not in the sources of this datasheet and were not
measured.

* Power at TT and FF, and the power of an idle copy with the clock running.
* Port timing models at TT (the views hold SS and FF only).
* Dynamic IR drop, and the drop of the chip's grid to the block's M9 pins.
* Early (hold) clock-to-output of the outputs, since the models hold the
  late delay only.
* Insertion delay at TT in the views' read-back (the sign-off mean at TT is
  in section 13).
* The chip-level halo, the width of the west and east pin channels, abutment
  of copies, and the coupling of chip routes over the block.
* Antenna: the kit has no antenna rules, so the pins carry no antenna data.
* Test coverage of the scan chains (the sign-off check ``faults`` does not
  apply, since the configuration lists nothing for it).
