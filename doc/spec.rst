Dacnis-UDF specification
========================

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, built in ASAP7. One block serves four PON ports. Each port has a
hardened partition, ``udf_port``, that finds the bursts on its PHY stream,
descrambles them, corrects their Reed-Solomon codewords and parses their
headers. The shared top, ``udf_top``, takes the grant bus from the DBA
engine, joins XGEM fragments that span bursts, and merges the four ports onto
one egress bus and one burst-descriptor bus. A line card holds four such
blocks for its 16 ports.

The pins, formats and registers are specified in *Dacnis-UDF interface*. This
document covers how the block works, its timing and its layout.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - partition, four copies
     - ``udf_port`` (``u_port0`` to ``u_port3``)
     - one clock, ``clk_core``; hardened once and placed four times, all R0
   * - top
     - ``udf_top``
     - holds the partitions as hard macros
   * - core clock
     - ``clk_core``
     - 1.0416 ns (960 MHz) in stepping A, 1.000 ns in stepping B
   * - register-port clock
     - ``clk_cfg``
     - 5.0 ns, asynchronous to ``clk_core``, top only
   * - modes
     - ``func``, ``shift``
     - shift: both clocks at 10 ns, ``scan_en`` = 1, ``scan_mode`` = 1

Setup is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates on
cells and nets, hold at the slow and fast corners. Uncertainty is 30 ps for
setup and 8 ps for hold on every clock in every mode.

Both resets are asynchronous at the pins and reach their logic through a
two-flop synchronizer and one more flip-flop in their own domain, and every
register behind them is reset synchronously, so
every functional flip-flop can be a scan flip-flop. In shift mode
``scan_mode`` holds the synchronized resets inactive. Every clock gate is an
integrated clock gate whose test enable is ``scan_en``. Scan chains never mix
clock domains, and no chain ends on a synchronizer's first stage.

Data path
---------

The partition takes one 16-bit word per cycle and never back-pressures the
PHY. Its line rate is 16 Gb/s against the 10.3 Gb/s of either standard, so a
port keeps up with any legal burst pattern. The units are listed in data-flow
order.

``udf_delin`` queues the port's allocation records and, before each burst's
search window opens, reads the ONU's delimiter threshold from the profile
memory and computes the burst's codeword count, the last codeword's length and
the scrambler preload. A shift window holds the last 81 received bits, and
each of the 16 bit offsets is compared with the delimiter. The 16 hits are
registered, and the burst-start decision takes one cycle: the earliest offset
is picked, and the offset, the mode and the codeword-counter reload value are
loaded together. The aligner then shifts the stream by the chosen offset.

``udf_descr`` removes the XGS-PON frame-synchronous scrambling ahead of the
decoder. ``udf_compact`` turns 10G-EPON blocks into the 65-bit form that the
code protects and inserts the pad bits. Both modes then reach ``udf_rsdec`` as
a stream of up to two symbols a cycle.

``udf_rsdec`` computes 32 syndromes with Horner accumulators while the
message bytes are packed into the codeword buffer. The key-equation solver is
Berlekamp-Massey on 33 general GF(2^8) multipliers, 16 in a discrepancy stage
and 17 in an update stage. The two stages work on two codewords at once, so a
solve takes 64 cycles and a new codeword can start every 32. The Chien search
tests 16 positions a cycle, starting at the first symbol sent, and readout
follows it one buffer entry (8 symbols) a cycle with the error values applied.

``udf_parse`` reads the corrected message bytes. In XGS-PON mode it parses the
XGTC burst header, the PLOAMu and DBRu where the allocation's flags say, and
the XGEM headers, whose HEC is checked and corrected. In 10G-EPON mode it
regears the 65-bit blocks, removes the self-synchronous scrambling (the second
tap of the descrambler) and decodes the frames. It sends fragments, lost-burst
events and one descriptor per codeword to the top.

``udf_prof`` holds the per-ONU profile and error counters in the partition's
single-port memory and the port registers.

