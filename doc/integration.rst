Integration notes
=================

A line card places four ``udf_top`` blocks, one for each group of four PON
ports. The block is a hard macro of 358.56 x 275.67 um that holds four
``udf_port`` partitions, six memories and the shared top logic. It comes in
two steppings with the same pins, outline and logic. Stepping A runs
``clk_core`` at 1.0416 ns (960 MHz), and stepping B at 1.000 ns after its
timing ECO rounds. ``make handoff`` writes the views of both steppings, and
the README says whether each level is signed off.

Placement and pins
------------------

The PHY ports are on the west edge in port order from north to south, so the
four gearboxes should sit west of the block. Pin positions below are in um
from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position
   * - west
     - ``phy0_data[15:0]``, ``phy0_valid``
     - M6
     - y 257.6 to 263.7
   * - west
     - ``phy1_data[15:0]``, ``phy1_valid``
     - M6
     - y 187.7 to 193.8
   * - west
     - ``phy2_data[15:0]``, ``phy2_valid``
     - M6
     - y 117.8 to 123.9
   * - west
     - ``phy3_data[15:0]``, ``phy3_valid``
     - M6
     - y 47.9 to 54.0
   * - north
     - ``gnt_valid``, ``gnt_data[47:0]``, ``gnt_ready``
     - M7
     - x 276.4 to 281.9
   * - north
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``, ``cfg_err``
     - M7
     - x 273.2 to 283.4
   * - east
     - ``eg_*``
     - M6
     - y 81.3 to 194.9
   * - east
     - ``bd_valid``, ``bd_ready``, ``bd_data[71:0]``
     - M6
     - y 15.0 to 47.1
   * - south
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - M7
     - x 279.8 to 301.4
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - M7
     - x 271.8 to 356.1

``VDD`` and ``VSS`` are pins on M9: 17 straps each, 1.6 um wide, running
from y 1.1 to 273.5, a VSS and a VDD strap 3.2 um apart in every 21.6 um
(the first VSS strap at x 4.28). The chip's
supply joins them from above. The abstract blocks every layer from M1 to M9
over the whole block, so no chip wire may cross it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - stepping A
     - stepping B
     - insertion delay in the views (slow, typical, fast)
   * - ``clk_core``
     - 1.0416 ns
     - 1.000 ns
     - 362 to 486 ps, 266 to 349 ps, 209 to 272 ps
   * - ``clk_cfg``
     - 5.0 ns
     - 5.0 ns
     - 193 to 213 ps, 143 to 159 ps, 113 to 128 ps

The two clocks are asynchronous. Both run at 10 ns in shift mode. The
insertion delays are the clock tree paths that the views of the routed top
give at the sharpest input edge of their tables, the least and the most
over rise and fall, from ``make handoff`` on the layouts of
``thirteenth_route``, and both steppings agree to 2 ps. The chip's
tree must allow for them, since every arc of a view is timed from the clock
pin.

Both reset pins are asynchronous. Each reaches its logic through a two-flop
synchronizer and one more flop in its own domain, on assertion as on
release. Each must be held low with its clock running for the length below,
and the logic then stays in reset for three more cycles of that clock. In functional mode the block bounds each
reset pin's path to its first synchronizer stage at one ``clk_core`` period.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - stepping A
     - stepping B
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - 8.33 ns
     - 8.00 ns
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - 40 ns
     - 40 ns

A reset of one domain alone is allowed at any time. No port accepts a
transfer while the logic behind it is in reset: ``gnt_ready``, ``eg_valid``
and ``bd_valid`` are low during a core reset, and a register access then
completes with ``cfg_err``. The full behaviour is given in *Dacnis-UDF
interface*, section Clocks and resets.

Port budgets
------------

Each budget is the share of the period that the chip's logic outside the
block may take, counted from the mean clock arrival at the block's
registers. The block meets its own paths in the rest of the period, less the
30 ps setup uncertainty. Minimum delays are 0 at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
     - stepping A
     - stepping B
   * - ``phy<p>_data``, ``phy<p>_valid``
     - in
     - 40% of ``clk_core``
     - 416.6 ps
     - 400.0 ps
   * - ``gnt_valid``, ``gnt_data``, ``gnt_ready``
     - in, out
     - 50% of ``clk_core``
     - 520.8 ps
     - 500.0 ps
   * - ``eg_*``, ``bd_*``
     - in, out
     - 45% of ``clk_core``
     - 468.7 ps
     - 450.0 ps
   * - ``cfg_*``
     - in, out
     - 2.0 ns of ``clk_cfg``
     - 2.0 ns
     - 2.0 ns
   * - every port, shift mode
     - in, out
     - 40% of 10 ns
     - 4.0 ns
     - 4.0 ns

