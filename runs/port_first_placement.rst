Partition first placement
=========================

The first complete ``udf_port`` went through synthesis, floorplan, scan
insertion and placement without a change to the flow. It meets the
1041.6 ps clock at the slow corner after placement with 51 ps to spare,
with scan flops, clock gates, OCV derates and 30 ps of uncertainty in, and
the clocks still ideal. The placed netlist is proved equivalent to the RTL
with ``scan_en`` held at 0.

.. figure:: port_first_placement.png

   Placed partition from this run: PHY pins on the west edge, the codeword
   buffer on the south edge at the middle, the profile memory at the north
   east corner.

Size
----

The partition came out at 55,019 cells from synthesis and 59,575 after
placement, with 8,587 flops, against the 24,000 cells of the plan. At the
fixed height of 160 rows and 52% utilization the outline grows to
416.4 x 44.3 um, two and a half times the planned 166 um.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first placement
   * - cells after synthesis
     - 24,000
     - 55,019
   * - cells after placement
     -
     - 59,575
   * - flops
     -
     - 8,587
   * - outline
     - 166 x 43.5 um
     - 416.4 x 44.3 um
   * - utilization at the floorplan, placed
     - 52%
     - 52.5%, 53.5%
   * - LVT, SLVT share of cells
     -
     - 9.4%, 0%
   * - setup WNS at SS, TNS
     -
     - +51.1 ps, 0
   * - hold worst slack at FF, before the tree
     -
     - -6.3 ps
   * - scan chains
     - 4
     - 4 (2,147, 2,147, 2,147 and 2,146 flops)

Worst paths
-----------

Every endpoint meets setup. The closest ones are in the decoder's Chien
search and Forney stage, then the 32-bit saturating counters of the profile
unit and the parser's HEC check.

.. list-table::
   :header-rows: 1

   * - unit
     - worst endpoint
     - slack (ps)
   * - ``u_rsdec.u_chien``
     - ``flags_q[11]``
     - 51.1
   * - ``u_rsdec.u_forney``
     - ``correction_b[13]``
     - 51.4
   * - ``u_prof``
     - ``count_late[31]``
     - 66.2
   * - ``u_parse.u_hec1``
     - ``hdr_fail``
     - 79.3
   * - ``u_rsdec.u_solver``
     - ``upper_partial[13]``
     - 86.1
   * - ``u_parse.u_walk``
     - ``x_region[1]``
     - 91.6

The worst path runs through six levels of XOR after two AND-OR gates::

   Startpoint: u_rsdec.u_chien.running[118]$_DFF_P_
   Endpoint: u_rsdec.u_chien.flags_q[11]$_DFF_P_
     53.52   53.52 v u_rsdec.u_chien.running[118]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    102.01  371.09 ^ _090307_/Y (AO32x1_ASAP7_75t_L)
    111.99  483.08 ^ _097060_/Y (XNOR2x2_ASAP7_75t_R)
     47.65  870.91 v _102103_/Y (OR5x1_ASAP7_75t_L)
     33.01  920.72 ^ _102105_/Y (AND4x1_ASAP7_75t_L)
            920.75   data arrival time
             51.12   slack (MET)

Cause and next steps
--------------------

The margin is thin for a layout that still has to gain a clock tree, its
skew and derated insertion, and routing. The Chien and Forney paths are the
ones to shorten first. The size is the larger problem: the outline no longer
fits the stack of four partitions in a 1.3 to 1 die, so either the decoder
shrinks or the plan's outline changes before the top is frozen.

Not checked
-----------

Hold is not repaired before the clock tree, so the fast-corner figure above
is only a guide. The shift mode was not timed at placement, only through the
early sign-off run. Routing, the tree and IR drop were not run.
