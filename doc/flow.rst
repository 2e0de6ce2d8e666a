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
   * - outline (``make outline``, not part of the build)
     - die and partition outlines from the synthesized areas of both levels
     - printed, ``udf_top/size/synth.v``
   * - floorplan
     - outline, memories and partitions, taps, power grid, pins, scan flops
     - ``LEVEL/floorplan/floorplan.odb``, ``.def``, ``.v``
   * - placement
     - global placement, scan stitching, repair, legal placement, checks
     - ``LEVEL/place/place.odb``, ``.def``, ``.v``, ``LEVEL/place/reports/``
   * - views (partition)
     - abstract LEF and one Liberty view a corner of the partition after its hold repair, for the top
     - ``udf_port/abstract/udf_port.lef``, ``udf_port_slow.lib``, ``udf_port_fast.lib``
   * - equivalence (partition)
     - placed netlist against the RTL, ``scan_en`` held at 0
     - ``udf_port/equiv/pass``
   * - clock tree (partition)
     - ``clk_core`` tree, memories hung on its leaves, chains ordered by clock leaf
     - ``udf_port/cts/cts.odb``, ``.def``
   * - repair (partition)
     - setup at the slow corner and hold at both, on the built tree
     - ``udf_port/repair/repair.odb``, ``.def``, ``reports/``
   * - routing (partition)
     - global route, repair, detailed route, fill
     - ``udf_port/route/route.odb``, ``.def``, ``.spef``, ``reports/``
   * - hold repair (partition)
     - one corner a session on the extracted wires: test-pin slew and setup to 35 ps at the slow corner, hold
       to 10 ps at the fast corner, setup again where hold repair took some, changed nets routed again
     - ``udf_port/hold/hold.odb``, ``.def``, ``.v``, ``.spef``, ``record.txt``, ``reports/``
   * - layout (partition)
     - the DEF of the hold repair with the kit's cell layouts
     - ``udf_port/gds/udf_port.gds``
   * - clock tree (top)
     - ``clk_core`` and ``clk_cfg`` trees, balanced to the partitions' latency, chains ordered by clock leaf
     - ``udf_top/cts/cts.odb``, ``.def``
   * - repair (top)
     - setup at the slow corner and hold at both, on the built trees
     - ``udf_top/repair/repair.odb``, ``.def``, ``reports/``
   * - global route (top)
     - global route, repair on its wires, antenna check
     - ``udf_top/global_route/global_route.odb``, ``.def``, ``.guide``, ``reports/``
   * - routing (top)
     - detailed route, fill, extraction
     - ``udf_top/route/route.odb``, ``.def``, ``.v``, ``.spef``, ``reports/``
   * - hold repair (top)
     - as in the partition, setup to 55 ps, through the partition's views
     - ``udf_top/hold/hold.odb``, ``.def``, ``.v``, ``.spef``, ``record.txt``, ``reports/``
   * - layout (top)
     - the DEF of the hold repair with the cell layouts and the partition's GDS
     - ``udf_top/gds/udf_top.gds``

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
   * - ``make top-route``, ``top-gds``
     - the top through routing, or to its GDS
   * - ``make flat-timing``
     - both routed levels timed flat, one mode and corner a session, into ``build/flat_timing``
   * - ``make equiv``
     - equivalence of the placed partition
   * - ``make check-floorplan``
     - floorplan and scan targets on both levels
   * - ``make scan-flush``
     - a random stream shifted through every chain of the placed partition
   * - ``make early``
     - the early sign-off run on each level, into ``build/signoff/LEVEL.early``
   * - ``make paths``
     - the three worst setup paths at the slow corner and the worst hold path
       at the fast corner of each routed level and of both flat, and the
       burst-start decision path from the delineator's hits at the periods of
       both steppings, one corner a session, into ``build/paths``
   * - ``make ci-flow``
     - the flow lane of the landing run (``make ci``), beside its function
       lane and within its share of the cores: ``early`` at both levels, the
       three checks above, and the partition's route and views that the
       top's ``early`` needs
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
them from the top. Each of its PHY pins is fed from the top's PHY pin on the
die's west edge through one buffer and about 5 um of wire, so the partition
keeps the top's 40% and allows 25 ps more for that buffer. Every other partition input is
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
  four-phase handshake through two-flop synchronizers. Address and data are
  loaded at the edge that raises the level they go with and then held, so
  they settle before the synchronized level is seen only because both
  directions are bounded by ``set_max_delay -ignore_clock_latency``
  to one core period and have no hold check. The clocks are not grouped, so
  the bound stays timed.
