Partition first route
=====================

The placed partition of the run ``port_gated_placement`` went through the
clock tree, repair on the tree, global and detailed routing, fill and the
GDS merge. On the extracted wires it meets the clock at the slow corner with
24 ps to spare and hold at both corners with 10 ps, and detailed routing
leaves no violation.

.. figure:: port_first_route.png

   Routed partition from this run.

Clock tree and repair
---------------------

The tree has 364 buffers in seven levels over the 8,596 flops and 771
clock gates. Its insertion delay is 301 to 327 ps and its skew 25.5 ps at
the tree builder's estimate. The memories' clock pins hang on the leaf nets
of their nearest ungated flops, 3.8 to 8.4 um away.

With port delays now counted from the mean register arrival, repair kept
setup at +45.0 ps and put in 2,024 hold buffers to reach the 10 ps margin
at both corners. After global routing another 726 went in, and setup
closed at +24.1 ps on the extracted wires.

Routing
-------

Three things stopped the first attempts, and each has its fix in the flow.

* The memories were placed on the site grid, and the router found no way
  into 348 of their pins, which lay off the M4 tracks. They are now placed
  with ``place_macro``, which puts their pins on the tracks.
* Detailed routing then left 363 violations, all at the codeword buffer's
  pins (x = 130 um, M4 to M6 shorts and spacing). An M5 track ran through
  its column of pins, so the router dropped vias onto neighbouring pins.
  Moving the memory 0.024 um so that its pins lie between two M5 tracks
  left no violation. The floorplan now does this for every memory.
* Fill stopped on the first LVT gap, since only RVT fillers were listed.
  The filler list now has both thresholds.

With a quarter of each layer held back, global routing kept 94 gcell edges
over its reduced capacity, the tightest at (100, 45) um, north west of the
codeword buffer. Every one of them still had free tracks. A tenth held back
leaves none after the repair reroute, and the tightest gcell is then at the
codeword buffer's pins.

.. list-table::
   :header-rows: 1

   * - attempt
     - memories
     - tracks held back
     - global route over
     - detailed route violations
   * - first
     - site grid
     - 25%
     - 97 edges
     - stopped, pins off the tracks
   * - second
     - on the M4 tracks
     - 25%
     - 140 edges
     - 363
   * - third
     - pins between M5 tracks
     - 25%
     - 94 edges
     - 0
   * - this run
     - pins between M5 tracks
     - 10%
     - 0 edges
     - 0

The final global route reads::

   Total          2408592        566685           23.53%             0 /  0 /  0

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold worst slack
     - cell area
     - cells
   * - placement
     - +50.0 ps
     - 0
     - -6.3 ps (ideal clock)
     - 8,994 um2 (53%)
     - 52,831
   * - repair on the tree
     - +45.0 ps
     - 0
     - +10.0 ps
     - 9,239 um2 (55%)
     -
   * - routed, extracted
     - +24.1 ps
     - 0
     - +10.1 ps
     - 9,308 um2 (55%)
     - 55,828 and 63,302 fillers

The worst routed path is still in the Forney stage
(``u_rsdec.u_forney.correction_b[56]``), and the tightest hold end is in
the compactor's queue count. The GDS holds 170 masters. The two memories
have no drawn layout in the kit and stay as their LEF abstracts, which the
merge allows for them alone.

Not checked
-----------

No sign-off run has judged this layout, so DRC beyond the router's own,
LVS, antennas beyond the router's cure, IR drop and the clock checks are
open. The slack figures come from the router's own extraction. The top
still reads views of the placed partition, so the routed partition's clock
latency of about 300 ps is not yet in the top's timing.
