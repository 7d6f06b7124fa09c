.. ---------------------------------------------------------------------------
.. thirteenth_pass.rst : memory of the detailed route; pass-14 and pass-14t
.. ---------------------------------------------------------------------------

==================================================
Memory of the detailed route, pass-14 and pass-14t
==================================================

1 Failure
=========

This machine has 47 GB of memory and, in this round, no swap. The flow of
commit ``acbf256`` needed about 49 GB for its detailed route (48.7 GB in
pass-13, with swap files added by hand), and ``make signoff`` stopped at the
memory check ahead of the route:

.. code-block:: text

   check_memory: detailed route needs about 49 GB, but memory and swap total only 47 GB. Stopped.

Run pass-14 is ``make global_route`` on commit ``acbf256`` from an empty
``build/``, alone on the machine: synthesis to placement in 16 minutes, the
clock tree in 34, global route in 1 h 22 min (21:49 to 00:02). Its figures
repeat pass-13's: setup -110.3 ps after placement and +4.92 ps after the
repair at global route, both as in pass-13.

2 Where the memory goes
=======================

The router's first pass works through its routing windows in four
checkerboard colours of about 1,035 windows each (626 x 318 global-route
cells of 0.57 um, and windows of 7 x 7 cells, 90 x 46 of them). Its memory rises at an
even rate while a batch runs and falls only when the batch ends, so it keeps
each finished window's data until the whole batch is done; pass-1 found the
same memory at 4 and 8 threads (``first_pass.rst`` section 4).

Trial mem-1 ran the detailed route of pass-14's global-route database with
jemalloc preloaded in place of glibc's allocator (a recipe change that was
not committed), at 14 threads and without swap. It showed the batches: the
memory read 13.7, 4.1 and 17.1 GB at the 30%, 50% and 80% marks, after the
first three batches had ended, but rose at the old rate within each, and the kernel's out-of-memory handler stopped the
route in the last batch of its first pass, at 49.0 GB resident (26 minutes
in). The allocator does not lower the peak and was dropped.

.. code-block:: text

   trial mem-1 (grid of acbf256, jemalloc)
   progress of the first pass   10%    20%    30%    40%    50%   60%    70%    80%    90%
   memory (GB)                  17.3   32.6   13.7   27.4   4.1   22.0   41.3   17.1   33.8
   Command terminated by signal 9 ... Peak memory: 49009468KB.

The router's log counts the fixed shapes that every window loads into its
checker: 5,629,251 cuts on V1 and 3,315,461 shapes on M1, against at most
214,618 on any other layer. The V1 cuts are the power grid's: the M1 and M2
rails overlap along each row, and the default via array between them had a
cut every 36 nm (``via1_2_352944_18_1_9804_36_36``: 9,804 cuts along one
rail of 352.9 um).

Trial mem-2 rebuilt the grid on pass-14's global-route database with a cut
pitch of 0.54 um between the M1 and M2 rails (``pdngen -ripup``, then the
grid script with that change), which left 725,163 cuts on V1 and every other
layer as it was, and ran the first pass to 20% (jemalloc, 14 threads): 11.1 GB
at 10% and 20.3 GB at 20%, against 17.3 and 32.6 GB in trial mem-1.

3 Change
========

Commit ``bc34d81`` sets ``-cut_pitch {0.54 0.54}`` on the grid's M1 to M2
connection (``flow/pdn.tcl``): one V1 cut every 0.54 um of each rail, the
row height. Commit ``8a2fefe`` sets the route's memory need to the peak of
pass-14t below, rounded up (``ROUTE_MEMORY_GB``, ``flow/eco.mk``).

4 Pass-14t
==========

Pass-14t is pass-14's build with the grid of commit ``bc34d81``, routed by
``make``. The stages before detailed route were not run again: the grid was
rebuilt on pass-14's global-route database by the committed
``flow/pdn.tcl`` (``pdngen -ripup``, the script, ``pdngen``), and that
database took the place of ``5_1_grt.odb``, with the stamps of the earlier
stages brought up to date by hand. Placement, the clock tree and global route
do not read V1, so a run from an empty ``build/`` is expected to give the
same databases up to global route, but that run has not been made.

``make detailed_route`` (commit ``bc34d81``, with the need given as 36 GB
on the command line, since the need of the commit was still 49) routed it at
14 threads, with glibc's allocator, alone on the machine, in 1 h 32 min
(00:42 to 02:14), of which pin access took 4 minutes. The route repeats
pass-13's pass by pass, and its wire length is pass-13's to the micron:

.. code-block:: text

   pass-14t detailed route (grid of bc34d81, glibc, 14 threads, no swap)
   pass                 0       1      2      3    4 to 7
   violations           53,959  7,967  5,756  290  ..., 0
   minutes              21.9    28.7   21.5
   router's peak (GB)   38.2    42.2   42.2
   Total wire length = 1286680 um.   Total number of vias = 1744653.
   Elapsed time: 1:31:46[h:]min:sec ... Peak memory: 43183720KB.

Within the first pass the memory read 12.6, 22.2, 25.2, 25.1, 26.7, 29.0,
31.6 and 35.7 GB at the marks from 10% to 80%; the lowest free memory sampled every 20 seconds was 5.9 GB. With glibc's
allocator the memory of a finished batch stays with the process and is used
again, so the peak grew over the first two passes and not after them.

Pass-13 peaked at 48.7 GB with swap files beside it; pass-14t at 43.2 GB
(43,183,720 kB, or 41.2 GB in the unit of ``scripts/check_memory.sh``,
1,048,576 kB) without swap. Commit ``8a2fefe`` sets the need to 42 of
those units. The margin on this machine is small: about 46 of them are free
when nothing else runs.

5 Pass-14t sign-off
===================

``make signoff`` (commit ``8a2fefe``) then ran the ECO, fill, final report
and GDS, the own checks and the full sign-off run with ``--record``, from
02:21 to 03:23. The ECO's table is pass-13's line for line (764 flavor
swaps, setup ``func`` at SS -42.0 to +10.4 ps, no net rerouted). The
sign-off run ends as pass-13's did:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 904 s
           fail slew/func/SS: 11 pins over; worst _151036_/A 0.3426 ns (at most 0.32), ...
           fail slew/shift/SS: 11 pins over; worst _151036_/A 0.3426 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 913 s
   PASS  drc          3 of 3 items passed, 1083 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  routing      6 of 6 items passed, 2500 s
   SIGNOFF OPEN lazarette_spmm (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures equal pass-13's, so ``runs/signoff.csv`` is unchanged
(setup +10.4 ps at SS, hold +0.067 ps at FF, 112.5 mW, 1,286,680 um). The
drop read 1.78% on VDD (pass-13: 1.78%) and 1.81% on VSS (pass-13: 1.66%),
against 3%: the sparser V1 cuts cost the ground rails 0.15 points. SCAN,
XPROP and ``make views`` pass; final-checks fails on utilization 49.8%, as
in pass-13. The CI rehearsal of commit ``8a2fefe`` (``.ci/run`` on a clean
clone with an empty HOME, beside the ECO and the sign-off run) ended with
exit 0 in 916 s.

6 Not run
=========

* ``make signoff`` from an empty ``build/`` with the grid of commit
  ``bc34d81``: pass-14t's stages before the detailed route are pass-14's,
  with the grid rebuilt on its global-route database.
* The detailed route with jemalloc and the new grid together, and cut pitches
  other than 0.54 um.