* ``rst_core_n`` and ``rst_cfg_n`` are asynchronous, and both edges pass
  their synchronizers. Each pin is bounded to one core period with
  no hold check.

Floorplan
---------

Outline
~~~~~~~

The die is 1.3 times as wide as it is tall. The four partitions are stacked
next to its west edge, R0, with 5 um channels between them. A 5.4 um column
between the die's edge and the stack holds the buffers of the PHY inputs
(2.16 um of rows beside the partitions' 2.16 um halo), so that each PHY
wire runs straight east through its buffer into the partition. The top region east of the stack holds the six
top memories in three columns against the east edge and the top's own logic.
The partition's height therefore sets the die's height, and the partition's
width and the top region together set its width.

``flow/scripts/outline.py`` solved this from the synthesized netlists at RTL
freeze (``make outline``), and the partition's settings hold the result (236
rows, 266.328 um, and one row more since, see below), so the outline stays
the same when the netlist changes
later. The partition's floorplan reports the utilization that its netlist
gives in that outline, and stops when it is more than two points from 52%.
The top's own synthesis needs the views of the placed partition, so for the
outline the top is synthesized a second time for its area alone, with the
partitions as empty boxes. Cell areas come from the kit's LEF, and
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

   W = 1.3\,H \ge 5.4 + w_p + 5 + w_t + 1.08

and the top's floorplan then sets :math:`W = 1.3\,H` from the partition's
abstract. With the current netlists:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition cells with scan, memories
     - 8,051 um2, 642 um2
   * - top cells with scan
     - 7,674 um2
   * - top memories with halos
     - 9,382 um2
   * - top region needed (:math:`A_t`)
     - 21,365 um2, 78.4 um wide
   * - partition rows, outline
     - 236, 266.33 x 64.80 um
   * - stack pitch, channels
     - 69.93 um, 5.13 um
   * - die
     - 357.05 x 274.59 um, aspect 1.300
   * - top region
     - 79.2 um wide

Rows come in whole numbers, so the region gets 0.8 um more than it needs.

The top's logic for first beats under load (the sixteenth RTL change) grew
its cells with scan from 11,787 to about 12,100 um2, and its global
placement reached 89.3% and 92.4% of the region, against 87.4% and 90.5%
before. The top then lost 49 ps between placement and routing and routed
38 ps under the twelfth route. With 128-bit tables of pushed-out sources
(93.2% and 96.3%) its clock tree could not be built at all. The partitions
therefore have 237 rows (266.33 x 65.07 um, 53.5% at the floorplan), which
makes the die 358.56 x 275.67 um (98,845 um2, aspect 1.301) and the top
region 80.8 um wide, where global placement reaches 86.7% and 89.9%. A
second row would take the die past the limit of 99,000 um2.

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

The partitions stand 5.4 um from the die's west edge, ``u_port0`` at the
north, one stack pitch apart. The six top memories stand in three columns against
the east edge, all R0 with their pins on the west edge facing the logic: two
columns of two ``fakeram_256x128`` (16.72 x 84.0 um, 170.2 um a column with
a 2.16 um gap) and one of the two ``fakeram_256x64`` (16.72 x 42.0 um).
Columns are 6.48 um apart (two 2.16 um halos and a gap), so the memories
take 63.1 um of the region's width, and the logic beside them a strip of
about 16 um. Below the memory columns the region is open.

