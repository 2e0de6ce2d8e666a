Partition front end
===================

The front end of a port partition turns the PHY words into the symbol stream
of the Reed-Solomon decoder. ``udf_delin`` takes each burst's grant records,
finds the burst's delimiter within the search window and cuts the burst into
codewords. ``udf_descr`` removes the XGS-PON frame-synchronous scrambling, and
``udf_compact`` packs the bits into symbols, dropping the 10G-EPON sync bits
and putting the zero pad in front of each 10G-EPON message. ``udf_delin`` also keeps the burst queue that the
parser reads. The signals at the partition boundary, the symbol stream and the
burst queue fields are those of *Port partition*, and the line formats, grant
records and window rule are those of *Dacnis-UDF interface*.

Cycle numbers in this section count from the cycle in which a word is at the
partition pins (cycle 0). Word N is the word that holds the delimiter's last
bit.

Burst set-up
------------

Allocation records are pushed into an 8-entry grant queue together with a
2-bit frame tag. ``alloc_space`` is registered and is high while at least two
entries are free. The frame table has four entries of 51 bits. A
``frame_valid`` writes the next entry, and allocation records pushed from the
following cycle on carry its tag.

Once the previous burst's search has ended, the set-up sequence runs. It takes
one cycle per record, one cycle or more for the threshold read and five cycles
of arithmetic, so every value that the decision loads is ready before the
window can open.

.. list-table::
   :header-rows: 1

   * - state
     - work
   * - ``S_POP``
     - pop records until one has ``last`` set, or four have been popped; mode,
       ONU, PLOAMu flag, start and frame tag are taken from the first
   * - ``S_THR``
     - ``thr_req`` with ``thr_onu`` until ``thr_ack``; the threshold is stored
   * - ``S_PAIRS``, ``S_SUM``
     - sum of the allocation sizes
   * - ``S_TOTAL``
     - burst length, delimiter pattern and mask, descrambler seed
       ``{count[50:0], 7'b1111111}`` from the frame table entry of the first
       record, window length
   * - ``S_FIRST``
     - parameters of the first codeword
   * - ``S_REST``
     - length left after the first codeword
   * - ``S_ARMED``
     - wait for the window to open

The burst length and the codeword parameters are:

.. list-table::
   :header-rows: 1

   * - value
     - XGS-PON
     - 10G-EPON
   * - length unit
     - byte
     - 66-bit data block
   * - burst length
     - L = 8 + 48 ploam + 4 sum(size)
     - B = sum(size) / 2
   * - codeword cut
     - 216 bytes, last one L - 216(n - 1)
     - 27 blocks, last one m = B - 27(n - 1)
   * - message length k
     - data bytes of the codeword
     - (65m + 7) >> 3
   * - leading pad bits
     - 0
     - (-m) mod 8
   * - codeword length in words
     - (k + 32) / 2
     - counted in blocks

The number of codewords n is never formed. The codeword counter keeps the
length that is still to cut and works out the next codeword's parameters two
cycles after each codeword starts, long before they are needed, so no divider
is used. A codeword's ``burst_last`` is set when the length left fits into
it.

Search window
-------------

The window rule is judged on ``time_now`` one cycle early, so the condition is
a flip-flop by the time the word reaches the input register. The window opens
in the first cycle in which the rule holds, the set-up is done, the previous
burst's last word has left the aligner, the burst queue has a free entry and
no more than four lost bursts of the port wait to be reported by the parser.
It stays open for the number of cycles in the window register. The delimiter
registers and the window length are taken at set-up, and ``enable`` when the
window opens. A word is searched when the window is open in its cycle at the
pins.

A window held closed by a full queue or by five waiting lost bursts opens as
soon as the parser pops an entry or pulses ``lost_report``, if the other
conditions hold. When the pop or the pulse comes in the cycle in which
``time_now`` is R, the word at the pins in cycle R is the first one searched.

If the port is disabled when the window would open, the burst is pushed as
lost at once, with that cycle's ``time_now``. If the window closes with no
hit, the burst is pushed as lost once the last searched word has left the
correlator, with the ``time_now`` of the first cycle after the window.

Correlator
----------

``udf_delin_corr`` keeps the last 65 received bits. With the word in the input
register they form an 81-bit window (bit 0 is the newest). For offset o from 0
to 15 the candidate delimiter ends at window bit o, so it occupies bits o to
o + 65 in 10G-EPON and o to o + 63 in XGS-PON. The pattern is the mode's
delimiter register, with the two top bits masked in XGS-PON. The history is
reset, so a window that opens soon after reset compares known bits.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - contents
   * - 1
     - input register
     - word N, its ``time_now`` and valid
   * - 2
     - ``partial``
     - for each offset, six 4-bit mismatch counts over 11 bits each
   * - 3
     - ``hits``, ``hit_any``
     - for each offset, total at or below the threshold; any hit
   * - 4
     - decision registers
     - loaded by the decision in cycle 3

The cycle column gives the cycle in which the register holds word N's result.

Burst-start decision
--------------------

The decision takes exactly cycle 3. From the registered hits, a priority
encoder picks the highest offset, whose delimiter ends earliest in time. In
the same cycle we load the offset (one-hot and binary), the descrambler seed,
the burst-active flag, the first word's block distance (50 - offset in
10G-EPON) and the burst queue entry, which is written one cycle later. The
codeword counter itself was loaded with the first codeword's parameters when
the window opened, so the decision only starts it. While the burst is active
the search is stopped, so a second hit inside a burst is ignored. The
descriptor time is the ``time_now`` of word N.

