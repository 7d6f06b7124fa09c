.. ---------------------------------------------------------------------------
.. sixth_pass.rst : the release run (pass-6) and hold repair after global route
.. ---------------------------------------------------------------------------

==========================================================================
The release run pass-6, and hold repair after global route
==========================================================================

1 Why
=====

The sign-off run of pass-5 did not end: the machine was shut down while it
ran, and the build folder went with it (``fifth_pass.rst``, section 5).
Run pass-6 is therefore ``make signoff`` as one command again, on a clean
clone of commit ``58e45f3``, whose flow inputs are those of commit
``c905798`` (pass-5), with an empty ``build`` directory, started at 10:47.
It is the release run of release 1.0. While it routed, three trials on its
global-routed database tried hold repair in the sign-off modes (section 2),
which became the last step of ``flow/grt_post.tcl`` after the run.

2 Trials: hold repair after global route in the sign-off modes
==============================================================

Sign-off's hold misses of pass-4 and pass-5 lie below the late gate copies
in the middle of the die, and the flow repairs hold only in the tree stage,
against the placement estimate. At global route, the flow's mode shows them
too, but also paths from the ``scan_en`` port to scan-enable pins, which
neither sign-off mode times and on which a hold repair in the flow's mode had
not finished after 28 minutes (grtrep-2, ``fifth_pass.rst``). The trials
repaired hold with ``scan_en`` held at 0 (``func``) and then at 1
(``shift``) instead.

Each trial ran on a copy of pass-6's ``5_1_grt.odb`` (after the repair of
``flow/grt_post.tcl``), at one thread beside the detailed route, with SS and
FF loaded, the global route's parasitics, and the project's SDC read after
the parasitics, since its port budgets count from the mean clock arrival.
The trial scripts are kept outside the repository. grthold-1 and grthold-2
call ``repair_timing -hold`` with no setup margin and the hold margin named;
grthold-3 sources the hold block of ``flow/grt_post.tcl`` as committed,
from the flow-mode SDC that the route stage writes, with the flow's 15 ps
margin, and is the flow's form.

=========== ====== ========= ========== ========== ========== ========== ======= =======
Trial       Margin Endpoints func hold  func hold  shift hold shift hold Setup   Minutes
            (ps)   found     SS (ps)    FF (ps)    SS (ps)    FF (ps)    SS (ps)
=========== ====== ========= ========== ========== ========== ========== ======= =======
before      -      -         -22.1 (21) -37.0      +27.2      +10.8      -2.7    -
                                        (215)
grthold-1   10     350       +22.2      -0.6 (1)   +27.2      +10.8      -2.7    3.8
grthold-2   15     609       +28.8      +8.6       +33.5      +15.0      -2.7    4.3
grthold-3   15     625       +28.8      +8.6       +35.0      +15.0      -2.7    5.1
=========== ====== ========= ========== ========== ========== ========== ======= =======

Slack is the worst after the repair and the incremental route that follows
it, with the global route's parasitics; a count in brackets is the number of
endpoints below zero. Setup is the worst at SS in ``func`` (one endpoint
below zero in every row). The endpoints found are those below the margin in
``func``; the ``shift`` pass that followed found none in any trial.
The minutes are the repair's and the route's wall time at one thread.

- The worst endpoints before repair are the distribution stage's fiber and
  data registers and the cache's fill data registers
  (``u_distribution.stage_fiber[0]``, -37.0 ps at FF), the same class as
  sign-off's hold misses of pass-5.
- grthold-3 added 599 cells (158,358 to 158,957 in the session, taps
  included) and left the setup slack where it was. In the flow's mode the
  worst hold after it is -7.9 ps at SS and -4.3 ps at FF, on ``scan_en``
  paths that the repair did not see by design.
- The repair counted 350 to 625 endpoints, against the 5,880 that the tree
  stage's repair found on pass-6's tree, so the tree stage's repair carries
  most of the work and this one takes the part that the routed clock adds.

The block that grthold-3 ran is the last step of ``flow/grt_post.tcl`` from
the commit that added this section on. No routed run has used it yet, so its
effect on sign-off's extracted hold is not measured, and the release run
below was built without it.
