.. ---------------------------------------------------------------------------
.. status.rst : what is closed and what is open, in full
.. ---------------------------------------------------------------------------

======================
Status of the work
======================

The README gives the short form; this is the full list, with the run that
gave each figure. Run records are the other files of this folder, and
``README.rst`` here is the run table.

1 Closed
========

* Specification, interface datasheet and design review table
  (``doc/``); the bit-exact reference model and its generated cases.
* Full-size RTL with all ten macros, frozen at commit ``7ad6ca3`` and changed
  once since, at ``09ec98a`` (layer end); the lane
  count (six lanes, ``sizing.rst``); the outline (die 64,822 um2), which the
  locked limits hold as a goal.
* The self-checking bench: twelve runs pass with coverage and mutants; it
  checks the cache's replacement order in the request stream and the
  fill-forwarding latency cycle by cycle. Two mutant survivors have written
  equivalence arguments (``function.rst``, section 5).
* Constraints for ``func`` and ``shift``; the floorplan, pin, power-grid and
  scan scripts; the flow to a routed GDS with no router violation (pass-2 to
  pass-7).
* The clock tree: early gates and leaves padded toward the late ones
  (pass-3); scan chains restitched leaf by leaf after the tree, which cut the
  tree stage's hold cells from 18,304 to 7,118 (pass-4); clock nets on M5 to
  M7 and the clock gate split, which bring the port registers within 50 ps of
  the registers' mean on the routed, extracted database (pass-4 to pass-8);
  leaf buffers moved to their registers and spread leaves split (commit
  ``272e598``), which meet sign-off's clock-pin slew at TT: 53.3 ps against
  60, from 138.5 (pass-8).
* Repair after global route with its parasitics: design and setup
  (pass-5), which took sign-off's setup miss from -182 to -15.5 ps and its
  slew misses from 757 to 77 pins (pass-4 to pass-6); hold in ``func``
  and ``shift``, which meets sign-off's hold at SS, TT and FF in both modes
  (pass-7: worst +2.9 ps at FF; pass-6: -36.9 ps; pass-8: +2.3 ps); and a
  20% slew margin, setup in ``func`` and a second setup and hold pass
  (commit ``bc79fae``), which took setup to -4.4 ps on 2 endpoints and the
  slew misses to 11 pins (pass-8; pass-7: -9.1 ps on 16, 64 pins).
* The ECO stage: repair with extracted parasitics on the
  routed database and the choice of the cells and nets that change (eco-7);
  its detailed route is open (below).
* The hand-off views with their read-back (``make views``) and the
  integration datasheet (``doc/integration.rst``, on pass-6).
* ``make signoff`` as one target that runs the flow and then the project's
  own checks beside the whole sign-off run; release 1.0 (commit ``58e45f3``,
  run pass-6), not signed off.
* CI on a clean checkout with an empty HOME (``.ci/run``).
* The layer end of an IP layer whose last pass has no live lane (commit
  ``09ec98a``): the fault and its directed cases, which fail on the RTL
  before the change and pass after it at 6 and 12 lanes
  (``twelfth_pass.rst`` sections 1 to 3).
* The block is one flat level with no hardened partition, so timing across a
  hierarchy does not apply (sign-off ``levels``: not applicable).

2 Open
======

Run pass-13 (``twelfth_pass.rst``) is ``make signoff`` from an empty
``build/`` of the RTL of commit ``09ec98a``, which ends a layer only when the
walk of its last pass has ended as well as its last result, with the flow of
commit ``54320cf``. It supersedes every layout figure below. Its sign-off
run ends SIGNOFF OPEN (27 groups pass, ``electrical`` open) with setup met at SS (+10.4 ps, after the ECO's 764 flavor
swaps from -42.0 ps), hold met at SS, TT and FF (+9.9, +3.7, +0.1 ps), DRC,
LVS, IR (1.78% and 1.66%) and clocks passing. Open are slew (342.6 ps against
320 on 11 pins at SS in both modes, 5 of them on the trunk net
``clknet_2_1_0_clk`` and 6 on single-load data nets) and utilization (49.8%).
The figures below are of the RTL before that change (``7ad6ca3``).