Data path
---------

The data path runs beside the correlator and holds each word back by one
register, so that word N + 1 reaches the aligner no earlier than the decision
cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - contents, with word N + 1 at the pins in cycle 1
   * - 2
     - input register
     - word N + 1
   * - 3
     - ``delay_data``, ``previous_data``
     - word N + 1 and word N; the aligner works in this cycle, the decision
       cycle
   * - 4
     - aligned word register (``al_*``)
     - first chunk and its tags
   * - 5
     - symbol registers (``sym_*``)
     - symbols out of ``udf_descr`` and ``udf_compact``

The first chunk of a burst is the ``offset`` data bits of word N followed by
all 16 bits of word N + 1 (``al_data[31:16-offset]``, with ``al_extra`` =
offset). Every later chunk is one whole word in ``al_data[31:16]``, so the
aligner shifts only the first word, and a codeword's last bit is handled in
the cycle its word arrives. The codeword counter tags each chunk with the
bits to keep before and after a block start (``al_keep_early``,
``al_keep_late``), the move of the late part (``al_late_offset``), the number
of bits added (``al_added``) and, with ``al_cw_start``, the codeword
description for ``sym_info``.

.. list-table:: Aligned stream from ``udf_delin``
   :header-rows: 1

   * - signal
     - description
   * - ``al_valid``
     - a chunk of the active burst
   * - ``al_data[31:0]``
     - the chunk, earliest bit in bit 31
   * - ``al_extra[3:0]``, ``al_extra_mask[15:0]``
     - first chunk only: the offset, and ``al_data[15:0]`` bits that belong to
       the chunk
   * - ``al_mode``
     - 0 XGS-PON, 1 10G-EPON
   * - ``al_keep_early[15:0]``, ``al_keep_late[15:0]``
     - bits of ``al_data[31:16]`` before and after a block start
   * - ``al_late_offset[3:0]``
     - the late part moves by this minus 2 bits
   * - ``al_added[4:0]``
     - bits added by ``al_data[31:16]``, pad fill included
   * - ``al_cw_start``
     - a codeword starts in this chunk, or after it in XGS-PON
   * - ``al_k``, ``al_burst_first``, ``al_burst_last``, ``al_index``
     - that codeword's description, with ``al_cw_start``
   * - ``seed_load``, ``seed[57:0]``
     - decision cycle: load the descrambler; also empties the compactor

In 10G-EPON a block start drops one sync bit for a data block and two for a
parity block. A parity block that starts at bit 15 of a word drops its second
sync bit at bit 0 of the next word. The first data block of a codeword is
preceded by its (-m) mod 8 zero pad bits, which the late part of the chunk
moves over, so ``al_late_offset`` reaches 8 and ``al_added`` 22. Because 65m is
m modulo 8, the message then fills whole bytes, and every codeword starts and
ends on a byte of the symbol stream. The k carried in ``sym_info`` is the
shortened length ceil(65m/8) (220 for a full codeword), since the whole zero
bytes of the line format's message change no parity byte and are not sent.

Descrambler
-----------

``udf_descr`` holds the 58-bit state r. It is loaded with the seed in the
decision cycle. For a chunk, key bit i (i = 0 for the earliest bit) is
r[57 - i] ^ r[38 - i], which holds for up to 39 bits without feedback, and the
state then moves on by 16 + ``al_extra`` bits. The key is XORed in XGS-PON only.

Compactor
---------

``udf_compact`` writes each chunk into a 64-bit accumulator at its fill level
and sends up to two symbols per cycle from the top, as soon as they are whole.
A beat never holds symbols of two codewords, so a codeword whose last symbol
falls in the first slot ends with a one-symbol beat. The accumulator is
emptied when the next burst's delimiter is found, which drops the bits of the
previous burst's last word that follow its last codeword.

