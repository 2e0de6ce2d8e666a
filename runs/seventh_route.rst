Both levels, seventh route
==========================

Both levels were rebuilt by ``make`` from commit ``1a8c6ad`` with 8
threads. There are two RTL changes against ``sixth_route``
(*Dacnis-UDF verification plan*, section Faults found late). In the
parser, a lost burst's queue entry now leaves the burst queue at once,
into one of two set-aside entries, so that a burst passed on late behind it
finds its own entry. In the stitchers, a fragment that starts its region
while a lost event of its source still waits in the queue now takes that
loss over, so that the loss's close is no longer passed. The pins and the
latency table are unchanged. The partition took about a minute to its
routed database, and the top, rebuilt from synthesis on the partition's
new timing views, about four minutes to its GDS.

.. figure:: top_seventh_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). ``port_seventh_placement.png`` is the partition.

Setup loss at the top's store memories
---------------------------------------

The first route of the top, from commit ``292be23`` with the parser's
change alone, ended at -28.6 ps of setup at the slow corner, on one
endpoint::

   u_stitch2.s4_context[56] -> u_stitch2.u_store.u_macro/wd_in[86]   -28.60 slack (VIOLATED)
      ...  54.52 1352.22 ^ _072325_/Y (INVx2_ASAP7_75t_L)
          145.28 1497.51 ^ rebuffer3578/Y (BUFx2_ASAP7_75t_R)

The global route stage showed how it came about. Its setup repair met
every endpoint with +6.4 ps to spare, the worst at the store input
``wd_in[86]`` of ``u_stitch1``. The hold repair that follows it inserted 3,654
buffers and resized 1,647 cells, and left the stage at -13.5 ps on the
stitchers' merge path into the store memory, a 15-level path whose last
wire crosses to the memory through a BUFx2. Detailed routing then took
another 15 ps from it. The top's RTL had not changed, but its netlist had,
since it is synthesized against the partition's timing views, and the
sixth route's margin of +66.6 ps had hidden this order of repairs.

The global route stage now repairs setup once more after the hold repair,
with a margin of 15 ps for the loss that detailed routing gave these
paths, and hold again after that (``route_setup_margin`` in the top's
settings). Global route then ended at +39.5 ps and detailed route at
+58.6 ps (commit ``6e97c9b``). With the stitchers' change the first
setup repair ends at -2.5 ps on one store input, and the second, after
the hold repair, ends at +40.1 ps. After the last
hold repair (1,183 buffers) the top ends global route at +31.5 ps and
detailed route at +37.8 ps, where a store input leads again, now with a
margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers
     - 49,281, 8,863 (sixth route 48,647, 8,721)
     - 54,503, 16,044 (sixth route 54,336, 16,000)
   * - setup after routing, slow corner (flow's estimate)
     - +29.1 ps (sixth route +14.5 ps)
     - +37.8 ps (sixth route +66.6 ps, first route of the parser's change -28.6 ps)
   * - hold after routing, fast corner
     - +10.6 ps
     - +8.9 ps
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells in the layout, fillers left out
     - 56,332
     - 76,922
   * - standard cell area, utilization of the core
     - 9,479 um2 with memories, 56%
     - 87,671 um2 with memories and partitions, 91%

The set-aside entries add 142 flops to the partition (two 70-bit entries
and their count) and some 490 other cells with synthesis noise. The
stitchers' takeover adds 44 flops to the top (a done mark for each of the
eight queued lost events and a token bit through S2 to S4, in each of the
four stitchers) and the source compares against the queue. The top's
synthesis on the parser's change alone had come out 540 cells smaller than
the sixth route's, from the changed timing of the partition's pins, and
with the takeover it has 167 cells more.

Worst paths
-----------

``make paths`` on the routed databases, one corner a session, with
extracted parasitics::

   udf_port slow  setup 43.9 ps  depth 24  u_solver.upper_partial[5] -> u_forney.odd_running[11]   logic depth
   udf_port slow  setup 45.7 ps  depth 24  u_solver.upper_partial[5] -> u_chien.running[19]        logic depth
   udf_port slow  setup 47.3 ps  depth 23  u_solver.upper_partial[5] -> u_chien.running[43]        logic depth
   udf_port fast  hold   9.3 ps  depth  1  u_rsdec.waddr_q[5] -> fill_pointer[6]/SI             clock skew
   udf_top  slow  setup 37.8 ps  depth 26  u_stitch1.s4_first -> u_store.u_macro/wd_in[86]    memory setup
   udf_top  slow  setup 47.9 ps  depth 24  u_stitch3.lost_read_ptr[0] -> u_ctx.forward_slot[1][2]  logic depth
   udf_top  slow  setup 49.5 ps  depth 21  u_egress.sel_port[1] -> u_egress.skid[0][0]        logic depth
   udf_top  fast  hold   8.9 ps  depth  1  u_bdesc.queue[1043] -> in_data[1][13]/SI           clock skew
   flat     slow  setup 37.0 ps  depth  5  u_port0/u_prof.rmw_new[8] -> scan_out[2]          logic depth
   flat     fast  hold   4.7 ps  depth  3  scan_in[16] -> u_bdesc.in_data[3][26]/SI         clock insertion delay

The burst-start decision has, in the partition, +386.7 ps from the
registered hits to the offset select and +285.5 ps to the codeword
counter's reload at 960 MHz, and +345.1 ps and +243.9 ps at 1.000 ns.
Flat, the two paths have +357.9 ps and +266.5 ps at 960 MHz.

The partition's worst paths now start at the Berlekamp-Massey solver's
partial products and end in the Forney and Chien registers, 24 levels
deep. The Chien search's corrected count, which led the sixth route, is
not among the three worst this time, so the partition's timing is set by
the depth of several decoder paths within a few picoseconds of each
other. Next to try there is to register the solver's partial products once more before
the Forney and Chien terms, which the latency table would have to take. The
top's worst path is again the stitchers' merge into the store memory's
write data, 26 levels from S4 with the memory's 50 ps setup, followed by
the context unit's slot lookup from a stitcher's lost-queue pointer and
the egress pick. Next to try at the top is to register the merged beat
ahead of the ring write, which the spill queue's timing would have to
take. The worst hold paths are scan shifts between neighbouring flops,
limited by skew, and flat the scan input of the top's chain into the
descriptor unit, limited by the clock's insertion delay.

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts are in ``seventh_signoff``.
