Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from
the same documents. Every case was worked by reading and arithmetic. The
table keeps the result: the failing case, its severity, the fix in the
specification, and the test or run that covers it. Runs are the testbench
runs listed in *Dacnis-UDF verification plan*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``gnt_ready`` decoded from ``gnt_data``'s port field leaves -30 ps at
       50% in and 50% out, and a grant sent during reset was lost.
     - high
     - Two-entry skid register at the north pins. ``gnt_ready`` comes from a
       flop, low in reset and while the register is full. Every top output
       is driven from a flop.
     - Placed timing of the grant port; run ``resets`` (grants during and
       right after core reset).
   * - 2
     - A train of shortest XGS-PON bursts (a codeword end every 34 cycles)
       against a 66-cycle solve made later first codewords wait 28 to 32
       cycles, then overflow.
     - high
     - 33 multipliers in two stages on two codewords: a 64-cycle solve, a
       start every 32 cycles, fixed start alignment. The spacing rule and
       the out-of-range behaviour are specified.
     - Run ``shortest`` (both modes, alternating standards, fixed latency on
       every first codeword); run ``gaps``.
   * - 3
     - Four fixed 32-entry buffer slots let the next codeword overwrite the
       one being solved.
     - high
     - The buffer is a ring of 8-byte entries sized per codeword, and a
       codeword in flight is never overwritten.
     - Runs ``shortest`` and ``workload``, which check every byte; the
       decoder's unit bench, which checks that no entry of a codeword in
       flight is written.
   * - 4
     - Readout bursts built a backlog in a port's reassembly memory, so the
       next burst's first beat left 126 to 129 cycles after its codeword.
     - high
     - Head ring for each burst's first codeword and tail ring for the rest.
       The egress serves a port's head ring first and keeps order within one
       source.
     - Run ``workload`` with latency measured on every burst's first
       codeword.
   * - 5
     - With contexts only in SRAM, half the sources read a random open-frame
       state at power-up, and a lost continuation was joined to a new frame.
     - high
     - 512 open-frame flags in flops cleared by reset. A lost-burst event
       closes the source's open frame with EOP and ``eg_err`` and counts it.
     - Four-state reset simulation; run ``loss`` (missing delimiter and
       uncorrectable codeword).
   * - 6
     - A toggle handshake on the register port repeated, lost or invented an
       access when one domain was reset alone.
     - high
     - Four-phase level handshake idle at each side's reset value. Each side
       waits to see the other idle after its own reset. During core reset a
       request completes with ``cfg_ack`` and ``cfg_err``.
     - Run ``resets`` (each reset alone in mid-access, in each cycle of the
       crossing, at minimum length, access in the first cycle after).
   * - 7
     - 10G-EPON codewords reached the syndromes in 66-bit line format, so
       error-free codewords gave non-zero syndromes.
     - high
     - A compactor ahead of the syndromes drops the sync bits and accounts
       for the 29 pad bits, inside the 4-cycle input segment.
     - Runs ``errors`` and ``workload`` (error-free and corrected 10G-EPON
       codewords, full and shortened); model tests.
   * - 8
     - The parser could not tell whether a PLOAMu or a DBRu follows the XGTC
       header.
     - high
     - The allocation record carries the PLOAMu and DBRu flags, which travel
       with the burst. The latency is counted for the longest layout.
     - Run ``layouts`` (with and without PLOAMu and DBRu, several
       allocations per burst).
   * - 9
     - One context per (port, ONU) merged the SDUs of an ONU's two
       allocations.
     - high
     - Contexts and ``eg_source`` are keyed by allocation index, 512 in all.
     - Run ``layouts`` (one ONU, two allocations, each with a fragment that
       continues in the next burst).
   * - 10
     - The frame-synchronous preload needs the superframe count, which the
       grant bus did not carry.
     - medium
     - Frame-count records carry the count, and the preload is formed from
       it per burst.
     - Run ``frames``; model tests.
   * - 11
     - The readout row of the latency table was too short for the longest
       header layout.
     - medium
     - Rows recounted for the longest layout; the top's cycles are listed
       register by register.
     - Runs ``layouts`` and ``shortest`` (latency on the longest and shortest
       layouts in both modes).
   * - 12
     - An IR-drop split of 1.0% and 2.0% did not match the top's likely drop.
     - medium
     - Split 0.5% partition and 2.5% top, bumps modelled as source points
       along the M9 straps.
     - Sign-off ``ir`` at each level and the sum of the two drops.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A legal burst whose last codeword is shortened (8 data bytes) ends 20
       cycles after the full codeword before it, and the 32-cycle start rule
       passed it on uncorrected.
     - high
     - The decoder holds a codeword that ends early until the solver's next
       start and corrects it. The spacing rule applies between bursts and
       allows for that wait.
     - Run ``shortest`` (short last codeword in a burst); the decoder's unit
       bench.
   * - 14
     - A frame of 8 bytes in an uncorrectable first codeword left the
       partition at cycle 84 with EOP, before the verdict at cycle 87, so it
       was delivered without ``eg_err``.
     - high
     - Beats carry their codeword's descriptor sequence number, and the
       verdict reaches the egress with the descriptor. An EOP beat waits
       until its codeword's verdict is known and takes ``eg_err`` from it.
     - Run ``loss`` (uncorrectable first codeword); the top's unit bench
       (EOP held for its verdict).
   * - 15
     - After a lost burst, the last fragment of a frame whose start was lost
       was delivered as a complete good frame.
     - high
     - A continuity-unknown flag per source, set by any loss that can hide a
       frame's end. The next frame of that source to end gets ``eg_err``.
     - Run ``loss`` (three bursts, the middle one lost; a HEC failure hiding
       a final fragment).
   * - 16
     - Descriptors did not name their port, and the fields did not fit in 64
       bits with a codeword index wide enough for a 125 us burst (627
       codewords).
     - medium
     - ``bd_data`` is 72 bits, with the port and a 10-bit codeword index.
     - Every run checks the port field; the front end's unit bench runs a
       burst of 607 codewords (run ``long``).
   * - 17
     - A counter update's write-back could undo a register write made between
       its read and its write, and a 32-bit register write could erase a
       counter update.
     - high
     - Each read-modify-write of a profile word is atomic: no other write to
       that word comes between its read and its write-back.
     - Run ``regs`` (register write to an ONU's profile while its burst
       ends); the profile unit bench.
   * - 18
     - A queued burst of frame N was preloaded with frame N+1's superframe
       count, and a 48-bit record could not carry the 51-bit count.
     - high
     - The count is sent in two records. Each queued allocation is tagged
       with its frame, and each partition keeps the counts of four frames.
     - Run ``frames`` (a burst queued before the next frame's record, counts
       with their upper bits set).

