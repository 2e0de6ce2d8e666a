Stepping B, rounds on the fifth route
=====================================

The rounds of stepping B ran again on stepping A's databases of
``fifth_route``, with the round script and constraints of
``stepping_b_first_round`` and no RTL or test change. ``make eco`` ran the
partition's round and ``make eco-top`` the top's round through the views of
the partition's round, both at 1.000 ns, inside the ``make signoff`` of
``fifth_signoff``. The partition's start database did not change since
``fourth_route``, and its round came out with the same figures as in
``stepping_b_second_round``. Each round took under a minute with 8 threads.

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
     - -4.3 ps, +17.3 ps
     - -18.6 ps, +15.6 ps
   * - setup TNS, before and after
     - -9.6 ps, 0
     - -41.4 ps, 0
   * - hold WNS, before and after
     - +9.5 ps, +10.2 ps
     - +10.0 ps, +10.0 ps
   * - instances touched (limit 3%)
     - 205 of 56,123 (0.37%)
     - 25 of 66,972 (0.04%)
   * - added, threshold swaps, resized, moved, removed
     - 2, 104, 99, 0, 0
     - 0, 19, 6, 0, 0
   * - SLVT share of standard cells (limit 35%)
     - 0 of 54,229 (0%)
     - 0 of 60,278 (0%)
   * - LVT share of standard cells
     - 11.14%
     - 9.78%
   * - router violations
     - 0
     - 0

The top failed at 1.000 ns on the register read data of ``u_port3``
(``u_regs.xrdata[13]`` at -18.6 ps) and on the 32-bit counters of
``u_regs`` (``ring_drops[2][31]`` at -10.0 ps, ``lost_closes[0][30]`` at
-7.6 ps). Nineteen threshold swaps and six resized cells mended them, and
the steps of margin from 15 to 25 ps found nothing more to change, so the
round ends at +15.6 ps. Unlike ``stepping_b_second_round`` it inserted no
buffers, since the context macro's address path, which took 624 buffers
there, is no longer among the failing ones.

Whole runs
----------

Both rounds were signed off whole in ``fifth_signoff`` (``udf_port_b`` and
``udf_top_b``, SIGNOFF OPEN on the pending rows of the lost context read
and the top's size). Their ``frozen`` checks found no change of logic,
placement, pins, pin order or outline against stepping A, with 2 cells
added, 203 resized and none moved in the partition, and none added, 25
resized and none moved in the top. Their ``equiv`` checks proved every
register's next state, clock and reset and every output and macro input
equal to the synthesized netlist of stepping A (8,690 of 8,690 registers in
the partition, 14,858 of 14,858 in the top), with the scan enables at 0.

.. list-table::
   :header-rows: 1

   * - item
     - ``udf_port_b``
     - ``udf_top_b``
   * - setup, func, SS
     - +27.8 ps (``u_walk.x_kind[0]`` to ``x_left[8]``)
     - +13.4 ps (``u_port3`` read data to ``u_regs.xrdata[2]``)
   * - hold, worst corner (FF)
     - +10.0 ps (``u_delin.queue_entry``, scan input)
     - +9.8 ps (``u_stitch2.fifo`` to ``u_stitch3.fifo``, scan input)
   * - static IR drop, worst rail
     - 0.316% (VDD)
     - 2.354% (VSS), 2.670% with the partition
   * - power on the workload at 1.000 ns, TT
     - 25.82 mW
     - 148.95 mW with the partitions

The sign-off command times the top through the partition's Liberty view
and gives +13.4 ps, against the round's own +15.6 ps. Flat timing of both rounds together at
1.000 ns (``make flat-timing-b``) gives +15.71 ps setup at SS and +8.74 ps
hold at FF in ``func``, and +5,420.5 ps and +8.84 ps in ``shift``.

The rounds change no logic, so the bench's latency in cycles is that of
stepping A. Every bench run that passes on the RTL also passed on the
synthesized and final netlists of ``udf_port_b`` and ``udf_top_b``, latency
checks included (20 of 24 gate-level items each). The other four are the
two layouts runs on both netlists, which fail on the RTL too.
