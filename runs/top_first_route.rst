Top first route
===============

The top of the run ``top_routed_views_placement``, with buffers added on
its ports, went through its clock trees, repair, global and detailed
routing, fill and the GDS merge with the partition's layout. On its own
extracted wires it meets setup at the slow corner with 8.3 ps and hold at
the fast corner with 9.1 ps, detailed routing leaves no violation, and the
flat timing of both levels passes in both modes.

.. figure:: top_first_route.png

   Routed top. The M7 to M9 grid covers the four partitions on the west
   and the top region with its memory columns on the east.

Clock trees
-----------

The tree builder counts each partition's insertion delay from its view. It
reaches the partitions' clock pins at 155 to 210 ps and the top's own
registers at about 500 ps at the slow corner, so that they meet the
partition's registers, whose clocks arrive 205 to 312 ps after the pin.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - latency at the tree builder's estimate
   * - ``clk_core``
     - 13,092
     - 796
     - 12
     - 188.0 to 507.2 ps
   * - ``clk_cfg``
     - 96
     - 37
     - 6
     - 274.0 to 279.0 ps

The 319 ps of skew that the tree builder reports for ``clk_core`` is the
spread from the partition pins to the top's registers. The six memories
hang on leaf nets 4.3 to 28.7 um from their clock pins.

Repair on the tree put in 4,717 hold buffers and the repair on the global
routes another 4,565. Part of them sit on paths out of the partitions. At
the fast corner a partition's output reached the top's register in the
first global route about 30 ps before that register's clock, because the
partition's tree and the top's scale differently between corners and the
balance is struck at the slow corner. The rest we have not sorted out.

Routing
-------

Earlier attempts stopped for three reasons, and each has its fix in the
flow.

* The first global route missed setup by 16.8 ps (TNS -199 ps), at the
  stitchers' store and context memories. Hold buffers that repair had put
  in on the placement estimate sat on those paths, which kept 79 ps of hold
  slack once the clock wires were routed. The stage now takes hold buffers
  off paths that miss setup before it repairs. On that database it took
  out 88 buffers and left -1.0 ps of setup and +0.2 ps of hold after
  repair. In the later runs it took out 0 to 3.
* The first detailed route found no access to 1,143 partition pins. The
  partitions stood one stack pitch (69.39 um) apart, which is no multiple
  of the M6 track pitch, so their M6 pins lay off the top's tracks. Each
  partition is now moved down by under one track, which gives a pitch of
  69.376 um and channels of 5.12 um.
* The layout routed after that met timing (+21.5 ps, +8.2 ps), but the
  sign-off run failed it on two electrical items. 94 ports met logic with
  no buffer, and the inverter behind ``scan_mode`` drove a net 230 um
  long::

     fail slew/func/SS: 4 pins over; worst _56067_/A 0.7684 ns (at most 0.32), _43228_/B 0.74 ns (at most 0.32)
     fail port_buffers: 94 ports meet logic with no buffer or pad between: bd_ready, cfg_req, eg_ready, gnt_data[21], gnt_data[23] and 89 more

  Placement now buffers every port but the PHY pins (111 inputs and 208
  outputs). The next layout (+21.8 ps, +8.3 ps) still failed on the slew,
  at 0.70 ns. The test pins' nets had no wire estimate once their case
  analysis was lifted, so repair saw no slew on them. The placement stage
  now estimates them again first, and repair puts one buffer on that net.

Global routing of this run ended without overflow, and detailed routing
closed with no violation after six rounds. The final global route
reads::

   Total          5296511        896548           16.93%             0 /  0 /  0

The tightest gcells are at the west pins of the context memory column
(x = 289 um), at 114% of what the detailed router can fill. The kit has no
antenna rules, and the antenna check found nothing at either route.