Case found by the bench
-----------------------

The bench found one more fault of the plan after the second review. Its fix
adds pins to the partition, which the plan did not have.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Each context macro serves one access a cycle for two ports. Four
       12-byte allocations on both ports of a pair ask for eight context
       reads within five cycles, so the last one needs four tries, and the
       stitcher gives two. One read in 13 plays was lost, and its frame was
       merged with another source's residue.
     - high
     - The parser names each burst's allocations to the top as context
       hints (``hint_valid``, ``hint_alloc``), one a cycle from the burst's
       first beat on, at least three cycles ahead of the first fragment.
       The context unit reads them into four prefetch slots per port in
       free macro cycles, and every write-back also updates the slots of
       its source. A fragment's read takes its slot without the macro. No
       stage is added, so the latency table is unchanged.
     - Runs ``layouts`` and ``gaps`` with the layouts case; the top's and
       the parser's unit benches (hints missing, replaced and overwritten).

Cases found at the pins
-----------------------

Five more faults were found by cases worked at the pins of ``udf_top`` after
the first release. The first four are fixed, each with a case that fails on
the earlier RTL. The fifth is mended under load by the priority slot and
stays open for the header layouts, which are a limit of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - A fragment that continues an SDU left open a few beats earlier in its
       own burst (records (a, a) or (a, b, a), or an XGEM frame with LF 0
       right ahead of the next one) read its context before the earlier
       fragment's write-back reached the context unit, and was merged with
       a stale residue with ``eg_err`` 0. Nothing in the grant rules kept an
       allocation to one region of a burst.
     - high
     - S1 to S3 of the stitcher take a matching write-back of their own
       port over the read's word, and S4 takes its own residue when the
       beat ahead wrote back the same source. The rule that an allocation
       appears once in a burst is gone.
     - Run ``frames`` (records (a, a) and (a, b, a), fragments 0 to 6 idle
       frames apart); the top's unit bench.
   * - 21
     - A 10G-EPON frame whose terminate without data opens the next
       codeword came out one byte long with ``eg_err``, because its last
       full beat had left without EOP.
     - high
     - A full beat that is not followed by its fragment's next beat in the
       next cycle waits as the residue until that beat comes, and becomes
       the EOP when that beat is an empty end. Streaming beats do not wait.
       One first-codeword layout then misses the latency bound (case 24).
     - Run ``frames`` (0x87 terminates in blocks 27 and 54); the top's unit
       bench.
   * - 22
     - A frame whose EOP beat waited in its ring while more than 32
       descriptors of its port passed read its verdict as uncorrectable.
     - medium
     - An EOP beat takes its codeword's verdict at the ring write. One that
       is written before its verdict waits, and the next verdict of its port
       settles it, in a flop of its FIFO slot or in a late-verdict queue
       with a bit for each macro entry of its ring.
     - Run ``backpressure`` (``eg_ready`` low while 42 and 288 descriptors
       pass, corrected and uncorrectable); the top's unit bench.
   * - 23
     - ``gnt_ready`` was cleared by the same synchronized reset as the skid
       register, one edge after that reset reached the logic, so a record
       was taken at the edge that cleared the register.
     - medium
     - The reset synchronizer has one more stage. ``gnt_ready`` falls from
       the synchronizer's output one edge before the logic takes its reset.
     - Run ``resets`` (records held on the bus across core resets that fall
       between edges); the grant unit bench.
   * - 24
     - The first beat of a burst whose first payload lies past the
       codeword's 64th byte (idle XGEM frames, a first allocation of only a
       DBRu), or whose first codeword waits behind the head beats of its
       port's burst before under load, leaves later than 96 cycles.
     - high
     - Under load, a one-entry priority slot per port takes a head beat
       whose source has no beat in either ring, and the egress serves it
       first (*Top units*, section Priority slot). For the header layouts
       none: readout gives one beat a cycle from a buffer with one read
       port, and a readout at the Chien search's pace would still miss the
       bound for the codeword's last bytes. The latency target stays open.
     - Runs ``frames`` (loaded first codewords, which fail without the
       slot) and ``latency`` (``make latency-check``, outside the sign-off
       list, failing on the header layouts).

