Reed-Solomon decoder
====================

``udf_rsdec`` corrects up to 16 symbol errors in each codeword of the symbol
stream and passes the message bytes on to the parser, eight per cycle. It
handles RS(255,223), RS(248,216) and every shortened last codeword of either
with the same hardware, because the code is the same and only the message
length k differs. Mode, length and the codeword's info travel with the
codeword in its record, so codewords of the two standards can follow each
other without any unit-wide setting.

The decoder is built from five parts:

- the syndrome array (``udf_rs_syndrome``), 32 Horner accumulators that take
  two symbols per cycle
- the codeword buffer (``udf_sram_cwbuf``, one 128x64 1R1W macro), a ring of
  8-byte entries that keeps the message bytes of each codeword
- the key-equation solver (``udf_rs_solver``), Berlekamp-Massey with an
  inverse table, running two codewords at once
- the Chien search (``udf_rs_chien``), 16 positions per cycle, which also
  forms the verdict
- the error-value stage (``udf_rs_forney``), eight positions per cycle in
  step with readout

Cycle numbers below count from the cycle in which a codeword's last symbol is
on ``sym_valid`` (cycle 0).

Ports
-----

The symbol stream and the readout stream are those of the port partition
(Port partition, Inner interfaces).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock and synchronous active-low reset
   * - ``scan_en``
     - in
     - test enable for clock gates, unused because the decoder has none
   * - ``sym_valid`` ... ``sym_info[24:0]``
     - in
     - symbol stream
   * - ``rd_valid`` ... ``rd_late``, ``vd_valid``, ``vd_corrected[4:0]``, ``vd_uncorr``
     - out
     - readout stream and verdict
   * - ``cnt_late``
     - out
     - one-cycle pulse for each codeword passed on late, with its ``vd_valid``

The parameter ``SOLVER_MULTS`` is 33. Elaboration stops with an error for any
other value (see Solver size).

Operation
---------

Codeword positions are numbered in transmission order, t = 0 for the first
message byte to n - 1 for the last parity byte, with n = k + 32. The solver
scales syndrome S_j by alpha^(j(223 - k)) on its way in, which places every
codeword at the top of the full 255-symbol frame. Position t then has the
locator X = alpha^(254 - t), and the search tests x = 1/X = alpha^(t + 1). The
search and the error-value stage therefore start at the same point for every
length, and readout can follow the search from the first message byte.

The error values come from the final error locator sigma and the final
correction polynomial B of the Berlekamp-Massey iteration, so no evaluator
polynomial is needed:

   e(t) = 1 / (binv * sigma_odd(x) * B_rev(X))

Here sigma_odd holds the odd terms of sigma, B_rev(X) is the sum of
B_j X^(31 - j) over the 32 coefficients of B, and binv is the inverse of the
discrepancy that last changed the register length L.

A codeword is uncorrectable when L is above 16, when the search finds a root
at a position from n to 254, or when the number of roots inside the codeword
differs from L. A correctable codeword reports ``vd_corrected`` = L. An
uncorrectable one reports 0 with ``vd_uncorr`` set.

Pipeline and latency
--------------------

.. list-table:: Codeword that does not wait for the solver
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - last symbol on ``sym_valid``
   * - 1
     - input register, last Horner step, syndromes written to the hold register
   * - 2
     - syndromes ready
   * - 2 or 3
     - load into the solver, with iteration 0 done during the load (cycle X)
   * - X + 1 to X + 62
     - iterations 1 to 31, two cycles each
   * - 65
     - take decided, coefficients loaded into the search and error-value stages
   * - 66
     - take: search of positions 0 to 15, evaluation for readout beat 0
   * - 67
     - product of the two values, buffer read of entry 0
   * - 68
     - scaling by binv, read data registered
   * - 69
     - inverse, correction of beat 0
   * - 70
     - first readout beat, ``rd_valid``
   * - 81
     - search of positions 240 to 255
   * - 83
     - ``vd_valid``

Beat i of the codeword follows at cycle 70 + i, one every cycle. The load
cycle X is 2 or 3 because the two register sets of the solver alternate
between its stages (see Solver schedule). A codeword loaded in cycle 2 is
held one cycle at the end, so the take is always in cycle 66. Both latencies
are therefore fixed, 70 cycles to the first beat and 83 to the verdict.

The take is decided one cycle ahead, and in that cycle the search and the
error-value stage load sigma, B and binv as they will stand in the take cycle
(for a codeword whose last iteration is still running, straight from the
update stage). The take cycle then evaluates from registers alone.