At the top, ``udf_gnt`` routes allocation records to the ports' queues and
frame counts to every port. Each ``udf_stitch`` joins a port's fragments with
their source's saved residue and packs full beats into the port's reassembly
memory, in a head ring for the burst's first codeword and a tail ring for the
rest. ``udf_ctx`` keeps the residues and the open-frame flags of the 512
sources. ``udf_egress`` serves the ports in round-robin order and, within a
port, a one-entry priority slot first, then the head ring. ``udf_bdesc``
merges the descriptor queues.
``udf_cfg_if`` and ``udf_regs`` carry the register port across to the core
clock, and ``udf_time`` keeps the 32-bit arrival-time count.

Each unit is specified in its own section:

.. toctree::
   :maxdepth: 1

   partition
   units/frontend
   units/rsdec
   units/parse
   units/top

Solver size
-----------

The solver's multiplier count sets the start interval, and so the shortest
burst spacing that keeps the latency fixed. Every Berlekamp-Massey iteration
needs 16 products for the discrepancy and 17 for the update, 33 in all, and
t = 16 takes 32 iterations.

.. list-table::
   :header-rows: 1

   * - ``SOLVER_MULTS``
     - cycles per iteration
     - solve
     - start interval
   * - 9 to 10
     - 4
     - 130 cycles
     - 130 cycles
   * - 11 to 16
     - 3
     - 98 cycles
     - 98 cycles
   * - 17 to 32
     - 2
     - 66 cycles
     - 66 cycles
   * - 33
     - 2, two codewords interleaved
     - 64 cycles
     - 32 cycles

The shortest legal XGS-PON burst (4 guard, 4 preamble and 4 delimiter words
and one codeword of 12 data and 32 parity bytes) ends a codeword every 34
cycles, so only 33 multipliers keep every first codeword's latency fixed.
The RTL keeps the parameter and builds only 33.

Latency
-------

The bound runs from the cycle in which the word holding the last bit of a
burst's first codeword is at a west pin to the first egress beat that carries
bytes of that codeword, and to that codeword's descriptor, at the east pins.
It is at most 96 cycles in both modes. The partition's part is a fixed count
for every codeword length and error count. The top adds a fixed count, plus
one cycle for each other port's beat or descriptor ahead in the round-robin,
at most three.

.. list-table::
   :header-rows: 1

   * - segment
     - cycles
     - running total
   * - west pins to decoder input, aligned and descrambled or compacted
     - 4
     - 4
   * - syndromes final
     - 2
     - 6
   * - key-equation solver, with its start alignment
     - 65
     - 71
   * - Chien search of the first 16 positions, error values, first readout
       beat
     - 3
     - 74
   * - readout of the longest XGS-PON header layout (8 beats) and the parser
     - 11
     - 85
   * - partition output, stitcher, head ring, egress, round-robin (up to 3)
     - 10
     - 95
   * - descriptor: verdict at 87, partition output, queue, merge, round-robin
     - 8
     - 95

The table's header layout is the 4-byte burst header, the 48-byte PLOAMu, a
4-byte DBRu and the 8-byte XGEM header, so the first payload byte lies within
the codeword's first 64 bytes. No stage may be added to this path, and each
unit's section lists its cycles register by register.

The bound is not met in three kinds of case, so the latency target is open
(*Dacnis-UDF verification plan*, section Open faults):

- Readout gives one 8-byte beat a cycle, so every further 8 bytes ahead of
  the first payload add a cycle, whatever puts them there (idle XGEM frames,
  a first region cut short by a HEC failure, a first allocation of only a
  DBRu). A first payload at byte 104 leaves at cycle 97 with the port alone.
  A wider readout would not close it for every layout. The Chien search
  reaches the last data bytes of a codeword (208 to 215) in its fourteenth
  cycle, so even a readout and parse that kept pace with it would give such a
  payload to the top at cycle 90, and the top's path with the port alone
  takes 7 more. Only a shorter solve would, and with at most 33 multipliers an
  iteration takes two cycles (each half alone fills most of a cycle at the
  slow corner).