Priority slot
-------------

The priority slot of case 24 changes how the egress orders a port's beats,
so it was reviewed in the same way. Per-source order held in every case
worked through it. Three cases lose the slot's gain, and none of them
touches data or order.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - Under load, a loss close of source X takes the slot ahead of X's
       first data beat of the next burst, which then goes into the head
       ring behind the queued beats and leaves late.
     - medium
     - None. A second slot entry for a beat of the slot's own source would
       cure it at the cost of another 96 flops a port in a full top region.
       Listed in the specification's Latency section.
     - No case.
   * - 26
     - A loss close in the tail ring, or a new frame of an allocation whose
       earlier beats are queued, keeps that source's next first beat out of
       the slot. The specification did not list these.
     - low
     - The specification's Latency section lists every case in which a
       first beat waits for its port's queued beats.
     - Run ``frames`` (an allocation continued while its beats are queued).
   * - 27
     - A held first-codeword beat goes into the tail ring with the beat that
       releases it, so it also waits behind the port's tail beats.
     - low
     - The specification's Latency section says so.
     - None beyond the held-EOP cases of the top's unit bench.


First beats under load
----------------------

More first-beat cases were worked at the pins of ``udf_top`` with the
other ports loaded and ``eg_ready`` high. The repair of the first two
changes the egress order, the slot's test and the barrier, and it was
reviewed as the slot was. Per-source order held in every case worked
through it, among them sources pushed out of a list while their beats wait,
an entry that expires in the cycle of a write of its own source, and a
source written again after its entry expired. The repair of cases 31 and 32
was reviewed with the requirements and the documents alone, and its RTL was
read against them. The review ran a random test of the recent-source list
against an exact model (12 million cycles, 5 to 128 sources, set overflows
and clears in the cycle of a push-out) and an exact shadow of both rings on
every bench run, with no source that had beats counted as absent and no
head beat without its barrier. It found cases 33 to 35.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - A full codeword of allocation 33 on port 0, then the shortest burst
       of allocation 65. The second burst's first beat is kept out of the
       slot, because the tables marked sources by the low five bits, and it
       leaves after the first burst's last beat, 144 cycles after its
       codeword.
     - high
     - The tables are replaced by a list of the last four sources of each
       ring with the write count after each one's last beat, which tells
       exactly whether a listed source has beats left, and bounds the
       sources it pushed out with beats left by the entry last pushed out
       (*Top units*, section Reassembly rings). 128-bit tables of every
       written source were tried first and doubled the top's global-route
       congestion.
     - Run ``frames`` (index pairs 33 and 65, 72 and 40, 120 and 88).
   * - 29
     - The same with both bursts on one allocation (102 and 120 cycles),
       or a 10G-EPON burst right behind its own ONU's 12-codeword burst
       under random load (106 cycles). The source's older beats drained at
       a quarter of the egress, and the head beat's barrier waited for
       every tail beat written before it, of any source.
     - high
     - The round-robin serves first the ports whose beats hold back a
       first beat (case 32), and a barrier ends at the source's own last
       tail beat, taken from the tail ring's list of recent sources. A
       first beat still waits for its own source's older beats. When all
       four ports deliver a full codeword of one source and then a burst
       of the same source at the shortest spacing, their 100 or so older
       beats need 100 cycles of the egress, and no order meets the bound
       for every port.
     - Run ``frames`` (same-index pairs, the 10G-EPON bursts under random
       load); run ``latency`` for all four ports at once.
   * - 30
     - A 10G-EPON frame that starts in block 25 of the first codeword, with
       its first data block in block 26, and goes on into the second
       codeword. Its first beat is held until the frame's next beat, a
       codeword later (143 to 213 cycles).
     - medium
     - None. Only an EOP beat may carry fewer than 8 bytes and ``eg_bytes``
       has no code for none, so a full beat that may be the frame's last
       must wait until the terminate is known. That block is in the second
       codeword, which is known only once it has been corrected. Without
       the hold the layout still leaves at 110 cycles (case 24).
     - Run ``latency``.
   * - 31
     - On all four ports at once, a burst with a 152- to 184-byte frame
       and an 8-byte frame, one with frames of 16, 8 and 8 bytes, and a
       burst of an allocation that has no beat anywhere in the top. That
       allocation's first beat is kept out of the slot, since a fifth
       source had pushed the first one out of the head ring's list while
       it had beats left, and every unlisted source then counted as
       present. It leaves behind the head ring at a quarter of the egress
       (102 to 110 cycles).
     - high
     - Each list keeps the first four sources that it pushes out with
       beats left, and only those count as present beyond the list, until
       the ring has been read past the last one. A 128-bit table of them
       for each ring was tried first, and it filled the top region so far
       that the clock tree could not be built. A source in the set whose
       beats have left, and every source once the set overflows, still
       count as present (*Top units*, section Reassembly rings).
     - Run ``errors`` (after five and after eight other sources); run
       ``latency`` for a set member whose beats have left.
   * - 32
     - All four ports end a full codeword of one allocation in the same
       cycle, and one port follows at the shortest spacing with an 8-byte
       frame of the same allocation. The older beats ahead of its first
       beat leave one in four cycles, in turn with the other ports' beats
       of their first codewords, since every port with head-ring beats was
       served first (159 cycles).
     - high
     - The egress serves first the ports whose beats hold back a first
       beat: one in the slot, one queued in the head ring, or one of a
       burst that the partition names as due (from its first codeword's
       end on) whose first allocation has beats queued. When the other
       ports' codewords end a few cycles earlier, the beat leaves at 93
       cycles. When they end in the same cycle, the port's codeword spills
       from the head ring's four flop entries into the single-port store
       while the other ports' first beats leave, and it drains only after
       the readout, so the beat leaves at 98 or 99 cycles.
     - Run ``errors`` (other codewords 7 cycles ahead); run ``latency``
       (same cycle).
   * - 33
     - The repair of case 32 looked the due burst's allocation up with
       every unlisted source counted as present while a pushed-out entry
       lived. Other ports with tail backlogs and due bursts of fresh
       allocations then took the egress from a port holding back a first
       beat (117 cycles, 93 before the repair).
     - medium
     - The lookup uses the set of pushed-out sources, as the ring write's
       does.
     - A probe outside the bench (the backlogs need ``eg_ready`` low, and
       the bench checks no first beat in a case with egress holds).
   * - 34
     - The repair of case 32 named a burst by its first allocation, which
       may hold only a DBRu, so the allocation that carries the first
       frame got no urgency (104 to 139 cycles, 93 to 96 before).
     - medium
     - The partition names the first XGS-PON allocation whose region
       leaves room for an XGEM header after its DBRu.
     - Run ``errors`` (a DBRu-only first allocation behind a full
       codeword).
   * - 35
     - The partition told a burst's first fragment by a 3-bit codeword
       number, which matches again after an 8-codeword burst, so the burst
       stayed named for 40 cycles (one cycle on two first beats in the
       bench), and that register had no reset.
     - low
     - It compares with the last fragment of any codeword, behind a valid
       bit that reset clears.
     - None beyond the bench runs' streaming ports.