A codeword that waits is taken as soon as its solve is done, and its beats
and verdict come later by the wait. The take stage accepts a codeword at most
every max(beats, 17) cycles, so a search, a verdict and a readout never
overlap their successors.

Solver schedule
---------------

Each codeword needs 32 Berlekamp-Massey iterations. Iteration 0 (sigma = 1 +
S_0 x) is done while the syndromes are loaded. Iteration r then takes two
cycles. The discrepancy stage forms the 16 products sigma_i S_(r-i) and sums
them in two halves, and in the next cycle the update stage finishes the sum,
scales it by binv, updates sigma with 16 more products and, when the length
changes, loads B and binv. The solver holds two register sets in a ring. Every
cycle the set in the discrepancy stage moves to the update stage and the set
in the update stage moves back, so two codewords are solved at once, one
iteration every two cycles each.

.. list-table::
   :header-rows: 1

   * - cycle
     - discrepancy stage
     - update stage
   * - X
     - 
     - load, iteration 0
   * - X + 2r - 1
     - iteration r, products and half sums
     - the other codeword
   * - X + 2r
     - the other codeword
     - iteration r, update of sigma, B, L and binv
   * - X + 63
     - results ready
     - 

A load replaces the register set that is in the update stage, so it needs
that set to be empty or taken in the same cycle, and loads are at least 31
cycles apart. A loaded codeword therefore runs in the stage phase of its load
cycle, which is why a codeword may wait one cycle for alignment.

.. list-table:: Arithmetic in the solver
   :header-rows: 1

   * - unit
     - count
   * - discrepancy multipliers
     - 16
   * - update multipliers (binv scaling and 16 coefficients)
     - 17
   * - syndrome scaling multipliers (one at load, two in the update stage)
     - 3
   * - inverse tables (discrepancy, and S_0 at load)
     - 2

Solver size
-----------

``SOLVER_MULTS`` counts the discrepancy and update multipliers. Only 33 is
built. Fewer multipliers cannot hold two codewords, and the stages then take
more cycles per iteration. The table gives the start interval (the shortest
time between two codewords' solver loads) that each value would give.

.. list-table::
   :header-rows: 1

   * - ``SOLVER_MULTS``
     - cycles per iteration
     - start interval
   * - 9 to 15
     - 4
     - 130
   * - 16
     - 3
     - 98
   * - 17 to 32
     - 2
     - 66
   * - 33 (built)
     - 2, two codewords at once
     - 31

Codeword buffer
---------------

The buffer is a ring of 128 entries of 8 bytes. A codeword is given
ceil(k/8) consecutive entries when its first symbol arrives, and each message
byte is written with the macro's bit mask into its lane (byte t in entry
t / 8, lane t mod 8, lane 0 in bits 63:56). Parity bytes are not kept.
A beat can carry a single symbol anywhere in a codeword (the compactor sends
one whenever only one byte is whole, which is common in 10G-EPON), so a pair
of bytes can start in lane 7. Its second byte is then held in a spill
register and written into lane 0 of the next entry one cycle later, in the
same write as the next beat's bytes, which always fall in that entry.
Entries are freed one by one as readout reads them. The write register and
the read register sit next to the macro, so neither port has logic between a
flop and a pin, and the read data is registered before the correction.

No write may land outside the entries of the codeword being received. The
decoder's unit testbench checks every write against the allocated region and
the occupancy against 128. The records of codewords in flight are held in a
queue of 16, whose overflow it checks as well. These checks were assertions
in ``udf_rsdec`` at first, but gate-level runs start every register at
random before the first reset, and the assertions fired on that state.

The worst legal occupancy is 60 entries. It comes from a full codeword (28
entries) waiting for readout, a shortened last codeword short enough to wait
for the solver (at most 30 message bytes, 4 entries), and the next burst's
first full codeword being received (28 entries). Back-to-back full codewords
hold at most 56.

Spacing rule
------------

A burst's first codeword gets the fixed latency if its last symbol is on
``sym_valid`` at least 30 cycles after the load cycle X of the codeword before
it. A codeword that does not wait is loaded 2 or 3 cycles after its last
symbol, so two bursts whose codewords end at least 33 cycles apart always
meet the rule. Later codewords of a burst may come closer. Such a codeword
waits for the solver and is corrected normally, with its latency longer by
the wait.