- A first beat waits for every older beat of its own allocation, since
  order within a source is kept, and one egress beat a cycle is shared by
  four ports. The egress serves first the ports whose beats hold back a
  first beat, one already at the top or one of a burst whose first codeword
  has ended and whose allocation has beats queued (*Top units*, section
  Reassembly rings), so these older beats leave at the egress's full rate
  while only one port needs them, even before the first beat arrives. This
  holds while those beats pass through the head ring's four flop entries.
  A port whose codeword streams in while the egress serves other ports'
  first beats spills into the single-port store, and the beats there can
  leave only once the readout's writes stop, so when all four ports end a
  full codeword in the same cycle and one of them follows at the shortest
  spacing with a burst of the same allocation, that burst's first beat
  leaves at cycle 98 or 99. When all four ports send such a pair, about 100
  older beats must leave before the second bursts' first beats, and no
  order meets the bound for every port. A first beat also waits behind its
  port's head ring when its source still counts as present in a ring
  without beats left (*Top units*, section Reassembly rings: a source
  pushed out of the ring's list of recent sources with beats left, or any
  source once more than four have been pushed out so, until the ring has
  been read past the last of them), or when a loss close of its own source
  takes the slot just ahead of it.
- When the first codeword's first full egress beat is its last payload beat,
  fills its frame's bytes to a multiple of 8, and belongs to a frame that goes
  on into the second codeword, the top holds that beat until the frame's next
  beat arrives, because only an EOP beat may carry fewer than 8 bytes (*Top
  units*, section Fragment path). The beat then goes with the second
  codeword's first beat of that frame into the tail ring. In 10G-EPON this
  is a first frame that starts in the block before the codeword's last one,
  with no frame ending earlier in the codeword. In XGS-PON every earlier
  fragment of the codeword must leave its SDU open with fewer than 8 bytes.

