.. ---------------------------------------------------------------------------
.. README.rst : run table of lazarette_spmm
.. ---------------------------------------------------------------------------

=========
Run table
=========

Each run that decided something is listed below, with its record. Slack is at
the slow corner in mode ``func``; TNS is the sum of negative setup slack.
Area is the standard-cell area the run reported. A dash means that the run
did not reach the stage that gives the figure.

========= ======= ======= ================ ======== =========== ====== ======== ==== ========= ====================
Run       Commit  LANES   Stage reached    WNS (ps) TNS (ps)    Hold   Overflow DRC  Area      Record
                                                                (ps)                 (um2)
========= ======= ======= ================ ======== =========== ====== ======== ==== ========= ====================
synth-8   97c1730 8       synthesis        -        -           -      -        -    27,451    ``sizing.rst``
synth-6   97c1730 6       synthesis        -        -           -      -        -    24,908    ``sizing.rst``
place-6a  4e13b65 6       detailed place   -280.4   -1,438,956  10.6   -        -    18,163    ``placement.rst``
place-6b  4e13b65 6       detailed place   -216.7   -1,037,096  9.1    -        -    18,155    ``placement.rst``
place-7a  66ac863 6       detailed place   -113.5   -14,068     9.0    -        -    18,243    ``placement.rst``
place-8a  322a2e8 6       detailed place   -64.3    -2,497      8.0    -        -    19,430    ``placement.rst``
place-8b  a06d52e 6       detailed place   -46.6    -2,416      8.2    -        -    19,499    ``placement.rst``
pass-1    a06d52e 6       detailed route   -109.9   -           -192   0        -    -         ``first_pass.rst``
pass-2    7ad6ca3 6       GDS, sign-off    -238.3   -63,370     -105   0        0    21,717    ``second_pass.rst``
cts-1..5  7ad6ca3 6       clock tree trial -        -           -      -        -    -         ``clock_tree.rst``
cts-6     7ad6ca3 6       clock tree       -22.0    -63         15.0   -        -    21,302    ``clock_tree.rst``
pass-3    7ad6ca3 6       GDS              -13.2    -212        6.3    0        0    22,443    ``third_pass.rst``
grt-1     7ad6ca3 6       global route     -        -           -      0        -    -         ``clock_tree.rst``
cts-7     7ad6ca3 6       global route     +13.6    0           15.0   0        -    21,260    ``clock_tree.rst``
cts-8     7ad6ca3 6       global route     +9.8     0           15.0   0        -    21,310    ``clock_tree.rst``
pass-4    7ad6ca3 6       GDS, sign-off    -182.1   -46,310     -67    0        0    21,302    ``fourth_pass.rst``
grtrep-1  7ad6ca3 6       global route     -113.6   -242,668    -      0        -    -         ``fifth_pass.rst``
grtrep-2  7ad6ca3 6       global route     -20.0    -1,514      -      0        -    -         ``fifth_pass.rst``
grtrep-3  7ad6ca3 6       global route     -51.4    -49,822     -      0        -    -         ``fifth_pass.rst``
grtrep-4  7ad6ca3 6       global route     -13.6    -694        -      0        -    -         ``fifth_pass.rst``
grtrep-5  7ad6ca3 6       global route     -51.4    -49,822     -      0        -    -         ``fifth_pass.rst``
pass-5    7ad6ca3 6       GDS, own checks  -2.7     -3          -37    0        0    21,418    ``fifth_pass.rst``
grthold-1 7ad6ca3 6       global route     -2.7     -           -0.6   -        -    -         ``sixth_pass.rst``
grthold-2 7ad6ca3 6       global route     -2.7     -           +8.6   -        -    -         ``sixth_pass.rst``
grthold-3 7ad6ca3 6       global route     -2.7     -           +8.6   -        -    -         ``sixth_pass.rst``
pass-6    7ad6ca3 6       GDS, sign-off    -15.5    -73         -37    0        0    21,418    ``sixth_pass.rst``
eco-7     7ad6ca3 6       ECO repair       -        -           -      -        -    -         ``seventh_pass.rst``
cts-9     7ad6ca3 6       clock tree       +5.7     0           15.0   -        -    -         ``seventh_pass.rst``
cts-10    7ad6ca3 6       clock tree       +8.7     0           15.0   -        -    -         ``seventh_pass.rst``
pass-7    7ad6ca3 6       GDS, sign-off    -9.1     -66         +2.9   0        0    -         ``seventh_pass.rst``
eco-8     7ad6ca3 6       ECO route trial  -        -           -      -        -    -         ``seventh_pass.rst``
eco-9     7ad6ca3 6       ECO route trial  -        -           -      -        -    -         ``seventh_pass.rst``
cts-11    7ad6ca3 6       clock tree trial +10.6    0           15.0   -        -    21,442    ``eighth_pass.rst``
pass-8    7ad6ca3 6       GDS, sign-off    -4.4     -7          +2.3   0        0    21,759    ``eighth_pass.rst``
eco-9b    7ad6ca3 6       ECO route trial  -        -           -      -        -    -         ``eighth_pass.rst``
grt-9     7ad6ca3 6       global route     +1.0     0           -152   0        -    21,748    ``eighth_pass.rst``
eco-10    7ad6ca3 6       ECO route trial  -4.4     -           +2.3   -        -    -         ``eighth_pass.rst``
grt-10    7ad6ca3 6       global route     -234.0   -           -      0        -    21,503    ``ninth_pass.rst``
pass-9    7ad6ca3 6       GDS, sign-off    lost     lost        lost   0        0    21,761    ``ninth_pass.rst``
pass-10   7ad6ca3 6       GDS, sign-off    -5.5     -37         +1.9   0        0    21,761    ``ninth_pass.rst``
grt-11    7ad6ca3 6       global route     -        -           -      0        -    -         ``tenth_pass.rst``
eco-11    7ad6ca3 6       clock tree       +10.0    -           -      -        -    -         ``tenth_pass.rst``
pass-11   7ad6ca3 6       ECO route        -5.5     -           +1.7   0        0    -         ``tenth_pass.rst``
grt-12    7ad6ca3 6       global route     -        -           -      0        -    -         ``tenth_pass.rst``
eco-12    7ad6ca3 6       ECO repair       +1.8     -           +1.7   -        -    -         ``eleventh_pass.rst``
pass-11b  7ad6ca3 6       GDS, sign-off    +1.8     0           +1.9   0        0    21,761    ``eleventh_pass.rst``
cts-12    7ad6ca3 6       clock tree trial -        -           -118.6 -        -    -         ``eleventh_pass.rst``
cts-13    7ad6ca3 6       clock tree trial -        -           -69.7  -        -    -         ``eleventh_pass.rst``
pass-12   7ad6ca3 6       global route     +8.0     0           -      0        -    21,490    ``eleventh_pass.rst``
tp-1      09ec98a 6, 12   bench trial      -        -           -      -        -    -         ``throughput.rst``
pass-13   09ec98a 6       GDS, sign-off    +10.4    0           +0.1   0        0    21,799    ``twelfth_pass.rst``
pass-14   09ec98a 6       global route     +4.9     0           -      0        -    -         ``thirteenth_pass.rst``
mem-1     09ec98a 6       route trial      -        -           -      -        -    -         ``thirteenth_pass.rst``
mem-2     09ec98a 6       route trial      -        -           -      -        -    -         ``thirteenth_pass.rst``
pass-14t  09ec98a 6       GDS, sign-off    +10.4    0           +0.1   0        0    21,799    ``thirteenth_pass.rst``
========= ======= ======= ================ ======== =========== ====== ======== ==== ========= ====================

