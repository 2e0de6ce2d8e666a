Both levels, twelfth route
==========================

Both levels were rebuilt by ``make`` in a clean clone of commit ``8310b3d``
with 8 threads, as part of ``twelfth_signoff``. Against ``eleventh_route``
the top's RTL replaced the priority slot's 32-bit source tables by lists of
each ring's last four sources, and its egress serves ports with
first-codeword beats ahead of the others (*Top units*, section Reassembly
rings). The partition's RTL is unchanged, and so is its layout: its
synthesis, every stage's figures and its picture are those of
``tenth_route``. The timing ECO sessions changed in two ways that the
partition's hold stage and round do not reach, and both gave the same
databases as before.

.. figure:: top_twelfth_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). The partition's picture is ``port_tenth_placement.png``.

How the repair got into the top region
--------------------------------------

The first form (``5eb5726``) marked sources in 128-bit tables, one bit per
allocation index for each ring, with a 128:1 read and a decoded write of
each. It synthesized to 67,208 cells, 19,787 of them registers, and the
floorplan script found that the cells needed a top region 103.4 um wide
(79.2 um available, 99.5 um on ``eleventh_route``). Placement looked
healthy (+51.4 ps once the lookups took the beat's source from registers),
but global routing found 3.5% of the die above what detailed routing can
fill and 910,554 um of wire, against 1.7% and 796,471 um before. The
global-route repair started at -54.7 ps on the path from the tail list
through the slot's test to a FIFO slot's verdict flops, and its hold
repair then broke setup further. The run was stopped there.

The lists hold four sources per ring with their counts, 440 flops more
than the 32-bit tables in all, and no wide read or decoded write
(``40299db``). The egress also computes its urgent and its plain
round-robin side by side. That top synthesized to 64,844 cells and routed
globally with 1.5% of the die above capacity and 819,073 um of wire.

Hold stage
----------

The hold stage first ended at +19.4 ps setup and +0.1 ps hold. Its 44 hold
buffers landed in full rows, 15 of them over 5 um away, and the second
legalization, with every start cell free, moved 1,300 cells. The guard
session then moved 1,310 back, and the moves shortened the descriptor
queues' scan paths to 0.1 ps of hold. The second legalization now frees
only the cells in the 3 um squares around a new or moved cell
(``69b5110``), which gave +18.8 ps and +8.1 ps with 616 instances touched
(15 um squares freed most of the die, since the 44 buffers are spread over
it). Since ``8310b3d`` a session's legalization keeps each cell where the
session before left it, so the guard session no longer moves cells back,
and the stage ends at +18.7 ps and +6.8 ps with 419 instances touched.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers (report, memories and partitions
       included)
     - 49,661, 9,007 (as in ``tenth_route``)
     - 64,844, 19,147 (``eleventh_route`` 63,559, 18,707)
   * - cell area that the floorplan script counts, top region it asks for
     - as in ``tenth_route``
     - 11,786.7 um2, 101.0 um (79.2 um available; ``eleventh_route``
       99.5 um)
   * - setup after placement, slow corner (flow's estimate, ideal clocks)
     - +46.2 ps
     - +18.1 ps (``eleventh_route`` +55.2 ps)
   * - clock tree of ``clk_core``: insertion delay, skew
     - as in ``tenth_route``
     - 186.8 to 510.0 ps, 323.3 ps
   * - setup after global route, slow corner (flow's estimate)
     - not reported by the stage
     - +12.3 ps (``eleventh_route`` +20.5 ps)
   * - setup after routing, slow corner (flow's estimate)
     - +17.1 ps
     - +16.8 ps (``eleventh_route`` +38.5 ps)
   * - hold repair: setup, slow corner alone, on the extracted wires
     - +27.2 to +39.7 ps (margin 35 ps)
     - +16.8 to +18.7 ps (margin 55 ps)
   * - hold repair: hold, fast corner alone
     - +9.2 to +10.8 ps
     - +6.7 to +6.8 ps
   * - hold repair: instances touched
     - 15 of 56,887 (0.03%)
     - 419 of 82,271 (0.51%), with 44 hold buffers, 374 cells moved
   * - global route overflow
     - 2 tracks on 2 edges
     - 2 tracks on 2 edges
   * - router violations
     - 0
     - 0

The top's setup after routing is 21.7 ps under ``eleventh_route``. Its
worst paths run from a stitcher's S4 into the store's write data, 178 um
away for port 2, whose store stands at the north end of its column, and
through the egress's entry mux, whose select nets go round five times the
distance of their ends (``report_failing_paths`` on the hold stage's
database at 1.000 ns). The hold stage's setup session resized one cell and
found nothing more worth its cost up to its margin of 55 ps.

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts and flat timing are in ``twelfth_signoff``, and stepping B's round
is ``stepping_b_tenth_round``. The layout stages before the hold repair
still load both corners in one session. The global route leaves two
tracks of overflow that detailed routing resolves with no violation. The
variants above were laid out in the working build with 8 threads, and the
final RTL and flow gave the same databases there and in the clean clone.
The tool lines are in ``tools/logs/twelfth_route.txt``.
