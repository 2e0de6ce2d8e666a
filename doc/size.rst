The 48,000 and 28,000 cells of the first plan were trial figures as well.
The sign-off limits now plan 56,000 cells for the top, since the first plan
left out the storage of the late fixes, and keep 48,000 for the partition.
The plan of record is the size that synthesis gives for the current RTL,
neither padded nor cut. Counts are cells of the synthesized netlists without
memories and partition boxes, unless a table says otherwise.

.. list-table:: Cells by level
   :header-rows: 1

   * - level
     - trial estimate
     - first plan
     - first synthesis
     - RTL freeze
     - plan of record
     - planned size in the limits
     - size bar
   * - ``udf_port``
     - 24,000
     - 48,000
     - 55,019
     - 48,352
     - 49,844
     - 48,000
     - 72,000
   * - ``udf_top``
     - 14,000
     - 28,000
     - 39,600
     - 40,688
     - 67,247
     - 56,000
     - 84,000
   * - design (four partitions and the top)
     - 110,000
     - 220,000
     - 259,676
     - 234,096
     - 266,623
     - 248,000
     -

The plan of record comes from the netlists ``build/udf_port/synth/synth.v``
and ``build/udf_top/synth/synth.v`` of commit ``c16cf7f``, built by
``make``. Their reports count 49,844 and 67,247 cells with
the partition's two memories and the top's six memories and four
partitions. The RTL freeze column gives the netlists that the runs
``port_second_signoff`` and ``top_second_signoff`` checked. The first
synthesis came before clock gating and counts the memories and partition
boxes too (runs ``port_first_placement`` and ``top_first_placement``).

.. list-table:: Plan of record by kind of cell
   :header-rows: 1

   * - level
     - cells
     - buffers
     - ties
     - counted by the size check
     - registers
     - clock gates
   * - ``udf_port``
     - 49,844
     - 76
     - 2
     - 49,764
     - 9,036
     - 844
   * - ``udf_top``
     - 67,247
     - 290
     - 1
     - 66,946
     - 19,603
     - 991

Synthesis adds all of the partition's clock gates. Of the top's 991, 100
are placed by its RTL through ``udf_icg`` (one for each ring slot, priority
slot, descriptor queue entry, write-back queue entry and prefetch slot), and
synthesis adds the other 891.

The size check allows 1.5 times the planned size of the limits. It leaves
buffers and ties out, so it counts 49,764 cells in the partition and 66,946
in the top. Leaving out every ``BUF`` and ``TIE`` cell of the synthesis
report comes within ten cells of those counts. The check reads the synthesized
netlist, so buffers that the layout or an ECO round adds never count.

The partition has 22,236 cells left under its bar of 72,000 and the top
17,054 under its bar of 84,000. The top is 10,946 cells over its planned
size, from the storage that the stitchers gained after the plan was
corrected (the lost-event queues of 32 entries, the write-back bypass, the
held beat, the ring verdicts at the write, the priority slot, the lists of
recent sources with their pushed-out sets, and the first-beat flags).

The whole design counts 266,623 cells, 2.4 times the trial estimate of
about 110,000. Most of it is in the partitions. Each decoder's solver
works on 33 general GF(2^8) multipliers, so that every first codeword's
latency is fixed (*Dacnis-UDF specification*, section Data path), and the partition's first synthesis already came to 55,019 cells.
The top grew by 24,146 cells after the RTL freeze with the storage of the
late fixes, as the section Size after the late fixes shows.

Flops of the top
~~~~~~~~~~~~~~~~

Of the top's 67,247 cells, 19,603 are flops. Synthesis names each flop
after its RTL register (``u_stitch0.spill[86]``, for example), so we
counted the flat netlist ``build/udf_top/synth/synth.v`` by unit and
register. Each of its flops is in exactly one row of the second table.

