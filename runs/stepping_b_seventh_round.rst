Stepping B, rounds on the ninth route
=====================================

The rounds of stepping B ran on stepping A's databases of ``ninth_route``,
which are now those of the hold repair stage (``build/*/hold``), with the
round script of ``stepping_b_first_round`` and its margin of 25 ps.
``make eco`` ran the partition's round and ``make eco-top`` the top's round
through the views of the partition's round, both at 1.000 ns, inside the
``make signoff`` of ``ninth_signoff``. Each round took under two minutes
with 8 threads. The round script changed with the hold stage in two ways
that apply here as well: it repairs the test pins' slew with their case
analysis lifted, and its hold repair keeps the setup that the round reached.

Round records
-------------

Setup is at the slow corner and hold at the fast corner, both in ``func``
at 1.000 ns on the round's own extracted wires, as the round script
reports them (``build/*/eco/record.txt``). Before is the start database
timed with stepping B's constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - setup WNS, before and after
     - -1.9 ps, +24.4 ps
     - +16.0 ps, +24.6 ps
   * - setup TNS, before and after
     - -4.2 ps, 0
     - 0, 0
   * - hold WNS, before and after
     - +10.7 ps, +10.2 ps
     - +10.2 ps, +10.2 ps
   * - instances touched (limit 3%)
     - 1,588 of 56,889 (2.79%)
     - 12 of 76,158 (0.02%)
   * - added, threshold swaps, resized, moved, removed
     - 509, 540, 539, 0, 0
     - 0, 9, 3, 0, 0
   * - SLVT share of standard cells (limit 35%)
     - 0 of 55,502 (0%)
     - 0 of 69,464 (0%)
   * - LVT share of standard cells
     - 12.85%
     - 7.92%
   * - nets routed again, router violations
     - 2,179, 0
     - 8, 0

The partition missed 1.000 ns before its round by only 1.9 ps, on four
endpoints, where the sixth round had started 11.8 ps short. Its round
still touched 2.79% of its instances, against 0.42% on the eighth route,
and stopped at +24.4 ps, short of its 25 ps margin, because the round's
budget was spent. The margin steps of 5 to 20 ps took 114 instances. At
25 ps the repair found 42 endpoints under the margin and, in three tries
whose moved cells went back to their places, added 534 buffers and
resized or swapped some 1,700 cells. The hold stage had brought every path
back to 35 ps at 960 MHz, mostly with threshold swaps, so the cheap moves
on the paths that lead at 1.000 ns were likely taken already, and the
round's last step had to buffer. A round in smaller steps, or one that stops a step that would pass
its budget and keeps the step before, is the next thing to try. The top
met 1.000 ns before its round and needed 12 instances.

After the rounds the worst paths are::

   udf_port  +24.44 ps  u_rsdec.u_chien.running[29] -> u_rsdec.u_chien.flags_q[13]
   udf_port  +26.51 ps  u_rsdec.u_solver.upper_partial[4] -> u_rsdec.u_chien.running[99]
   udf_port  +26.97 ps  u_rsdec.u_solver.upper_partial[6] -> u_rsdec.u_chien.running[100]
   udf_top   +24.56 ps  u_stitch0.lost_head[2] -> u_ctx.slot_flight[5]
   udf_top   +24.85 ps  u_ctx.slot_flight[0] -> u_ctx.forward_slot[0][1]
   udf_top   +26.90 ps  u_stitch3.s4_loss -> u_stitch3.fifo[182]

The partition's paths run from the solver into the Chien search, each
limited by its logic depth. At the top, the lost-event queue's head
register now leads into the context unit's in-flight flags, which it
reaches through the stitcher's source select.

Whole runs
----------

Both rounds were signed off whole in ``ninth_signoff``: ``udf_port_b`` and
``udf_top_b`` both give SIGNOFF PASS.
Their ``frozen`` checks found no change of logic, placement, pins, pin
order or outline against stepping A's databases of the hold stage. Their
``equiv`` checks proved every register's next state, clock and reset equal
to the synthesized netlist of stepping A (9,007 of 9,007 registers in the
partition, 16,988 of 16,988 in the top), with the scan enables at 0.

.. list-table::
   :header-rows: 1

   * - item
     - ``udf_port_b``
     - ``udf_top_b``
   * - setup, func, SS
     - +34.5 ps
     - +34.3 ps
   * - hold, worst corner (FF)
     - +9.6 ps
     - +9.7 ps
   * - static IR drop, worst rail
     - 0.316% (VDD)
     - 2.360% (VSS), 2.676% with the partition
   * - power on the workload at 1.000 ns, TT
     - 25.88 mW
     - 150.38 mW with the partitions

Flat timing of both rounds together at 1.000 ns (``make flat-timing-b``)
gives +25.38 ps setup at SS and +8.64 ps hold at FF in ``func``, and
+5,454.23 ps and +10.09 ps in ``shift``. The ``clk_core`` insertion delay is
389.0 to 579.7 ps at SS (skew 190.7 ps over both levels) and 208.8 to
294.6 ps at FF.

The rounds change no logic, so the bench's latency in cycles is that of
stepping A. Every bench run passed on the synthesized and final netlists of
``udf_port_b`` and ``udf_top_b``, latency checks included (24 of 24
gate-level items each).