Run pass-10 (``ninth_pass.rst``, ``make signoff`` on a clean checkout of
commit ``82318e4``, the build of release 1.1) supersedes the pass-8 figures
below: SIGNOFF OPEN with 26 groups passing; setup -5.5 ps at SS on 13
endpoints (same worst path as pass-8); slew 378.4 ps against 320 on 3 pins
at each corner, all inputs of leaf buffers on the trunk net of
``clkbuf_2_1_0_clk`` (the hold-cell and data pins of pass-8 are cleared);
hold +8.8, +6.8, +1.9 ps at SS, TT, FF (met); utilization 49.7%. Release
1.1 (commit ``82318e4``): ``signoff run --release`` SIGNOFF FAIL on
``slack`` and ``electrical``. Trial grt-10 names the tree of commit
``272e598`` as the cause of the hold growth. The ECO was not run in this
round. The items below keep pass-8's wording where pass-10 did not change
them.

Since pass-10 (``tenth_pass.rst``): commit ``8e784cd`` puts the ECO in the
path to GDS with setup repair by threshold-voltage swaps only, so that no
wire changes and its route session runs the router only where a net
changed; run pass-11 (``make signoff`` on a clean checkout of that commit)
repeated pass-10 to the end of its global route and was stopped by the
session's end in its detailed route, with no ECO or sign-off figure. Trial grt-11
found the slew miss in the first global route: the trunk net of
``clkbuf_2_1_0_clk`` gets 182 um of M2 to M4 below the cache banks despite
its clock range of M5 to M7, while the other level-2 trunk nets stay on M5
and M6. The cause, read in the router's source, is its layer assignment,
which lowers a net's minimum layer for the whole net once one edge has no
free track in the range, whose only horizontal layer is M6; trial grt-12,
with the M6 straps of VDD and VSS half a pitch apart, took the trunk's
worst load slew at global route from 474.7 to 260.8 ps. Pass-11 was
restarted at its detailed route in the next session: the route repeats
pass-10's (0 violations, 2 h 38 min, 48.9 GB), and the ECO's repair took
setup from -5.5 ps at the extraction to +4.6 ps at its estimate with 87
threshold-voltage swaps; its route session first stopped on a pin without
an access point that the stage failed to record (fixed in commit
``d90060f``) and then ran again; its router's first pass took 40 minutes
and 47.7 GB and left 1,866 violations, its second 942, and the session's
end stopped it in its third pass, before the ECO's database, GDS or sign-off.

