Release runs
============

Ninth route
-----------

``make release`` ran in the clean clone of ``ninth_signoff`` at commit
``8a03d8a``, on its build folder, with ``SIGNOFF_CORES=12``. No input of a
stage had changed, so the layouts were not built again. It ran the four
whole sign-off runs with ``--release``, where nothing may be open, and then
the project's own checks, in 86 minutes 27 seconds. The verdicts are::

   SIGNOFF PASS udf_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS udf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS udf_port_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS udf_top_b: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff: 16 passed, 0 failed

Under the release bars both levels are signed off in both steppings, and
all twelve of the project's own checks passed, so release 1.0 is marked on
these layouts. The figures are those of ``ninth_signoff``. The mutant draws
caught 30 of 30 (one set aside) and 17 of 20 in the partition and 28 of 30
(2 proved equivalent) and 16 of 20 at the top, at both steppings. The clean
clone has no locked folder beside it, so the lock check had nothing to
compare.

``make handoff`` wrote both steppings' views from the same build, beside
the release run, in 42 seconds with 3 threads. The worst paths are those
of ``ninth_signoff``, since the layouts and the sign-off command's analysis
are the same.

Eighth route
------------

``make release`` ran in the clean clone of ``eighth_signoff``, brought to
commit ``2a39824``, on its build folder, with ``SIGNOFF_CORES=12``. No
input of a stage had changed, so the layouts were not built again. It ran
the four whole sign-off runs with ``--release`` and then the project's own
checks, in 77 minutes 48 seconds. The verdicts are::

   SIGNOFF PASS udf_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top (not signed off): 28 passed; failed: size; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS udf_port_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top_b (not signed off): 29 passed; failed: size; not applicable: lock, antenna, rebuilt, faults
   signoff: 14 passed, 2 failed

Under the release bars the partition is signed off in both steppings. The
tops fail on their cell count alone (54,039 in the size check against
42,000), and all twelve of the project's own checks passed, so release 1.0
is not marked. This run has the loss case of commit ``7411b7e``, which
``eighth_signoff`` did not: the bench and the gate-level runs passed at
every level and stepping (from three random starts and from all ones), and
the partition's mutant draws caught 30 of 30 and 17 of 20, mutant 101
among them. The tops' draws caught 28 of 30 (2 proved equivalent) and 16
of 20. The clean clone has no locked folder beside it, so the lock check
had nothing to compare.

Seventh route
-------------

``make release`` ran in a clean clone of commit ``fe1c0f3`` with an empty
build folder, with ``SIGNOFF_CORES=12``. It built both levels and stepping
B's rounds, ran the four whole sign-off runs with ``--release``, where
nothing may be open, and then the project's own checks, in 93 minutes 53
seconds. Its layouts are bit for bit those of ``seventh_signoff`` (the same
checksums of both levels' synthesized netlists and routed and ECO
databases). The verdicts are::

   SIGNOFF PASS udf_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top (not signed off): 28 passed; failed: size; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS udf_port_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top_b (not signed off): 29 passed; failed: size; not applicable: lock, antenna, rebuilt, faults
   signoff: 14 passed, 2 failed

Under the release bars the partition is signed off in both steppings. The
tops fail on their cell count alone (54,326 in the size check against
42,000), and all twelve of the project's own checks passed, so release 1.0
is not marked. This run has the loss case of commit ``452174d``, which
``seventh_signoff`` did not: the bench and the gate-level runs passed at
every level and stepping (24 of 24 gate-level items at the tops), and the
tops' mutant draws caught 28 of 30 (2 proved equivalent) and 16 of 20,
mutant 97 among them. The clean clone has no locked folder beside it, so
the lock check had nothing to compare.

Sixth route
-----------

``make release`` ran in the clean clone of commit ``f78e54f``, on the
build folder of ``sixth_signoff``, with ``SIGNOFF_CORES=12``, so the
layouts were not built again. It took 76 minutes, and the verdicts are::

   SIGNOFF PASS udf_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top (not signed off): 28 passed; failed: size; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS udf_port_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top_b (not signed off): 29 passed; failed: size; not applicable: lock, antenna, rebuilt, faults
   signoff: 14 passed, 2 failed

Under the release bars the partition is signed off in both steppings. The
tops fail on their cell count alone, the one item that ``sixth_signoff``
left open, and all twelve of the project's own checks passed again, so
release 1.0 is not marked. The clean clone has no locked folder beside it,
so the lock check had nothing to compare.

Fifth route
-----------

``make release`` ran in the clean clone of commit ``16341b9``, on the
build folder of ``fifth_signoff``, with ``SIGNOFF_CORES=12``. It runs the
four whole sign-off runs with ``--release``, where nothing may be open, and
then the project's own checks, in 81 minutes. The layouts were not built
again, since no input of a stage had changed. The verdicts are::

   SIGNOFF FAIL udf_port (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, size, levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL udf_port_b (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL udf_top_b (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, size, levels; not applicable: antenna, rebuilt, faults
   signoff: 12 passed, 4 failed

The checks that fail are exactly those that ``fifth_signoff`` left open on
``signoff/pending``: the lost context read of the layouts case (bench,
gate-level simulation, mutants and coverage at every level) and the top's
size, with the tops' levels check following the partitions' verdicts. The
release bars failed no other check. The record check, which the whole runs
only wrote, compared each level's figures with the ``runs/signoff.csv`` of
``fifth_signoff`` and passed. The project's
twelve own checks passed again with the same figures.

Release 1.0 is therefore not marked.
