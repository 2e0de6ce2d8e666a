Top first placement
===================

``udf_top`` was placed with the four partitions of the run
``port_first_placement`` as hard blocks, from their abstract and Liberty
views. Its own logic meets the 1041.6 ps clock at the slow corner with
28 ps to spare. The only misses are two scan paths in functional mode,
4.5 ps and 2.8 ps short, and the die is more than twice as wide as planned.

.. figure:: top_first_placement.png

   Placed top from this run: the four partitions stacked on the west edge,
   the top region and its six memories on the east.

Size
----

Synthesis gave 39,600 top cells, 12,668 of them flops, against the
14,000 of the plan. Flops sit mostly in four units:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``u_bdesc``
     - 2,812
   * - ``u_stitch0`` to ``u_stitch3``
     - 1,839 each, 7,356 in all
   * - ``u_ctx``
     - 1,320
   * - ``u_egress``, ``u_regs``, ``u_gnt`` and the rest
     - 1,180

With scan the top's cells take 7,374 um2 and its memories 7,022 um2, so the
top region needs 137.5 um at 55% utilization. The partitions are 416.4 um
wide, so the die grows to 559.0 x 192.5 um, an aspect ratio of 2.90.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first placement
   * - top cells after synthesis
     - 14,000
     - 39,600
   * - partition width
     - 166 um
     - 416.4 um
   * - top region width
     - 79 um
     - 137.6 um
   * - die
     - 250 x 192 um (1.30)
     - 559.0 x 192.5 um (2.90)
   * - utilization of the die, placed
     -
     - 84%
   * - setup WNS, TNS at SS
     -
     - -4.5 ps, -7.3 ps
   * - worst functional endpoint
     -
     - +28.4 ps (``u_egress.skid[0][0]``)
   * - hold worst slack at FF, before the tree
     -
     - -8.0 ps
   * - scan chains
     - 20
     - 20 (16 through the partitions, 3 on ``clk_core``, 1 on ``clk_cfg``)

Misses
------

::

   scan_out[0] (output)                  594.96  599.46   -4.50 (VIOLATED)
   u_port0/scan_in[0] (udf_port)         578.17  580.95   -2.78 (VIOLATED)

Both run between ``u_port0`` at the north west corner and the scan pins on
the south edge, across the whole die, and are timed in functional mode only
because the scan mux sits inside the flop. They shrink with the die, or can
get repeaters on the way to the south edge.

Before this run, the PHY paths missed by 1,331 ps. The pin placer keeps
pins off the edge of a block, so the top's PHY pins were put in the channels
and joined to the partitions by 600 ps of wire. The pins script now draws
each PHY pin directly over the partition pin that it feeds.

.. list-table::
   :header-rows: 1

   * - figure
     - pins from the pin placer
     - pins over the partition pins
   * - setup WNS
     - -1,331.4 ps (``u_port0/phy_data[1]``)
     - -4.5 ps
   * - setup TNS
     - -2,545.4 ps
     - -7.3 ps

Not checked
-----------

Timing inside the partitions is not part of these figures, and the views
were written from placed partitions without a clock tree. Hold is not
repaired before the tree. The shift mode was judged only by the early
sign-off run.