Since pass-11 (``eleventh_pass.rst``): the ECO's route was a full route
because the repair's incremental global route destroyed the wires of every
net on a swapped cell (390 nets for 160 swaps), and because the swap had
taken 12 hold cells to buffers of other pin shapes. Commit ``e2bc121``
keeps the hold cells' masters, and commit ``78a19d7`` makes the swaps on
the routed database, where every wire stays, so that the ECO needs no
detailed route. Run pass-11b (pass-11's detailed route with that ECO)
meets setup at SS (+1.8 ps) in its full sign-off run; the slew miss on the
clock trunk and the utilization stay. Commit ``e2bc121`` also puts the M6
straps half a pitch apart; in run pass-12, on that grid, the trunk net's
worst load slew at global route is 260.8 ps (pass-11: 474.7). Trial cts-12
finds that nearly all of the hold misses repaired after global route are
captured below that same net, so the grid change should also take most of
the hold growth away.

The open items, in the order of the work, with the figures of run pass-8
(``eighth_pass.rst``) unless another run is named:

* Setup at SS in ``func``: -4.4 ps on 2 endpoints, 7.4 ps in all (pass-7:
  -9.1 ps on 16), ``u_stationary.u_chunker.flit_element[282]`` and ``[283]``
  from the port register ``bypass_data[276]``, with 97 ps of clock skew
  against the path (capture below two gates in series). The repair after
  global route left -0.85 ps at its estimate, and no repair follows detailed
  route in the path to GDS.
* Slew: 387 ps against 320 on 11 pins at SS, 4 at TT, 3 at FF (pass-7: 64,
  3, 2). Three are inputs of leaf buffers on the free trunk's net of
  ``clkbuf_2_1_0_clk`` (five BUFx12 over 162 um), which the flow's design
  repair does not touch; four are pins of hold cells placed after the design
  repair at global route.
* The routed tree's late tail and utilization: the latest register comes
  152.7 ps after the mean at SS (pass-7: 95.9); the hold repair after global
  route then needed 3,150 cells (pass-7: about 600), and utilization is
  49.7% against the own check's 46 +- 2 (pass-7: 49.2%). Pass-8's tree adds
  the leaf split and the gate climb to pass-6's, and its global route the
  reworked repair; trial grt-9 (the leaf split without the climb, through
  the same global route) met as many hold endpoints as pass-8, so the climb
  is not the main cause, and the other two are not yet separated. Trial
  cts-11 showed that the tree stage's placement estimate hides the delay of
  long clock nets (section 5 of ``eighth_pass.rst``); the trunk's long nets
  need repeaters.
* The ECO, which repairs setup and slew on the routed database: its repair
  session ran on pass-7, but its detailed route reported over 2 million
  violations in its first pass (pass-7's ECO, trials eco-8 and eco-9). A
  clean routed database read from its file routes again with 328 violations
  at the same point; the ECO's database had every kept net's wire rewritten
  by the extraction of its repair session, and the router found pins of kept
  nets cut off (section 3 of ``eighth_pass.rst``). The extraction now runs
  in a session of its own (commit ``74c2ef5``), and trial eco-10 on pass-8's
  routed database counted 1,011 violations at 30% of the first pass, where
  eco-9 had 2,132,173 (section 9). The stage is out of the path to GDS
  (``ECO_IN_PATH = 1`` puts it in) until its route has ended clean in a full
  run.
* The power grid of commit ``bc34d81``, with V1 cuts every 0.54 um between
  the M1 and M2 rails, takes the detailed route's peak to 43.2 GB at 14
  threads (run pass-14t), within this 47 GB machine without swap; ``make
  route`` stops at once when memory and swap fall short of the need. It has
  been routed only on pass-14's global-route database with the grid rebuilt
  there; ``make signoff`` from an empty ``build/`` with it has not run
  (``thirteenth_pass.rst``).
* Release 1.1 (commit ``82318e4``, run pass-10) is not signed off.
* Known weaknesses listed in ``function.rst``: two mutant survivors with
  written equivalence arguments (a chunker count bit and a walker clear that
  a legal reset always repeats), and the OP product rate, 0.15 products a
  cycle in the ``op`` run, because each pass merges the stored partial matrix
  again.

3 Figures of earlier runs
=========================

Pass-7, pass-6's tree through hold repair after global route
(``seventh_pass.rst``): sign-off FAIL with 25 groups passing; setup -9.1 ps
at SS on 16 endpoints; hold +26.2, +13.7 and +2.9 ps at SS, TT and FF; slew
374 ps against 320 on 64 pins at SS; clock-pin slew 138.5 ps against 60 on
16 pins at TT; utilization 49.2%; 1,175,050 um of wire; detailed route 1 h
45 min at 14 threads, 48.9 GB peak.

Pass-6, the release run of release 1.0 (``sixth_pass.rst``): sign-off OPEN
with 25 groups passing; setup -15.5 ps at SS on 12 endpoints; hold -19.6,
-27.1 and -36.9 ps at SS, TT and FF on 26, 49 and 133 endpoints; slew 373 ps
against 320 on 77 pins at SS; clock-pin slew 135 ps against 60 on 16 pins at
TT; power 111.0 mW at SS; IR drop 1.85% on the worse rail; utilization 49.1%;
1,175,024 um of wire; detailed route 2 h 11 min at 14 threads, 48.8 GB peak.
``signoff run --release`` on its build: SIGNOFF FAIL, 26 groups pass.