The stack pitch is no multiple of the M6 track pitch (0.064 um), and the
router reaches no block pin that lies off its track. Each partition is
therefore moved down by less than one track from its place in the stack, so
that its M6 pins lie on the top's tracks. The placed stack pitch is then
69.376 um and the channels are 5.12 um wide.

Each top PHY pin is drawn on the die's west edge on the M6 track of the
partition pin that it feeds, so that the wire through its buffer runs
straight. Grant and register ports
are on the north edge and clock, reset and test pins on the south edge, on
M7. Egress and descriptor pins are on the east edge on M6, over the
memories. Signals route on M2 to M7.

North and south pins start one halo (2.16 um) east of the partitions. A pin
on the first M7 track past a partition's east edge can only leave along that
edge, and its via down to M6 landed 0.069 um from the partition's M6
obstruction, against a spacing rule of 0.072 um.

Every port of both levels gets a buffer during placement, as the sign-off
checks ask. The first layouts drew each top PHY pin directly over its
partition pin, which left those nets without wire or buffer at the top, and
a trial with the buffers east of the partitions, 270 um away, missed setup
on the PHY paths by 813 ps. The west column keeps them within 5 um of both
pins. ``scan_en`` and ``scan_mode`` are
constants in both modes, which keeps the port buffering and the repair off
their nets, yet their slew is judged all the same. An inverter left to
drive ``scan_mode`` across 230 um of the die had a slew of 0.77 ns. The
placement stage therefore lifts their case analysis while it buffers the
ports and repairs the nets.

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
     - 2.16 um (partition), 5.4 um (top)
     - both
   * - M6
     - horizontal straps, partition pins
     - 0.288 um
     - 5.4 um
     - both
   * - M7
     - vertical straps, landing on the partitions' M6 pins, a pair on the
       partitions' centre line
     - 0.544 um
     - 10.8 um
     - top
   * - M8
     - mesh, straps 1.0 um apart
     - 1.6 um
     - 5.4 um
     - top
   * - M9
     - mesh, straps 1.6 um apart, top pins
     - 1.6 um
     - 10.8 um
     - top

The memories' M4 supply pins join the M5 straps that cross them.

The partition's M5 straps were first 5.4 um apart, and its static drop was
0.58% against its 0.5% share (run ``port_first_signoff``). The worst point
lay beside the codeword buffer, where rows end at the memory's halo and
their rails, fed from one side, ran up to 5 um to the nearest strap past
the leaf buffers of the clock tree. At 2.16 um the rails' runs are short
everywhere. A static analysis of the routed partition with the same cell
powers put the drop at 0.59% with the first grid and at 0.19% to 0.26%
with straps 2.16 to 3.24 um apart, wherever the pattern fell. The pattern
is set from the codeword buffer's west edge, so that a pair crosses the
memory 0.62 um inside its column of pins as in the first layout that routed
clean. The vias
from M6 to M7 and from M8 to M9 take a wider cut pitch than the default,
because the default arrays break the kit's cut spacing.

The top is fed through bumps on 16 um pads. The M9 straps come in pairs, a
VSS strap and a VDD strap 3.2 um apart every 10.8 um, and the bumps stand in
eight columns over every fourth pair, 43.2 um apart. Along a column the rows
are 40 um apart and alternate between VDD and VSS, and neighbouring columns
start on different nets. Each net thus has 28 bumps, and the nearest bump of
the same net is 59 um away. For the drop analysis a bump is four feed points
4 um apart on its own net's strap under the pad, which
``flow/scripts/bump_sources.py`` writes from the top's DEF into the
sign-off configuration.

