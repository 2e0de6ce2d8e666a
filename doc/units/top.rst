Top units
=========

The top joins the four port partitions to the pins. Fragment beats from each
partition are stitched into whole frames, held in that port's reassembly
memory and merged onto the egress bus. Descriptors are queued per port and
merged onto the descriptor bus, and each one also feeds the verdict history
that decides ``eg_err`` for uncorrectable codewords. Grants reach the ports
through a skid register, and the register port crosses from ``clk_cfg`` to
the core clock.

Cycle numbers in this section count from the cycle in which a fragment beat
(cycle P) or a descriptor (cycle D) is on the partition's output flops.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - job
   * - ``udf_time``
     - 1
     - 32-bit arrival-time count, 0 after reset, one step per cycle
   * - ``udf_gnt``
     - 1
     - grant skid register, routing of allocation and frame-count records
   * - ``udf_cfg_if``
     - 1
     - ``clk_cfg`` side of the register port
   * - ``udf_regs``
     - 1
     - core side of the register port, top registers and counters
   * - ``udf_stitch``
     - 4
     - joins fragments, packs beats, writes the head and tail rings of one
       port and keeps the verdicts of their waiting EOP beats
   * - ``udf_recent``
     - 8
     - last four sources of one ring, with the write count after each
       one's last beat, and the set of four sources pushed out with beats
       left (two in each stitcher)
   * - ``udf_ctx``
     - 1
     - residues in two 256x64 macros with a write-back queue each,
       open-frame and continuity flags in flops
   * - ``udf_egress``
     - 1
     - verdict history, round-robin over the ports, egress output buffer
   * - ``udf_bdesc``
     - 1
     - descriptor queues and merge
   * - ``udf_sram_store``, ``udf_sram_ctx``
     - 4, 2
     - wrappers of ``fakeram_256x128`` and ``fakeram_256x64``
   * - ``udf_icg``, ``udf_sync``, ``udf_rst_sync``
     - as needed
     - clock gate, two-flop synchronizer, reset synchronizer

``udf_rst_sync`` passes the reset pin through ``udf_sync`` and one more flop,
so the logic is reset three cycles after the pin falls and released three
cycles after it rises. Its early output, taken from ``udf_sync``, leads by one
cycle and clears ``gnt_ready``, so no grant record is taken at the edge at
which the skid register is cleared. Both outputs are held high while
``scan_mode`` is 1. The top has one for each clock. ``udf_icg``
wraps the kit cell ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``.
The top's own scan chains (16 to 19) are stitched after synthesis, and the RTL
ties ``scan_out[19:16]`` low.

Fragment path
-------------

Each stitcher works on one port's fragment stream, in which fragments never
interleave. A beat passes four stages.

In S1 the beat is registered next to the partition and its source's flags
are looked up. A first beat (``frag_sof``) whose source has its open-frame
flag set continues a frame from an earlier fragment, so we read that
source's context word. The read normally finds the word in a prefetch slot of the
context unit. Otherwise it goes to the context macro of the port pair, which
serves one access per cycle, and a read that loses to the other port is
retried in S2 with priority. The word reaches the merge in S4 either way.
S2 and S3 only carry the beat while the read is under way.

The context unit serves a write-back to reads from the second cycle after
``wb_valid``, so a read misses the write-backs of the beats in S2 to S4 and
of the beat that has just left S4. This matters when a fragment follows an
open fragment of its own allocation within four cycles, for example an XGEM
frame with LF 0 right behind which the next frame of the same allocation
starts, or allocation records (a, b, a) with a short region b. Each of S1 to
S3 therefore compares its source with ``wb_source`` and takes a matching
write-back in place of the read's word, a newer one winning. When the beat
right ahead in S4 wrote back the same source, the merge takes the residue
registers instead (``s4_follow``). A fragment can therefore follow its own
allocation's open fragment at any distance, the next cycle included.

In S4 the beat is merged with the residue, which is the context word for a
continuing first beat, nothing for a new frame, and the stitcher's own
residue register otherwise. The merge joins the residue (0 to 7 bytes) and
the beat (0 to 8 bytes) into up to 15 bytes, sends a full 8-byte beat when
there is one and keeps the rest. At the end of a frame the rest goes out as
the EOP beat, so a frame end can give two beats in one cycle.

A full beat that leaves no rest may still be its frame's last, because the
end can come later as an empty beat, and only an EOP beat may carry fewer
than 8 bytes. Such a beat is sent at once only when the next beat of its
fragment is right behind it in S3. Otherwise the merge holds it (``held``)
until the fragment's next beat reaches S4 and then sends it ahead of that
beat, as the EOP when that beat is an empty end. A close of the fragment on
a full ring releases it too. Beats that stream on consecutive cycles never
wait, so within a burst a beat is held only where the readout of a codeword
ends inside a fragment. A held beat and the beat behind it also make two
beats in one cycle, but the cycle that held it sent none.

