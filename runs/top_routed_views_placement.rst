Top placement on the routed partition's views
=============================================

``udf_top`` was synthesized and placed again with two changes. The egress
now works out the flags of every ring slot before the read pointers select
one, which takes the stitcher path that had left 2 ps down from 24 cells to
19. The partition views now come from the routed partition, so the top sees
the clock latency inside each partition. At placement the top meets the
clock with 77 ps to spare.

.. figure:: top_routed_views_placement.png

   Placed top from this run, after the partitions were moved onto the M6
   tracks (run ``top_first_route``).

Worst path
----------

The closest path of ``top_gated_placement`` started at one stitcher's ring
read pointer and ended at another's::

   Startpoint: u_stitch3.fifo_read[0][1]$_DFFE_PP_
   Endpoint: u_stitch0.fifo_read[0][0]$_DFFE_PP_
     95.20   95.20 ^ u_stitch3.fifo_read[0][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     33.04  452.54 v _49484_/Y (XOR2x1_ASAP7_75t_L)
     72.79  967.48 ^ _53576_/Y (AO32x1_ASAP7_75t_R)
             2.07   slack (MET)

It is logic depth in ``udf_egress``. Each port's read pointers
(``ring_read_ptr``) first selected the head and tail entries out of four
96-bit slots. The barrier age and the verdict age, two subtractions, were
then taken on the selected entries, and their result went through the
offer logic and the round-robin pick into ``ring_pop``, which increments
the pointer in the stitcher. The slot multiplexer alone took the first
eight cells of the path.

We now compute the three flags (head blocked by its barrier, head ready,
tail ready) for all four slots of each ring straight from the slot
registers, and the pointers select one bit of each at the end. The cycle
behaviour is the same, and the cost is 16 barrier compares and 32 verdict
compares in place of 4 and 8. The top's bench passed all twelve runs of
its design file in Verilator with ``+period_ns=1.0416``, and the top's unit
bench passed too.

In the first placement of this run the worst clock path was again between
stitcher pointers, now 19 cells::

   Startpoint: u_stitch0.fifo_read[1][1]$_DFFE_PP_
   Endpoint: u_stitch1.fifo_read[0][1]$_DFFE_PP_
     84.51   84.51 v u_stitch0.fifo_read[1][1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
     51.62  905.59 v _53565_/Y (AO32x1_ASAP7_75t_R)
            63.90   slack (MET)

Placed again with the partitions moved onto the M6 tracks, the closest
clock path went from ``u_stitch3.fifo_read[1][0]`` to
``u_egress.sel_slot[0]`` with 77.4 ps.

Partition views
---------------

The views are now written from the routed database with its SPEF and its
built tree, one corner a session, from the SDC without
``set_driving_cell``. The placed views had an ideal clock and no latency.

.. list-table::
   :header-rows: 1

   * - corner
     - register clock latency behind the partition's pin
     - placed views
   * - slow
     - 204.8 to 311.8 ps
     - 0
   * - fast
     - 115.0 to 167.6 ps
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_gated_placement``
     - this run
   * - top cells after synthesis
     - 40,867
     - 40,898
   * - setup WNS, TNS at SS
     - +2.1 ps, 0
     - +77.4 ps, 0
   * - closest stitcher pointer path
     - 24 cells, +2.1 ps
     - 19 cells, +63.9 ps (first placement)
   * - hold worst slack at FF, before the tree
     - -6.4 ps
     - -9.1 ps
   * - cell area with memories and partitions
     - 84,235 um2 (89%)
     - 84,275 um2 (89%)

Not checked
-----------

The egress change was checked by the two benches only. The placement
figures depend on the draw of the placer. Four placements of this netlist,
the later two with port buffers (run ``top_first_route``), gave +63.9,
+77.4, +75.1 and +53.4 ps. In the three whose paths we read, the closest
path ran from a stitcher's read pointer into the egress or another
stitcher.