Every output is driven from a flip-flop, and every input is sampled by a
flip-flop of its own clock.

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

Latency
-------

The latency runs from the cycle in which the word that ends a burst's first
codeword is at a west pin to that codeword's first egress beat and its
descriptor at the east pins. By the count of *Dacnis-UDF specification*,
section Latency, it is at most 95 cycles for a first payload within the
codeword's first 64 bytes, of which up to three are one cycle for each
other port's beat or descriptor ahead in the round-robin. Under load the
egress serves first the ports whose beats hold back a first beat, and a
first beat passes its port's queued beats in the priority slot when no beat
of its allocation is queued. The twelve block-bench runs on the RTL of
commit ``c16cf7f`` (``make bench-rtl``) measured at most 96 cycles to the
first beat and 80 to 95 cycles to the descriptor, with the other ports
loaded in the errors, frames and layouts runs. The specification lists the
cases in which the first beat leaves later, and the latency run (``make
latency-check``) plays them: up to 108 cycles for the header layouts, 147
to 213 for a first beat held for its frame's end, 158 to 161 when all four
ports send a burst right behind a full codeword of the same allocation, 98
or 99 when one port does so while all four codewords end in the same
cycle, and 110 to 113 for a source still counted as present after its
beats have left, with 92 to 95 cycles to the descriptor. The descriptor
meets the bound in every case.

The constant that ranging subtracts is 96 cycles, the specification's bound.
It holds for every descriptor, in both modes and in both steppings, but not
for the first egress beat in the cases above, and the round-robin spread of
up to three cycles depends on the other ports' traffic. A ranging process
that needs the exact cycle reads the descriptor's arrival time instead,
which is the core cycle count at which the delimiter was found and does not
depend on the round-robin.

Test
----

``scan_en`` and ``scan_mode`` are 0 in functional use. In shift mode both are
1, both clocks run at 100 MHz, and chain n shifts from ``scan_in[n]`` to
``scan_out[n]``. The scan flip-flops have only an inverted output, so a chain
inverts at every stage, and the pattern generator takes each chain's polarity
from the netlist. The lengths below are those that the scan shift
simulation of the routed top counted. A full load takes 5,316 cycles, or
53.2 us.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops per chain
   * - 0 to 15
     - ``u_port<p>`` holds chains 4p to 4p+3
     - ``clk_core``
     - 2,252, 2,252, 2,252, 2,251
   * - 16 to 18
     - top
     - ``clk_core``
     - 5,316, 5,316, 5,316
   * - 19
     - top
     - ``clk_cfg``
     - 96

