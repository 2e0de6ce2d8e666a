Both levels, eighth route
=========================

Both levels were rebuilt by ``make`` from commit ``fdd658d`` with 8
threads. The one RTL change against ``seventh_route`` is in the partition
(``04f5a5b``, *Dacnis-UDF verification plan*, section Faults found late).
The parser has four set-aside entries for lost bursts instead of two and
pulses ``lost_report`` with each lost burst that it reports, and the
delineator counts its lost bursts until they are reported and opens no
window while five wait. Partition pins and the latency table are
unchanged. The top's RTL is unchanged, and it was synthesized again on the
partition's new timing views. The clean clone of ``eighth_signoff`` built
the same routed databases bit for bit.

.. figure:: top_eighth_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). ``port_eighth_placement.png`` is the partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers
     - 49,661, 9,007 (seventh route 49,281, 8,863)
     - 54,220, 16,044 (seventh route 54,503, 16,044)
   * - setup after global route, slow corner (flow's estimate)
     - not reported by the stage
     - +33.1 ps
   * - setup after routing, slow corner (flow's estimate)
     - +17.6 ps (seventh route +29.1 ps)
     - +45.3 ps (seventh route +37.8 ps)
   * - hold after routing, fast corner
     - +9.8 ps (seventh route +10.6 ps)
     - +0.5 ps (seventh route +8.9 ps, +5.9 ps at global route)
   * - global route overflow
     - 1 track on one M2 edge
     - 0
   * - router violations
     - 0
     - 0
   * - cells in the layout, fillers left out
     - 56,799
     - 74,470
   * - standard cell area, utilization of the core
     - 9,545 um2 with memories, 56%
     - 87,465 um2 with memories and partitions, 90%

The four set-aside entries and the lost-burst count add 144 flops to the
partition (two 70-bit entries, a third bit of the entry count and the
3-bit count in the delineator) and some 240 other cells. The top's
synthesis came out 283 cells smaller, from the changed timing of the
partition's pins.

The partition's global route left one track of overflow on one M2 edge, in
the area that it reports as its tightest, 109% of what detailed routing can
fill. Detailed routing ended with no violation, so we kept the run, but the
partition no longer routes with the clean global route of the earlier
runs.

The top's hold fell from +5.9 ps at global route to +0.5 ps after
detailed routing, on a scan shift path between two entries of port 0's
spill queue. The path is one flop's output straight into the next flop's
scan input, and the two flops hang on clock leaves of different branches
whose arrival differs by 38 ps at the fast corner. The hold repair at
global route works on estimated wires with a margin of 10 ps and ended at
+5.9 ps, and the routed clock wires took the rest.

Worst paths
-----------

``make paths`` on the routed databases, one corner a session, with
extracted parasitics::

   udf_port slow  setup 29.8 ps  depth 24  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_region[8]   logic depth
   udf_port slow  setup 30.3 ps  depth 25  u_parse.u_walk.x_half -> u_parse.u_walk.x_left[4]         logic depth
   udf_port slow  setup 30.5 ps  depth 24  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_region[11]  logic depth
   udf_port fast  hold   9.6 ps  depth  1  u_chien.root_count[2] -> u_chien.search_block[0]/SI        clock skew
   udf_top  slow  setup 35.7 ps  depth  4  u_port1 -> scan_out[7]                                     partition output
   udf_top  slow  setup 43.9 ps  depth  4  u_port0 -> scan_out[2]                                     partition output
   udf_top  slow  setup 45.3 ps  depth 14  u_port3 -> u_regs.xrdata[8]                                partition output
   udf_top  fast  hold   0.5 ps  depth  1  u_stitch0.spill[156] -> u_stitch0.spill[59]/SI             clock skew
   flat     slow  setup 29.8 ps  depth 24  u_port1/u_parse.u_walk.x_region[0] -> x_region[8]         logic depth
   flat     fast  hold   0.5 ps  depth  1  u_stitch0.spill[156] -> u_stitch0.spill[59]/SI             clock skew

The burst-start decision has, in the partition, +362.1 ps from the
registered hits to the offset select and +207.3 ps to the codeword
counter's reload at 960 MHz, and +320.5 ps and +165.7 ps at 1.000 ns.
Flat, the two paths have +316.8 ps and +162.0 ps at 960 MHz.

The partition's worst paths now run through the parser's layout walk, 24
and 25 levels from one walk register to the next, where the seventh route
had the decoder's solver to Chien and Forney paths at +43.9 ps. The walk's
logic did not change, but its placement did. Next to try there is to split the
walk's region arithmetic over two of the parser's stages, which keep the
beat for three cycles. The top's worst setup paths leave a partition
through its views, two into the top's scan outputs with 772 ps of data
path, 506 ps of it the partition's own arc, and one into the register
port's read data. Next to try at the top is to register the scan outputs
once more at the top, which shift mode allows. The worst hold paths are
scan shifts between flops on different clock branches, limited by skew.
A hold repair on the routed database, with extracted wires, is the next
step if the top's hold margin is to come back to the earlier 8 ps. We tried
it outside the flow with stepping B's round script and stepping A's
constraints on the top's routed database (3 threads): it added 28 hold
buffers and resized one cell (29 instances, 0.04%), took hold from +0.5 ps
to +9.6 ps at the fast corner, left setup at +45.3 ps and routed the 58
changed nets with no violation. It is not a stage of the flow yet, so the
sign-off figures of ``eighth_signoff`` are those of the route without it.

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts are in ``eighth_signoff``.
