Both levels, sixth route
========================

Both levels were rebuilt by ``make`` from commit ``0abf2aa`` with 8
threads. The RTL change against ``fifth_route`` is the fix of the lost
context read of the layouts case (*Design review*, case 19). The parser
names each burst's allocations to the top as context hints, which adds the
partition pins ``hint_valid`` and ``hint_alloc[6:0]`` on its east edge, and
the top's context unit reads them into four prefetch slots per port
(*Top units*, section Context unit). No stage was added, so the latency
table is unchanged. The partition took about 3 minutes to its views, the
top 2 minutes from synthesis to its GDS, and both ECO rounds of stepping B
under a minute each.

.. figure:: top_sixth_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). ``port_sixth_placement.png`` is the partition.

Router fault at the codeword buffer
-----------------------------------

The first route of the new partition netlist left 28 violations after the
router's four rounds, all at the codeword buffer's west edge::

   violation type: Short
       srcs: net:_008794_ net:VDD
       bbox = (129.0000, 1.7760) - (129.0360, 1.8000) on Layer M4

Nine were shorts of a read-data net against one of the memory's M4 supply
strips, and the extraction then refused the layout (RCX-0577). The net of
``rdata_out[8]`` left its pin at (128.964, 1.788) on M4 and climbed to M5 by
a V4 at x = 128.988, on the first M5 track inside the memory's outline. The
memory's M4 obstruction starts 0.1 um in from its edge, so that track
lands in the free gap between the 24 nm pins and the obstruction, and the
via's M4 pad reached the supply strip that starts 48 nm in. The earlier
rule of ``port_second_route`` keeps vias up to M4 inside their pins, which
does not cover a via beside the pin. The route stage now places an
obstruction on V4 over that 0.1 um gap, so the pins are reached on M4 from
the west, and the partition routed with no violation. The profile memory's
M4 obstruction covers its whole outline, so it needs no such strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers
     - 48,647, 8,721 (fifth route 49,009, 8,690)
     - 54,336, 16,000 (fifth route 48,044, 14,858)
   * - setup after routing, slow corner (flow's estimate)
     - +14.5 ps (fifth route +15.5 ps)
     - +66.6 ps (fifth route +23.1 ps)
   * - hold after routing, fast corner
     - +10.5 ps
     - +7.4 ps
   * - router violations
     - 0 (28 before the V4 strip)
     - 0
   * - standard cell area, utilization of the core
     - 9,362 um2 with memories, 55%
     - 87,664 um2 with memories and partitions, 91%
   * - stepping B round at 1.000 ns, setup before and after
     - -26.7 ps to +25.2 ps, 73 instances touched (0.13%)
     - +25.0 ps to +25.0 ps, 11 touched (0.01%, hold buffers)

The prefetch slots add 1,142 flops and some 5,200 other cells to the top
(``doc/size.rst``, section Size after the late fixes). The partition's
synthesis came out 362 cells smaller with the 31 flops of the hint
register, which is synthesis noise of the changed parser.

Worst paths
-----------

``make paths`` on the routed databases, one corner a session, with
extracted parasitics::

   udf_port slow  setup 14.9 ps  depth 21  u_chien.flags_block[1] -> vd_corrected[3]        logic depth
   udf_port slow  setup 15.1 ps  depth 21  u_chien.flags_block[1] -> vd_corrected[1]        logic depth
   udf_port slow  setup 16.2 ps  depth 21  u_chien.flags_block[1] -> vd_corrected[0]        logic depth
   udf_port fast  hold   9.6 ps  depth  1  u_solver.lower_queue[68] -> syndromes[85]/SI     clock skew
   udf_top  slow  setup 66.6 ps  depth 25  u_ctx.slot_valid[14] -> u_ctx.forward_slot[1][1] logic depth
   udf_top  slow  setup 69.3 ps  depth 23  u_stitch1.lost_read_ptr[1] -> u_ctx.forward_slot[0][1]  logic depth
   udf_top  slow  setup 70.3 ps  depth 27  u_stitch1.lost_read_ptr[1] -> u_ctx.slot_flight[7]      logic depth
   udf_top  fast  hold   7.4 ps  depth  1  u_stitch2.fifo[746] -> fifo[554]/SI              clock skew
   flat     slow  setup 14.9 ps  depth 21  u_port0/u_chien.flags_block[1] -> vd_corrected[3] logic depth
   flat     fast  hold   7.4 ps  depth  1  the top's hold path

The burst-start decision has, in the partition, +341.4 ps from the
registered hits to the offset select and +202.5 ps to the codeword
counter's reload at 960 MHz, and +299.8 ps and +160.9 ps at 1.000 ns.
Flat, the two paths have +325.3 ps and +186.4 ps at 960 MHz.

The partition's three worst paths end at the Chien search's corrected count
of a codeword, a 21-level sum of the per-block error flags. They replace
the Forney paths of the fifth route within 1 ps, so the partition's timing
was already set by logic depth in several units. Next to try there is to
count the flags of each block in the cycle they are made and add the four
block counts in the next. The top's worst paths now run through the context
unit's new arbitration: the slot's state and the stitcher's read request
go through the slot lookup, the grant and the queue match into the forward
registers. They have 66 ps to spare, and the register-port path that led
the fifth route (``u_regs.xrdata``) no longer shows among the worst. The
worst hold paths are scan shifts between neighbouring flops, limited by
skew.

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts are in ``sixth_signoff``.
