Stepping B, rounds on the tenth route
=====================================

The rounds of stepping B ran on stepping A's databases of ``tenth_route``
(``build/*/hold``) at 1.000 ns with the margin of 25 ps, inside the ``make
signoff`` of ``tenth_signoff``. ``make eco`` ran the partition's round and
``make eco-top`` the top's round through the views of the partition's
round. The partition's start is the same as on the ninth route but for the
hold stage's new sessions, and the top's start is new RTL.

The round script now times each corner in a session of its own
(``a449935``): setup at the slow corner, hold at the fast corner, a guard
at the slow corner that re-sizes the start's cells where the hold repair
took setup back, and a final fast-corner session that writes the record.
Each session reads a freshly extracted SPEF, and the count of touched
instances is always taken against the round's start. The partition's
round took 41 s and the top's 82 s with 8 threads. A round that had moved a
cell already at its start size crashed the old script with ODB-0368 on
this start, and the script no longer swaps such a cell back (``ce8404a``).

Round records
-------------

Setup is at the slow corner and hold at the fast corner, each in a session
of its own, both in ``func`` at 1.000 ns on the round's own extracted
wires (``build/*/eco/record.txt``). Before is the start database timed with
stepping B's constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
   * - setup WNS, before and after
     - -1.9 ps, +19.8 ps (seventh round +24.4 ps)
     - +14.7 ps, +20.6 ps (seventh round +24.6 ps)
   * - setup TNS, before and after
     - -4.2 ps, 0
     - 0, 0
   * - hold WNS, before and after
     - +10.8 ps, +10.4 ps
     - +10.7 ps, +10.7 ps
   * - instances touched (limit 3%)
     - 1,337 of 56,889 (2.35%; seventh round 2.79%)
     - 5 of 80,275 (0.01%)
   * - added, threshold swaps, resized, moved, removed
     - 447, 428, 462, 0, 0
     - 0, 2, 3, 0, 0
   * - SLVT share of standard cells (limit 35%)
     - 0 of 55,440 (0%)
     - 0 of 73,581 (0%)
   * - LVT share of standard cells
     - 12.39%
     - 7.62%
   * - nets routed again, router violations
     - 1,874, 0
     - 14, 0

The partition missed 1.000 ns by 1.9 ps before its round, as before. Its
round stopped at +19.8 ps, short of its 25 ps margin. The margin steps of 5
to 15 ps took 66 instances, the 20 ps step 1,229 more and the 25 ps step 40,
in three tries whose moved cells went back to their places, and the repair
found no more within the round's rules. The guard kept the +19.8 ps that
the setup session reached. The seventh round reached +24.4 ps with 2.79% of
the instances, from a start whose hold stage had loaded both corners in one
session; we did not separate the two causes. The round is positive and
within its budget. The top met 1.000 ns before its round and needed 5
instances up to the 20 ps step. Its 25 ps step changed nothing more and
the round ended at +20.6 ps, with its worst path from the egress's pick
into a read pointer and, at sign-off, from the write-back bypass's select
into a store macro's address pin (``tenth_signoff``).

After the rounds the worst paths are (``make paths`` with the rounds'
databases, one corner a session)::

   udf_port  +19.8 ps  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_left[4]        24 levels
   udf_port  +20.2 ps  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_region[5]      24 levels
   udf_port  +21.4 ps  u_rsdec.u_chien.running[29] -> u_rsdec.u_chien.flags_q[9]     14 levels
   udf_top   +20.6 ps  u_stitch0.fifo_read[0][0] -> u_egress.sel_slot[0]             22 levels
   udf_top   +20.8 ps  u_stitch1.fifo_read[0][0] -> u_stitch0.tail_pop_count[0]      23 levels
   udf_top   +21.3 ps  u_stitch0.late_popped[1] -> u_stitch0.slot_bad[7]             21 levels
   flat      +19.6 ps  u_port2/u_parse.u_walk.x_region[0] -> x_left[4]               24 levels
   hold      +10.4 ps  u_port: u_descr.state[24] -> u_descr.state[33]/SI  (fast)
   hold      +10.7 ps  u_top: u_stitch2.fifo[424] -> u_stitch3.fifo[40]/SI (fast)

The partition's worst path is the parser's layout walk, which the round
left at the step at which its budget ran short. At the top the egress's
pick leads, and the late-verdict queue's pop count reaches a FIFO slot's
verdict flag third.
