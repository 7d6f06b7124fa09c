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
* Full-size RTL with all ten macros, frozen at commit ``7ad6ca3``; the lane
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
  the registers' mean on the routed, extracted database (pass-4 to pass-6).
* Repair after global route with its parasitics: design and setup
  (pass-5), which took sign-off's setup miss from -182 to -15.5 ps and its
  slew misses from 757 to 77 pins (pass-4 to pass-6), and hold in ``func``
  and ``shift``, which meets sign-off's hold at SS, TT and FF in both modes
  (pass-7: worst +2.9 ps at FF; pass-6: -36.9 ps).
* The ECO stage: repair with extracted parasitics on the
  routed database and the choice of the cells and nets that change (eco-7);
  its detailed route is open (below).
* The hand-off views with their read-back (``make views``) and the
  integration datasheet (``doc/integration.rst``, on pass-6).
* ``make signoff`` as one target that runs the flow and then the project's
  own checks beside the whole sign-off run; release 1.0 (commit ``58e45f3``,
  run pass-6), not signed off.
* CI on a clean checkout with an empty HOME (``.ci/run``).
* The block is one flat level with no hardened partition, so timing across a
  hierarchy does not apply (sign-off ``levels``: not applicable).

2 Open
======

The open items, in the order of the work, with the figures of run pass-7
(``seventh_pass.rst``) unless another run is named:

* Setup at SS in ``func``: -9.1 ps on 16 endpoints, 66 ps in all (pass-6:
  -15.5 on 12), worst ``cfg_dataflow_copy[9]`` into ``lanes[2].u_lane.op_a[5]``.
  Repair after global route leaves -2.7 ps at its estimate, and no repair
  follows detailed route in the path to GDS.
* Slew: 374 ps against 320 on 64 pins at SS, 3 at TT, 2 at FF (pass-6: 77,
  13, 4). Design repair after global route meets every limit at its
  estimate; the extracted wires put these pins up to 17% over.
* The ECO, which repairs both on the routed database: its repair session ran
  on pass-7 (23 buffers, 350 resized cells, 312 hold cells; setup to +20.1
  ps at its estimate), but its detailed route rerouted every net and was
  stopped after 35 minutes with 3.4 million violations at 70% of the first
  pass. The route session now clears the guides of the nets that kept their
  wires (commit ``5b27201``), which left 1,546 nets to route (trials eco-8
  and eco-9), but the first pass still reported 2.1 million violations at
  30% (eco-9), for a cause not yet found. The ECO is out of the path to GDS
  until its route ends clean (``ECO_IN_PATH = 1`` puts it in).
* Clock-pin slew at TT: 138.5 ps on 16 register clock pins against 60, all on
  four leaf nets below gate copies whose BUFx12 stands up to 64 um from its
  registers (read on pass-6, section 4 of ``seventh_pass.rst``). The tree
  stage now moves such leaf buffers to their registers and splits spread
  leaves (commit ``272e598``): in trial cts-10 no leaf register lies over 30
  um from its buffer, against 27 before; not yet routed.
* The routed tree's late tail and utilization: registers up to 96 ps after
  the mean at SS on the routed, extracted database, below eight gate copies
  in the middle of the die; utilization 49.2% against the own check's
  46 +- 2. The gate climb of commit ``272e598`` took the latest register at
  the tree stage's estimate from 53.1 to 47.4 ps after the mean and the pads
  from 2,359 to 2,209, but the tree stage's hold cells stayed at about 7,100
  (cts-10); the climb on the global route's parasitics, where the tail
  shows, is not written.
* Detailed routing needs about 49 GB (48.9 GB in pass-7 at 14 threads, 1 h
  45 min); this machine has 47 GB, and routes run with swap files added by
  hand. ``make route`` stops at once when memory and swap fall short.
* ``make signoff`` from a clean checkout with the tree changes has not been
  run, and release 1.1 has not been made.
* Known weaknesses listed in ``function.rst``: two mutant survivors with
  written equivalence arguments (a chunker count bit and a walker clear that
  a legal reset always repeats), and the OP product rate, 0.15 products a
  cycle in the ``op`` run, because each pass merges the stored partial matrix
  again.

3 Figures of earlier runs
=========================

Pass-6, the release run of release 1.0 (``sixth_pass.rst``): sign-off OPEN
with 25 groups passing; setup -15.5 ps at SS on 12 endpoints; hold -19.6,
-27.1 and -36.9 ps at SS, TT and FF on 26, 49 and 133 endpoints; slew 373 ps
against 320 on 77 pins at SS; clock-pin slew 135 ps against 60 on 16 pins at
TT; power 111.0 mW at SS; IR drop 1.85% on the worse rail; utilization 49.1%;
1,175,024 um of wire; detailed route 2 h 11 min at 14 threads, 48.8 GB peak.
``signoff run --release`` on its build: SIGNOFF FAIL, 26 groups pass.
