Both levels, fifth route
========================

Both levels were built by ``make`` from commit ``0081bb9`` in an empty
build folder on a new machine, with 8 threads. The only change against
``fourth_route`` is the stitcher's spill queue of three entries, which
fixes the beat that was lost when continued frames end in consecutive
readout beats (*Dacnis-UDF verification plan*, section Faults found late).
The partition's RTL did not change. In the build of ``fifth_signoff`` the
partition took 2 minutes from the start to its views, the top 2 minutes
from synthesis to its GDS, and the ECO rounds of stepping B under a minute
each, 5 minutes in all.

The partition came out identical to the fourth route in every figure below
and in its worst paths, as the pinned thread count should give, now on
another machine as well.

.. figure:: top_fifth_placement.png

   Placed top of this run, drawn without wiring by ``flow/scripts/picture.py``
   (``make pictures``). ``port_fourth_placement.png`` is the partition, which
   did not change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - synthesized cells, registers
     - 49,009, 8,690
     - 48,044, 14,858 (fourth route 45,470, 14,078)
   * - setup after routing, slow corner (flow's estimate)
     - +15.5 ps
     - +23.1 ps (fourth route +24.7 ps)
   * - hold after routing, fast corner
     - +10.3 ps
     - +10.0 ps (fourth route +8.7 ps)
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - standard cell area, utilization of the core
     - 9,364 um2 with memories, 55%
     - 86,333 um2 with memories and partitions, 89%
   * - SLVT share (``scripts/check_vt_share.py``)
     - 0% (RVT 89.0%, LVT 11.0%)
     - 0% (RVT 90.3%, LVT 9.7%)

The spill queues add 780 flops and some 1,800 other cells to the top, mostly the
multiplexers that move every entry up one place (``doc/size.rst``, section
Size after the late fixes). The top's timing did not move much, since the
queue's inputs are the merge outputs that fed the old spill register.

Worst paths
-----------

``make paths`` on the routed databases, one corner a session, with
extracted parasitics::

   udf_port slow  setup 37.3 ps  depth 12  correction_running[225] -> correction_b[20]   logic depth
   udf_port slow  setup 38.1 ps  depth 13  correction_running[149] -> correction_b[12]   logic depth
   udf_port slow  setup 40.5 ps  depth 22  upper_window[0] -> odd_running[8]             logic depth
   udf_port fast  hold   9.5 ps  depth  1  lower_queue[37] -> syndromes[54]/SI          clock skew
   udf_top  slow  setup 23.1 ps  depth 15  u_port3 output -> u_regs.xrdata[13]          partition output
   udf_top  slow  setup 31.6 ps  depth 22  u_stitch2.ring_drop -> u_regs.ring_drops[2][31]   logic depth
   udf_top  slow  setup 34.0 ps  depth 18  u_regs.lost_closes[0][1] -> lost_closes[0][30]    logic depth
   udf_top  fast  hold  10.0 ps  depth  1  u_bdesc.queue[1618] -> queue[2178]/SI        clock skew
   flat     slow  setup 24.7 ps  depth 17  u_port3/u_prof.reg_err -> u_regs.xrdata[13]  fanout
   flat     fast  hold   9.5 ps  depth  1  the partition's hold path

The burst-start decision has, in the partition, +352.5 ps from the
registered hits to the offset select and +247.1 ps to the codeword
counter's reload at 960 MHz, and +310.9 ps and +205.5 ps at 1.000 ns.
Flat, the two paths have +335.8 ps and +230.5 ps at 960 MHz.

The top's worst path is now the register read data from a partition
through the read multiplexer of ``u_regs`` (1,235 ps of data path from the
partition's pin, through its timing view). Flat, the same endpoint has
+24.7 ps from the profile unit's error flag inside ``u_port3``. The context macro's address
path of the fourth route no longer leads. Next to try there is to register
the partition's read data at the top before the multiplexer, since a
partition may take up to 30 cycles to answer a register access. The counters of ``u_regs``
(``ring_drops``, ``lost_closes``) are 32-bit incrementers at 18 to 22
levels, which a carry split would shorten.