Codeword descriptions wait in a two-entry queue beside the accumulator. The
head entry's symbol count is kept in a register with two flags (one or two
symbols left), which are worked out from the count before it is decremented.
The end of a codeword therefore depends only on those flags and on the number
of whole bytes on hand, and a codeword change moves the read pointer and
reloads the count. While the queue is empty, which happens only at the first
chunk of a burst, the incoming description is used directly, so the first
symbols leave in the cycle their chunk arrives.

The fill after a beat is at most 21 bits, and a chunk adds at most 37 (the
first chunk of a 10G-EPON burst at offset 15 with a 7-bit pad), so 64 bits
hold the worst case.

Latency
-------

.. list-table::
   :header-rows: 1

   * - case
     - last symbol on ``sym_valid``, cycles after its word at the pins
   * - XGS-PON, every codeword
     - 4
   * - 10G-EPON, codewords of 4 to 27 data blocks
     - 4
   * - 10G-EPON, codewords of 1 to 3 data blocks
     - 4, or 5 at some bit positions

The symbols of a word leave in the cycle the word reaches the compactor, so a
codeword's last symbol is on ``sym_valid`` 4 cycles after its word was at the
pins. In XGS-PON two symbols leave with every word. In 10G-EPON the pad, the
first chunk of a burst and the one-symbol beat at the end of the previous
codeword can leave up to 21 bits waiting after a beat, and every dropped sync
bit wins one bit back. A codeword of four or more data blocks drops enough of
them before its end.

A codeword of one to three data blocks can still be one symbol behind at its
end, and then its last symbol leaves in cycle 5. This is a limit of the word
rate, not of the compactor. A first codeword of one block at offset 15, for
example, has 41 symbols, but its 330 line bits reach the compactor in 20
cycles (the first chunk carries 31 of them), and 20 beats hold only 40
symbols. For a later codeword the lost slot of the previous codeword's last
beat has the same effect. Over the 16 bit positions at which such a codeword
can start, 6 give cycle 5 for one block, 4 for two blocks and 2 for three
blocks, whether the codeword is the first of its burst or not. A burst's first
codeword is therefore affected only in a burst of one to three blocks. Sharing a beat
between codewords would not remove the first-codeword cases. The cycle of
every codeword end follows from the rule above (two symbols a cycle as soon
as they are whole, never two codewords in a beat), and the unit bench checks
it exactly.

Burst queue
-----------

The queue holds four entries with the fields of *Port partition*, Burst queue.
Unused allocation slots are 0. An entry is written at the end of the cycle
after the decision or the lost decision, so ``burst_valid`` rises two cycles
after it. The head is
taken with ``burst_pop``. A window does not open while the queue is full.
``cnt_burst`` and ``cnt_lost`` pulse for one cycle, one cycle after their
decision.

The delineator also counts the lost bursts that the parser has not yet
reported. The count rises with each lost decision and falls with each pulse
of ``lost_report`` from the parser, and no window opens while it is five.
The parser sets every lost entry aside as soon as it reaches the queue head
and has four set-aside entries, so with at most four lost bursts waiting when
a window opens, every lost entry ahead of a found burst has left the head by
the time that burst's first beat arrives. While five wait, grants of the port
stay in the grant queue, which can hold up the grant bus.

Out of range
------------

- A burst of more than four records is cut after the fourth, and its fifth
  record starts the next burst. The ``first`` flag of a record is not checked.
- A delimiter whose last word reaches the pins less than three cycles after
  the previous burst's last word may be missed, and finding it drops the
  previous burst's symbols still in the compactor.
- A delimiter whose last word reaches the pins less than 16 cycles after the
  first cycle after a window that closed with no hit may be missed. The next
  burst's set-up starts once the lost window has drained, and its window
  opens 12 cycles after the lost burst's time at the earliest with one
  record, a cycle later for each further record and one more when the
  threshold read waits for the profile memory.
- A frame count that overwrites a frame table entry still in use by queued
  records gives those bursts the new seed.
- A 10G-EPON burst whose sizes sum to zero is not supported.

Unit bench
----------

