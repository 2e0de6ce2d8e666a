Both levels, eleventh route
===========================

Both levels were rebuilt by ``make`` in a clean clone of commit ``07a6a79``
with 8 threads, as part of ``eleventh_signoff``. Against ``tenth_route``
the top's RTL gained a one-entry priority slot per port, so that a burst's
first beat no longer waits behind the head beats that its port's earlier
bursts left queued (*Top units*, section Priority slot). The partition's RTL
is unchanged, and so is its layout: its synthesis, every stage's figures
and its picture are those of ``tenth_route``. The timing ECO sessions gained
a second legalization (``5053104``, ``2ba1611``), which the partition's hold
stage and rounds never needed.

.. figure:: top_eleventh_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). The partition's picture is ``port_tenth_placement.png``.

How the slot got into the top region
------------------------------------

The first slot (``4420334``) kept, for each ring, a table of 32 write
positions with marks, so that a source's mark cleared when its last beat
left. It added 2,953 flops. Synthesis gave 69,907 cells, and the floorplan
script found that the cells needed a top region 107.5 um wide against the
79.2 um that the outline leaves (98.1 um before). Placement ended at
-26.4 ps (the same flow on the RTL before the slot: +47.8 ps), and the
clock tree could not be built in the full rows: insertion delay 181 to
1,034 ps, 853 ps of skew and 1.5 ns slews. Global routing stopped with
90% of the die above what detailed routing can fill. A top whose rows are
that full cannot take more storage, so the tables went.

The slot now marks the head ring's sources in a 32-bit table as the tail
ring's barrier table does, cleared when the ring is empty (``f225934``).
That top synthesized to 63,198 cells and routed with +35.3 ps. Its hold
stage then failed: with every start cell locked, the legalizer left one of
the 13 hold buffers over an AO332 cell. The session now legalizes again
with the start cells free when that happens (``5053104``), and the stage
ended at +45.6 ps and +9.9 ps of hold with 21 instances touched. A
sign-off run of that commit (``52dbb6f``, stopped after ``udf_top``) gave
SIGNOFF PASS for both levels at 960 MHz.

A survey of random traffic then showed that the slot could make a burst's
first beat late (*Dacnis-UDF verification plan*, section Faults found
late), and the slot's codeword rule followed (``fcd69d0``). On that top the
hold repair put 22 buffers into full rows, and the legalizer took eleven
of them more than 12 rows away, one by 42.2 um, which left setup at
-149.7 ps. The session now also legalizes again, with the new cells back
where the repair put them and the start cells free, when a new cell lands
more than 5 um away (``2ba1611``). The layout below is that top's.

One more variant looked up the slot's source marks ahead of the merge
instead of after it. The logic was the same, and the layout moved: global
route +12.9 ps, hold stage +36.9 ps and stepping B's round from -4.7 to
+2.2 ps, against +4.9 ps for the plain lookup on the same flow. The worst
stepping B path of that layout ran from S1 into the context unit and did
not pass the slot, so the variant was not kept.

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
     - 63,559, 18,707 (``tenth_route`` 62,283, 18,226)
   * - cell area that the floorplan script counts, top region it asks for
     - as in ``tenth_route``
     - 11,517.2 um2, 99.5 um (79.2 um available; ``tenth_route`` 98.1 um)
   * - setup after placement, slow corner (flow's estimate, ideal clocks)
     - +46.2 ps
     - +55.2 ps
   * - clock tree of ``clk_core``: insertion delay, skew
     - as in ``tenth_route``
     - 196.2 to 511.7 ps, 315.5 ps (the partitions' own trees make up the
       rest)
   * - setup after global route, slow corner (flow's estimate)
     - not reported by the stage
     - +20.5 ps (``tenth_route`` +23.9 ps)
   * - setup after routing, slow corner (flow's estimate)
     - +17.1 ps
     - +38.5 ps (``tenth_route`` +49.8 ps)
   * - hold repair: setup, slow corner alone, on the extracted wires
     - +27.2 to +39.7 ps (margin 35 ps)
     - +34.0 to +51.2 ps (margin 55 ps)
   * - hold repair: hold, fast corner alone
     - +9.2 to +10.8 ps
     - +7.6 to +10.0 ps
   * - hold repair: instances touched
     - 15 of 56,887 (0.03%)
     - 66 of 80,847 (0.08%), with 22 hold buffers. Eight of them landed
       over 5 um away, so the new cells were legalized again with their
       neighbours free.
   * - global route overflow
     - 2 tracks on 2 edges
     - 1 track on 1 edge
   * - router violations
     - 0
     - 0

The top's 1,276 more cells at synthesis are the slot and its tables: per
port 77 flops of slot entry and three of its state, the head ring's 32-bit
source table and the 8-bit codeword of its last write (120 flops a port,
and one in the egress), and the logic that picks and offers the slot. The
top region now asks for a little more room than before, and the global
route, the route and the hold stage end 3 to 11 ps lower than on
``tenth_route``.

Solver stages
-------------

The specification argues that only a shorter solve could close the latency
bound for a first payload near the end of its codeword, and that an
iteration of the key-equation solver cannot be done in one cycle with its
33 multipliers. Timed on the partition's stepping B database of
``tenth_route`` (unchanged here) at the slow corner and 1.000 ns, the
discrepancy stage takes 860.7 ps of logic from ``lower_sigma[22]`` to
``upper_partial[5]`` (+50.8 ps of slack) and the update stage 882.4 ps from
``upper_partial[4]`` into the Chien search's ``running[99]`` (+26.5 ps). One
iteration a cycle would chain the two, about 1.74 ns against a period of
1.0 ns.

Not checked here
----------------

This record gives the flow's own figures. The sign-off figures of these
layouts and flat timing are in ``eleventh_signoff``, and stepping B's round
is ``stepping_b_ninth_round``. The layout stages before the hold repair
still load both corners in one session. Both global routes leave overflow
(two tracks and one) that detailed routing resolves with no violation. The
variants above were laid out in the working build with 6 or 8 threads. The
final RTL and flow gave the same figures at every stage with 6 threads
there and 8 in the clean clone. The tool lines are
in ``tools/logs/eleventh_route.txt``.
