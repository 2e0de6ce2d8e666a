Both levels, thirteenth route
=============================

Both levels were rebuilt by ``make`` with 7 threads for the sixteenth RTL
change: the partition names the burst that is due (``burst_due``,
``due_alloc``), the stitcher's lists of recent sources keep a set of four
sources pushed out with beats left, and the egress serves first the ports
whose beats hold back a first beat (*Top units*, section Reassembly rings).
The partitions have 237 rows instead of 236. The figures below are those of
the working build at ``c16cf7f``, and the clean clone of ``thirteenth_signoff``
gave the same ones.

.. figure:: top_thirteenth_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``).

How the repair got into the top region
--------------------------------------

The first form (``928c293``) kept, for each ring, a 128-bit table of the
sources pushed out of its list, with the written beat's mark looked up in
S3 and carried through S4 and the spill queue. It synthesized to 69,881
cells (20,319 registers), and the floorplan script counted 12,566.6 um2 of
cells with scan against 11,786.7 um2 on ``twelfth_route``. Global
placement reached 93.2% and 96.3% of the region. The clock tree could not
be built: ``clk_core`` had 1.34 ns of slew at registers and 751 ps of skew
(323 ps before), the repair then faced -4.4 ns, and global routing ended
with 86.6% of all tracks in demand and stopped the run.

A set of four sources for each list (``64aca4c``) took the top to 66,171
cells and 12,037.8 um2. Global placement reached 89.3% and 92.4%, the
top placed at +27.9 ps, but global routing gave -39.8 ps with 14 tracks of
overflow and routing -21.2 ps, 38 ps under ``twelfth_route``. The worst
paths were those of ``twelfth_route`` (S4 into the store's write data, the
lost-event head into the context macro, the egress's entry mux), each
longer in the fuller region. The first-beat test also loaded the write
tag's nets on the first of them, so it moved a cycle later onto registered
copies (``a4502ce``).

One more row per partition (``26ffcd8``) is what the die's area limit
leaves room for: 358.56 x 275.67 um, 98,845 um2 of the 99,000 allowed, and
a top region 80.8 um wide instead of 79.2 um. Global placement then
reached 86.7% and 89.9%, under the 87.4% and 90.5% of ``twelfth_route``.

Hold stage
----------

The top's hold stage failed twice on one endpoint. The hold repair put the
buffer for ``gnt_valid``'s input margin on ``u_gnt.gnt_ready``'s input 33 um
from both its driver and the register, which added 72 ps to the path from
``gnt_valid``. Setup ended at -224.4 ps on the layout of ``64aca4c`` and at
-3.0 ps on the first 237-row layout, and the guard session's resizing did
not win it back. The legalization had measured a new cell's distance only
from where the repair put it. A new cell over 15 um from the middle of the
pins on its nets now starts from that middle, and one that still lands
over 5 um away is legalized again with only its own squares free, 6 and
then 12 um wide (``23745fc``, ``166904d``). Anchoring every new cell over
5 um from that middle moved 1,031 cells and left -7.9 ps, so only the far
ones move.

On the final layout the stage ends at +1.8 ps setup and +9.7 ps hold at
the flow's figures. The hold repair adds a buffer on ``eg_ready`` for its
input margin of 20 ps, which takes the paths from ``eg_ready`` to the
egress's skid entries from +31.9 to +1.8 ps. The sign-off command reads
+18.0 ps setup and +8.2 ps hold on this database (``signoff run
--only timing``, working build).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers (report, memories and partitions
       included)
     - 49,844, 9,036 (``twelfth_route`` 49,661, 9,007)
     - 67,247, 19,603 (``twelfth_route`` 64,844, 19,147)
   * - outline, utilization at the floorplan
     - 266.33 x 65.07 um (237 rows), 53.5%
     - 358.56 x 275.67 um, top region 80.8 um wide
   * - setup after placement, slow corner (flow's estimate, ideal clocks)
     - +50.4 ps
     - +13.5 ps (``twelfth_route`` +18.1 ps)
   * - global placement density, detailed placement
     - 52.0% and 53.6%, 54.9%
     - 86.7% and 89.9%, 91.1%
   * - setup after global route (flow's estimate), tracks in demand
     - not reported by the stage
     - -29.2 ps, 20.9% (``twelfth_route`` +12.3 ps, 20.9%)
   * - setup after routing, slow corner (flow's estimate)
     - +28.2 ps
     - +22.8 ps (``twelfth_route`` +16.8 ps)
   * - hold repair: setup, slow corner alone, on the extracted wires
     - +28.2 to +36.5 ps (margin 35 ps)
     - +22.8 to +1.8 ps (margin 55 ps)
   * - hold repair: hold, fast corner alone
     - +9.2 to +10.1 ps
     - +4.8 to +9.7 ps
   * - hold repair: instances touched
     - 3 of 56,853 (0.01%)
     - 164 of 84,256 (0.19%), with 18 hold buffers
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts, flat timing and stepping B's rounds are in ``thirteenth_signoff``
and ``stepping_b_eleventh_round``. The variants above were laid out in the
working build, some at 8 threads. The tool lines are in
``tools/logs/thirteenth_route.txt``.
