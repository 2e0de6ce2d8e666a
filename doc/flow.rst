Dacnis-UDF physical design
==========================

Dacnis-UDF is built in two levels. The port partition ``udf_port`` is
synthesized, placed and routed once as a hard block, and ``udf_top`` places
four copies of it, all R0, beside its own logic and memories. Both levels
are timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow
and fast corners for hold. ``make`` runs every stage from the committed
files, and each stage keeps its database (``.odb``) with a DEF beside it.

The tools behind each make recipe are listed in ``tools/README.rst``.
Settings sit in ``flow/settings``, one file for the kit and one for each
level, in the order of the stages that read them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - results (under ``build/``)
   * - synthesis
     - functional SDC, RVT and LVT cells, clock gates, memories as black boxes
     - ``LEVEL/synth/synth.v``, ``LEVEL/synth/reports/``
   * - outline
     - die and partition outlines from the synthesized areas of both levels
     - ``outline.tcl``, ``udf_top/size/synth.v``
   * - floorplan
     - outline, memories and partitions, taps, power grid, pins, scan flops
     - ``LEVEL/floorplan/floorplan.odb``, ``.def``, ``.v``
   * - placement
     - global placement, scan stitching, repair, legal placement, checks
     - ``LEVEL/place/place.odb``, ``.def``, ``.v``, ``LEVEL/place/reports/``
   * - views (partition)
     - abstract LEF and one Liberty view a corner, for the top
     - ``udf_port/abstract/udf_port.lef``, ``udf_port_slow.lib``, ``udf_port_fast.lib``
   * - equivalence (partition)
     - placed netlist against the RTL, ``scan_en`` held at 0
     - ``udf_port/equiv/pass``
   * - clock tree (partition)
     - ``clk_core`` tree, memories hung on its leaves
     - ``udf_port/cts/cts.odb``, ``.def``
   * - repair (partition)
     - setup at the slow corner and hold at both, on the built tree
     - ``udf_port/repair/repair.odb``, ``.def``, ``reports/``
   * - routing (partition)
     - global route, repair, detailed route, fill
     - ``udf_port/route/route.odb``, ``.def``, ``.spef``, ``reports/``
   * - layout (partition)
     - the routed DEF with the kit's cell layouts
     - ``udf_port/gds/udf_port.gds``

A stage reruns only when the content of one of its inputs changes. Each
stage has a stamp file (``build/LEVEL/STAGE.hash``) that holds a hash of
its inputs and is rewritten only when that hash changes, so touching a file
or rebuilding an identical netlist does not ripple down the flow.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make synth``, ``floorplan``, ``place``
     - the stage at both levels
   * - ``make route``, ``gds``
     - the partition through routing, or to its GDS
   * - ``make equiv``
     - equivalence of the placed partition
   * - ``make check-floorplan``
     - floorplan and scan targets on both levels
   * - ``make scan-flush``
     - a random stream shifted through every chain of the placed partition
   * - ``make early``
     - the early sign-off run on each level, into ``build/signoff/LEVEL.early``
   * - ``make ci-flow``
     - the partition through placement, then the three checks above and ``early``
   * - ``make pictures``
     - a picture of each placed level, from its DEF

The placement and later stages stop the flow on an unconstrained endpoint, a
memory or partition outside the die, unfixed or overlapping another, a clock
gate whose test enable does not come from ``scan_en``, and a supply net that
does not reach every cell. A constraint that matches nothing is caught by
``early``.

Constraints
-----------

Each level has one SDC per mode in ``flow/constraints``. Times are in ps and
capacitances in fF.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk_core``
     - 1041.6 ps
     - 10000 ps
   * - ``clk_cfg`` (top)
     - 5000 ps, asynchronous to ``clk_core``
     - 10000 ps, asynchronous to ``clk_core``

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. Cells and
nets carry 5% early and late derates, and the memories 10%, because they
have only a typical view. In functional mode ``scan_en`` and ``scan_mode``
are held at 0, in shift mode at 1. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

