Port partition
==============

``udf_port`` deframes one PON port. It takes one 16-bit word per cycle from
the PHY gearbox on its west edge and sends fragments, lost-burst events and
codeword descriptors to the top from its east edge. It never back-pressures
the PHY, and nothing at the top back-pressures it.

Data flows through four units, west to east::

   phy -> udf_delin -> udf_descr (frame-synchronous) -> udf_compact
       -> udf_rsdec -> udf_parse (regear, self-synchronous descrambler,
          headers) -> top

``udf_prof`` owns the profile memory and the port registers. Cycle counts
below are counted from the cycle in which a word is at the west pins
(cycle 0).

Boundary
--------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - synchronized core reset from the top, active low, used synchronously
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the partition's four chains
   * - ``phy_data[15:0]``, ``phy_valid``
     - in
     - PHY word, west edge
   * - ``time_now[31:0]``
     - in
     - arrival-time count from ``udf_time``
   * - ``alloc_valid``
     - in
     - push an allocation record into the grant queue
   * - ``alloc_data[43:0]``
     - in
     - allocation record bits 43:0 (mode to start)
   * - ``alloc_space``
     - out
     - registered; at least two queue entries are free
   * - ``frame_valid``, ``frame_count[50:0]``
     - in
     - a completed superframe count; opens a new frame
   * - ``reg_req``
     - in
     - one-cycle register command
   * - ``reg_write``, ``reg_addr[8:0]``, ``reg_wdata[31:0]``
     - in
     - its kind, partition address and data, valid with ``reg_req``
   * - ``reg_ack``
     - out
     - one-cycle completion, some cycles after ``reg_req``
   * - ``reg_rdata[31:0]``, ``reg_err``
     - out
     - read data and unmapped-address flag, valid with ``reg_ack``
   * - ``frag_valid``
     - out
     - a fragment beat
   * - ``frag_data[63:0]``, ``frag_bytes[2:0]``
     - out
     - up to 8 payload bytes, first in bits 63:56; 0 means 8
   * - ``frag_sof``, ``frag_eof``
     - out
     - first and last beat of an XGEM payload or 10G-EPON frame
   * - ``frag_lf``
     - out
     - on the last beat: the SDU ends here (always 1 in 10G-EPON)
   * - ``frag_err``
     - out
     - on the last beat: a HEC failure, a length beyond the allocation or a
       coding error ended it
   * - ``frag_empty``
     - out
     - on the last beat: the beat closes the fragment and carries no byte
   * - ``frag_head``
     - out
     - the beat comes from the burst's first codeword
   * - ``frag_alloc[6:0]``
     - out
     - allocation index
   * - ``frag_cw[2:0]``
     - out
     - sequence number modulo 8 of the descriptor of the beat's codeword;
       every descriptor that the port sends, a lost burst's too, advances the
       sequence by one, from 0 after reset
   * - ``lost_valid``, ``lost_alloc[6:0]``
     - out
     - continuity of this allocation is lost: a lost burst (one event for
       each of its allocations) or a HEC failure
   * - ``hint_valid``, ``hint_alloc[6:0]``
     - out
     - context hint: an allocation of a burst whose first beat has reached
       the parser, one a cycle in burst order
   * - ``burst_due``, ``due_alloc[6:0]``
     - out
     - a burst is due: its first codeword's last symbols have reached the
       decoder, and its first fragment has not left or left less than four
       cycles ago. ``due_alloc`` is the first allocation of the burst that
       can carry a frame (see below)
   * - ``desc_valid``, ``desc_data[69:0]``
     - out
     - a descriptor, bits 69:0 of the top's descriptor layout

A fragment beat never holds bytes of two codewords, so it may hold fewer
than 8 bytes without being a last beat.

The top uses ``burst_due`` to send the beats that a burst's first beat will
follow ahead of other ports' beats (*Top units*, section Reassembly rings).
Bursts are parsed in the order in which their first codewords end, so while
a first codeword has ended and not yet been parsed, the oldest burst in the
burst queue is the one named. Once its parse has started, the burst just
parsed stays named until four cycles after its first fragment, the first of
a new codeword on the head path, when the top holds the beat itself. A
burst that sends no fragment stays named for 40 cycles after its parse
starts. An XGS-PON allocation whose region leaves no room for an XGEM
header after its DBRu cannot carry a frame, so the next one is named. A
lost burst at the head of the queue hides the burst behind it until it has
been reported.

