Top placement in the 1.3 outline
================================

``udf_top`` was placed in a die of 354.24 x 272.43 um, 1.3 times as wide as
it is tall, with the four partitions of the run ``port_gated_placement`` as
hard blocks. Its own logic meets the 1041.6 ps clock at the slow corner with
2 ps to spare, and the two scan port misses of the first placement are gone.

.. figure:: top_gated_placement.png

   Placed top from this run: the four partitions stacked on the west edge,
   the top region with its three memory columns on the east.

Outline
-------

The first placement kept the partition 44.3 um tall and stretched it to
416 um, which gave a die of 559.0 x 192.5 um. The outline is now derived from
both levels' synthesized areas, as the physical design document shows: 234
partition rows give partitions of 268.49 x 64.26 um, the stack is
272.43 um tall, and the top region keeps 79.7 um of the die's width where
its cells and memories need 78.2 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_first_placement``
     - this run
   * - top cells after synthesis
     - 39,600
     - 40,867
   * - flops, gated flops, clock gates
     - 12,668, not counted, not counted
     - 13,184, 6,954, 363
   * - partition outline
     - 416.4 x 44.3 um
     - 268.49 x 64.26 um
   * - die
     - 559.0 x 192.5 um (2.90)
     - 354.24 x 272.43 um (1.30)
   * - channels between partitions
     - 5.13 um
     - 5.13 um
   * - utilization of the die with partitions and memories, placed
     - 84%
     - 89%
   * - setup WNS, TNS at SS
     - -4.5 ps, -7.3 ps
     - +2.1 ps, 0
   * - worst scan port path
     - -4.5 ps (``scan_out[0]``)
     - +101.1 ps (``scan_out[3]``)
   * - hold worst slack at FF, before the tree
     - -8.0 ps
     - -6.4 ps
   * - scan chains
     - 20
     - 20 (16 through the partitions, 3 on ``clk_core``, 1 on ``clk_cfg``)

Of the 363 clock gates, 68 come from the RTL through ``udf_icg`` and 295
from synthesis. The 13,184 flops include the stitchers' new registers that
came with the RTL of this run, 516 more than in the first placement.

Scan ports
----------

The misses of the first placement ran from ``u_port0`` at the north west
corner to the scan pins on the south edge. Most of their time was spent
inside the partition, whose chains ended far from its east edge. With the
chains now ending beside it, the worst of the sixteen partition chains
reads::

   scan_out[3] (output)                  594.96  493.82  101.14 (MET)
   u_port0/scan_in[1] (udf_port)         953.08  729.84  223.24 (MET)

and ``u_port0/scan_out[0]`` arrives 110.5 ps after the clock, against
454.3 ps before.

Worst path
----------

The closest endpoint is now a stitcher read pointer, fed from another
stitcher's pointer through 24 cells::

   Startpoint: u_stitch3.fifo_read[0][1]$_DFFE_PP_
   Endpoint: u_stitch0.fifo_read[0][0]$_DFFE_PP_
     95.20   95.20 ^ u_stitch3.fifo_read[0][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     72.79  967.48 ^ _53576_/Y (AO32x1_ASAP7_75t_R)
           971.63   data required time
             2.07   slack (MET)

It came with the new stitcher RTL and leaves no room for a clock tree's
skew, so it is the path to shorten before the top's tree is built.

Not checked
-----------

The partitions are timed through views of the placed, not the routed,
partition, and no top clock tree, hold repair or routing was run. The top's
own cells take 8,201 um2, about half of the row area beside and below the
memories, but the logic beside the memory columns has a strip only about
16 um wide, and the region's routability is unknown. The shift mode was judged only by the early sign-off run.