Port delays count from the mean clock arrival at the registers, through the
sign-off procedure ``at_mean_arrival``, so the same file serves with ideal
clocks now and with the built tree later.

.. list-table:: Top port budgets, share of the period outside the block
   :header-rows: 1

   * - ports
     - edge
     - in
     - out
   * - ``phy<p>_data``, ``phy<p>_valid``
     - west
     - 40%
     -
   * - ``gnt_valid``, ``gnt_data``, ``gnt_ready``
     - north
     - 50%
     - 50%
   * - ``cfg_*`` (``clk_cfg``)
     - north
     - 2000 ps
     - 2000 ps
   * - ``eg_*``, ``bd_*``
     - east
     - 45%
     - 45%
   * - ``scan_in``, ``scan_out``
     - south
     - 40%
     - 40%

The partition's budgets are not given by the specification, so we derive
them from the top. Its PHY pins sit on the die's west edge and are the top's
PHY pins, so they keep the top's 40%. Every other partition input is
launched by a top flop (``udf_time``, ``udf_gnt``, ``udf_regs``) and every
output is captured by one (``udf_stitch``, ``udf_bdesc``). Outside the
partition such a path holds a clock-to-output of about 50 ps, a buffered
wire across the 5 um channel and up to 80 um of the top region, and a setup
time. We give that 30% (312.5 ps) on each side, which leaves 70% for the
partition's own logic behind an input or ahead of an output and covers the
top's side with room for two repeaters.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - in
     - out
   * - ``phy_data``, ``phy_valid``
     - 40%
     -
   * - all other ports
     - 30%
     - 30%
   * - every port in shift mode
     - 40%
     - 40%

The exceptions are few, and each has its reason beside it in the SDC:

* The register port crosses between ``clk_cfg`` and ``clk_core`` by a
  four-phase handshake through two-flop synchronizers, with address and data
  held. Both directions are bounded by ``set_max_delay -ignore_clock_latency``
  to one core period and have no hold check. The clocks are not grouped, so
  the bound stays timed.
* ``rst_core_n`` and ``rst_cfg_n`` assert asynchronously and are released
  through their synchronizers. Each pin is bounded to one core period with
  no hold check.

Floorplan
---------

Outline
~~~~~~~

The die is 1.3 times as wide as it is tall. The four partitions are stacked
on its west edge, R0, so that their PHY pins are the die's PHY pins, with
5 um channels between them. The top region east of the stack holds the six
top memories in three columns against the east edge and the top's own logic.
The partition's height therefore sets the die's height, and the partition's
width and the top region together set its width.

``flow/scripts/outline.py`` solves this from the synthesized netlists before
the partition's floorplan. The top's own synthesis needs the views of the
placed partition, so the top is synthesized a second time for its area alone,
with the partitions as empty boxes. Cell areas come from the kit's LEF, and
every flop counts as the scan flop that replaces it. For a partition core of
:math:`n` rows of 0.27 um, with its cells, memories and taps
(:math:`A_p`) at the target utilization of 52%,

.. math::

   h_p = 0.27\,n + 2 \times 0.54, \qquad
   w_p = \frac{A_p}{0.52 \times 0.27\,n} + 2 \times 0.54

The taps are two end caps and one tap every 25 um in each row. The stack
pitch is :math:`h_p` plus the channel, rounded to whole rows, and the die
height is :math:`H = 3 \times \text{pitch} + h_p`. The top region needs

.. math::

   A_t = \frac{A_{cells}}{0.65} + \sum_m (w_m + 2 \times 2.16)(h_m + 2 \times 2.16)

that is the top's cells at the placement density of 0.65 and each memory
with its halo, plus the taps of its rows. Over the core height
:math:`H - 2 \times 1.08` this gives a region width :math:`w_t`. The script
takes the smallest :math:`n` for which

.. math::

   W = 1.3\,H \ge w_p + 5 + w_t + 1.08

