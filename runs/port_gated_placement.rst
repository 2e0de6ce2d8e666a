Partition placement with clock gates
====================================

This run took ``udf_port`` through placement in its new outline, 268.49 x
64.26 um, derived from the die's aspect ratio as the physical design document
describes. Synthesis now turns register enables into clock gates, the scan
chains start and end at the east edge, and global placement is routability
driven. The partition meets the 1041.6 ps clock at the slow corner after
placement with 50 ps to spare, the placed netlist is proved equivalent to
the RTL with ``scan_en`` held at 0, and every chain shifts.

.. figure:: port_gated_placement.png

   Placed partition from this run: PHY pins on the west edge, the codeword
   buffer on the south edge at the middle, the profile memory at the north
   east corner.

Clock gates
-----------

Synthesis put in 771 ``ICGx1`` gates over 4,353 of the 8,596 flops, with
no enable left as a multiplexer, and each gate takes the place of the
enable multiplexers of its flops. The RTL also changed between the two
runs, so the cells that the gates saved are not counted apart. The scan
swap moved all 771 test enables onto ``scan_en``, and the placement checks
trace each one back to that port.

The equivalence job reads each gate as the enable of its flops and passes,
which covers functional use with ``scan_en`` at 0. For shift, the scan
flush runs the placed netlist on the kit's cell models with ``scan_en`` at
1, shifts a random stream through all four chains and finds it at each
``scan_out`` after 2,149 clocks, inverted. With every gate's ``SE`` tied low in a copy
of the netlist, the same bench finds no stream on any chain and fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``port_first_placement``
     - this run
   * - cells after synthesis
     - 55,019
     - 48,354
   * - cells after placement, taps included
     - 59,575
     - 52,831
   * - flops, gated flops, clock gates
     - 8,587, 0, 0
     - 8,596, 4,353, 771
   * - outline
     - 416.4 x 44.3 um
     - 268.49 x 64.26 um
   * - utilization at the floorplan, placed
     - 52.5%, 53.5%
     - 52.2%, 53%
   * - LVT share of logic cells
     - 9.4%
     - 11.7%
   * - setup WNS at SS, TNS
     - +51.1 ps, 0
     - +50.0 ps, 0
   * - hold worst slack at FF, before the tree
     - -6.3 ps
     - -6.3 ps
   * - scan chains
     - 4 (2,147 flops)
     - 4 (2,149 flops)

The worst path still runs from the decoder's solver into the Chien search::

   Startpoint: u_rsdec.u_solver.upper_partial[6]$_DFF_P_
   Endpoint: u_rsdec.u_chien.running[11]$_DFF_P_
     53.19   53.19 v u_rsdec.u_solver.upper_partial[6]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     91.67  686.55 v _074274_/SN (FAx1_ASAP7_75t_R)
     12.99  932.97 ^ _085270_/Y (INVx1_ASAP7_75t_L)
           983.04   data required time
            50.04   slack (MET)

Scan order
----------

The first placement ordered each chain in a column from west to east, so
that chain 0 ended far from the east edge. Its ``scan_out`` left the
partition 454 ps after the clock, which cost the top its two scan misses.
Chains now run out from the east edge and back. In the top, with views of
this partition, ``u_port0/scan_out[0]`` comes 110.5 ps after the clock and
the worst scan port path has 101 ps to spare.

Not checked
-----------

Hold is repaired only after the tree, so the fast-corner figure above is a
guide. The flush covers shift alone, not capture, and it runs without
delays. The routed partition is in the run ``port_first_route``.
