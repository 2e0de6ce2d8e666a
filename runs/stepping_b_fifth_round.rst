Stepping B, rounds on the seventh route
=======================================

The rounds of stepping B ran again on stepping A's databases of
``seventh_route``, with the round script and constraints of
``stepping_b_first_round`` and no RTL or test change. ``make eco`` ran the
partition's round and ``make eco-top`` the top's round through the views of
the partition's round, both at 1.000 ns, inside the ``make signoff`` of
``seventh_signoff``. Each round took under a minute with 8 threads.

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
     - +2.3 ps, +25.0 ps
     - -3.8 ps, +24.4 ps
   * - setup TNS, before and after
     - 0, 0
     - -3.8 ps, 0
   * - hold WNS, before and after
     - +9.3 ps, +10.1 ps
     - +8.9 ps, +10.1 ps
   * - instances touched (limit 3%)
     - 40 of 56,332 (0.07%)
     - 88 of 76,922 (0.11%)
   * - added, threshold swaps, resized, moved, removed
     - 5, 15, 20, 0, 0
     - 6, 46, 36, 0, 0
   * - SLVT share of standard cells (limit 35%)
     - 0 of 54,441 (0%)
     - 0 of 70,234 (0%)
   * - LVT share of standard cells
     - 12.75%
     - 15.33%
   * - nets routed again, router violations
     - 70, 0
     - 122, 0

The partition met 1.000 ns before its round, with 2.3 ps, and the round
only brought its paths up to the round's margin of 25 ps. The top missed
by 3.8 ps on one endpoint, a store memory input behind the stitchers'
merge, the path that also leads at 960 MHz (``seventh_route``, section
Worst paths). Both rounds met their margin with threshold swaps and
resized cells. After the rounds the worst paths are::

   udf_port  +24.97 ps  u_rsdec.u_chien.codeword_length_q[4] -> u_chien.vd_corrected[0]
   udf_port  +25.27 ps  u_parse.s2_start -> u_parse.u_walk.x_left[10]
   udf_top   +24.35 ps  u_stitch2.s1_valid -> u_ctx.u_ctx_23.u_macro (a context memory input)
   udf_top   +24.90 ps  u_stitch1.s4_first -> u_stitch1.u_store.u_macro (a store memory input)
   udf_top   +25.13 ps  u_stitch1.lost_read_ptr[0] -> u_ctx.slot_flight[1]

Each is limited by its logic depth, and the round stops at its margin, so
they sit together just above 25 ps. The top's first and third start in a
stitcher's S1 and lost-event queue and end in the context unit, through its
read arbitration.

Whole runs
----------

Both rounds were signed off whole in ``seventh_signoff``: ``udf_port_b``
gives SIGNOFF PASS, and ``udf_top_b`` SIGNOFF OPEN on the top's size alone.
Their ``frozen`` checks found no change of logic, placement, pins, pin
order or outline against stepping A. Their ``equiv`` checks proved every
register's next state, clock and reset equal to the synthesized netlist of
stepping A (8,863 of 8,863 registers in the partition, 16,044 of 16,044 in
the top), with the scan enables at 0.

.. list-table::
   :header-rows: 1

   * - item
     - ``udf_port_b``
     - ``udf_top_b``
   * - setup, func, SS
     - +35.3 ps
     - +25.5 ps
   * - hold, worst corner (FF)
     - +9.7 ps
     - +9.4 ps
   * - static IR drop, worst rail
     - 0.316% (VDD)
     - 2.356% (VSS), 2.672% with the partition
   * - power on the workload at 1.000 ns, TT
     - 25.84 mW
     - 149.59 mW with the partitions

Flat timing of both rounds together at 1.000 ns (``make flat-timing-b``)
gives +25.75 ps setup at SS and +7.90 ps hold at FF in ``func``, and
+5,465.34 ps and +4.87 ps in ``shift``. The ``clk_core`` insertion delay is
389.8 to 557.8 ps at SS (skew 168.0 ps over both levels) and 203.7 to
289.2 ps at FF.

The rounds change no logic, so the bench's latency in cycles is that of
stepping A (at most 95 cycles to the first beat, within the bound of 96).
Every bench run passed on the synthesized and final netlists of
``udf_port_b`` and ``udf_top_b``, latency checks included (24 of 24
gate-level items each).