The memories are on no chain and have no built-in self-test.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared out as 0.5% inside a
partition and 2.5% from the bumps to the partition pins and top cells, since
the two drops add. The figures come from the sign-off runs named below, on
the testbench's workload at the typical corner. The drop analysis takes each
memory at the analysis power that *Dacnis-UDF specification*, section
Memories, gives. It assumes supply bumps of 16 um in eight columns 43.2 um
apart over pairs of M9 straps and seven rows 40 um apart, alternating
between VDD and VSS, each feeding its strap at four points.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst rail
     - power
     - run
   * - ``udf_port``, stepping A
     - 0.5%
     - 0.307% (VDD)
     - 24.88 mW (8.0 mW in the two memories' instances)
     - ``thirteenth_signoff``
   * - ``udf_top``, stepping A, the partitions' current included
     - 2.5%
     - 2.264% (VSS)
     - 48.5 mW of the top, and 24.88 mW each partition
     - ``thirteenth_signoff``
   * - both levels, stepping A
     - 3%
     - 2.571%
     -
     - ``thirteenth_signoff``
   * - ``udf_port``, stepping B
     - 0.5%
     - 0.316% (VDD)
     - 25.77 mW at 1.000 ns
     - ``thirteenth_signoff``
   * - ``udf_top``, stepping B, the partitions' current included
     - 2.5%
     - 2.345% (VSS)
     - 53.2 mW of the top at 1.000 ns, and 25.77 mW each partition
     - ``thirteenth_signoff``
   * - both levels, stepping B
     - 3%
     - 2.661%
     -
     - ``thirteenth_signoff``

The drop builds up where the partitions' current enters their M6 pins from
the top's M7 straps, and the top's grid lands a pair of M7 straps on the
partitions' centre line for it. The timing views carry no power data.

Views
-----

``make handoff`` writes each stepping into a folder of its own,
``build/handoff/stepping_a`` and ``build/handoff/stepping_b``, with a
``manifest.sha256`` of every file in it. The logs of the views' sessions go
to ``build/handoff/logs``. Generated views are not committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``gds/udf_top.gds``, ``gds/udf_port.gds``
     - layouts of both levels; the top holds the partition's layout four times
   * - ``lef/udf_top.lef``
     - abstract of the block for the chip
   * - ``lef/udf_port.lef``
     - abstract of the partition, as the top was built with it
   * - ``lib/udf_top_<corner>.lib``
     - timing view of the block, one file a corner
   * - ``lib/udf_port_<corner>.lib``
     - timing view of the partition, one file a corner
   * - ``netlist/udf_top.v``, ``netlist/udf_port.v``
     - routed netlists with fill, tap and decap cells
   * - ``spef/udf_top.spef``, ``spef/udf_port.spef``
     - extracted wires of each level, for every corner
   * - ``sdc/``
     - constraints of each mode, as ``flow/constraints`` holds them

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - process, voltage, temperature
     - used for
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold
   * - typical
     - TT, 0.70 V, 25 C
     - power and clock slew
   * - fast
     - FF, 0.77 V, 0 C
     - hold

The layouts are the routed DEFs streamed out with the kit's cell layouts
merged in. The abstracts mark every layer that a level uses as blocked over
the whole level and keep the pins and supply straps as pins.

Each timing view is written in a session of its own with only that corner's
cell libraries loaded, together with the memories' views and, for the top,
the partition's view of the same corner. The session reads the routed
database, the stepping's functional constraints without their
``set_driving_cell`` lines, the built clock trees and the level's SPEF, so
that no arc carries the delay of a driver outside the block. We compared the
corners' clock-to-output arcs: ``eg_valid`` takes 623 to 663 ps at the slow
corner, 434 to 460 ps at the typical and 326 to 345 ps at the fast one. In a
trial session with both the slow and the fast libraries loaded, the fast
view took the slow corner's minimum ``clk_core`` period (1005.7 ps in place
of 590.6 ps), which is why each corner has a session of its own.

The partition's views are the ones from which the top of the same stepping
was built and timed. Stepping B's are written from the partition's ECO round
with its 1.000 ns constraints, and stepping B's top views from the top's
round with ``udf_top_b.func.sdc``, through the partition's stepping B views.

The kit's extraction rules hold a single process corner, so one extraction
serves every corner, and each level has one SPEF for all three. The top's
SPEF holds the top's own nets, and the partition's SPEF is read once for
each of the four instances (``u_port0`` to ``u_port3``).

Stepping B's functional constraints read stepping A's file of the same level
from their own folder and replace only the ``clk_core`` period, so stepping
A's functional files are in stepping B's ``sdc/`` too. Shift mode keeps
stepping A's constraints.

What the views leave out
------------------------

- The kit's memories have only a typical timing view (TT, 0.70 V, 25 C),
  which stands in at every corner with a doubled cell derate. Every figure
  that rests on a memory path, in the timing views and in the power
  figures, is an estimate.
- The memories have no drawn layout. The GDS holds them as their LEF
  abstracts (pins and blockages only), so a chip-level DRC or LVS sees
  those six memories, and the eight in the partitions, as abstracts.
- The timing views are of functional mode only, with ``scan_en`` and
  ``scan_mode`` held at 0, so these two pins have no arcs. Shift mode is
  timed on the netlists and SPEF with the shift constraints.
- The timing model leaves out path exceptions that name an end point. These
  are the bounds on the register port's crossings between the two clocks,
  which lie inside the block. Every port's arcs relate to its own clock
  only, so no port arc is lost.
- The constraints take their port budgets from the sign-off command's
  procedures for the mean clock arrival, which they source from its
  installation. They read only where that command is installed.
- The abstracts carry no antenna data, because the kit's technology LEF has
  no antenna rules.

Stepping B
----------

Stepping B differs from stepping A only in the ``clk_core`` period and in the
cells that the ECO rounds resized, swapped or added. Logic, memory
placement, outlines, pins and latency are the same, and both steppings'
abstracts are identical, so a chip built for stepping A takes stepping B's
views without change.
