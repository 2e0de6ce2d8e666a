Both levels, ninth route
========================

Both levels were rebuilt by ``make`` in a clean clone of commit ``8a03d8a``
with 8 threads, as part of ``ninth_signoff``. Against ``eighth_route`` the
top's RTL changed once: each stitcher's lost-event queue holds 32 events
instead of 8, with its oldest event in a register of its own (``5b2bbd7``,
``6de6f27``, *Dacnis-UDF verification plan*, section Faults found late). The
partition's RTL is unchanged. The flow gained two steps (``22292e7``). After
each clock tree the chains are put in order by clock leaf, and each routed
level gets a hold repair on its extracted wires, from which stepping A's
layouts, views and flat timing and stepping B's rounds now start.

.. figure:: top_ninth_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). ``port_ninth_placement.png`` is the partition.

Cause and fix
-------------

On the eighth route the top's hold fell from +5.9 ps at global route to
+0.5 ps after detailed routing, on a scan shift between two spill queue
entries whose clock leaves arrive 38 ps apart at the fast corner. The
chains had been stitched by location before the tree existed, so a chain
changed clock leaf at every third or fourth flop, and every change is a
shift path whose hold is only the skew between two branches. The hold
repairs before routing work on estimated wires, and the routed clock wires
took the rest.

We first put the chains in order by leaf once the tree is built
(``flow/scripts/scan_order.tcl``). Each chain keeps its flops and its ends,
and goes leaf by leaf within windows of 64 flops. Three window sizes were
tried on trial routes of the eighth route's RTL:

.. list-table::
   :header-rows: 1

   * - order after the tree
     - leaf changes, partition chain 0
     - wire, partition
     - wire, top
     - top hold after routing
   * - by location only (eighth route)
     - 687
     - 335,771 um
     - 586,433 um
     - +0.5 ps
   * - whole leaves along the chain
     - 102
     - 376,595 um (+12%)
     - 702,257 um (+20%)
     - +10.5 ps
   * - windows of 256 flops
     - 362
     - 382,502 um (+14%)
     - 652,937 um (+11%)
     - +6.3 ps
   * - windows of 64 flops (kept)
     - 476
     - 341,210 um (+1.6%)
     - 594,935 um (+1.4%, this run)
     - +9.2 ps (this run)

Whole leaves spread the chains across the die, because a leaf's gated
flops lie far apart, and windows of 256 flops still cross several lanes of
the chain. Windows of 64 cut the leaf changes by about a third at a few
percent of wire. The repairs before routing then inserted 2,028 hold
buffers in the partition (eighth route 2,243) and 5,442 at the top (7,686).