The rings take one beat a cycle, and the extra beats wait in a three-entry
spill queue. In one burst, four continued frames with residues of 5 to 7
bytes can end in four such cycles with a single header beat among them,
which leaves three beats waiting (the ``frames`` case plays it). At the end
of a fragment that does not end its frame (``frag_lf`` low) the residue and
the pending-SOP bit are written back to the context macro.

A beat with ``frag_head`` goes to the head ring, any other beat to the tail
ring. A ring is a region of the store macro followed by a four-entry flop
FIFO, and the egress reads only the FIFO. A beat written while its ring's
macro region is empty, with no read of it under way, goes straight into the
FIFO. Otherwise it is written into the macro, and the macro is read into the
FIFO in cycles without a write, head ring first.

Each port also has a one-entry priority slot. A head-ring beat goes into the
slot instead when the slot is empty, the head ring holds beats, and its source
has no beat in either ring. This is what lets a burst's first beat pass the
head beats that earlier bursts of the same port left queued (see Priority
slot below).

The egress looks at each port's priority slot while it is full, else the
head entry of its head ring, or of its tail ring when the head ring is
empty or its head entry waits at a barrier. An EOP beat is offered only once its
codeword's descriptor has arrived, and its slot then holds the verdict (see
Verdicts). In E1 a round-robin picks one port and pops its entry, and in E2
the 32:1 mux takes the entry and writes the beat into a three-entry output
buffer whose head drives the pins. The pick runs on credits for that buffer,
so ``eg_ready`` reaches only the buffer and the credit count.

.. list-table:: Fragment beat, register by register
   :header-rows: 1

   * - cycle
     - registers holding the beat
     - work in the cycle
   * - P
     - partition ``frag_*`` flops
     - wire to the stitcher
   * - P + 1
     - ``u_stitch<p>.s1_*``
     - flag lookup, prefetch slot lookup or first context read
   * - P + 2
     - ``s2_*``
     - second context read if the first lost, slot data or macro output
   * - P + 3
     - ``s3_*``, ``s3_context``
     - macro output of the second read
   * - P + 4
     - ``s4_*``, ``s4_context``
     - merge, ring write (into the FIFO when the ring is empty)
   * - P + 5
     - ring FIFO entry ``fifo``
     - round-robin pick (E1), pop
   * - P + 6
     - ``u_egress.sel_*``
     - 32:1 entry mux (E2)
   * - P + 7
     - ``eg_*`` (``out_beat``)
     - on the pins

The beat is on ``eg_valid`` in cycle P + 7 when ``eg_ready`` is high and the
ring was empty, plus one cycle for each other port's beat picked ahead of it
(at most 3). An EOP beat can also wait for its verdict, and a held beat
leaves with the beat that releases it.

A held beat can be the first egress beat of a burst's first codeword, whose
latency is otherwise fixed (*Dacnis-UDF specification*, section Latency).
This happens when no frame sends a full beat from the first codeword before
its last payload beat, that beat fills its frame's bytes to a multiple of 8,
and the frame goes on into the second codeword. The beat then leaves with
that frame's first beat of the second codeword. In 10G-EPON the first frame
must start in the block before the codeword's last one, with no frame ending
earlier in the codeword. In XGS-PON every earlier fragment of the first
codeword must leave its SDU open with fewer than 8 bytes, residue included,
and the fragment at its end must reach a multiple of 8 bytes at the last
word.

The long wires from the west side to the east side run between P and P + 1
and between the S4 logic and the FIFO, both from flop to flop.

Context unit
~~~~~~~~~~~~

``udf_ctx`` keeps the residues of ports 0 and 1 in one 256x64 macro and
those of ports 2 and 3 in the other. The macro address is the port's bit
within its pair above the 7-bit source. Each macro serves one access per
cycle, so it cannot serve every read when a fragment asks for it. Four
12-byte allocations continuing frames on both ports of a pair ask for eight
reads within five cycles, and a fragment's stages leave room for only two
tries.

