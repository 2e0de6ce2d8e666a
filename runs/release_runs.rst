Release runs
============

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
