Both levels, tenth route
========================

Both levels were rebuilt by ``make`` in a clean clone of commit ``166ca36``
with 8 threads, as part of ``tenth_signoff``. A first build of the same
commit in a folder of its own gave bit-identical databases. Against
``ninth_route`` the top's RTL changed in four places, each for a fault at
the pins of ``udf_top``:

- a continuing fragment right behind an open fragment of its own allocation
  takes the fresh residue (S1 to S3 take a matching write-back, S4 its own
  residue), ``adf888a``;
- a full beat waits for its fragment's next beat when that beat is not right
  behind it, so that a late empty end makes it the EOP, ``e2830c3``;
- an EOP beat takes its verdict at the ring write, and one written before
  its verdict waits for the port's next verdict in a slot flag or a
  late-verdict queue, ``dc4b98d``;
- the reset synchronizer has one more stage, and ``gnt_ready`` falls from
  the synchronizer one edge before the logic takes its reset, ``aeb26f4``.

The partition's RTL is unchanged. The hold repair stage and stepping B's
rounds now time each corner in a session of its own (``a449935``): setup at
the slow corner, hold at the fast corner, then a guard of setup at the slow
corner where the hold repair took some back, each session on a freshly
extracted SPEF. The layout stages before them still load both corners.

.. figure:: top_tenth_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). ``port_tenth_placement.png`` is the partition.

Why the sessions were split
---------------------------

With the slow and the fast libraries in one session, the timer keeps the
arcs of the library read first. The kit's fast SIMPLE library gives XOR2,
XNOR2 and HA cells an extra non-unate arc for each input that the slow
library lacks, and those arcs were dropped (28 arcs on seven cells,
warning 1111), so the fast corner was timed on the slow library's arc set.
Three flops with an ``XOR2x1_ASAP7_75t_R`` between them and an ideal clock
read 34.53 ps of fast hold with both corners loaded and 33.00 ps with the
fast libraries alone (``XNOR2x1_ASAP7_75t_R``: 32.94 and 31.77 ps). The
constraints' mean arrival of the clock at the port registers was also taken
over both corners, which moved the partition's port-path setup from
+27.2 ps (slow corner alone) to +29.1 ps.

On the ninth route's own layouts, timed again one corner a session, no hold
path failed: flat hold read +10.19 ps against +8.58 ps with both corners,
so the old reading was the lower one there. The new stage therefore had no
new miss to repair on this route, and its figures below are measured one
corner a session.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers (report, memories and partitions
       included)
     - 49,661, 9,007 (ninth route the same)
     - 62,283, 18,226 (ninth route 58,195, 16,988)
   * - setup after global route, slow corner (flow's estimate)
     - not reported by the stage
     - +23.9 ps (ninth route +41.3 ps)
   * - setup after routing, slow corner (flow's estimate)
     - +17.1 ps
     - +49.8 ps (ninth route +53.3 ps)
   * - hold after routing, fast corner (flow's estimate)
     - +10.3 ps
     - +9.8 ps (ninth route +9.2 ps)
   * - hold repair: setup, slow corner alone, on the extracted wires
     - +27.2 to +39.7 ps (margin 35 ps)
     - +49.8 to +56.3 ps (margin 55 ps)
   * - hold repair: hold, fast corner alone
     - +9.2 to +10.8 ps
     - +9.8 to +10.7 ps
   * - hold repair: instances touched
     - 15 of 56,887 (0.03%): 2 added, 9 swapped to another threshold,
       4 resized, none moved or removed
     - 22 of 80,266 (0.03%): 9 added, 3 swapped, 10 resized, none moved
       or removed
   * - hold repair: nets routed again, router violations
     - 12, 0
     - 35, 0
   * - global route overflow
     - 2 tracks on 2 edges
     - 1 track on 1 edge, 1 edge short of tracks (ninth route 2 tracks)
   * - router violations
     - 0
     - 0
   * - standard cell area, utilization of the core
     - 9,572 um2 with memories, 57%
     - 88,635 um2 with memories and partitions, 92% (ninth route 91%)

The top's 4,088 more cells are the late-verdict queues (1,088 flops), the
write-back bypass (252 flops), the held beat and its flags, and the wider
merge they feed (``doc/size.rst``). Its layout met timing with about as
much room as before. The global route's setup figure fell from +41.3 to
+23.9 ps, on the stitchers' ring FIFO read path, and the routed and
repaired database ends within 1 ps of the stage's 55 ps margin.

Worst paths
-----------

``make paths`` on the databases of the hold repair, one corner a session,
with extracted parasitics::

   udf_port slow  setup 39.7 ps  depth 11  u_rsdec.u_forney.correction_running[188] -> correction_b[22]    logic depth
   udf_port slow  setup 40.7 ps  depth 16  u_descr.state[30] -> u_compact.acc[55]                        logic depth
   udf_port fast  hold  10.8 ps  depth  1  u_rsdec.u_solver.upper_partial[13] -> lower_sigma[62]/SI      clock skew
   udf_top  slow  setup 56.3 ps  depth 22  u_stitch0.fifo_read[0][0] -> u_stitch1.fifo_read[0][1]        logic depth
   udf_top  slow  setup 59.7 ps  depth 22  u_stitch0.fifo_read[0][0] -> u_egress.sel_slot[0]             logic depth
   udf_top  slow  setup 59.8 ps  depth  3  u_port2 -> scan_out[11]                                       partition output
   udf_top  fast  hold  10.7 ps  depth  1  u_stitch2.fifo[424] -> u_stitch3.fifo[40]/SI                  clock skew
   flat     slow  setup 39.7 ps  depth 11  u_port1/u_rsdec.u_forney.correction_running[188] -> correction_b[22]
   flat     fast  hold  10.7 ps  depth  1  u_stitch2.fifo[424] -> u_stitch3.fifo[40]/SI                  clock skew

The burst-start decision has, in the partition, +361.5 ps from the
registered hits to the offset select and +204.4 ps to the codeword
counter's reload at 960 MHz, and +319.9 ps and +162.8 ps at 1.000 ns.
Flat, the two paths have +316.5 ps and +159.4 ps at 960 MHz, all as on the
ninth route.

The top's worst path is now the egress's pick, from one port's FIFO read
pointer through the round-robin into another port's read pointer, with 22
levels of logic (ninth route: ``eg_ready`` into the egress skid, 13
levels).

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts and flat timing are in ``tenth_signoff``. The layout stages before
the hold repair still load both corners in one session, so their hold
figures carry the dropped arcs; the hold repair and every later figure do
not. Both global routes leave overflow (two tracks and one) that detailed
routing resolves with no violation. The tool lines are in
``tools/logs/tenth_route.txt``.
