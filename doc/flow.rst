Implementation flow
===================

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
     - results (under ``build/LEVEL/``)
   * - synthesis
     - functional SDC, RVT and LVT cells, memories as black boxes
     - ``synth/synth.v``, ``synth/reports/``
   * - floorplan
     - outline, memories and partitions, taps, power grid, pins, scan flops
     - ``floorplan/floorplan.odb``, ``.def``, ``.v``
   * - placement
     - global placement, scan stitching, repair, legal placement, checks
     - ``place/place.odb``, ``.def``, ``.v``, ``place/reports/``
   * - views (partition)
     - abstract LEF and one Liberty view a corner, for the top
     - ``abstract/udf_port.lef``, ``udf_port_slow.lib``, ``udf_port_fast.lib``
   * - equivalence (partition)
     - placed netlist against the RTL, ``scan_en`` held at 0
     - ``equiv/pass``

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
   * - ``make equiv``
     - equivalence of the placed partition
   * - ``make check-floorplan``
     - floorplan and scan targets on both levels
   * - ``make early``
     - the early sign-off run on each level, into ``build/signoff/LEVEL.early``
   * - ``make ci-flow``
     - the partition through placement, then the two checks above and ``early``
   * - ``make pictures``
     - a picture of each placed level, from its DEF

The placement stage stops the flow on an unconstrained endpoint, a memory or
partition outside the die, unfixed or overlapping another, and a supply net
that does not reach every cell. A constraint that matches nothing is caught
by ``early``.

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

Partition
~~~~~~~~~

The partition's height is fixed by the stack at the top. With a die about
192 um tall, four partitions and three 5 um channels leave 44.25 um for
each. We take 160 rows of 0.27 um (43.2 um) with a 0.54 um margin on every
side, a die 44.28 um tall. The width follows from the area at the target
utilization of 52%:

.. math::

   W = \frac{A_{cells} + A_{macros} + A_{taps}}{0.52 \times 43.2} + 2 \times 0.54

where the cell area counts each flop as its scan flop (``SDFHx*`` is about
a third larger than ``DFFHQNx*``) and the taps are estimated as two end caps
and one tap every 25 um in each row. The die width is rounded up to 0.216 um.
At the planned 24,000 cells this gives about 166 um. The first complete
partition (55,019 cells) needs 416.4 um.

.. figure:: ../runs/port_first_placement.png

   Placed partition, from the run ``port_first_placement``.

The delineator takes the west third, beside the PHY pins. The codeword
buffer (``fakeregfile_128x64``, 8.36 x 33.6 um) sits on the south edge at
the middle, between the delineator side and the decoder's Chien and
readout side. The profile memory (``fakeram7_128x64``, 16.72 x 21.6 um)
sits on the north edge at the east end, next to the register pins. Both are
R0, so their pins (M4, west edge) face the logic. Rows are cut 2.16 um (8
rows) around each memory, which leaves room for the hold buffers that their
inputs need.

The PHY pins are on the west edge and all other pins on the east edge, on
M6. The east edge carries about 400 pins on 44 um, so pins take every M6
track (0.064 um pitch). Signals route on M2 to M6.

Top
~~~

The four partitions are stacked on the west edge, ``u_port0`` at the north,
at a pitch of 49.41 um (183 rows), which leaves channels of 5.13 um. The
stack is 3 x 49.41 + 44.28 = 192.51 um tall, which sets the die height.
The die width is 1.3 times that, 250.34 um, unless the top's own cells need
a wider top region at 55% utilization, in which case the script widens the
die and prints both figures. With 166 um partitions the top region is
about 79 um wide. The first placement, with 416.4 um partitions and a
137.6 um top region, needed a die of 559.0 x 192.5 um.

.. figure:: ../runs/top_first_placement.png

   Placed top, from the run ``top_first_placement``.

The six top memories stand in three columns against the east edge, all R0
with their pins on the west edge facing the logic: two columns of two
``fakeram_256x128`` (16.72 x 84.0 um, 170.2 um a column with a 2.16 um gap)
and one of the two ``fakeram_256x64`` (16.72 x 42.0 um). Columns are 6.48 um
apart (two 2.16 um halos and a gap), so the memories take 63.1 um of the
top region's width. Each top PHY pin is drawn directly over the
partition pin that it feeds, since the pin placer keeps pins off a block's
edge. Grant and register ports are on the north edge and
clock, reset and test pins on the south edge, on M7. Egress and descriptor
pins are on the east edge on M6, over the memories. Signals route on M2 to
M7.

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
tree, and the top a second for ``clk_cfg``. Clock gates are the RTL's own
``ICGx1`` cells behind ``udf_icg``, whose test enable is ``scan_en``.

Scan
----

Every flop is mapped to ``DFFHQNx*`` and swapped for the ``SDFHx*`` of the
same drive and threshold after the floorplan, with ``SE`` on ``scan_en``.
``SDFH`` has only ``QN``, so a chain inverts at every stage. Chains are
stitched after a first global placement. The flops of each clock are sorted
into columns of equal count from west to east, one chain a column, and
within a column the chain snakes east and west through bands four rows
high, so that it stays local. A chain that would end on the first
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