What the order leaves is repaired by the new stage on the routed database,
with stepping A's constraints and the extracted wires read for both
corners. It lifts the test pins' case analysis for a slew repair, brings
setup back to the level's margin (35 ps in the partition, 55 ps at the
top), repairs hold to 10 ps at the ends that miss it, and routes the
changed nets again. A first trial let hold buffers take setup back: one on
``gnt_valid`` took the top from +39.5 ps to +7.6 ps, so the hold repair now
keeps the setup that the stage reached. Another trial left ``scan_in[18]``
at +3.6 ps in flat timing with +10.2 ps at the top, since flat timing
counts the top's inputs from the mean arrival over both levels. The scan
inputs of the top's own chains therefore keep the 20 ps of extra hold that
the other top inputs ending at top registers already had.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers
     - 49,661, 9,007 (eighth route 49,661, 9,007)
     - 58,195, 16,988 (eighth route 54,220, 16,044)
   * - setup after global route, slow corner (flow's estimate)
     - not reported by the stage
     - +41.3 ps
   * - setup after routing, slow corner (flow's estimate)
     - +17.1 ps (eighth route +17.6 ps)
     - +53.3 ps (eighth route +45.3 ps)
   * - hold after routing, fast corner
     - +10.3 ps (eighth route +9.8 ps)
     - +9.2 ps (eighth route +0.5 ps)
   * - hold repair: setup, read for both corners on the extracted wires
     - +29.1 to +39.7 ps
     - +53.3 to +57.3 ps
   * - hold repair: hold
     - +9.2 to +10.7 ps
     - +9.2 to +10.2 ps
   * - hold repair: instances touched
     - 15 of 56,887 (0.03%): 2 added, 12 swapped to another threshold,
       1 resized, none moved or removed
     - 10 of 76,152 (0.01%): 6 added, 1 swapped, 3 resized, none moved or
       removed
   * - hold repair: nets routed again, router violations
     - 7, 0
     - 16, 0
   * - global route overflow
     - 2 tracks on 2 edges (eighth route 1 track)
     - 2 tracks on 2 edges, 1 edge short of tracks (eighth route 0)
   * - router violations
     - 0
     - 0
   * - cells in the layout after the hold repair, fillers left out
     - 56,889
     - 76,158
   * - standard cell area, utilization of the core
     - 9,572 um2 with memories, 57%
     - 87,892 um2 with memories and partitions, 91%

The route's setup figure and the stage's first figure differ because the
route reports its own session's timing and the stage reads the written
SPEF back for each corner. The lost-event queues add 944 flops and some
3,000 other cells to the top (``doc/size.rst``).

Worst paths
-----------

``make paths`` on the databases of the hold repair, one corner a session,
with extracted parasitics::

   udf_port slow  setup 39.7 ps  depth 11  u_rsdec.u_forney.correction_running[188] -> correction_b[22]    logic depth
   udf_port slow  setup 40.7 ps  depth 16  u_descr.state[30] -> u_compact.acc[55]                        logic depth
   udf_port slow  setup 40.7 ps  depth 18  u_prof.rmw_uncorr[0] -> u_prof.rmw_new[37]                     logic depth
   udf_port fast  hold  10.8 ps  depth  1  u_rsdec.u_solver.upper_partial[13] -> lower_sigma[62]/SI      clock skew
   udf_top  slow  setup 57.3 ps  depth 13  eg_ready -> u_egress.skid[0][11]                               logic depth
   udf_top  slow  setup 57.6 ps  depth 18  u_stitch3.s4_count[0] -> u_stitch3.u_store.u_macro/wd_in[86]  memory setup
   udf_top  slow  setup 59.5 ps  depth 18  u_stitch3.s4_count[0] -> u_stitch3.fifo[182]                  logic depth
   udf_top  fast  hold  10.2 ps  depth  1  u_bdesc.queue[1927] -> u_bdesc.queue[1367]/SI                  clock skew
   flat     slow  setup 35.3 ps  depth  6  u_port1/u_delin.u_corr.partial[9][5][3] -> scan_out[7]         logic depth
   flat     fast  hold  10.2 ps  depth  1  u_bdesc.queue[1927] -> u_bdesc.queue[1367]/SI                  clock skew

The burst-start decision has, in the partition, +361.5 ps from the
registered hits to the offset select and +204.4 ps to the codeword
counter's reload at 960 MHz, and +319.9 ps and +162.8 ps at 1.000 ns.
Flat, the two paths have +316.5 ps and +159.4 ps at 960 MHz.

The parser's layout walk, the eighth route's worst partition path, now
has more than 40 ps, since the stage brought every path under 35 ps back.
The flat worst setup path is the scan output of port 1's chain 3 in
functional mode, which crosses the partition's output budget and the top's
south edge. Next to try there is to register the scan outputs once more at
the top, which shift mode allows. The worst hold paths are shifts that the
stage left at its 10 ps target.

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts, and the own check of flat timing, which times both levels in one
session with both corners loaded, are in ``ninth_signoff``. Both global
routes left two tracks of overflow that detailed routing resolved with no
violation; we kept the runs, but neither level now routes globally clean.