The drop analysis draws a hardened partition's current (about 25 mW a
copy) at the middle of each of its M6 supply pins. With M7 straps every
10.8 um from an arbitrary offset, the nearest strap stood 4.8 um from that
point, and the 0.288 um pin carried each pin's current sideways to it. That
took two thirds of the top's drop, which read 4.20% (VDD) and 4.27% (VSS)
on the third route, worst at ``u_port3``. The M7 offset is therefore taken
from the partitions' centre line, so that a VSS strap lands 0.544 um west of
it and a VDD strap 0.544 um east. The pair then gathers about 30 mA of each
partition, which the mesh above must bring to the centre line. Static
analyses of the third route's floorplan with the same partition and memory
powers and the same bumps read:

.. list-table::
   :header-rows: 1

   * - grid
     - drop at the partitions (VDD)
   * - third route: M7 10.8 um, M8 10.8 um, M9 21.6 um
     - 4.20%
   * - M7 pair on the centre line
     - 3.35%
   * - the same with M7 every 5.4 um
     - 3.15%
   * - M7 pair on the centre line, M8 every 5.4 um
     - 2.24%
   * - the same with M9 every 10.8 um (the grid now built)
     - 2.15%
   * - the same with M7 every 5.4 um
     - 2.01%

On the fourth route, the first layout with this grid, the top's sign-off
run reads 2.15% (VDD) and 2.27% (VSS) with every cell and the partitions'
current, against the share of 2.5% (run ``top_fourth_signoff``).

M8 and M9 carry power only, so their extra straps cost no routing, while
denser M7 straps take tracks from the top's signals for 0.14 points. The
M8 straps keep the kit's 1.0 um spacing for wide metal. The M8 straps stand
twice as dense as those on M9, because the bumps stand evenly over the die
while the top's own load lies east of the partitions, so its current
spreads east on M8.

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
pins come off the clock for the build, and each then gets a ``BUFx4`` of
its own beside it, driven from the net that drives the leaf buffer of the
nearest ungated flop. Its arrival then stays close to the flops'. The first
layouts hung each memory clock pin on that leaf net directly, and a pin's
25 fF, as much as forty flops, slowed the leaf's edges to 89 ps at the
typical corner, against the 60 ps limit of the clock check.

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

Once the clock tree is built, each chain is put in order again by clock
leaf (``flow/scripts/scan_order.tcl``). A shift path is one flop's ``QN``
straight into the next flop's ``SI``, so its hold is about the skew between
the two flops, and the chains stitched by location before the tree crossed
from one branch to another at every third or fourth flop. On the eighth
route a shift between two spill queue entries on leaves 38 ps apart kept
only +0.5 ps of hold. The chain keeps its flops, its first and its last,
and within each window of 64 flops along it the flops go leaf by leaf, the
leaves in the order of their mean place in the window. A flop behind a
clock gate counts under the leaf that feeds the gate and goes ahead of the
leaf's ungated flops, since its clock comes later. Taking whole leaves
along the chain, without windows, cut the leaf changes six-fold but made
the scan wires 12% (partition) and 20% (top) longer in a trial route,
because a leaf's gated flops lie spread out. Windows of 256 flops gave the
partition 14% more wire. Windows of 64 cost 1 to 3% of wire and cut the leaf
changes by about a third.

``make scan-flush`` runs the placed partition netlist on the kit's cell
models with ``scan_en`` at 1 and shifts a random stream into every chain,
and ``make scan-flush-top`` does the same for all 20 chains of the routed
top with its partitions. Each fails unless every ``scan_out`` gives its own
stream back, delayed by one clock a flop and inverted as the netlist says,
so a gated flop that misses a clock edge in shift breaks it. With the test
enables of the clock gates tied low the partition's check fails on all four
chains. *Project checks* lists the other faults that were
planted.

Partition back end
------------------

The partition goes on from placement to a routed layout in five stages,
each of which saves its database and DEF. The top's views of the partition
are then written from the routed database and its extracted wires.