The commit is that of the RTL. Pass-13's flow is that of commit ``54320cf``, and its WNS and hold are its full sign-off run's (SS and FF, ``func``). Pass-14 is the flow of commit ``acbf256`` to global route (WNS at its estimate); mem-1 and mem-2 are detailed-route trials on its database, stopped by the kernel's out-of-memory handler and by hand. Pass-14t is pass-14's global-route database with the grid of commit ``bc34d81`` rebuilt on it, routed and signed off by the flow of commit ``8a2fefe``. The WNS and hold of pass-11 are those of its ECO's extraction of the detailed route (SS and FF, ``func``), before the ECO's swaps; its ECO route was stopped in its third pass. The flow of place-6a is that of commit
8ae6018 (core 372 x 186 um), of place-6b that of commit 222e552 (core 346 x
173 um), of place-7a and place-8a that of their own commits (same core), and
of place-8b and pass-1 that of their own commit (core 353 x 177 um). The flow
of pass-2 is that of commit 84b60e5 (same core); its figures are the full sign-off run's, with extracted parasitics
(hold at FF, DRC as the router's markers in the sign-off routing check). The WNS
of pass-1 is the flow mode's with global-route parasitics, and its hold is
the fast corner's after the tree's repair. Its detailed route was killed out
of memory, so it has no DRC count. The synthesis areas are Yosys's,
and the placed area is the project's cell report of the placed database, so
the two are not directly comparable.

The trials cts-1 to cts-5 ran on the placement of pass-2 with the flow of
commit 84b60e5 and the trial scripts that became ``flow/clock_balance.tcl``;
they were judged at the placement estimate before repair and have no timing
figures. cts-6 is the tree stage of commit 186f156 (chains restitched by
leaf) on the same placement, with its figures taken as pass-3's. The flow of pass-3 is that of commit 61b4c89; its WNS, TNS and hold
are the flow's own figures after the tree's repair (flow mode, placement
estimate, hold at FF), and its area is the database's after the tree.
grt-1 routed pass-3's tree three times (signal layers, clock nets on M4 to M7,
clock nets on M5 to M7) with the trial script of commit 928e502 and read the
clock arrivals with global-route parasitics; it has no timing figures.
cts-7 and cts-8 are the tree stage of pass-4's flow (commit b7cf7d7) with two
versions of the clock gate split, on the same placement, taken to a trial
global route; their WNS, TNS and hold are the tree stage's own after repair
(flow mode, placement estimate, hold at FF against the 15 ps margin), and cts-8's
split is the flow's from commit 147fa15 on.