and the top's floorplan then sets :math:`W = 1.3\,H` from the partition's
abstract. With the current netlists:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition cells with scan, memories
     - 8,051 um2, 642 um2
   * - top cells with scan
     - 7,667 um2
   * - top memories with halos
     - 9,382 um2
   * - top region needed (:math:`A_t`)
     - 21,353 um2, 79.0 um wide
   * - partition rows, outline
     - 234, 268.49 x 64.26 um
   * - stack pitch, channels
     - 69.39 um, 5.13 um
   * - die
     - 354.24 x 272.43 um, aspect 1.300
   * - top region
     - 79.7 um wide

Rows come in whole numbers, so the region gets 0.7 um more than it needs.

Partition
~~~~~~~~~

.. figure:: ../runs/port_gated_placement.png

   Placed partition, from the run ``port_gated_placement``.

The delineator takes the west third, beside the PHY pins. The codeword
buffer (``fakeregfile_128x64``, 8.36 x 33.6 um) sits on the south edge at
the middle, between the delineator side and the decoder's Chien and
readout side. The profile memory (``fakeram7_128x64``, 16.72 x 21.6 um)
sits on the north edge at the east end, next to the register pins. Both are
R0, so their pins (M4, west edge) face the logic. Rows are cut 2.16 um (8
rows) around each memory, which leaves room for the hold buffers that their
inputs need.

Each memory is placed with its pins on the M4 tracks and then moved by less
than half an M5 track, so that no M5 track runs through its column of pins.
Where one did, the router dropped vias onto neighbouring pins, which then
shorted on M5, and 363 violations were left at the codeword buffer.

The PHY pins are on the west edge and all other pins on the east edge, on
M6. The east edge carries 381 pins on 64 um, so pins may take every M6
track (0.064 um pitch). Signals route on M2 to M6.

Top
~~~

.. figure:: ../runs/top_gated_placement.png

   Placed top, from the run ``top_gated_placement``.

The partitions stand against the die's west edge, ``u_port0`` at the north,
one stack pitch apart. The six top memories stand in three columns against
the east edge, all R0 with their pins on the west edge facing the logic: two
columns of two ``fakeram_256x128`` (16.72 x 84.0 um, 170.2 um a column with
a 2.16 um gap) and one of the two ``fakeram_256x64`` (16.72 x 42.0 um).
Columns are 6.48 um apart (two 2.16 um halos and a gap), so the memories
take 63.1 um of the region's width, and the logic beside them a strip of
about 16 um. Below the memory columns the region is open.

Each top PHY pin is drawn directly over the partition pin that it feeds,
since the pin placer keeps pins off a block's edge. Grant and register ports
are on the north edge and clock, reset and test pins on the south edge, on
M7. Egress and descriptor pins are on the east edge on M6, over the
memories. Signals route on M2 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
     - levels
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
     - both
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
     - both
   * - M6
     - horizontal straps, partition pins
     - 0.288 um
     - 5.4 um
     - both
   * - M7
     - vertical straps, landing on the partitions' M6 pins
     - 0.544 um
     - 10.8 um
     - top
   * - M8, M9
     - mesh, top pins on M9
     - 1.6 um
     - 21.6 um
     - top

The memories' M4 supply pins join the M5 straps that cross them. The vias
from M6 to M7 and from M8 to M9 take a wider cut pitch than the default,
because the default arrays break the kit's cut spacing.

Clocking
--------

Clocks are ideal through placement, and port delays follow the mean
register arrival once the trees are built. Each level has one ``clk_core``
tree, and the top a second for ``clk_cfg``.

Every clock gate is a kit ``ICG`` cell whose test enable is ``scan_en``, so
that each gated flop is clocked in shift. Synthesis turns register enables
that hold four bits or more into ``ICGx1`` gates, and the top keeps the
gates that its RTL places through ``udf_icg``. Synthesis ties the test
enable of the gates that it adds low, and the scan swap after the floorplan
moves each one onto ``scan_en``. The equivalence check reads a gate as the
enable of its flops.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - gated flops
     - flops
   * - ``udf_port``
     - 771
     - 4,353
     - 8,596
   * - ``udf_top``
     - 363 (68 from ``udf_icg``)
     - 6,954
     - 13,184

