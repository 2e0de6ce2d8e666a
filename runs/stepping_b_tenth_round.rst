Stepping B, rounds on the twelfth route
=======================================

The rounds of stepping B ran on stepping A's databases of ``twelfth_route``
(``build/*/hold``) at 1.000 ns with the margin of 25 ps, inside the
``make signoff`` of ``twelfth_signoff``. The partition's start is the same
as on the tenth route, and its round gave the same record. The top's start
is new RTL, the lists of recent sources and the egress order, and its
round now repairs setup on the routed layout.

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
     - -1.9 ps, +19.8 ps (ninth round the same)
     - -22.9 ps, +18.4 ps (ninth round +9.6 ps, +9.9 ps)
   * - setup TNS, before and after
     - -4.2 ps, 0
     - -239.5 ps, 0
   * - hold WNS, before and after
     - +10.8 ps, +10.4 ps
     - +6.8 ps, +8.8 ps
   * - instances touched (limit 3%)
     - 1,337 of 56,889 (2.35%)
     - 2,135 of 82,315 (2.59%)
   * - added, threshold swaps, resized, moved, removed
     - 447, 428, 462, 0, 0
     - 31, 166, 68, 1,870, 0
   * - SLVT share of standard cells (limit 35%)
     - 0%
     - 0%
   * - nets routed again, router violations
     - 1,874, 0
     - 4,486, 0

The top missed 1.000 ns before its round by 22.9 ps, on the store's write
data of port 2, 178 um from its stitcher's S4, and on the egress's entry
mux, whose select nets go round (``twelfth_route``). The repair that keeps
every cell in place took back every step it tried there: at this slack the
router's repair prices 1% of the period at 2.7% of area, and none of its
sizes, swaps or buffers paid that in rows 92% full. The round's setup
session now repairs on the routed layout itself (``8310b3d``). In steps of
5 ps it reached +5.9, +10.8, +15.5, +20.1 and +25.6 ps on its own
extraction, with 711, 927, 1,105, 1,703 and 1,906 instances touched, of
which 1,870 are moved cells. The hold session's 31 buffers then took setup
to +18.4 ps, and the guard session found no sizing that won it back
(``tools/logs/twelfth_route.txt``).

The worst paths after the round are in stitcher 2, from S1's source into
its per-source ``frame_bad`` table (``build/udf_top/eco/reports/setup_slow.rpt``)::

   udf_top  +18.4 ps  u_stitch2.s1_alloc[4] -> u_stitch2.frame_bad[96]
   udf_top  +21.2 ps  u_stitch2.s1_alloc[4] -> u_stitch2.frame_bad[68]
   udf_port +19.8 ps  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_left[4]

The sign-off command times the top at +20.7 ps and +8.4 ps of hold, its
worst setup path now the arrival-time count into partition 0's pin, and
flat timing reads +22.07 ps and +8.71 ps (``twelfth_signoff``). The frozen
check keeps the memories, partitions, taps, logic, pins and outline, and
excepts the 1,870 moved standard cells by name.

The top's round moves cells, which the requirements allow for stepping B's
rounds. It touches 2.59% of the top, near the 3% limit, and it ends 6.6 ps
short of the flow's 25 ps margin, as does the partition's round at
+19.8 ps.