Each partition therefore names a burst's allocations ahead of its fragments
(``hint_valid``, ``hint_alloc``, one a cycle from the cycle after the
burst's first beat reaches the parser). An XGS-PON burst's first beat holds
the burst header and no payload, and a beat leaves the parser three cycles
after it arrived, so at the partition's pins the first hint comes at least
three cycles ahead of the first fragment and every further hint earlier
than its fragment by more. 10G-EPON frames never continue into another
burst, so their first beats need no context. Each port has four prefetch slots in a ring. A hint
takes the next slot and marks it waiting, and the context of a waiting slot
is read from the macro in a cycle that no fragment's read needs. The read
then takes the newest queued write-back of its source, just as a
fragment's read does, and its data lands in the slot in the cycle after the
read. A write-back of a slot's source overwrites the slot's data whenever it
comes, so a slot always holds the newest context of its source and a read
in flight when the write-back comes is dropped.

A fragment's read (S1) that finds a slot of its source with data, or with
its read in flight, is granted at once and gets the slot's data in S2
without using the macro. Any other read goes to the macro in this order: a
retried read, then a first read with the two ports taking turns, then the
oldest waiting slot with the two ports taking turns, then the oldest queued
write-back. A read that wins the macro for a source with a waiting slot
also fills that slot. Because an S1 read that takes a slot and an S2 retry
of the same port can be granted in the same cycle, the retry's data comes
on a bus of its own (``retry_data``).

Four slots are enough. A burst has at most four allocations, and the ring
overwrites a slot four hints after it was filled. The hint that overwrites
an allocation's slot belongs to the next burst, whose first beat reaches
the parser after the last beat of this one. Counted from the trailer, DBRu
and header bytes that lie between them, that hint comes after the
allocation's first fragment has passed S1. This holds while one burst's
hints end before the next burst starts, which the spacing rule ensures,
since first beats come at least 32 cycles apart. Where it did not, a hint
that was replaced or a slot that was overwritten early would only send its
read to the macro. Slots are not cleared when their burst ends, so a later
read of the same source can still find one, and a source hinted in two
bursts can hold two slots. Both are safe, since every write-back updates
all slots of its source, and a read takes any of them. A write-back to a
slot still waiting for its read fills the slot, and no later read replaces
that data. A loss close whose source has no slot takes the macro.

The write-backs of both ports of a pair wait in one queue of eight entries
per macro. An entry holds the 8-bit macro address and the 64-bit context
word, and each slot is loaded through its own ``udf_icg``. When both ports
write back in the same cycle, the even port's entry goes first. The queue
is written to the macro in order, in cycles without a read. A read of a
source that has a queued entry gets the newest matching entry, in the cycle
in which the macro's output would have arrived. The read timing, the
latency of the table above and the egress order are therefore the same as
without the queue and the slots.

The queue has no full check, and a ninth entry would overwrite the oldest.
The block bench's RTL runs fail when a write-back would do so, and the
queue peaked there at four entries per macro, in the layouts case
(*Dacnis-UDF verification plan*, sections RTL probes and Faults found
late).

Descriptor path
---------------

.. list-table:: Descriptor, register by register
   :header-rows: 1

   * - cycle
     - registers holding the descriptor
     - work in the cycle
   * - D
     - partition ``desc_*`` flops
     - wire to the queues
   * - D + 1
     - ``u_bdesc.in_*``
     - queue write, or a drop when the queue is full
   * - D + 2
     - queue entry, ``verdict_valid``
     - round-robin pick, pop
   * - D + 3
     - ``sel_*``, verdict history
     - 4:1 mux, port number added as bits 71:70
   * - D + 4
     - ``bd_*``
     - on the pins

The descriptor is on ``bd_valid`` in cycle D + 4 with ``bd_ready`` high, plus
one cycle for each other port's descriptor ahead of it (at most 3). Each port
has an 8-entry queue. The three-entry output buffer sits behind the merge, so
with ``bd_ready`` held low a port can hold up to 11 descriptors before one is
dropped. Every descriptor that leaves a partition, dropped or not, enters its
port's verdict history in cycle D + 3.

Reassembly rings
----------------

Each port's 256x128 store holds both rings, one beat per entry.

.. list-table::
   :header-rows: 1

   * - ring
     - macro entries
     - flop FIFO
     - refused for data at
   * - head
     - 0 to 63
     - 4
     - 57 entries in use
   * - tail
     - 64 to 255
     - 4
     - 185 entries in use

The head ring holds only the first codeword of each burst, at most 27 beats.
The egress drains one beat per cycle for all four ports, so a port whose
first codeword arrives while the three others also stream keeps about three
quarters of it queued, some 20 beats. 64 entries hold two such codewords with
room for the refusal margin. The tail ring takes the rest of each burst. A
port's readout delivers a full codeword (27 beats) in a burst of one beat per
cycle every 124 cycles at most, about 0.22 beats per cycle, and four ports
stay under the egress's one beat per cycle. The backlog therefore comes from
bursts that line up and from ``eg_ready`` held low, and 192 entries hold about
seven full codewords of it.

The rings absorb such bursts but not a sustained overload. The egress takes
one beat in each cycle with ``eg_ready`` high, and whatever the ports offer
beyond that stays in the rings. With ``eg_ready`` high in 60% of cycles and
all four ports streaming (0.87 beats per cycle), the round-robin serves each
port 0.15 beats per cycle, so each tail ring gains about 0.07 beats per cycle
and reaches its refusal point after some 2,600 cycles.

We store one beat per entry. The macro is single-port, so a cycle holds either
a write or a read, and a beat costs two accesses. On average a port uses well
under half of the cycles (0.22 writes and 0.22 reads), and during a readout
burst the writes take every cycle while the egress drains the flop FIFO, and
the reads catch up in the rest of the codeword time. Two beats per entry would
halve the accesses, but the tags of two beats do not fit beside 128 bits of
data.

.. list-table:: Ring entry
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - data, byte 0 in bits 63:56
   * - 66:64
     - byte count, 0 meaning 8
   * - 67, 68, 69
     - SOP, EOP, error (with the codeword's verdict if it had arrived at
       the write)
   * - 76:70
     - source (allocation index)
   * - 84:77
     - codeword sequence number, extended to 8 bits
   * - 85
     - the EOP waits for the verdict of that codeword
   * - 86, 95:87
     - barrier valid, barrier (tail write count)
   * - 96
     - first waiting entry of its run in the macro
   * - 127:97
     - 0

A FIFO slot holds bits 95:0 with 85:77 cleared, and two flops of its own
give its wait and its late verdict.

Within one source the beats leave in order. The egress serves a port's tail
ring only while its head ring is empty or its head entry waits at a barrier.
A head beat of a source that still has beats in the tail ring carries a
barrier, the tail ring's write count just after that source's last tail
beat, and it leaves only after the tail ring has been read that far.

Each stitcher keeps, for each ring, a list of the last four sources written
into it, newest first, each with the ring's write count just after its last
beat (``udf_recent``). A write moves its source to the front, and an entry
expires when the egress has read the ring up to it, so the counts fall from
front to back. A source that is listed with a live entry has beats in the
ring, and for the tail ring its entry gives the barrier. A source pushed out
of the list while its entry is still live goes into a set of four for the
ring. It wrote its last beat no later than the entry last pushed out, so it
counts as present, with that entry's count as its barrier, until the ring
has been read that far, and then the set empties. A source that is neither
listed nor in the set has no beat in the ring. Two cases still count a
source as present without beats: one in the set whose beats have left
before those of a source pushed out after it, and, once a fifth source has
been pushed out with beats left before the set emptied, every source that
is not listed, as the set then overflows. The set holds four because a
128-bit table of pushed-out sources for each ring (about 600 um2 in all)
filled the top region so far that its clock tree could not be built.

The round-robin picks among the ports whose beats hold back a first beat
whenever there is one, and among all offering ports otherwise. A port holds
one back while its slot is full, while its head ring holds the first beat of
a codeword (one that did not go to the slot, until a cycle after it has
left), and while the burst that its partition names as due has beats of its
allocation in either ring, by the lists' rule. The partition names a burst,
with the first of its allocations that can carry a frame, from the cycle in
which its first codeword's last symbols reach the decoder, when the latency
bound is already running, until a few cycles after its first fragment
(``burst_due``, ``due_alloc``, *Port partition*, section Boundary). The beats that such
a first beat must follow (the head ring, and the tail beats ahead of its
barrier) therefore drain at the egress's full rate while the other ports
send anything else, and they can drain before the first beat reaches the
top. A port whose next burst has nothing of its allocation queued stays at
the lower level. A port that streams one allocation is at the upper level
while its next burst is due, since that burst's first beat follows the
queued beats. With ``eg_ready`` high the four ports deliver under one beat
per cycle together, so such a stretch ends.

Priority slot
-------------

When all four ports have first-codeword beats queued, the round-robin gives
each a quarter of the egress, and one first codeword can stay queued in the
head ring for about 100 cycles. A burst of another source that follows at
the shortest spacing would find its first beat behind them. The slot takes
such a beat past the queue, and the egress serves it ahead of both rings, so
that it waits only for the other ports.

A beat may take the slot only if no beat of its source is in either ring,
because it would otherwise pass an older beat of its own source, and only
if it belongs to another codeword than the beat last written into the head
ring. A burst's later beats would otherwise pass its own first beat when
that one found the ring empty and went in, and the first beat would wait a
round-robin turn for each of them. Every later
beat of the source is written after it, into a ring, and the egress serves
the slot first. While the slot waits for its codeword's verdict the egress
offers nothing else of that port, since the beats behind it may belong to
the same source. The verdict of the port's next codeword comes within a few
cycles, as for any waiting EOP beat in a FIFO slot.

The stitcher asks both rings' lists of recent sources (see Reassembly
rings). A beat of a source that counts as present in either ring goes to its
ring. A source counted present without beats left costs a first beat its
place in the slot but never breaks the order. The lookups take the
beat's source from ``s4_source`` or the oldest spill entry, both registers,
and an entry in the cycle of its expiry still counts, so that the lookups
stay off the merge logic's path to the ring write.