The flow of pass-4 is that of commit b7cf7d7 (chains restitched by leaf, clock
nets on M5 to M7) on pass-2's placement; its figures are its full sign-off
run's, with extracted parasitics (hold at FF).

The trials grtrep-1 to grtrep-5 repaired pass-4's global-routed database
with that route's parasitics (trial scripts outside the repository, the form
of ``flow/grt_post.tcl`` for grtrep-3 to grtrep-5); their WNS and TNS are
the worst over SS and FF in the flow mode with global-route parasitics, after
the incremental route. Their hold is left out, because the flow mode's worst
hold there lies on ``scan_en`` paths that sign-off does not time.

Pass-5 is ``make signoff`` on a clean clone of commit ``c905798`` (gate
split, clock layers, repair after global route). Its WNS and TNS are the
flow mode's at global route after the repair of ``flow/grt_post.tcl``, its
hold the worst at FF in ``func`` with global-route parasitics (a report
session outside ``make``), its DRC the router's count, and its area that of
the final database without taps and fill.

Pass-6, the release run, is ``make signoff`` on a clean clone of commit
``58e45f3`` (flow inputs of ``c905798``, as pass-5); it repeated pass-5's
databases, and its figures are those of its full sign-off run, with
extracted parasitics (hold at FF, DRC as the router's count).

The trials grthold-1 to grthold-3 repaired hold on pass-6's global-routed
database (the same as pass-5's) in ``func`` and then ``shift``, with
``scan_en`` held by case analysis; grthold-3 is the form of
``flow/grt_post.tcl`` from the commit that added them on. Their WNS is the
worst at SS in ``func`` and their hold the worst at FF in ``func``, with the
global route's parasitics after the incremental route; TNS, overflow and
area were not read.

Trial eco-7 ran the ECO stage's repair session with its new choice of cells
and nets on pass-6's routed database (commit ``11a7d6a``); it has no timing
figures of its own, since its repair is eco-6's. The trials cts-9 and cts-10
are the tree stage of commit ``272e598`` on pass-6's placement, cts-9 with
the leaf placement alone; their WNS and hold are the tree stage's own after
repair (flow mode, placement estimate, hold against the 15 ps margin), and
their area was not read.

Pass-7 started from pass-6's tree and ran the flow of commit ``5a9f723``
from global route on (hold repair after global route). Its ECO, run with the
flow of commit ``11a7d6a``, failed in its detailed route and was stopped;
the run was finished without it. Its figures are those of its full sign-off
run (hold at FF; DRC as the router's count); its area was not read, and its
utilization is 49.2% (own check). Trial eco-8 routed the ECO's database with
the guides of kept nets cleared, and was stopped in its first pass; eco-9
ran the committed route session of commit ``5b27201`` the same way with the
machine to itself and was stopped in its first pass at 2.1 million
violations.

Trial cts-11 is the tree stage of commit ``bc79fae`` with a split of
clock-net loads reached over a detour (a change kept outside the
repository, not committed) on pass-6's placement; its WNS and hold are the
tree stage's own after repair and its area the database's cell area.
Pass-8 took cts-10's tree and ran the flow of commit ``bc79fae`` from global
route on (repair after global route with a slew margin, setup in ``func``
and a second setup and hold pass); its figures are those of its full
sign-off run (hold at FF; DRC as the router's count; area the sign-off's
cell area), and its utilization is 49.7% (own check).

Trial eco-9b ran eco-9's route on pass-7's ECO database to the end of the
router's first pass (5.5 million violations; the router then crashed), and
has no timing figures. Trial grt-9 took cts-9's tree through the global
route of commit ``efa42cf``; its WNS is the worst at SS in ``func`` at the
end of global route, its hold the worst at FF before hold repair, and its
area the database's cell area. Trial eco-10 ran the ECO stage of commit ``74c2ef5`` on pass-8's
routed database; its WNS and hold are the repair session's figures before
repair (the same as pass-8's sign-off).

Trial grt-10 took the tree stage of commit ``58e45f3`` (pass-6's tree) on
pass-8's placement through the global route of commit ``881f6ea``; its WNS
is the worst at SS in ``func`` at the end of global route, after a last
design repair that commit ``82318e4`` then changed, and its area the
database's cell area. Pass-9 is ``make signoff`` on a clean clone of
commit ``5d3d943`` with the global route of commit ``881f6ea``; its
sign-off run ended SIGNOFF OPEN (``slack`` and ``electrical`` open), and
its figures by class were lost with the machine that held its build before
they were read (area: the global route's cell area). Pass-10 is ``make
signoff`` on a clean clone of commit ``82318e4`` with an empty build; its
figures are those of its full sign-off run (hold at FF; DRC as the router's
count; area the sign-off's cell area), and it is the build of release 1.1.

Trial eco-12 is the ECO stage of commit ``e2bc121`` on pass-11's
detailed route; its WNS is the repair's estimate and its hold the
extraction's at FF, and its route session stopped on 390 nets that the
repair had left without wires. Pass-11b is pass-11's detailed route (flow
of commit ``d90060f``) with the ECO stage of commit ``78a19d7``, fill,
final report and GDS; its figures are those of its full sign-off run (hold
at FF; DRC as sign-off's; area the sign-off's cell area). Trial cts-12
timed pass-11's tree-stage database with the routed clock nets; its hold is
the worst at BC in ``func``. Trial cts-13 is a tree stage with the gates
hung on the register tree (not committed), stopped before repair; its hold
is the worst at BC in ``func`` at the placement estimate. Pass-12 is
``make signoff`` on a clean clone of commit ``e2bc121``, pulled to
``78a19d7`` for its ECO, and stopped in its detailed route's third pass;
the row gives the last stage it had ended, with the setup at SS in ``func`` at the global route's
estimate and the database's cell area.

``signoff.csv`` is written by ``signoff run signoff/lazarette_spmm.toml
--record`` (not by hand); its figures are those of the full sign-off run on
pass-10, and the sign-off check ``record`` compares later runs with it.