The tree is built with the clock wires estimated on M5, from
``BUFx12f`` at the root and ``BUFx4`` to ``BUFx12f`` below. The tree builder
would put the memories on a tree of their own and clock them well ahead of
the flops, which costs hold buffers on every memory input. So their clock
pins come off the clock for the build, and each then joins the leaf net of
the nearest ungated flop.

Scan
----

Every flop is mapped to ``DFFHQNx*`` and swapped for the ``SDFHx*`` of the
same drive and threshold after the floorplan, with ``SE`` on ``scan_en``.
``SDFH`` has only ``QN``, so a chain inverts at every stage. Chains are
stitched after a first global placement, each within one clock.

Every chain starts and ends beside the edge that holds the scan pins (east
on the partition, south on the top). The flops of a clock are split into
groups of equal count side by side along that edge, one chain a group.
Within a group the chain runs away from the edge and back through lanes four
rows (1.08 um) wide, an even number of them. This keeps the last flop next
to ``scan_out``. Chains ordered in columns from west to east had left the
partition's ``scan_out[0]`` 454 ps behind the clock, which the top's 40%
budget could not carry across the die. A chain that would end on the first
stage of a synchronizer is turned to start there instead.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
   * - ``udf_port``
     - 0 to 3
     - ``clk_core``
   * - ``udf_top``
     - 16 to 18
     - ``clk_core``
   * - ``udf_top``
     - 19
     - ``clk_cfg``

Chains 0 to 15 of the top run through the partitions, four each.

``make scan-flush`` runs the placed partition netlist on the kit's cell
models with ``scan_en`` at 1 and shifts a random stream into every chain.
It fails unless each ``scan_out`` gives the stream back, delayed by one
clock a flop and inverted once a flop, so a gated flop that misses a clock
edge in shift breaks it. With the test enables of the clock gates tied low
it fails on all four chains.

Partition back end
------------------

The partition goes on from placement to a routed layout in four stages,
each of which saves its database and DEF. The top is not routed yet, so its
views of the partition still come from the placed partition.

The clock tree is built as described under Clocking. Repair then reads the
constraints again with the tree in place, so that the port delays count
from the mean register arrival, and repairs setup at the slow corner and
hold at both corners. Hold is repaired to 10 ps rather than 0, because a
partition's hold can read a few ps worse in flat timing at the top than
alone.

Routing runs on M2 to M6, clocks on M4 and above, with a tenth of every
layer's tracks held back in global routing for the detailed router. After
global routing the design is repaired once more on the routed wire lengths
and routed again. Fill takes the decap cells first and then the fillers, in
both thresholds. The layout (``udf_port.gds``) is the routed DEF streamed
out by KLayout with the kit's cell layouts merged in. The kit's memories
have no drawn layout, so they stay as their LEF abstracts, and the merge
fails on any other cell without a layout.

Checks
------

``flow/scripts/check_floorplan.py`` holds the floorplan and placed DEFs and
the level's settings to the targets below. It fails on any miss.

.. list-table::
   :header-rows: 1

   * - target
     - ``udf_port``
     - ``udf_top``
   * - utilization at the floorplan
     - 50% to 54%
     - not judged
   * - die aspect ratio
     - not judged
     - 1.28 to 1.32
   * - channels between partitions
     -
     - above 0, at most 12 um
   * - macro orientation
     - R0
     - R0
   * - halo free of cells
     - 2.16 um
     - 2.16 um
   * - pin edges
     - PHY west, others east
     - PHY west, grant and register north, clock, reset and test south,
       others east
   * - pin layers
     - M6
     - M6 west and east, M7 north and south
   * - top signal layer
     - M6
     - M7
   * - top supply layer
     - M6
     - M9
   * - complete scan chains
     - 4
     - 20