A fragment whose beat finds its ring with fewer free entries than the margin
(12, for the beats in S2 to S4, the spill queue and a close beat) is dropped from that beat to its
end, and ``ring_drops<p>`` counts its frame. If the frame has already
delivered bytes, the stitcher then writes a close beat of one zero byte with
``eg_err``, which uses the margin. A frame that has delivered nothing gives
no egress frame.

If the fragment does not end its SDU, the frame stays open and its source is
marked in a 128-bit discard table. Every later fragment of that SDU is then
dropped whole, even when the ring has room again, and is not counted. The
fragment that ends the SDU clears the mark and the open-frame flag, so the
source's next frame is delivered as usual and gets no ``eg_err`` from the
drop. A loss on a marked source clears the mark and sets the
continuity-unknown flag like any loss, but it writes no close beat and is not
counted in ``lost_closes<p>``, because the frame has already been closed.

Frame rules
-----------

The open-frame flag of a source is set by the first fragment of a frame and
cleared when the frame ends. A first beat on a source whose flag is clear
starts a frame, and its first delivered beat has SOP. A first beat on a
source whose flag is set continues the open frame. The SOP can also come
later, since a frame whose first fragments give fewer than 8 bytes has
delivered nothing yet, and this is kept as a pending-SOP bit in the context
word.

