Both levels, third route
========================

Both levels were rebuilt from synthesis on the RTL of commit ``9eb5d60``
(parser, context unit and stitcher fixes) with the flow of commit
``5fe8ad8`` (top M8 straps every 10.8 um, north and south pins one halo
east of the partitions) and the outline of the RTL freeze, which the
partition's settings now hold. Every stage ran with 8 threads, the
partition from 13:06 and the top from 14:43, each in about 15 minutes.

A later ``make pictures`` in the default build folder found the stage
stamps changed, since they hash the input paths with the build folder's
name, and rebuilt the partition from the floorplan to its views and the
top through placement, at the default of 6 threads. The sign-off runs read
the 8-thread partition (its DEF was read at 15:16, before the rebuilt one
replaced it, and its GDS was not rebuilt) and the 8-thread top route and
GDS, so the figures in these records belong to the 8-thread layouts. The
default thread count is now 8, so a clean build repeats them.

.. figure:: top_third_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). ``port_third_placement.png`` is the partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers
     - 49,009, 8,690
     - 45,470, 14,078
   * - utilization at the floorplan
     - 52.5% (frozen outline, 266.33 x 64.80 um)
     - 357.05 x 274.59 um, channels 5.09 to 5.15 um
   * - setup after routing, slow corner (flow's estimate)
     - +15.5 ps
     - +10.0 ps
   * - hold after routing, fast corner
     - +10.3 ps
     - +7.5 ps
   * - router violations
     - 0
     - 0
   * - standard cell area, cells without fill
     - 9,364 um2 with memories, 56,123
     - 90,229 um2 with memories and partitions, 69,680

The partition grew by 94 parser flops and about 560 cells of
re-optimization. The top grew by the context unit's write-back queues
(+894 flops, about 4,000 cells), so its synthesized cell count stands over
the bar of 42,000.

Worst paths
-----------

``make paths`` on the routed databases, one corner a session, with
extracted parasitics::

   udf_port slow  setup 37.3 ps  depth 12  correction_running[225] -> correction_b[20]    logic depth
   udf_port slow  setup 38.1 ps  depth 13  correction_running[149] -> correction_b[12]    logic depth
   udf_port slow  setup 40.5 ps  depth 22  upper_window[0] -> odd_running[8]              logic depth
   udf_port fast  hold   9.5 ps  depth  1  lower_queue[37] -> syndromes[54]/SI           clock skew
   udf_top  slow  setup 10.0 ps  depth 25  u_stitch1.lost_read_ptr[1] -> u_ctx_01 addr_in[6]  memory setup
   udf_top  slow  setup 17.0 ps  depth 24  same start -> addr_in[4]                      memory setup
   udf_top  slow  setup 21.1 ps  depth 25  same start -> addr_in[0]                      memory setup
   udf_top  fast  hold   7.5 ps  depth  4  u_stitch1.s2_ctx -> u_ctx_01 addr_in[7]        clock skew
   flat     slow  setup 10.0 ps  (the top's three paths)
   flat     fast  hold  -6.1 ps  depth  5  bd_ready -> u_bdesc.credits[0]                 clock insertion delay

The top's three worst setup paths now end at the context macro's address,
behind the stitcher's late read request and the write-back queue's
forwarding match. The next step there is to register the queue's match
against the request one cycle earlier, which the read's retry cycle
allows, or to place the context macros nearer the stitchers.

The burst-start decision, from the delineator's registered hits to the
aligner's offset select and the codeword-counter reload (block distance),
has ample slack::

   hits[15] -> offset_select[1]   depth 8   +352.5 ps at 960 MHz   +310.9 ps at 1.0 GHz   +335.8 ps flat
   hits[15] -> block_distance[3]  depth 10  +247.1 ps at 960 MHz   +205.5 ps at 1.0 GHz   +230.5 ps flat

Flat timing
-----------

``make flat-timing`` fails on hold at the fast corner: -6.48 ps in
``func`` and -3.26 ps in ``shift`` (setup +13.6 ps, slow corner). The
worst path runs from the input ``bd_ready`` to the descriptor unit's credit
flops, and in flat timing the input's reference is the mean clock arrival
over every register of both levels, which the partitions' deeper tree
moves by some 50 ps against the top's own run. The top's own hold, which
its sign-off judges, is +7.5 ps. Insertion delay of ``clk_core`` over both
levels is 365 to 553 ps at the slow corner (skew 187 ps) and 193 to 285 ps
at the fast corner. A hold buffer on the port's input, placed by an ECO
stage on the routed top, is the next step.

IR drop with the partitions' current
------------------------------------

Until this run the top's sign-off took the partitions as black boxes
without a GDS, so its drop analysis put no current on them. With the GDS
listed (commit ``5241beb``) each copy counts with its own run's power
(about 25 mW). A drop run of the trial top of ``5fe8ad8`` (earlier netlist,
earlier partition, 142 mW in all) then read 4.14% (VDD) and 4.20% (VSS),
worst at ``u_port3`` (138.6, 31.1 um), against the top's 2.5% share.

Two variants of the grid over this run's netlist were routed as trials:
M7 straps every 5.4 um in place of 10.8 um, and the same with M9 every
10.8 um. Their routed setup was -2.4 and -2.6 ps (the flow's estimate), and
their drop runs read 1.26% and 1.22%, but those runs counted no partition
current (43.3 mW), since the partitions' power report they named belonged
to an earlier GDS. They show only that the top's own drop falls with
denser M7 straps, and the drop with the partitions' current on these
variants was not measured.