The clock tree is built as described under Clocking. Repair then reads the
constraints again with the tree in place, so that the port delays count
from the mean register arrival, and repairs setup at the slow corner and
hold at both corners. Hold is repaired to 10 ps rather than 0, because a
partition's hold can read a few ps worse in flat timing at the top than
alone.

The stages up to routing read both corners in one session. The kit's fast
library gives XOR2, XNOR2 and HA cells arcs that the slow library lacks, and
such a session drops them, so it times the fast corner on the slow
library's arcs. The port delays also count from one register pin chosen for
both corners, which can lie a few ps off each corner's own mean arrival.
These stages repair on estimated wires anyway. The hold repair after
routing times every end again on the extracted wires, one corner a session,
and brings setup and hold back to the level's margins, so the earlier
stages keep one session and their figures count as estimates.

Routing runs on M2 to M6, clocks on M4 and above, with a tenth of every
layer's tracks held back in global routing for the detailed router. After
global routing the design is repaired once more on the routed wire lengths
and routed again. The memories' M4 signal pins are 24 nm squares, and a
quarter of them lie in line with a supply strip of the memory 24 nm away, so
a via whose M4 pad overhangs such a pin shorts the strip. The detailed
router keeps vias up to M4 inside their pins. Without that, three to five
such shorts were left at the codeword buffer in each of four trial routes
of this layout.

The routed database then gets its hold repair, with the ECO round scripts
of stepping B (``flow/scripts/eco_timing.tcl``) and stepping A's
constraints. It times the extracted wires, so it sees the hold that routing
left, which the repairs before it could only estimate. Each session reads
one corner's libraries, and hands its database and extracted wires on to
the next.

.. list-table::
   :header-rows: 1

   * - session
     - corner
     - what it does
   * - before
     - fast
     - hold of the start, and the state of every start cell
   * - setup
     - slow
     - test-pin slew, then setup up to the level's margin
   * - hold
     - fast
     - hold to 10 ps at the ends that miss it
   * - guard
     - slow
     - setup back to what the setup session reached where hold buffers took
       some, by sizing the start's cells, and the results
   * - after
     - fast
     - hold of the results, the record and the verdict

Case analysis keeps repair off the test pins' nets, whose slew sign-off
still judges, so their constants are lifted for a slew repair with a 10%
margin. The setup margin is 35 ps in the partition and 55 ps at the top.
The hold session cannot see setup, and a hold buffer on a long path costs
its setup, so the guard session holds the cells that the round added and
sizes the others. Every cell keeps the place that it had when the session
began, new cells are legalized around them, and the nets that the session
changed are routed again and extracted. Where a new cell lands over 5 um
from where the repair put it, because the rows around it are full, the new
cells go back there and the cells in the 3 um squares around a new or moved
cell may move to make room. The stage records what it
touched against the start, by kind and as a share of the level
(``record.txt``), and fails on negative setup at the slow corner or
negative hold at the fast corner. Stepping B's rounds start from this
database and run the same sessions at 1.000 ns with a setup margin of 25 ps.
The top's round repairs setup on its routed layout instead
(``routed_repair_eco`` in ``flow/settings/udf_top.tcl``): that repair may
move cells, and it routes and extracts each round and takes back what does
not pay. It works in steps of 5 ps, and a step that would touch more than
the setup session's share of the round (80% of 3%) is taken back whole. On
the top's rows, 92% full, the repair that keeps every cell in place found
no step worth its cost. Fill takes the decap cells first and then the fillers, in both
thresholds. The layout (``udf_port.gds``) is the routed DEF streamed
out by KLayout with the kit's cell layouts merged in. The kit's memories
have no drawn layout, so they stay as their LEF abstracts, and the merge
fails on any other cell without a layout.

Top back end
------------

The top takes the same stages from placement on, with global and detailed
routing split so that a route is judged before the detailed router runs. Its
views of the partition come from the partition after its hold repair, read with its
extracted wires and built tree. They place the partition's registers 205 to
312 ps behind its clock pin at the slow corner and 115 to 168 ps at the fast
corner, and the top's tree balances its own registers against that.

