Parser and profile memory
=========================

``udf_parse`` turns the corrected message bytes of each codeword into payload
fragments, lost-allocation events, codeword descriptors and one counter update
per burst. It sees a burst as one continuous byte stream across its codewords,
8 bytes a cycle, and never stalls the readout. ``udf_prof`` owns the profile
memory and the port registers. The burst layouts, the header error control and
the register map are specified in *Dacnis-UDF interface*, and the signals
between the units in *Port partition*, section Inner interfaces.

Parser pipeline
---------------

The bytes of every readout beat leave the parser exactly three cycles after
the beat is on ``rd_valid``. In 10G-EPON mode this holds for the block that a
beat completes. The latency does not depend on the header layout, on HEC
errors or on gaps between beats, so idle words upstream change only when
results appear.

.. list-table::
   :header-rows: 1

   * - cycle
     - XGS-PON
     - 10G-EPON
   * - 1 (beat on ``rd_*``)
     - HEC syndromes of the two headers that the beat can close
     - byte part of the regear shift
   * - 2
     - error location and correction of both headers
     - bit part of the regear shift
   * - 3
     - burst layout walk, payload select
     - descrambler and block decoder
   * - output
     - ``frag_*`` registered
     - ``frag_*`` registered

With the first readout beat in cycle 74, the longest XGS-PON header layout
(burst header, PLOAMu, DBRu and XGEM header, 64 bytes) puts the first payload
bytes in beat 8, cycle 82, and its fragment beat leaves in cycle 85. That is
the limit of the latency budget, one cycle behind its target. A header may
close in word 0 of a beat whose word 1 is already payload, so a fixed latency
must cover the full correction of a header in the beat that ends it. We keep
the rule that no payload byte leaves before its header is corrected, rather
than send a speculative first beat, so the corrected PLI alone decides where
every payload ends and which bytes are payload at all.

A descriptor leaves in the cycle after ``vd_valid`` (cycle 88 for a first
codeword). A lost event caused by a beat leaves one cycle after that beat's
fragment output, so the top sees a cut fragment's last beat before the event
that closes its SDU.

XGS-PON layout walk
-------------------

The stream is counted in 4-byte words, two per beat. Every structure of the
burst starts on a word boundary, so an 8-byte XGEM header either fills one
beat or spans word 1 of one beat and word 0 of the next. Two correctors
(``udf_hec``) therefore run on every beat, one on the beat itself and one on
the previous beat's word 1 joined to this beat's word 0. The walk in cycle 3
takes whichever result belongs to the header it expects and ignores the other.

.. list-table::
   :header-rows: 1

   * - item
     - words
     - handling
   * - burst header
     - 1
     - skipped, since the grant gives every flag the parser needs
   * - PLOAMu
     - 12
     - skipped, present when the first allocation's ``ploam`` flag is set
   * - DBRu
     - 1
     - skipped, first word of an allocation region with ``dbru`` set
   * - XGEM header
     - 2
     - PLI in bits 63:50, LF in bit 13, HEC in bits 12:0
   * - payload
     - ceil(PLI/4)
     - delivered, padding bytes dropped
   * - trailer
     - rest of burst
     - skipped

An allocation region is ``size`` words from its first word (DBRu included).
After the last region the rest of the burst is the trailer. Because the
burst header carries nothing that the parser uses, its HEC is not evaluated.

A fragment beat carries the payload bytes of one readout beat, left-aligned
in ``frag_data``, so it holds 1 to 8 bytes and never mixes codewords. A payload
that starts in word 1 gives a first beat of up to 4 bytes. ``frag_alloc`` is
the allocation index of the region, ``frag_head`` marks beats of the burst's
first codeword, and ``frag_cw`` is the descriptor sequence number of the
beat's codeword.

Header error control
~~~~~~~~~~~~~~~~~~~~