``eg_err`` is set on the EOP beat when any of these holds:

- ``frag_err`` on the last beat
- the source's continuity-unknown flag was set (the flag then clears)
- any codeword of the frame was uncorrectable
- the frame was closed by a loss or by a full ring

A loss (``lost_valid``) sets the source's continuity-unknown flag. If the
source has an open frame that has delivered bytes, the frame is closed by an
EOP beat of one zero byte (``eg_bytes`` = 1) with ``eg_err``, the residue is
discarded and ``lost_closes<p>`` counts it. An open frame that has delivered
nothing is dropped, and it is still counted. Lost events wait in a 32-entry
queue and are taken only when no beat is in S1 to S4, so that the fragment
before them has written its residue back.

The parser sends a lost burst's events ahead of the next burst's first
readout beat, but the last of four can reach the top in the cycle of that
burst's first fragment, and the queue is taken only between beats. A
fragment that starts its region while an event of its own source still
waits therefore does that loss's work itself. Its token reads the context,
and S4 writes the open frame's close beat ahead of the fragment's own
beat, which starts a new frame whose end carries ``eg_err``. The waiting
events of the source are marked done, and the queue later drops them with
no effect. The close beat goes to the ring of the fragment, behind the
barrier of any older tail beats of its source.

A beat with ``frag_empty`` carries no byte. When it ends a frame with a
residue, the residue is the EOP beat. When the frame's bytes filled whole
beats, the last of them is still in S4 or held there, and the merge makes it
the EOP (``eg_bytes`` has no code for zero bytes). A 10G-EPON terminate
without data in any later block, the first block of the next codeword
included, therefore ends its frame with exactly its bytes. An empty beat
that starts a fragment is an XGS-PON header whose PLI runs past a region
that ends right after it. It carries ``frag_err``, and the parser reports a
loss of the allocation with it. The frame's bytes up to it left with the
fragment before, since a context word holds at most 7 bytes, so a frame that
filled whole beats is closed with one zero byte and ``eg_err``. A frame with
no byte at all is not delivered.

Verdicts
~~~~~~~~

Each port's descriptors carry its running sequence number modulo 8, and
``frag_cw`` names the sequence number of a beat's codeword. The egress counts
the port's descriptors in 8 bits and keeps one uncorrectable bit for each of
the last 32. The stitcher extends ``frag_cw`` to 8 bits as the number within
-4 and +3 of that count, so a beat names its codeword without wrap.

The verdict for a frame's codewords other than the last is taken in the
stitcher. When the beats of a fragment move on to a new codeword, the verdict
of the one before has arrived, since the partition gives each codeword's
verdict 13 cycles after its first readout beat and the next codeword starts
after a full codeword of readout or a burst gap. A fragment that ends with its
SDU still open leaves its last codeword in a 4-entry pending list, one for
each allocation of a burst, and the verdict marks the frame when it arrives.
The list is checked in every cycle, so an entry reads its verdict as soon
as it enters the history.