.. list-table:: Partition views
   :header-rows: 1

   * - view
     - from
     - register clock latency behind the pin (slow, fast)
   * - placed partition, before
     - ideal clock, placement estimate
     - 0, 0
   * - routed partition
     - built tree, extracted wires
     - 205 to 312 ps, 115 to 168 ps

The views are written one corner a session, from the partition's SDC
without its ``set_driving_cell`` line, since the model would otherwise
count that cell's delay into every arc.

Clock trees
~~~~~~~~~~~

Both clocks get a tree in one run of the tree builder. It counts each
partition's insertion delay from the view, so it reaches the partitions'
clock pins first and the top's own registers about 300 ps later. The six
top memories are hung on the register tree as in the partition. The
``clk_cfg`` tree serves 96 registers.

Hold is repaired to 10 ps at both corners, as in the partition. The top's
paths into and out of a partition are timed through the views, and flat
timing reads hold inside a block 4 to 6 ps worse than the block alone, so
the top keeps the same margin.

The inputs that end at the top's own registers (``eg_ready``, ``bd_ready``,
``gnt_valid``, ``gnt_data`` and the scan inputs of chains 16 to 18) keep
20 ps more, in repair and in the hold repair after routing. Flat timing counts their
budgets from the mean clock arrival over the registers of both levels, and
the partitions' registers, about seven in ten of the design's, take the
clock some 50 ps before the top's own, so an input's data arrives that much
earlier against the top's registers than in the top's own run. On the third
route this left ``bd_ready`` to the descriptor unit's credit flops at
-6.48 ps in flat timing with +7.5 ps in the top's. Repair therefore times
these inputs with their minimum delay 20 ps below the constraints', and the
fourth route reads +7.34 ps in flat timing. A trial route with the chains
in leaf order later left ``scan_in[18]`` at +3.6 ps in flat timing, so the
scan inputs of the top's own chains joined the list.

Routing
~~~~~~~

Signals route on M2 to M7 with a tenth of every layer held back, clocks on
M4 and above. After the first global route, hold buffers that lie on paths
now missing setup are taken out. Repair on the placement estimate put them
in, and with the clock wires on their real layers some memory inputs then
missed setup by up to 17 ps with 80 ps of hold slack to spare. Setup and
hold are then repaired on the global routes and the changed nets are
routed again. The antenna check follows, and a violation would be repaired
with bridges, since the kit has no diode cell. The kit's technology LEF has
no antenna rules, so the check finds none.

The detailed route is followed by fill and extraction. The written SPEF is
read back for both corners before the reports, because the fast corner's
hold read 40 ps worse straight after the extraction than from the same
file in a new session.

The routed top then gets the same hold repair as the partition, timed
through the partition's views.

The layout (``udf_top.gds``) merges the DEF of the hold repair with the kit's cell
layouts and the partition's GDS, which the four instances take unchanged.
The top's memories stay as their abstracts, as the partition's do.

The top's sign-off configuration names the partition's GDS beside its
abstract and views, so the sign-off run takes the four copies as hardened
blocks. Its drop analysis then counts each copy with the power of the
partition's own run.

Flat timing
-----------

The sign-off run times the top through the partition's views, so the paths
inside the partitions and across their edges are judged together only by
``make flat-timing``. It reads both netlists of the hold repair in OpenSTA, without the
partition's views, then the top's SPEF and the partition's SPEF once for
each copy (``read_spef -path u_port<p>``). The top's SDC of each mode is
read with the built trees, and the partition's memories get the doubled
derate of its own SDC. Each mode and corner runs in a session of its own,
as in the sign-off run, and setup and hold are reported at both corners.

The target fails on negative setup or hold slack, on a missing input, and
on a report without a slack line. It leaves the reports and
``summary.txt`` in ``build/flat_timing``.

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