Bits 63:1 of a header form a BCH(63,51) codeword in which bit b is the
coefficient of x^(b-1), and bit 0 is the even parity of all 64 bits. The first
stage computes s1 = c(alpha), s1^2, s3 = c(alpha^3), the sum s3 + s1^3 and the
parity p, with alpha a root of x^6 + x + 1. The second stage tests every
locator X = alpha^(b-1) against s1 X^2 + s1^2 X + (s3 + s1^3) = 0, flips the
bits it finds and decides as below.

.. list-table::
   :header-rows: 1

   * - s1
     - s3 + s1^3
     - parity
     - result
   * - 0
     - 0
     - any
     - no error, or only bit 0 is wrong
   * - 0
     - not 0
     - any
     - failure
   * - not 0
     - 0
     - any
     - one error at X = s1, with bit 0 also wrong when the parity is even
   * - not 0
     - not 0
     - even
     - two errors at the two roots, or a failure if no root is found
   * - not 0
     - not 0
     - odd
     - failure (three errors)

The extended code has distance 6, so every pattern of three errors is flagged.

10G-EPON blocks
---------------

A codeword of m data blocks arrives as m + 1 readout beats. Its message is
k = ceil(65m/8) bytes, which begin with p = (-m) mod 8 zero pad bits followed
by the 65m bits of the blocks. Block b starts at bit p + b of beat b and ends
in beat b + 1, so each beat after the first yields one block, shifted by
p + b bits (0 to 33). The shift is split into a byte step (0 to 4 bytes) in
cycle 1 and a bit step (0 to 7 bits) in cycle 2. The pad bits are never read.
Since k = 8m + ceil(m/8), the parser takes m as (k - 1) >> 3 from ``rd_info``
with the first beat and loads p into the shift counter.

The first bit of a block is its remaining sync bit (1 for data, 0 for
control). The 64-bit payload of every block, data and control alike, is
descrambled as d[n] = s[n] + s[n-39] + s[n-58] from the received bits of the
burst's blocks in order, with the history cleared at the first block of each
burst. The decoder then applies these rules.

.. list-table::
   :header-rows: 1

   * - block
     - inside a frame
     - outside a frame
   * - data
     - 8 bytes delivered
     - dropped
   * - start (0x78)
     - ends the frame as bad, opens a new one
     - opens a frame without delivering the preamble
   * - terminate with n bytes
     - delivers n bytes (n > 0) and ends the frame
     - ignored
   * - idle (0x1E) or any other type
     - ends the frame as bad
     - ignored
   * - last block of the burst, data
     - delivered as the last beat, bad
     - dropped

A frame keeps the allocation index of the block that opened it. A frame that
ends before any byte was delivered produces no beat at all.

Error handling
--------------

.. list-table::
   :header-rows: 1

   * - case
     - fragments
     - events
   * - HEC failure
     - none, and the rest of the region is skipped
     - ``lost_valid`` for the allocation, ``cnt_hec``
   * - PLI beyond the region
     - bytes up to the region end, last beat with ``frag_err`` and ``frag_lf``
     - ``lost_valid`` for the allocation, one cycle later
   * - PLI beyond a region that ends right after the header
     - one empty beat with ``frag_sof``, ``frag_eof``, ``frag_err`` and ``frag_lf``
     - ``lost_valid`` for the allocation
   * - one word left in a region where a header should start
     - the word is skipped
     - none
   * - 10G-EPON coding error or frame open at the burst end
     - last beat with ``frag_err``, empty when no byte is left to carry
     - none
   * - uncorrectable or late codeword
     - delivered as read
     - descriptor with ``uncorrectable`` set

The parser does not wait for a codeword's verdict before delivering its bytes,
which arrive 13 cycles earlier. The top marks the frames from ``frag_cw`` and
the descriptor.

Empty last beats
~~~~~~~~~~~~~~~~

A 10G-EPON frame can end in a block that carries none of its bytes (a
terminate with no data, or a coding error), and with a fixed latency the
previous beat has already left when that block is decoded. Such a frame is
closed by a beat with ``frag_eof`` and ``frag_empty`` set, which carries no
bytes, because ``frag_bytes`` = 0 means 8. The same beat closes the fragment
of an XGS-PON header whose PLI runs past a region that ends right after it.
The top treats it as an end of frame with nothing to append.