A codeword that is not the first of its burst may wait for the solver (see
the decoder's section), so only first codewords have a fixed latency. A
10G-EPON burst of one to three blocks can reach the decoder one cycle later
than the table says, because two symbols a cycle cannot keep up with the
bits of its first word. Such a burst carries no frame, and its descriptor
still leaves by cycle 96. The
descriptor's arrival time gives ranging the exact reference in either case.

Burst spacing
-------------

Within a burst, codewords follow each other as the line delivers them, and a
shortened last codeword may end fewer than 32 cycles after the one before it.
The decoder then holds it until the solver's next start, and it is corrected
normally. Between bursts, the first codeword of a burst must end late enough
that it finds the solver free on arrival. The exact rule, and the behaviour
when a burst breaks it, are given in the decoder's section. A codeword that
breaks the rule is passed on uncorrected, marked uncorrectable and counted in
``late_cw``, and no codeword in flight is harmed. A lost burst between the
two is then reported after the late burst (*Dacnis-UDF interface*, section
Burst descriptors).

Back-to-back bursts may alternate standards with only a few guard cycles.
The last codeword of one burst is then solved and corrected while the next
burst's first codeword fills the buffer. Mode and length travel with each
codeword, so the two never mix.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - every partition, the grant skid register, stitchers, open-frame and
       continuity flags, egress and descriptor queues, core counters, the
       core side of the register port
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - the ``clk_cfg`` side of the register port

The synchronizer delays assertion and release alike by three cycles, so the
logic stays in reset for as many cycles as the pin is low, which is longer than any pipeline
in the block needs to return to idle, since every control register is reset
directly. The profile memory and the context residues are not cleared; the
open-frame flags decide whether a residue is read at all. The register-port
handshake and its behaviour across each reset are given in *Dacnis-UDF
interface*, section Clocks and resets.

Size
----

The trial estimate was 24,000 cells per partition and 14,000 at the top,
110,000 in all. The first plan then set 48,000 cells for a partition and
28,000 for the top.

.. include:: size.rst

RTL freeze
----------

The RTL of both levels is frozen at commit ``3068aad``. From there on an RTL
change needs a reason from a sign-off report, a review or a failing test,
and its record in ``runs/`` names that reason. Coverage joins the landing
checks from the freeze on.

Fifteen RTL changes have followed the freeze. The parser carries the burst's
layout with each stage (``cbacbce``), because the loss run failed without it.
The context unit queues its write-backs (``0792441``), because the layouts
run failed on the write-back pattern of two ports that share a context
macro. The stitcher resets its merge state only on a local close
(``9eb5d60``), for a fault that was found by reading the units. Its spill
register became a queue of three entries (``0081bb9``), because the frames
run lost a beat when continued frames end in consecutive readout beats.
The parser sends context hints, which add two partition outputs, and the
context unit reads contexts ahead into prefetch slots (``fc36833``),
because the layouts run lost a context read when both ports of a pair read
in consecutive cycles. The parser sets lost bursts aside (``292be23``),
because its unit case of a late burst behind a lost one parsed that burst
and every later one with the entry of the burst before. A stitcher's
fragment takes over a lost event of its source that still waits in the
queue (``88dcf90``), because the top's unit bench showed a loss close
passed by the next burst's continuing fragment. The parser's set-aside
entries became four, and the delineator holds a window while five lost
bursts wait for their report (``04f5a5b``), because three lost bursts before
the parser was idle again still gave the first fault. The stitcher's
lost-event queue holds 32 events rather than 8, because the loss run's
queues traffic overflowed it with four lost bursts of open allocations
reported back to back. These nine are described in *Dacnis-UDF
verification plan*, section Faults found late. Five more came from review
cases 20 to 24 (*Design review*): the reset synchronizer's third
stage (``aeb26f4``), the stitcher's fresh residue for a fragment right
behind its own allocation (``adf888a``), the held full beat (``e2830c3``),
verdicts kept for waiting EOP beats (``dc4b98d``), and the priority slot
that lets a burst's first beat pass its port's queued beats, because the
latency run's loaded part left first beats up to 154 cycles late. The last,
from review cases 28 and 29, gave each ring a list of its recent sources
and the egress its order for ports with first-codeword beats (``40299db``),
because the frames run's loaded first beats behind allocations that shared
the low five bits, or behind their own allocation, left up to 156 cycles
late. The sixteenth gave each list a set of the sources pushed out with
beats left, the partition its ``burst_due`` and ``due_alloc`` outputs, and
the egress its order for ports whose beats hold back a first beat, because
the errors run's first beats of a fresh allocation after five other
sources, and behind their own allocation's full codeword while the other
ports held first-codeword beats, left up to 110 and 159 cycles late.

Floorplan
---------

The die is 1.3 times as wide as tall. The four partitions are stacked beside
the west edge with plain channels of at most 12 um between them, so that each
partition's PHY pins face the die's PHY pins across a narrow column that holds
their buffers, and its data flows west to east. The top region on the east side holds the six top memories in three
columns against the east edge, with their pins facing the logic. The
stitchers sit beside the partitions' east edges, the egress and descriptor
logic next to the memories, and the egress pins on M6 reach the east edge over
the memories. Grant and register ports enter on the north edge above the top
region.

Inside a partition the delineator fills the west third, the codeword buffer
sits on the south edge at the middle, and the profile memory on the north
edge at the east end. Every partition pin but the PHY ones is on its east
edge. The outline gives 52% utilization at the floorplan stage.

Partitions route on M1 to M6, and their power grid ends with straps on M5 and
M6, pinned on M6. The top routes signals up to M7, whose straps also land the
M8 and M9 mesh on the partitions' M6 pins. The static IR-drop limit of 3% is
shared out as 0.5% inside a partition and 2.5% from the bumps to the
partition pins and top cells. SLVT cells stay at or under 35% of each level's
cells.

The sizes and margins are derived in *Dacnis-UDF physical design*.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - use
     - count
     - wrapper
     - analysis power
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - codeword buffer, each partition
     - 4
     - ``udf_sram_cwbuf``
     - 2.0 mW
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - ONU profiles and counters, each partition
     - 4
     - ``udf_sram_prof``
     - 1.0 mW
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - reassembly store, one per port, top
     - 4
     - ``udf_sram_store``
     - 2.5 mW
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - source contexts, top
     - 2
     - ``udf_sram_ctx``
     - 1.5 mW

Both clocks of the two-port memory are ``clk_core``. Each memory has a model
of its own in the project with the kit's pin names. The kit gives these
memories a typical timing view only, so every figure that rests on it is an
estimate, and timing derates them by 10%.
