Stepping B, rounds on the sixth route
=====================================

The rounds of stepping B ran again on stepping A's databases of
``sixth_route``, with the round script and constraints of
``stepping_b_first_round`` and no RTL or test change. ``make eco`` ran the
partition's round and ``make eco-top`` the top's round through the views of
the partition's round, both at 1.000 ns, inside the ``make signoff`` of
``sixth_signoff``. Each round took under a minute with 8 threads.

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
     - -26.7 ps, +25.2 ps
     - +25.0 ps, +25.0 ps
   * - setup TNS, before and after
     - -106.6 ps, 0
     - 0, 0
   * - hold WNS, before and after
     - +9.6 ps, +10.1 ps
     - +7.4 ps, +10.1 ps
   * - instances touched (limit 3%)
     - 73 of 55,521 (0.13%)
     - 11 of 77,526 (0.01%)
   * - added, threshold swaps, resized, moved, removed
     - 2, 42, 29, 0, 0
     - 11 (hold buffers), 0, 0, 0, 0
   * - SLVT share of standard cells (limit 35%)
     - 0 of 53,627 (0%)
     - 0 of 70,843 (0%)
   * - LVT share of standard cells
     - 9.90%
     - 11.71%
   * - router violations
     - 0
     - 0

The partition failed at 1.000 ns on the corrected count of the Chien
search (``u_chien.vd_corrected[3]`` at -26.7 ps, and bits 1, 0 and 2 and
``vd_uncorr`` behind it), the paths that also lead at 960 MHz
(``sixth_route``, section Worst paths). Threshold swaps and resized cells
on those paths brought it to +25.2 ps, the round's margin. The top met
1.000 ns before its round, since its worst paths at 960 MHz had 66 ps to
spare. The round only added 11 hold buffers, for the top's +7.4 ps hold
against its 10 ps margin, and changed no setup path.

Whole runs
----------

Both rounds were signed off whole in ``sixth_signoff``: ``udf_port_b``
gives SIGNOFF PASS, and ``udf_top_b`` SIGNOFF OPEN on the top's size alone.
Their ``frozen`` checks found no change of logic, placement, pins, pin
order or outline against stepping A. Their ``equiv`` checks proved every
register's next state, clock and reset equal to the synthesized netlist of
stepping A (8,721 of 8,721 registers in the partition, 16,000 of 16,000 in
the top), with the scan enables at 0.

.. list-table::
   :header-rows: 1

   * - item
     - ``udf_port_b``
     - ``udf_top_b``
   * - setup, func, SS
     - +33.7 ps
     - +33.9 ps
   * - hold, worst corner (FF)
     - +9.7 ps
     - +9.4 ps
   * - static IR drop, worst rail
     - 0.316% (VDD)
     - 2.347% (VSS), 2.663% with the partition
   * - power on the workload at 1.000 ns, TT
     - 25.74 mW
     - 149.04 mW with the partitions

Flat timing of both rounds together at 1.000 ns (``make flat-timing-b``)
gives +25.43 ps setup at SS and +8.27 ps hold at FF in ``func``, and
+5,315.75 ps and +9.18 ps in ``shift``. The ``clk_core`` insertion delay is
383.1 to 538.1 ps at SS (skew 155.0 ps over both levels) and 198.9 to
272.8 ps at FF.

The rounds change no logic, so the bench's latency in cycles is that of
stepping A (at most 95 cycles to the first beat, within the bound of 96).
Every bench run passed on the synthesized and final netlists of
``udf_port_b`` and ``udf_top_b``, latency checks included (24 of 24
gate-level items each).