The EOP beat takes its own codeword's verdict when it is written into a ring.
If the verdict is in the history by then, or enters it at the end of that
cycle, it goes into the entry's error bit. The write comes at most a few cycles after S1, so this
read of the history, like the two above, is of one of the last few verdicts.

Otherwise the entry waits (bit 85). Because the verdict of codeword c arrives
before the beats of c + 1, a waiting entry always belongs to the port's next
verdict, and every waiting entry of the port takes that verdict when it
enters the history. An entry in a FIFO slot takes it in the slot's own
flops. Of the entries written into the macro since the last verdict, the
first in each ring is marked (bit 96) and its address kept. If the verdict
arrives while that word is still in the macro, it is shifted into the ring's
late queue, which has one bit per macro entry (64 for the head ring, 192 for
the tail ring). When the word comes out, it takes the oldest bit of the
queue, or waits in its slot if its verdict is still to come, and the
unmarked waiting words behind it take the same verdict. The egress holds an
EOP beat whose slot waits and takes ``eg_err`` from the slot as it is.

For example, with ``eg_ready`` low, a short burst whose one frame ends in
its first beats leaves the EOP in the head macro as a marked word, and its
verdict goes into the head ring's late queue a few cycles later. Every
further such burst adds one bit, and bursts without frames add none. When
``eg_ready`` rises, the marked words come out in the same order and take the
bits oldest first, however many descriptors have passed meanwhile.

Register port
-------------

``udf_cfg_if`` answers the pins with the four-phase handshake and carries
each access across as a level request (``xreq``) with the address, data and
direction held in ``clk_cfg`` flops. ``udf_regs`` sees ``xreq`` through
``udf_sync``, serves a top address at once or sends a partition address to
the port as a one-cycle ``reg_req``, and raises the level acknowledge
``xack`` with the read data and error held in core flops. The ``clk_cfg`` side
samples ``xack`` and the core's up flag (``core_up``) through ``udf_sync``.
Both held buses are only read while the synchronized level that qualifies
them is high. A core reset clears ``xack`` but leaves ``xrdata`` and ``xerr``
as they are, because an ``xack`` that rose just before the reset may still be
in the ``clk_cfg`` synchronizer and will be taken with them.

``core_up`` is low in core reset and stays low after it until the core side
has seen ``xreq`` low. The ``clk_cfg`` side waits for ``xack`` low after its
own reset. A request that finds ``core_up`` low, or whose core goes down while
the request is crossing, waits up to 7 ``clk_cfg`` cycles for it to come up
and is sent again, and otherwise completes with ``cfg_err`` and a zero
``cfg_rdata``. A request held through a whole core reset is therefore refused
with no effect, and one that starts in the first ``clk_cfg`` cycle after a core
reset is served.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - behaviour
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - clears the core side, stitchers, flags, rings, queues and counters, and
       requests complete with ``cfg_err`` until the core is up
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - clears the ``clk_cfg`` side, and an access already started on the core
       side completes there with its result discarded

The register-port reset must outlast a core-side access in flight, which
takes the synchronizer and the partition's register latency. Eight
``clk_cfg`` cycles (40 ns) cover partition accesses of up to 30 core cycles.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - source
   * - 0x0000
     - ``id``
     - constant 0x55DF0001
   * - 0x0001
     - ``scratch``
     - 32-bit register, 0 after core reset
   * - 0x0010 + p
     - ``ring_drops<p>``
     - one count per frame dropped on a full ring
   * - 0x0014 + p
     - ``lost_closes<p>``
     - one count per loss that finds an open frame
   * - 0x0018
     - ``bd_drops``
     - descriptors dropped, up to four in a cycle

Grants
------

``udf_gnt`` takes a record when ``gnt_valid`` and ``gnt_ready`` are both high.
``gnt_ready`` is a flop that falls one cycle before a core reset reaches the
skid register, stays low in reset and in the first cycle after it, and is low
while both skid entries are full. An allocation record at the head waits for
its port's ``alloc_space`` and is sent as a one-cycle ``alloc_valid`` with
``alloc_data``. Because ``alloc_space`` is registered in the port and may not
yet count the last record, a port is sent at most one record in three cycles.
A low frame-count record is stored, and the high record sends the 51-bit count
to all four ports with ``frame_valid``. Kind 3 is dropped. A core reset clears
what the skid register holds.

