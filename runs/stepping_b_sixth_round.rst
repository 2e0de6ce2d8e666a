Stepping B, rounds on the eighth route
======================================

The rounds of stepping B ran again on stepping A's databases of
``eighth_route``, with the round script and constraints of
``stepping_b_first_round`` and no RTL or test change. ``make eco`` ran the
partition's round and ``make eco-top`` the top's round through the views of
the partition's round, both at 1.000 ns, inside the ``make signoff`` of
``eighth_signoff``. Each round took under a minute with 8 threads.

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
     - -11.8 ps, +24.3 ps
     - +3.6 ps, +24.5 ps
   * - setup TNS, before and after
     - -114.9 ps, 0
     - 0, 0
   * - hold WNS, before and after
     - +9.6 ps, +10.2 ps
     - +0.5 ps, +9.5 ps
   * - instances touched (limit 3%)
     - 236 of 56,799 (0.42%)
     - 53 of 74,470 (0.07%)
   * - added, threshold swaps, resized, moved, removed
     - 3, 96, 137, 0, 0
     - 28, 15, 10, 0, 0
   * - SLVT share of standard cells (limit 35%)
     - 0 of 54,906 (0%)
     - 0 of 67,804 (0%)
   * - LVT share of standard cells
     - 12.41%
     - 8.89%
   * - nets routed again, router violations
     - 402, 0
     - 84, 0

The partition missed 1.000 ns before its round by 11.8 ps, on 20
endpoints of the parser's layout walk (``x_region``, ``x_left``) and the
Forney and Chien registers, the paths that lead at 960 MHz as well
(``eighth_route``, section Worst paths). The round met its margin of 25 ps
with threshold swaps and resized cells, on 0.42% of the partition's
instances, against 0.07% on the seventh route, where the partition met
1.000 ns before its round. The top met 1.000 ns before its round, and
its 28 added cells are hold buffers, which took its hold from +0.5 ps to
+9.5 ps. After the rounds the worst paths are::

   udf_port  +24.34 ps  u_parse.u_walk.x_kind[1] -> u_parse.u_walk.x_left[6]
   udf_port  +24.65 ps  u_parse.u_walk.x_kind[1] -> u_parse.u_walk.x_left[4]
   udf_port  +25.14 ps  u_parse.u_walk.x_kind[1] -> u_parse.u_walk.x_left[12]
   udf_top   +24.54 ps  u_port3 -> u_regs.xrdata[21] (through the partition's view)
   udf_top   +25.59 ps  u_egress.sel_slot[1] -> u_egress.out_beat[76]
   udf_top   +25.95 ps  u_ctx.slot_flight[15] -> u_ctx.forward_slot[1][2]

Each is limited by its logic depth, and the round stops at its margin, so
they sit together just above 25 ps.

Whole runs
----------

Both rounds were signed off whole in ``eighth_signoff``: ``udf_port_b``
gives SIGNOFF PASS, and ``udf_top_b`` SIGNOFF OPEN on the top's size alone.
Their ``frozen`` checks found no change of logic, placement, pins, pin
order or outline against stepping A. Their ``equiv`` checks proved every
register's next state, clock and reset equal to the synthesized netlist of
stepping A (9,007 of 9,007 registers in the partition, 16,044 of 16,044 in
the top), with the scan enables at 0.

.. list-table::
   :header-rows: 1

   * - item
     - ``udf_port_b``
     - ``udf_top_b``
   * - setup, func, SS
     - +30.3 ps
     - +34.8 ps
   * - hold, worst corner (FF)
     - +10.1 ps
     - +9.2 ps
   * - static IR drop, worst rail
     - 0.316% (VDD)
     - 2.357% (VSS), 2.673% with the partition
   * - power on the workload at 1.000 ns, TT
     - 25.85 mW
     - 149.63 mW with the partitions

Flat timing of both rounds together at 1.000 ns (``make flat-timing-b``)
gives +25.40 ps setup at SS and +7.44 ps hold at FF in ``func``, and
+5,464.76 ps and +3.15 ps in ``shift``. The ``clk_core`` insertion delay is
385.8 to 529.9 ps at SS (skew 144.0 ps over both levels) and 202.2 to
278.5 ps at FF.

The rounds change no logic, so the bench's latency in cycles is that of
stepping A (at most 95 cycles to the first beat, within the bound of 96).
Every bench run passed on the synthesized and final netlists of
``udf_port_b`` and ``udf_top_b``, latency checks included (24 of 24
gate-level items each).