Bursts, descriptors and counters
--------------------------------

The parser pops the burst-queue head when the first beat of a burst's first
codeword arrives, and keeps that entry for the whole burst. A lost entry is
reported only while no burst is open, the pipeline is empty and no counter
update is pending, so its outputs follow those of the burst before it. It
then gives one descriptor (``lost`` set, index 0, first and last set,
corrected 0), one ``lost_valid`` per allocation in consecutive cycles, and a
counter update with ``upd_lost``.

A lost entry does not wait at the queue head for that moment. In the cycle
after it reaches the head, it is popped into one of four set-aside entries
(its mode, ONU, time and allocations, 70 bits each), unless the parser can
report it in that same cycle. The next burst's first beat then finds its own
entry at the head. This matters when that burst breaks the spacing rule: its
first codeword may follow the last codeword of the burst before by only 17
cycles, and the parser is then never idle in between. The lost burst is
reported once the parser is next idle, which is after the late burst, so its
descriptor, events and counter update follow the late burst's. Set-aside
entries are reported oldest first, and each report pulses ``lost_report`` to
the delineator for one cycle, in the cycle in which the descriptor is loaded.
The delineator opens no window while five lost bursts wait to be reported,
so the four entries always have room for every lost entry ahead of a found
burst, however many late bursts follow each other.

A delivered burst also names its allocations to the top as context hints,
so that the top can read their contexts before the first fragments arrive.
In the cycle after the burst's first beat arrives, ``hint_valid`` is high
with the first allocation on ``hint_alloc``, and each further allocation of
the burst follows in the next cycle, in burst order. A burst that starts
while hints of the one before are still going out replaces them, and the
top reads any allocation that missed its hint when its fragment arrives.
Both modes give hints, and a lost entry gives none.

A delivered burst gives one descriptor per codeword, with ONU, mode, time and
first allocation from the queue entry and index, first and last from
``rd_info``. A late codeword is reported uncorrectable with 0 corrected
symbols. The descriptor of the burst's last codeword also loads the counter
update: the sum of corrected symbols and the number of uncorrectable
codewords, each saturating at 1023. ``upd_req`` stays high until ``upd_ack``.

Every descriptor, lost ones included, takes the next value of a 3-bit
sequence counter that starts at 0 after reset, and ``frag_cw`` carries the
value of the beat's codeword.

The parser relies on these rules of the upstream units: the first beats of
two codewords are at least 17 cycles apart (32 within the spacing rule), and
a verdict arrives before the next codeword's first beat.

Profile memory and registers
----------------------------

``udf_prof`` keeps one 64-bit word per ONU in the single-port memory
(``udf_sram_prof``). Each cycle it grants the memory to one request in this
order: the write-back of a read-modify-write in flight, a threshold read, a
counter update, then a register access.

.. list-table::
   :header-rows: 1

   * - access
     - memory cycles
     - acknowledge
   * - threshold read
     - read in R
     - ``thr_ack`` in R + 2
   * - counter update
     - read in C, merge in C + 2, write in C + 3
     - ``upd_ack`` in C + 4
   * - register write of a profile half
     - as the update
     - ``reg_ack`` in C + 4
   * - register read of a profile half
     - read in C
     - ``reg_ack`` in C + 2
   * - port register
     - none
     - ``reg_ack`` in the cycle after ``reg_req``

Read-modify-write sequences run one at a time, and no register access starts
while one is in flight. The only accesses inside one are threshold reads,
which use cycles C + 1 and C + 2. A threshold read there for the same ONU
while a register write of the high half is in flight returns the new
threshold from that write, because the memory still holds the old one.

.. list-table:: Requests that meet on one ONU
   :header-rows: 1

   * - requests
     - outcome
   * - threshold read and update in one cycle
     - read first, then the update
   * - update and register write in one cycle
     - update first, then the write, and both are applied in full
   * - update arrives during a register write (or the reverse)
     - it starts after the write-back, and both are applied
   * - threshold read during a high-half register write
     - the old threshold if requested in the cycle of ``reg_req`` or the
       next, since the write follows the read, and the new one if later
   * - threshold read during an update
     - the threshold, which an update never changes
   * - register read during an update
     - served after the write-back, so it sees the updated word

