Stepping B, rounds on the thirteenth route
==========================================

The rounds of stepping B ran on stepping A's databases of
``thirteenth_route`` (``build/*/hold``) at 1.000 ns with the margin of
25 ps, with 7 threads, in the working build at ``c16cf7f`` and again inside
the ``make signoff`` of ``thirteenth_signoff``, with the same records. Both
levels start from new RTL and the partitions from 237 rows.

Round records
-------------

Setup is at the slow corner and hold at the fast corner, each in a session
of its own, both in ``func`` at 1.000 ns on the round's own extracted
wires (``build/*/eco/record.txt``). Before is the start database timed with
stepping B's constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - setup WNS, before and after
     - -5.1 ps, +18.9 ps (tenth round -1.9 ps, +19.8 ps)
     - -21.1 ps, +27.5 ps (tenth round -22.9 ps, +18.4 ps)
   * - setup TNS, before and after
     - -13.9 ps, 0
     - -162.9 ps, 0
   * - hold WNS, before and after
     - +10.1 ps, +10.1 ps
     - +9.7 ps, +9.1 ps
   * - instances touched (limit 3%)
     - 370 of 56,855 (0.65%)
     - 329 of 84,274 (0.39%)
   * - added, threshold swaps, resized, moved, removed
     - 4, 221, 145, 0, 0
     - 3, 6, 7, 313, 0
   * - nets routed again, router violations
     - 464, 0
     - 788, 0

The top's routed repair reached its 25 ps margin in five steps of 5 ps
with 83, 118, 188, 240 and 274 instances touched, and the hold session left
it at +27.5 ps. Its worst paths after the round run from ``eg_ready`` into
the egress's skid entries (+27.5 ps) and from a stitcher's FIFO write count
into its store address (+29.2 ps). The partition's in-place repair reached
its margin with 366 instances touched and its routing left +18.9 ps, on the
parser's region walk::

   udf_top  +27.5 ps  eg_ready -> u_egress.skid[0][38]
   udf_port +18.9 ps  u_parse.u_walk.x_region[7] -> u_parse.u_walk.x_left[11]

The partition's first round on this layout, with 8 threads, went from 131
touched instances at 15 ps to 2,985 at 20 ps, past the round's 1,713, and
failed at its count. Its in-place steps now run as trials that a step over
the setup budget undoes (``ae5db37``), as the routed repair's already did.
The top's first round on the layout of ``23745fc`` ended at -3.3 ps: the
egress pick's ``ring_pop`` reached the new first-beat flag, and a hold
buffer that still landed far was legalized with every earlier free square
freed again, which moved 450 cells. Both were changed in ``166904d``.

The partition's round ends 6.1 ps short of the flow's 25 ps margin. The
sign-off figures of both rounds and flat timing are in
``thirteenth_signoff``. The tool lines are in
``tools/logs/thirteenth_route.txt``.