``tb/unit/udf_delin_tb.sv`` connects the three units as the partition does and
plays vectors from ``tests/unit/gen_frontend.py``, which writes
``tests/cases/unit_frontend/``. It answers threshold reads two cycles after the
request and takes queue entries three cycles after they appear. In place of
the parser it pulses ``lost_report`` in the cycle in which it takes a lost
entry. In ``lostwait`` the vectors give the reports instead, and in
``queuefull`` they hold the pops for a stretch of cycles, after which the
bench starts its three-cycle wait again. It checks every symbol,
``sym_first``, ``sym_last`` and ``sym_info``, every queue entry in order, the
counter pulses and the cycle of every codeword's last symbol. The generator
works that cycle out from the rule of the Latency section, and the bench also
holds every XGS-PON codeword at exactly 4. A burst pushed while four entries
wait, or while five lost bursts wait for their report, is an error. The same
bursts are played with and without idle words against the same expected
symbols.

.. list-table::
   :header-rows: 1

   * - run
     - bursts
   * - ``+test=offsets``
     - both modes at every offset 0 to 15, at the threshold and at zero errors,
       thresholds 0 to 15
   * - ``+test=idle``
     - the same bursts with 20% idle words, inside bursts too
   * - ``+test=b2b``
     - 12 bursts of alternating standards, 4 guard words apart, up to six
       codewords each, shortened last codewords
   * - ``+test=b2bidle``
     - the same with 10% idle words
   * - ``+test=lost``
     - two delimiters with one error over the threshold, a disabled port, and
       bursts before and after them
   * - ``+test=priority``
     - XGS-PON with a 1010 delimiter at threshold 0, whose pattern runs on
       into the data, so a second hit two bits later falls in the same word
   * - ``+test=long``
     - one XGS-PON burst of four allocations of 8191 words (607 codewords,
       index 0 to 606) at one word a cycle, then a short 10G-EPON burst
   * - ``+test=switch``
     - 33 bursts of alternating standards, 4 guard words apart, in which each
       standard meets all 16 offsets right after a burst of the other
   * - ``+test=lostwait``
     - reports withheld until five lost and disabled bursts wait, then four
       windows that open at a report: one misses its delimiter a cycle before
       the report, two meet a disabled port, and one finds its delimiter in
       the report's cycle, then reports one to five at a time ahead of
       further bursts
   * - ``+test=queuefull``
     - pops held until four entries wait (a found, a lost, a disabled and a
       found burst, the last one found while three wait), a burst whose
       delimiter passes while its window is held, so that the window opens
       at the first pop and closes with no hit, and two found bursts after it

The bench also counts codewords itself from ``burst_first`` and compares the
count with the index in ``sym_info``, so an index that wraps fails even if
the vectors were wrong in the same way.
A copy of ``udf_delin`` whose codeword count wraps at 512 passed the six
other runs and failed ``long`` from codeword index 513 on.

In ``queuefull`` the held burst's lost entry carries the time of the first
pop plus the window length, so the entry pins the cycle in which the window
opened. The two copies of ``udf_delin`` below pass every other run and fail
``queuefull`` at seed 1.

.. list-table::
   :header-rows: 1

   * - copy
     - errors
     - first failure
   * - no full-queue guard on the window
     - 411
     - the held burst is found and pushed while four entries wait
   * - guard at three entries
     - 8
     - the burst that should be found while three wait is lost

An assertion checks every burst-start decision. The registered hits must
load the burst-active flag, the offset (one-hot and binary), the 10G-EPON
block distance and the mode of the burst's queue entry in exactly the next
cycle, and the first chunk must leave in that cycle with the same mode and
offset or be pending. The assertion reads the hits and the decision
registers inside the units by name. The switch run fails if either standard
has not met every offset right after the other. ``+wrong_expect`` moves the
expected decision to 2 cycles after the hits, and the bench then ends with
``BENCH FAIL``. A copy with one register stage between the hits and the
decision fails as well.

All ten runs pass in both simulators, with these codeword ends.

.. list-table::
   :header-rows: 1

   * - run
     - symbols
     - latest end, XGS-PON
     - latest end, 10G-EPON
     - 10G-EPON codewords ending in cycle 5
   * - ``offsets``
     - 5552
     - 4
     - 5
     - 1
   * - ``idle``
     - 5552
     - 4
     - 4
     - 0
   * - ``b2b``
     - 3432
     - 4
     - 5
     - 1
   * - ``b2bidle``
     - 3432
     - 4
     - 4
     - 0
   * - ``lost``
     - 1222
     - 4
     - 4
     - 0
   * - ``priority``
     - 1428
     - 4
     - none
     - 0
   * - ``long``
     - 150788
     - 4
     - 4
     - 0
   * - ``switch``
     - 5286
     - 4
     - 5
     - 1
   * - ``lostwait``
     - 577
     - 4
     - 4
     - 0
   * - ``queuefull``
     - 796
     - 4
     - 4
     - 0