Rules the top relies on
-----------------------

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - a burst's context hints come one a cycle, the first at least three
       cycles ahead of the burst's first fragment, and a hint's slot is not
       overwritten before its fragment has passed S1
     - a continuing fragment's read must not need the macro when both ports
       of a pair read in consecutive cycles
   * - the events of a lost burst reach the top no later than the next
       burst's first fragment
     - a later event would not be taken over by that burst's fragments
   * - the verdict of codeword c reaches the top before the beats of c + 1
     - the stitcher reads it on a change of codeword, and every entry that
       waits belongs to the next verdict
   * - a partition answers a register access within 30 cycles
     - register-port reset length

Verification
------------

The unit benches are in ``tb/unit``. Each prints ``BENCH PASS`` or ``BENCH
FAIL`` as its last line and runs in Verilator (``--binary --timing``) and in
the simulator. ``+wrong_expect`` changes one expected value in each bench, and
all three then end with ``BENCH FAIL``. The top's bench replaces ``udf_port``
with ``tb/unit/udf_port_model.sv``, which takes its port number from
``phy_data[1:0]`` and its outputs from the bench, and the clock gates run on
the model in ``tb/macros``.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
   * - ``udf_cfg_tb``
     - top and partition reads and writes, unmapped addresses, accesses in core
       reset (refused, no partition write), an access in the first cycle after
       each reset, a core reset of minimum length at 40 offsets into a
       partition write and into a read of ``id``, a register-port reset of
       minimum length at 24 offsets with the next access checked for a stale
       result, both resets together
   * - ``udf_gnt_tb``
     - records offered during and right after reset, ``gnt_ready`` low in
       and right after reset, 400 random records with frame counts, a full
       port queue holding the bus, reset in mid-traffic
   * - ``udf_top_units_tb``
     - ``udf_top`` with stand-in partitions: the P + 7 and D + 4 latencies,
       first beats of four ports in one cycle leaving in P + 7 to P + 10, EOP
       held for its verdict, uncorrectable codewords, loss closes and
       continuity, a lost burst of four allocations with open SDUs whose
       last event comes in the cycle before the next burst's first fragment,
       in the cycle of that fragment or 20 cycles before it, that burst
       continuing the second, the first or the last of the four (every beat
       of that source checked), a lost burst of two such allocations whose
       events end two cycles before the first fragment with the second
       continued, head beats passing tail beats, the barrier for a source in
       both rings, empty last beats, 40 rounds of random bursts on four ports
       with cut SDUs, allocations that come again in a burst, XGEM frames
       with LF 0 followed by the rest of their SDU, losses and back-pressure
       against a reference model,
       context hints chosen per burst (given three or more cycles ahead of
       the first beat, cut short by the next burst's hints, or left out),
       both ports of a pair reading in the same cycles with and without
       hints, loss closes of sources whose slot was overwritten by six newer
       hints, a hinted read still in flight behind a retry, a fragment that
       continues its allocation's open fragment 0 to 6 cycles behind it,
       directly (records (a, a)) or with a fragment of another allocation
       between them (records (a, b, a)), with and without hints, an empty
       last beat 1 to 120 cycles after a frame of 8 to 208 bytes, in the
       frame's last codeword or the next, with and without an error,
       descriptor drops,
       a full ring with ``eg_ready`` low (a cut frame ends
       in whole beats and a zero byte with ``eg_err``, later fragments of its
       SDU do not appear, the source's next frame is clean, and
       ``ring_drops3`` counts each dropped frame once), a core reset in
       mid-traffic with no offer while it lasts, EOP beats held with
       ``eg_ready`` low while 40 or 300 descriptors of their port pass (one
       frame in a ring FIFO, corrected or uncorrectable, and runs of frames
       of 8 and 12 codewords in the head and tail macro with mixed verdicts,
       once more with ``eg_ready`` high in about one cycle of two). It counts
       slot hits with data and in flight, write-backs into a slot, reads
       through the macro and retries, held beats released with bytes and as
       the EOP, and on port 0 run starts in the macro, waiting words read out
       of it before and after their verdict, unmarked ones among them and
       waiting slots settled by a verdict. It fails when one of these is
       zero, when a late queue is read empty, or when one still holds bits
       once the rings have drained.

``udf_top_units_tb`` passed with 20 seeds in Verilator and with several in
the simulator. From a random start state (``+verilator+rand+reset+2``) seed
14 failed the four-port latency check, because the bench took the undefined
``eg_valid`` of the first reset cycle for a beat. Its monitor now ignores
cycles in reset, and 40 seeds pass from a random start state. Removing the barrier makes it fail, and so does a stitcher that
delivers the rest of a cut SDU as a new frame.

The case of a loss before the next burst failed on the RTL with seeds 1 to
3 before the stitcher took over waiting losses. The parser reports a lost
burst once it is idle, which can be the cycle before the next burst's first
readout beat R, and its four events then leave in R + 1 to R + 4. That
burst's first fragment can leave in R + 4. The stitcher took the first
event in the cycle after it arrived, and the close of that allocation's
frame held S2 to S4 for the next three cycles. The first beat of the next
burst entered S1 right behind them, and its beats kept S1 busy, so the
other three events waited in the queue until the whole burst had passed.
When the continued allocation was the second or the last of the four, its
first beat still found the open-frame flag set and joined the open frame.
That frame then ended clean with the old residue and the new bytes, with
no close beat, and the loss only marked the source's next frame. Seed 1
gave::

   MISMATCH eg_err 0, want 1, port 2 source 31 at cycle 454
   MISMATCH frame bytes, port 2 source 31, 45 bytes want 17 at cycle 454
   MISMATCH loss before the next burst, allocation 2 of 4, 0 idle cycles: beat 2 of source 31 has sop 0 eop 0 err 0 and 8 bytes, want 0 1 1 and 1 at cycle 523
   MISMATCH loss before the next burst, allocation 2 of 4, 0 idle cycles: 1 frames of port 2 source 31 missing at cycle 523

The same four errors came for the last place (source 43), with the last
event in the cycle of the first fragment for the second and the last place
(sources 61 and 73), and for two allocations whose events end in R + 2
(source 76). The first place passed, as did all three with the events 20
cycles earlier. A scratch copy of the bench that expects the close beat
without ``eg_err`` failed the first six plays. In a scratch copy where only
the continued allocation has an open frame, every play with the events a
cycle before the fragment passed, because events without a close take one
cycle each. With the takeover in the stitcher, all ten plays pass with
seeds 1 to 3.

With seed 1 the top's bench counted 157 slot hits with data, 1 in flight,
177 write-backs into a slot, 80 reads through the macro, 5 retries and 40
loss closes through the macro. A context unit whose write-backs skip the
slots, or whose slot lookup ignores the source, makes it fail on seeds 1
to 3 (scratch copies of ``udf_ctx``), and the bench without hints passed
both. No write-back came to a slot that was still waiting for its read.

With seed 1 the bench counted on port 0 76 run starts in the macro, 11
waiting words read out before their verdict and 127 after it (62 of them
unmarked), and 109 waiting slots settled by a verdict. Scratch copies of
``udf_stitch`` fail with seed 1 when the late queue gives its newest bit,
when unmarked waiting words take the queue's bit instead of their run's
verdict, or when words from the macro never wait in their slot.

The unit bench's traffic does not fill the write-back queue, and its peak
there was not measured. At block level the queue is watched by the RTL
probes of the top-level testbench, and the layouts case plays the
write-back pattern of every pair of ports (*Dacnis-UDF verification plan*,
sections RTL probes and Faults found late).

Size
----

A synthesis of ``udf_top`` at the slow corner with the partitions as black
boxes gives 41,244 cells, 13,184 of them registers and 261 clock gates. The
layout estimate meets the clock with 1 ps to spare, on the path from S4 of a
stitcher to the clock gate of a ring FIFO slot. The count is well above the
28,000 cells of the first plan. The units synthesized alone give the split
below. All of these figures predate the write-back queues.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``udf_stitch`` (each of 4)
     - 6,909
     - 1,931
   * - ``udf_ctx``, before the write-back queues
     - 5,567
     - 1,320
   * - ``udf_bdesc``
     - 5,236
     - 2,812
   * - ``udf_egress``
     - 4,322
     - 410

The write-back queues replaced one pending write-back per port. They hold
sixteen slots of 72 bits and add about 4,000 cells. The stitchers' spill
queues, the context unit's prefetch slots, the lost-event queues, the
write-back bypass, the ring verdicts' late queues, the priority slots and
the lists of recent sources with their pushed-out sets and the first-beat
flags followed, and the top now has 67,247 cells at synthesis, 66,946 in
the size check (*Dacnis-UDF specification*, section Size).

The ring FIFO slots, the priority slots, the descriptor queue entries, the
write-back queue slots and the prefetch slots each sit behind a
``udf_icg``, since they are wide banks written in few cycles, and this
saves their hold muxes. Most of what remains is the per-source flag tables
(1,024 frame flags and 1,280 stitcher flags with their
lookups), the 32:1 entry mux of the egress and the queue read muxes.

The ring verdicts hold 256 late-queue bits per port. The late queues with
their read muxes take about 4,000 cells, and the egress no longer compares
every slot's codeword with the verdict count, since the FIFO slots no longer
hold the codeword.
