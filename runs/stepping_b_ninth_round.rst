Stepping B, rounds on the eleventh route
========================================

The rounds of stepping B ran on stepping A's databases of
``eleventh_route`` (``build/*/hold``) at 1.000 ns with the margin of 25 ps,
inside the ``make signoff`` of ``eleventh_signoff``. The partition's start
is the same as on the tenth route, and its round gave the same record.
The top's start is new RTL, the priority slot.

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
     - -1.9 ps, +19.8 ps (eighth round the same)
     - +9.6 ps, +9.9 ps (eighth round +14.7 ps, +20.6 ps)
   * - setup TNS, before and after
     - -4.2 ps, 0
     - 0, 0
   * - hold WNS, before and after
     - +10.8 ps, +10.4 ps
     - +10.0 ps, +10.0 ps
   * - instances touched (limit 3%)
     - 1,337 of 56,889 (2.35%)
     - 2 of 80,870 (0.00%)
   * - added, threshold swaps, resized, moved, removed
     - 447, 428, 462, 0, 0
     - 0, 0, 2, 0, 0
   * - SLVT share of standard cells (limit 35%)
     - 0 of 55,440 (0%)
     - 0 of 74,176 (0%)
   * - LVT share of standard cells
     - 12.39%
     - 12.22%
   * - nets routed again, router violations
     - 1,874, 0
     - 6, 0

The top met 1.000 ns before its round by 9.6 ps. Its setup session resized
two cells at the 10 ps step and found nothing more up to 25 ps, so the
round ended at +9.9 ps, 15 ps short of its margin and 10.7 ps below the
eighth round, since the top's routed layout starts lower (``eleventh_route``).
The worst paths after the
round are in the stitchers' write side, from S4 through the ring choice
into the head ring's count and a FIFO slot's clock gate
(``build/udf_top/eco/reports/setup_slow.rpt``)::

   udf_top   +9.9 ps  u_stitch1.s4_ctx -> u_stitch1.mem_count[0][7]
   udf_top  +10.3 ps  u_stitch0.s4_local -> u_stitch0.g_ring[0].g_slot[0].u_icg (enable)
   udf_top  +10.8 ps  u_stitch3.fifo_read[0][1] -> u_stitch0.tail_pop_count[1]
   udf_port +19.8 ps  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_left[4]

The sign-off command times the top at +12.9 ps and flat timing reads
+10.49 ps (``eleventh_signoff``). The round is positive and within its
budget, and the margin it misses is the flow's own.