Inner interfaces
----------------

Symbol stream, ``udf_compact`` to ``udf_rsdec``:

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``sym_valid``
     - one or two symbols
   * - ``sym_data[15:0]``
     - first symbol in bits 15:8
   * - ``sym_two``
     - both symbols valid; otherwise only bits 15:8
   * - ``sym_first``, ``sym_last``
     - the beat holds the codeword's first or last symbol
   * - ``sym_info[24:0]``
     - with ``sym_first``: {mode, k[7:0], burst_first, burst_last,
       index[9:0], spare[3:0]}, where k is the message length in bytes

The codeword is its k message bytes then 32 parity bytes. In 10G-EPON mode
k is ceil(65m/8) for m data blocks, and the message begins with the
(-65m mod 8) zero pad bits. The codeword's last symbol is on ``sym_valid`` 4
cycles after the word that held its last bit was at the west pins. The one
exception is a 10G-EPON codeword of one to three blocks, which can end 5
cycles after, because two symbols a cycle cannot keep up with the bits of its
first word. Such a burst is too short to carry a frame (the shortest frame
takes 10 blocks), and its descriptor still meets the latency bound.

Readout stream, ``udf_rsdec`` to ``udf_parse``:

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``rd_valid``
     - a beat of corrected message bytes, one every cycle from the first to
       the last beat of a codeword
   * - ``rd_data[63:0]``
     - up to 8 bytes, first in bits 63:56
   * - ``rd_bytes[3:0]``
     - 1 to 8; below 8 only on the last beat
   * - ``rd_first``, ``rd_last``
     - first and last beat of the codeword's message
   * - ``rd_info[24:0]``
     - the codeword's ``sym_info``, with ``rd_first``
   * - ``rd_late``
     - with ``rd_first``: passed on uncorrected, spacing rule broken
   * - ``vd_valid``
     - one cycle: the codeword's verdict
   * - ``vd_corrected[4:0]``, ``vd_uncorr``
     - corrected symbols and the uncorrectable flag

For a codeword that does not wait for the solver (every first codeword of a
burst within the spacing rule), the first readout beat is valid 70 cycles
after its last symbol was on ``sym_valid``, and the verdict 83 cycles after.
With the last symbol at the pins in cycle 0 these are cycles 74 and 87.

Burst queue, ``udf_delin`` to ``udf_parse``, pushed when a burst's search
ends (hit or window closed), depth 4:

.. list-table::
   :header-rows: 1

   * - field
     - description
   * - ``lost``
     - no delimiter found; no codewords follow
   * - ``mode``, ``onu[6:0]``, ``ploam``
     - from the burst's first allocation
   * - ``time[31:0]``
     - arrival time of the delimiter (window end for a lost burst)
   * - ``allocs[1:0]``
     - number of allocations minus one
   * - ``alloc<i>[6:0]``, ``size<i>[12:0]``, ``dbru<i>``
     - for i from 0 to 3

The head is popped with ``burst_pop``. The parser pulses ``lost_report`` for
one cycle each time that it reports a lost burst, and the delineator opens
no window while five lost bursts wait for that report.

Profile access, ``udf_delin`` and ``udf_parse`` to ``udf_prof``:

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``thr_req``, ``thr_onu[6:0]``
     - read the threshold of an ONU, held until ``thr_ack``
   * - ``thr_ack``, ``thr_value[3:0]``
     - one cycle, with the threshold
   * - ``upd_req``, ``upd_onu[6:0]``
     - a burst's counter update, held until ``upd_ack``
   * - ``upd_corrected[9:0]``, ``upd_uncorr[9:0]``, ``upd_lost``
     - amounts to add, saturating
   * - ``upd_ack``
     - one cycle, once the update is written

Port registers from ``udf_prof``: ``delim_xgs[63:0]``, ``delim_epon[65:0]``,
``window[15:0]`` and ``enable``. Counter pulses into it: ``cnt_burst`` and
``cnt_lost`` (``udf_delin``), ``cnt_hec`` (``udf_parse``) and ``cnt_late``
(``udf_rsdec``).