The port registers, their reset values and the unmapped addresses (answered
with ``reg_err`` and zero data) are as in *Dacnis-UDF interface*, section
Register map. A write to a read-only counter is acknowledged without effect.
The counters add one for each cycle of ``cnt_burst``, ``cnt_lost``,
``cnt_hec`` and ``cnt_late`` and wrap at 32 bits.

Verification
------------

Three unit benches cover the units. Each prints ``BENCH PASS`` or
``BENCH FAIL`` as its last line, and each was seen to fail with
``+wrong_expect``, which corrupts one expected value.

.. list-table::
   :header-rows: 1

   * - bench
     - stimulus
     - checks
   * - ``udf_hec_tb``
     - 200 clean headers, every single and double error position on two
       random headers each, 20000 random triple errors
     - corrected header, failure flag
   * - ``udf_prof_tb``
     - reset values, every port register, unmapped addresses, counters, all
       128 profile words, saturation, each case of the table above at every
       cycle offset, 300 rounds of random traffic on three ONUs
     - read data, thresholds, final words against a model applied in
       acknowledge order
   * - ``udf_parse_tb``
     - cases ``xgs``, ``epon``, ``lost``, ``mixed``, ``reset`` and ``late``
       (``+case=NAME``) from ``tests/unit/gen_parse.py``
     - every fragment beat, context hint and descriptor at its exact cycle,
       lost events (at their exact cycle where a beat causes them),
       ``lost_report`` in the cycle before each lost descriptor, updates, HEC
       count

The cases are written into ``tests/cases/unit_parse`` by ``python3
tests/unit/gen_parse.py``. They cover bursts with and without PLOAMu and DBRu,
one to four allocations, frames across codewords, SDUs continued in the next
burst, corrected and failed headers, idle frames, PLIs beyond the region,
DBRu-only regions, a region that leaves one word, a burst of 68 codewords
whose corrected sum saturates, lost bursts of either mode between delivered
ones, 10G-EPON frames ending at every byte position, each coding error, bursts
of 1 to 55 blocks, random verdicts with uncorrectable and late codewords, and
a core reset in the middle of a 10G-EPON burst followed by a burst in the
first cycle after it. The ``late`` case puts one to four lost bursts behind a
burst whose last codeword has 15 beats, then a late burst whose first
codeword follows that codeword by 17 cycles, in both modes, and expects the
lost bursts after the late one. It also plays four late bursts in a row with
one lost burst ahead of each, so that the parser is not idle until the fourth
has ended. A ``lost_report`` pulse without a lost descriptor in the next
cycle, or a lost descriptor without one, is an error. Copies of the parser
with fewer set-aside entries fail the case at seed 1.

.. list-table::
   :header-rows: 1

   * - parser
     - errors in ``late``
   * - no set-aside entries, on the earlier ``late`` case of one or two lost
       bursts (the late burst parsed with the lost entry's layout)
     - 453
   * - two set-aside entries
     - 1031
   * - three set-aside entries
     - 693

No case starts a burst while hints of the one before are still going out,
because first beats of two bursts are at least 17 cycles apart, so the
replacement of hints is not played.

Synthesis
---------

A unit synthesis at the slow corner with RVT and LVT cells gave the figures
below. They are estimates before layout, and the profile memory's timing is
the kit's typical view. Both netlists were proved equivalent to the RTL.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - cells
     - registers
     - worst path
   * - ``udf_parse``
     - 1.0416 ns
     - 6399
     - 957
     - header correction, cube sum to failure flag
   * - ``udf_parse``
     - 0.85 ns
     - 6422
     - 957
     - header correction, cube sum to failure flag
   * - ``udf_prof``
     - 1.0416 ns
     - 1906
     - 557
     - 32-bit event counter, with about 0.5 ns to spare