.. list-table:: Examples
   :header-rows: 1

   * - traffic
     - codeword ends apart (cycles)
     - result
   * - shortest XGS-PON bursts (one 44-byte codeword each)
     - 34
     - every codeword at the fixed latency
   * - full codewords at one word per cycle
     - 124 or 128
     - every codeword at the fixed latency
   * - full XGS-PON codeword, then a last codeword of 8 bytes
     - 20
     - the short codeword loads 31 cycles after the full one (13 or 14 cycles
       after its own end) and is corrected 11 or 12 cycles later than the
       fixed latency
   * - first codeword of the next burst after that
     - at least 44 after the short codeword
     - fixed latency

The hardware does not test the rule itself. A burst's first codeword is late
only if it cannot be loaded in cycle 2 or 3, so a codeword outside the rule
may still be corrected on time when the solver happens to be free (for
example in a train of bursts whose codewords end 32 cycles apart).

Behaviour out of range
----------------------

A codeword is passed on late in three cases:

- it is a burst's first codeword and cannot be loaded in cycle 2 or 3
- its syndromes are complete while the hold register still holds a codeword
  that waits for the solver
- the buffer has fewer free entries than it needs, in which case its bytes
  are not written and it is read out as zeros

A late codeword skips the solver and is taken in its turn. Its message is
read out uncorrected with ``rd_late`` set on the first beat, its verdict has
``vd_corrected`` = 0 and ``vd_uncorr`` = 1, and ``cnt_late`` pulses with that
verdict. Codewords in flight keep their entries, their solver set and their
place in the order. A codeword that follows a late one may be read out later
than the fixed latency.

An uncorrectable codeword is known only at its verdict, 13 cycles after its
first beat. Beats 0 to 13 of such a codeword carry the error values at any
roots that the search found in them, because they leave before the verdict,
and beats from 14 on are passed unchanged. When L is above 16 no beat is
changed. The parser must treat every byte of a codeword with ``vd_uncorr`` set
as bad.

Verification
------------

The unit testbench ``tb/unit/udf_rsdec_tb.sv`` drives the stimulus in
``tests/cases/unit_rsdec`` and checks every readout beat (data, byte count,
flags and info), every verdict, the 70 and 83 cycle latencies of each burst's
first codeword within the rule, and the number of ``cnt_late`` pulses. It
ends with ``BENCH PASS`` or ``BENCH FAIL``. With ``+wrong_expect`` one
expected data bit of the first beat is inverted, and the bench then ends with
``BENCH FAIL`` (``make unit`` runs that control). The files are written by
``tests/unit/gen_rsdec.py`` from the reference model ``model/rs.py``, which
implements the same algorithm with the same verdict rule. The expected bytes
of an uncorrectable codeword's first 14 beats come from the model's
``search_corrections``.

.. list-table:: Cases
   :header-rows: 1

   * - group
     - codewords
   * - no errors, 1 to 16 random errors, errors at the first position, the
       last position and both ends, 17, 20 and 40 errors, both modes, full
       length
     - 46
   * - k = 1, 8, 100, 216, 223 with 0, 3 and 16 errors and errors at both
       ends, and k = 1 with 18 errors
     - 21
   * - five full codewords back to back at one word per cycle, each mode
     - 10
   * - full codeword followed by an 8-byte last codeword, twice
     - 4
   * - trains of shortest bursts, 34 and 32 cycles apart, alternating modes
     - 16
   * - out of rule: first codeword 20 cycles after a full one, first codeword
       while a short codeword waits, a burst of one-byte codewords
     - 10
   * - recovery after each out-of-rule case
     - 2
   * - random bursts of one to three codewords with up to 17 errors, each
       burst as close as the spacing rule allows
     - 32
   * - 10G-EPON lengths (k = 9, 57, 163, 220) with one-symbol beats inside
       the codeword, among them one at the first symbol, and three bursts
       of three codewords with 12 one-symbol beats each
     - 15

.. list-table:: Results
   :header-rows: 1

   * - run
     - result
   * - testbench, Verilator and the simulator
     - BENCH PASS, 156 codewords, 3067 beats, 117 latency checks, 3 late
   * - same, random start state
     - BENCH PASS
   * - same, one expected byte changed by hand
     - BENCH FAIL at that beat
   * - ``make unit``, the simulator, seeds 1 to 3 and ``+wrong_expect``
     - BENCH PASS on every seed, BENCH FAIL with the control (codeword 0
       beat 0)

.. list-table:: First synthesis, slow corner, no layout
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 35,388, of them 4,188 flip-flops
   * - worst setup slack with estimated wires, 1.0416 ns
     - 14 ps (search, first block)
   * - worst setup slack without wires, 5% derate
     - 57 ps (update stage into the search load)

These figures are estimates, because the buffer macro has a typical-only
timing view and nothing has been placed.