The reports that ran straight after the extraction first read hold at the
fast corner as -32.4 ps at the context memories. The same SPEF read into a
new session gave +8.2 ps, and the flat timing agreed with the latter, so
the stage now reads its SPEF back before it reports.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold worst slack at FF
     - cell area
   * - placement
     - +53.4 ps
     - 0
     - +5.1 ps (ideal clock)
     - 84,268 um2 (89%)
   * - repair on the trees
     - +3.3 ps
     - 0
     - +10.0 ps
     - 84,857 um2 (89%)
   * - global route, after repair
     - -3.5 ps
     - -3.5 ps
     - +9.4 ps
     - 85,241 um2 (90%)
   * - routed, extracted
     - +8.3 ps
     - 0
     - +9.1 ps
     - 85,241 um2 (90%)

The areas include the memories and the four partitions. The routed top
holds 59,859 cells with its 4,638 taps and 10 macros, of which 13,057 are
repair buffers and 833 clock buffers, and 52,032 fillers. The global route
left one end 3.5 ps short, which the detailed route closed. The closest
setup end is the store memory of ``u_stitch3`` (+8.3 ps), and the closest
hold ends are between the stitchers' context registers. The GDS holds 184
masters, the partitions being the four R0 instances of ``udf_port.gds``.

Flat timing
-----------

``make flat-timing`` timed both routed netlists together in OpenSTA, with
the top's SPEF and the partition's SPEF once for each copy. Each mode took
about nine minutes in a session of three threads.

Its first run, on an earlier layout of this record, failed in shift mode::

   shift  hold   slow             -123.11
   shift  hold   fast              -67.67
   flat timing: shift hold at slow: -123.11 ps
   flat timing: shift hold at fast: -67.67 ps

Both misses were at ``rst_core_n`` into the first stage of its synchronizer
(``u_core_rst.u_sync.meta``). The functional SDC drops the hold check on the
reset pins, which assert asynchronously, but the shift SDC had kept it. It
now drops it as well. On this run's layout the target passes:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - setup at FF
     - hold at SS
     - hold at FF
   * - func
     - +14.80 ps
     - +289.00 ps
     - +18.80 ps
     - +5.48 ps
   * - shift
     - +5283.37 ps
     - +5637.14 ps
     - +15.18 ps
     - +3.04 ps

The closest functional setup end is the store memory of ``u_stitch3``, as
in the top's own reports. The closest functional hold end lies inside a
partition, between two ``root_flags`` registers of the Forney stage
(5.5 ps), where the partition's own sign-off run read 9.3 ps. Flat timing
thus reads it 3.8 ps worse, within the 10 ps margin that the partition
keeps. In shift mode the closest hold end is ``scan_in[17]`` into the
reset synchronizer's first stage (3.0 ps), since the flow repairs hold in
functional mode only.

The target was also seen to fail on bad inputs. With no routed top netlist
each session stopped at once (``flat: missing TOP_NETLIST``), and with a
SPEF that holds no nets the reader stopped with a syntax error. Make exited
with an error in both cases.

Sign-off
--------

A sign-off run of slack and electrical rules alone (``--only
slack,electrical``) passes slack in both modes at all three corners, with
20.7 ps of setup and 8.6 ps of hold, timed through the partition's views.
It still fails one electrical item::

   fail port_buffers: 69 ports meet logic with no buffer or pad between: phy0_data[0], phy0_data[10], phy0_data[11], phy0_data[12], phy0_data[13] and 64 more

The PHY pins feed the partitions' pins directly, and each partition
buffers its 17 PHY inputs inside. A trial with the top's own buffers on
them placed those buffers east of the partitions and missed setup on the
PHY paths by 813 ps, so we left them out. Which port the 69th is was not
found.

Not checked
-----------

The sign-off run checked only slack and electrical rules on this layout,
so DRC beyond the router's own, LVS, the clock checks and the drop with the
bump sources are open. The bump sources were derived but have not been
through a drop analysis, and the flow runs none of its own. The top's hold
margin at the fast corner is 9.1 ps, under the 10 ps the flow aims at,
because the last hold repair ran on the global routes, and shift mode has
no hold repair at all. The top carries 9,282 hold buffers. The routed
partition that the top uses predates the change to the Forney stage's root
flags.
