Integration notes
=================

A line card places four ``udf_top`` blocks, one for each group of four PON
ports. The block is delivered as a hard macro with its GDS, LEF, Liberty
views for each corner, the routed netlist, its SPEF and the SDC of each mode.
The views are written from the routed databases, and the README says which
of them exist at each commit.

Placement and pins
------------------

The block is 1.3 times as wide as tall. The PHY ports are on the west edge,
in port order from north to south, so the four gearboxes should sit west of
the block. The grant bus and the register port are on the north edge, the
egress and descriptor buses on the east edge, and clock, resets and test pins
on the south edge. Signal pins are on M6 and M7. The block's power grid ends
in M8 and M9 straps, which the chip's grid joins from above. Keep the chip's
own routing out of M1 to M7 over the block.

Clocks and resets
-----------------

``clk_core`` and ``clk_cfg`` are independent. The block synchronizes both
resets internally, so each reset pin may be driven asynchronously. Hold each
reset low for at least 8 cycles of its own clock, with the clock running. A
reset of one domain alone is allowed at any time; its effect on the other
domain is given in *Dacnis-UDF interface*, section Clocks and resets.

Port timing is budgeted as a share of the ``clk_core`` period: 40% for the
PHY inputs, 50% for the grant bus, 45% for the egress and descriptor buses,
and 2.0 ns in and out for the register port. The chip's paths to and from
the block must fit in the rest of the period. Every output is driven from a
flop, and every input goes straight to a flop of its own clock.

Bring-up sequence
-----------------

1. Release both resets.
2. Write every ONU profile word of each port in use, since the profile
   memories are not cleared by reset.
3. Write the delimiter registers and the window length of each port.
4. Send a frame-count record pair, then enable the ports.

Grants for a port must arrive in burst order, with all records of a burst
before its start time. Up to eight records can be queued for each port, and
a full port holds up the whole grant bus, so the DBA engine should not run
more than two bursts ahead on any port.

Test
----

``scan_en`` and ``scan_mode`` are 0 in functional use. In shift mode both
are 1 and both clocks run at 100 MHz. There are 20 chains: 0 to 15 in the
port partitions, 16 to 18 on ``clk_core`` at the top and 19 on ``clk_cfg``.
The SRAMs are not on any chain and have no built-in self-test.

Stepping B
----------

Stepping B differs from stepping A only in the ``clk_core`` period
(1.000 ns) and in the cells that the timing ECO rounds resized, swapped or
added. Logic, SRAM placement, outlines, pins and latency are the same, so a
chip built for stepping A takes stepping B's views without change.