.. list-table:: Flops of the top by unit
   :header-rows: 1

   * - unit
     - instances
     - flops
   * - ``udf_stitch``
     - ``u_stitch0`` to ``u_stitch3``
     - 12,252 (3,063 each)
   * - ``udf_bdesc``
     - ``u_bdesc``
     - 2,812
   * - ``udf_ctx``
     - ``u_ctx``
     - 3,356
   * - ``udf_egress``
     - ``u_egress``
     - 411
   * - ``udf_regs``
     - ``u_regs``
     - 407
   * - ``udf_gnt``
     - ``u_gnt``
     - 233
   * - ``udf_cfg_if``
     - ``u_cfg_if``
     - 94
   * - ``udf_time``
     - ``u_time``
     - 32
   * - ``udf_rst_sync``
     - ``u_core_rst``, ``u_cfg_rst``
     - 6
   * - all
     -
     - 19,603

The second table gives each group of registers and the reason it is held in
flops rather than in a memory. The stitcher rows add up all four ports.

.. list-table:: Register groups of the top
   :header-rows: 1

   * - unit
     - registers
     - flops
     - why flops
   * - ``udf_stitch``
     - ring FIFOs (``fifo``), four 87-bit head slots and four 77-bit tail
       slots per port
     - 2,624
     - The egress checks the barrier and EOP of all 32 slots in one cycle
       and its 32:1 mux reads one of them in the next. The slots exist to
       hide the store macro's read cycle, since the pick at P + 5 leaves no
       cycle for it.
   * - ``udf_stitch``
     - slot verdict flags (``slot_waits``, ``slot_bad``), two per FIFO slot
     - 64
     - Reset clears them, and every waiting slot of a port takes its verdict
       in the cycle it arrives.
   * - ``udf_stitch``
     - S1 to S4 (``s1_*`` to ``s4_*`` outside the bypass, ``s3_context``,
       ``s4_context``)
     - 1,952
     - Pipeline stages P + 1 to P + 4 of the fragment path, rewritten in
       every cycle.
   * - ``udf_stitch``
     - write-back bypass (``s2_fresh_word``, ``s2_fresh``, ``s3_fresh``,
       ``s4_follow``)
     - 252
     - Each stage takes a write-back of its source in its own cycle, since
       the context read in S1 misses those of the beats in S2 to S4 and of
       the beat just past S4.
   * - ``udf_stitch``
     - spill queue (``spill``), three 97-bit entries per port, and its count
     - 1,172
     - Two beats can enter and one leave in the same cycle, and every entry
       moves up one place when the oldest leaves.
   * - ``udf_stitch``
     - per-source tables (``discard``, ``frame_bad``)
     - 1,024
     - Reset clears them. In one cycle ``frame_bad`` is read for one source
       and written for up to five (the beat's and four pending verdicts).
   * - ``udf_stitch``
     - recent-source lists of both rings (``u_head_recent``,
       ``u_tail_recent``: four 7-bit sources, 9-bit counts and valid bits,
       the count and valid bit of the entry last pushed out, and the set of
       four pushed-out sources with its valid and overflow bits), and the
       head ring's write and pop counts
     - 960
     - Every entry is compared with the written beat's source and the due
       burst's allocation, and its count with the ring's pop count, in
       every cycle, and a write moves entries down by one.
   * - ``udf_stitch``
     - first-beat flags (the registered head-ring write with its codeword
       and count, the codewords of the last head write and slot write, the
       newest first beat's count, ``first_waits``)
     - 192
     - Compared and updated in every cycle, the cycle after each write.
   * - ``udf_stitch``
     - priority slot (``pri_store``, 77 bits per port, and ``pri_valid``,
       ``pri_waits``, ``pri_bad``) and the codeword of the last head-ring
       write (``head_cw``)
     - 352
     - The egress offers the slot in the cycle after its write, ahead of
       the ring FIFOs.
   * - ``udf_stitch``
     - residue or held full beat, write-back word and their flags
       (``held`` among them)
     - 568
     - Single words, read and written in every cycle.
   * - ``udf_stitch``
     - ring pointers and counts, fragment state
     - 400
     - Control state that reset must clear.
   * - ``udf_stitch``
     - lost-event queue (32 7-bit entries, their waiting and done marks, the
       head register and pointers per port)
     - 1,236
     - 224 data bits per port, against 1,280 in the kit's smallest memory
       (``fakeram_64x20``), and every entry is compared in each cycle.
   * - ``udf_stitch``
     - pending verdicts (four entries per port)
     - 256
     - Every entry is compared with the port's verdict count in every cycle.
   * - ``udf_stitch``
     - late-verdict queues (``late_head``, ``late_tail``), one bit per macro
       entry of the head and tail ring (64 and 192 per port), and their
       counts
     - 1,088
     - 256 bits per port, against 1,280 in the kit's smallest memory, and a
       verdict shifts in while a word leaving the macro reads the oldest.
   * - ``udf_stitch``
     - waiting-run state of each ring (``run_*``, ``fill_open``)
     - 112
     - Control state. ``run_addr`` is compared with the macro's read address
       in every cycle.
   * - ``udf_bdesc``
     - descriptor queues, eight 70-bit entries per port
     - 2,240
     - A queue is written and read in the same cycle, so it would need a
       two-port memory. The smallest (``fakeregfile_32x46``) takes two per
       port for 70 bits, eight macros in all, with 24 of their 32 rows
       unused.
   * - ``udf_bdesc``
     - input registers (``in_*``)
     - 284
     - Pipeline stage D + 1, which takes the long wires from the partitions.
   * - ``udf_bdesc``
     - ``bd_*`` and two 72-bit skid entries
     - 219
     - Every output is driven from a flop, and the skid entries take what the
       pick sent before ``bd_ready`` fell.
   * - ``udf_bdesc``
     - pointers, pick, verdict outputs
     - 69
     - Control state that reset must clear.
   * - ``udf_ctx``
     - write-back queues, eight 72-bit entries (``address``, ``data``) for
       each of the two macros
     - 1,152
     - A read needs the newest queued entry of its source in the same cycle,
       which takes a match across all entries.
   * - ``udf_ctx``
     - open-frame and continuity-unknown flags, 128 of each per port
     - 1,024
     - Reset clears them, since a context word is used only when its flag
       is set. Each of the four stitchers reads and writes its source's
       flags in the same cycle.
   * - ``udf_ctx``
     - prefetch slots, four per port, each a 60-bit context word, a 7-bit
       source and three state bits
     - 1,120
     - Every slot's source is compared with its port's read and write-back
       in every cycle, and a write-back can update several slots while a
       read takes another.
   * - ``udf_ctx``
     - queue and hint pointers, valid bits, turns, forward flags and slots
     - 60
     - Control state.
   * - ``udf_egress``
     - ``eg_*`` (``out_beat``) and two 79-bit skid entries
     - 240
     - As for the descriptor bus.
   * - ``udf_egress``
     - verdict history and counts, 32 and 8 bits per port
     - 160
     - Reset clears them, and a stitcher reads up to six bits of its port's
       history in one cycle.
   * - ``udf_egress``
     - pick, and whether it took a priority slot
     - 11
     - Control state.
   * - ``udf_regs``
     - ``ring_drops<p>``, ``lost_closes<p>``, ``bd_drops``
     - 288
     - Nine 32-bit counters that reset clears and that can all step in one
       cycle.
   * - ``udf_regs``
     - partition command, held answer, ``scratch``, state
     - 117
     - Held stable for the partitions or for the ``clk_cfg`` side, and
       ``scratch`` is a single word that reset clears.
   * - ``udf_cfg_if``
     - held request, ``cfg_rdata``, state
     - 90
     - Held stable while the core side samples them, and the pins are
       driven from flops.
   * - ``udf_gnt``
     - two 48-bit skid entries, count, ``gnt_ready``
     - 99
     - ``gnt_ready`` must come from a flop and be low in reset.
   * - ``udf_gnt``
     - frame count and allocation record to the ports
     - 134
     - Outputs to all four partitions, driven from flops.
   * - ``udf_time``
     - arrival-time count
     - 32
     - A counter.
   * - ``udf_rst_sync``, ``udf_sync``
     - two reset synchronizers with their third stage (``rst_delay_n``), and
       three for the register-port handshake (``xreq``, ``xack``,
       ``core_up``)
     - 12
     - Synchronizer stages. The third stage lets ``gnt_ready`` fall one edge
       ahead of the logic's reset.

Nearly three quarters of the flops sit in the stitchers and the descriptor
queues. Of the large groups only the descriptor queues could move into
memories, and at the cost of eight two-port macros. The RTL and the memory
placement are frozen, so they stay in flops, each entry behind its own clock
gate.

.. list-table:: Outlines
   :header-rows: 1

   * - outline
     - size (um)
   * - die
     - 357.05 x 274.59 (aspect 1.30)
   * - partition
     - 266.33 x 64.80 (236 rows)
   * - column for the PHY buffers, west of the partitions
     - 5.4
   * - channels between partitions
     - 5.09 to 5.15 (5.13 before the partitions move onto the M6 tracks)
   * - top region, east of the partitions
     - 79.2 x 274.59

.. list-table:: Routed levels
   :header-rows: 1

   * - level
     - cells in the layout
     - die (um2)
     - core (um2)
     - standard cells (um2)
     - memories and partitions (um2)
   * - ``udf_port``
     - 55,478
     - 17,258
     - 16,902
     - 8,594
     - 642
   * - ``udf_top``
     - 59,797
     - 98,042
     - 96,682
     - 8,861
     - 76,055

The cells in the layout are those of the runs ``port_second_route`` and
``top_second_route``, taps and the buffers of placement, clock tree and
repair included and fillers not. The areas are those of the runs
``port_second_signoff`` and ``top_second_signoff`` on the same layouts. The
partition's outline is the one that 52% utilization at the floorplan gives,
and the die follows from it.

Size after the late fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

The outlines and routed levels above describe the layouts of the RTL
freeze. The fixes that followed changed both levels. The parser's per-stage
burst layout, the context unit's write-back queues and the stitcher's merge
state came before the run ``fourth_route``, the stitcher's spill queue came
with commit ``0081bb9``, the context hints with ``fc36833``, and the
parser's set-aside entries and the stitchers' takeover of waiting lost
events with ``292be23`` and ``88dcf90``. The parser's set-aside entries
became four and the delineator's lost-burst count came with ``04f5a5b``,
the stitchers' lost-event queues of 32 entries with ``5b2bbd7`` and
``6de6f27``, and the stitchers' write-back bypass, held beat and ring
verdicts at the write and the reset synchronizers' third stage with
``adf888a``, ``e2830c3``, ``dc4b98d`` and ``aeb26f4``, and the priority
slot with ``4420334``, ``f225934`` and ``fcd69d0``, the lists of recent
sources with ``40299db``, and their pushed-out sets, the partition's
burst-due outputs and the first-beat flags with ``928c293`` to ``166904d``.
In the size check's terms the netlists count:

.. list-table::
   :header-rows: 1

   * - level
     - RTL freeze
     - fourth route
     - spill queues
     - context hints
     - four set-aside entries
     - lost-event queues
     - faults at the pins
     - priority slot
     - recent-source lists
     - plan of record
     - size bar
   * - ``udf_port``
     - 48,285
     - 48,914
     - 48,914
     - 48,536
     - 49,572
     - 49,572
     - 49,572
     - 49,572
     - 49,572
     - 49,764
     - 72,000
   * - ``udf_top``
     - 40,683
     - 45,330
     - 47,875
     - 54,189
     - 54,039
     - 58,055
     - 62,076
     - 63,324
     - 64,671
     - 66,946
     - 84,000

The partition gained the hint register (31 flops), with which its
synthesis came out 378 cells smaller, and then the parser's two set-aside
entries (142 flops), which added 608 cells, and two more set-aside entries
with the lost-burst count (144 flops), which added 428. The top grew by
23,988 cells in eight steps. Each of the first six fixed lost or
misdelivered data, and the last two the latency of first beats under load.
The stitchers' takeover of waiting lost events adds 44 flops and
the source compares against each lost-event queue, and the top's count
moved by 137 cells with it. The partition's last change left the top's RTL
as it was, and the top's count fell by 287 with the new timing of the
partition's pins. The lost-event queues of 32 entries with their head
registers then added 4,016 cells, 944 of them flops. The write-back
bypass, the held beat, the ring verdicts at the write and the third reset
stage added 4,021 cells and 1,238 flops. The late-verdict queues, the slot
flags and the run state take 1,264 flops, the bypass 252, the held beat and
the merge stage's flags 8 and the reset stages 2, and the FIFO slots lost
288 with their codeword fields. The priority slot then added 1,248 cells
and 481 flops (*Top units*, section Priority slot), and the lists of
recent sources, which replaced the slot's 32-bit source tables, 1,347
cells and 440 flops (*Top units*, section Reassembly rings). The lists'
pushed-out sets, the first-beat flags and the lookup of the due burst's
allocation then added 2,275 cells and 456 flops, and the partition's
burst-due outputs 192 cells and 29 flops. For them the partitions gained a
row, so the die is 358.56 x 275.67 um (*Dacnis-UDF physical design*,
section Outline).

The context unit's write-back queues (two queues of eight 72-bit entries
with forwarding) fixed lost residue write-backs. They added 4,647 cells by
the fourth route: 894 flops and some 3,700 gates of the queues' forwarding
(the newest entry whose source matches a read, for each of the four ports)
and write order. The top was then 3,330 cells over its bar.

The spill queue in each stitcher holds three beats where the spill register
held one, so it adds two 97-bit entries per stitcher. It fixed a beat that
was lost when continued frames end in consecutive readout beats. It added
2,545 cells, of which 780 are flops.

The context unit's prefetch slots fixed a context read that was lost when
both ports of a pair read in consecutive cycles. They added 6,314 cells,
1,142 of them flops. Most of the rest is the slots' data path: a 2:1 mux in
front of each of the 960 data flops (the write-back or the read), a 4:1
mux of 60 bits per port onto the read data, and the 7-bit source compares
of every slot against its port's read, write-back and grant.

Three attempts to bring the top back under the bar were measured on
synthesis of the fourth route's RTL, before the spill queue, with the
partition's views of the fourth route:

.. list-table::
   :header-rows: 1

   * - attempt
     - top cells, synthesis report
   * - the design as built (eight entries a queue)
     - 45,470
   * - synthesis goal set to area rather than balanced
     - 44,814
   * - five entries a queue, the peak of the cycle model
     - 44,890

The queue's depth moves the count little, since the forwarding and order
logic is built for every port whatever the depth, and five entries leave
no room for close reads. Neither attempt reached the first plan's bar of
42,000, so the top kept the eight-entry queues. With the spill queues and
the prefetch slots as well, the size check stayed open with 54,039 cells
until the limits took the corrected plan of 56,000 cells.

Synthesis settings before the corrected plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the settings again on the RTL of commit ``f0445cf``, with the
partition's views of the seventh route, since the queues and slots came
after the three attempts above. The kit's flops have an inverted output
only, and 5,807 of the top's 9,094 inverters sit on a flop output, so we
also let synthesis choose each register's polarity. Cells are counted in
each netlist by name as the size check counts them, without ``BUF`` and
``TIE`` cells, and the synthesis messages are kept in ``tools/logs``.

.. list-table::
   :header-rows: 1

   * - synthesis of the top
     - cells in the size check
     - flops
     - inverters
   * - as built
     - 54,326
     - 16,044
     - 9,094
   * - goal set to area rather than balanced
     - 53,826
     - 16,044
     - 8,565
   * - clock gates from two register bits rather than four
     - 54,326
     - 16,044
     - 9,094
   * - registers free to hold their complement
     - 54,326
     - 16,044
     - 9,094
   * - registers free to hold their complement, to merge and to go
     - 52,582
     - 15,620
     - 9,029

Clock gates from two bits and free polarity each gave the same netlist as
the design as built, and the area goal saved 500 cells. The last row is no
netlist that we could ship, because the register-level checks of sign-off
and the equivalence check need every register of the RTL in its own cell
and polarity, and it was still 10,582 cells over the first plan's bar of
42,000. The top was 29% over that bar, and synthesis settings move it by 1
to 3%. Only a smaller architecture of the stitchers and the context unit
could have reached it, and that would have taken out the storage that fixed
the losses of data above. The first plan had left that storage out, so the
limits now plan 56,000 cells for the top.
