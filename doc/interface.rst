Dacnis-UDF interface
====================

This document specifies what is seen at the pins of ``udf_top`` and at the
boundary of each ``udf_port`` partition: the line formats that the PHY
delivers, the grant records, the egress and descriptor streams, and the
register map. The testbench and the reference model are written from it.

Conventions
-----------

All buses are written most significant bit first. A byte stream is carried
with its first byte in the most significant byte of a word (``eg_data[63:56]``
holds byte 0 of a beat). On the PHY side bits are in transmission order, and
the earliest bit of a word is ``phy<p>_data[15]``. Within a byte the most
significant bit is sent first.

Every output of ``udf_top`` is driven from a flip-flop. Every input is
sampled by a flip-flop of its own clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - description
   * - ``clk_core``
     - core clock, 1.0416 ns (960 MHz) in stepping A, 1.000 ns in stepping B
   * - ``clk_cfg``
     - register-port clock, 5.0 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - core reset, active low, asserted and released through a synchronizer
       on ``clk_core``
   * - ``rst_cfg_n``
     - register-port reset, active low, asserted and released through a
       synchronizer on ``clk_cfg``

``clk_cfg`` may stop between register accesses; the core domain runs on
without it.

A reset must be held low for at least 8 cycles of its own clock. Both edges
of the pin pass the synchronizer. Counting the first ``clk_core`` edge that
samples ``rst_core_n`` low as edge 1, ``gnt_ready`` falls at edge 3, so no
record is taken at edge 4 or later. The logic takes its reset at edge 4, and
``eg_valid`` and ``bd_valid`` fall then. The logic leaves reset at edge 4
counted in the same way from the first edge that samples the pin high.
``rst_cfg_n`` follows the same count on ``clk_cfg``, and ``cfg_ack`` falls at
its edge 4. The logic behind each reset uses synchronous reset.

A reset of the core domain alone clears every partition, the grant skid
register, the stitchers, the open-frame flags, the egress and descriptor
queues and every core counter. The ONU profiles and the context residues are
held in SRAM and are not cleared. During a core reset ``gnt_ready`` is low,
``eg_valid`` and ``bd_valid`` are low, and a register access is completed with
``cfg_ack`` and ``cfg_err`` high, ``cfg_rdata`` zero and no effect.

A reset of the register-port domain alone returns ``cfg_ack`` to low and
abandons the access in progress on the ``clk_cfg`` side. If the core side had
already started that access, the core side completes it, and the result is
discarded. Either side ignores the other after its own reset until it sees
the other idle (request low on the core side, acknowledge low on the
register side).

Ports
-----

Every port below belongs to ``clk_core`` except the register port.

PHY gearbox, west edge, for each port p from 0 to 3:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - description
   * - ``phy<p>_data[15:0]``
     - in
     - 16 received bits, earliest in bit 15
   * - ``phy<p>_valid``
     - in
     - the word is valid; no back-pressure exists

Grant bus, north edge:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - description
   * - ``gnt_valid``
     - in
     - a grant record is offered
   * - ``gnt_data[47:0]``
     - in
     - the record
   * - ``gnt_ready``
     - out
     - the skid register can take a record; low in reset and while both
       entries are full

A record is taken in a cycle where ``gnt_valid`` and ``gnt_ready`` are both
high. ``gnt_ready`` is registered, so the skid register has two entries: one
for the record that may arrive in the cycle after it fills.

Register port, north edge, ``clk_cfg``:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - description
   * - ``cfg_req``
     - in
     - request, held high until ``cfg_ack`` is seen high
   * - ``cfg_write``
     - in
     - 1 for a write, 0 for a read, stable while ``cfg_req`` is high
   * - ``cfg_addr[15:0]``
     - in
     - word address, stable while ``cfg_req`` is high
   * - ``cfg_wdata[31:0]``
     - in
     - write data, stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - the access is complete; held high until ``cfg_req`` falls
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid while ``cfg_ack`` is high
   * - ``cfg_err``
     - out
     - the address is unmapped or the core is in reset, and the access had
       no effect; valid while ``cfg_ack`` is high

The handshake is four-phase. The master raises ``cfg_req``, the slave raises
``cfg_ack``, the master lowers ``cfg_req``, and the slave lowers ``cfg_ack``.
A new request may start once ``cfg_ack`` is low.

Egress, east edge:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - description
   * - ``eg_valid``
     - out
     - a beat is offered
   * - ``eg_ready``
     - in
     - the beat is taken when both are high
   * - ``eg_data[63:0]``
     - out
     - up to 8 bytes, byte 0 in bits 63:56
   * - ``eg_bytes[2:0]``
     - out
     - valid bytes in the beat, 0 meaning 8; below 8 only on an EOP beat
   * - ``eg_sop``
     - out
     - first beat of a frame
   * - ``eg_eop``
     - out
     - last beat of a frame
   * - ``eg_port[1:0]``
     - out
     - the port that received the frame
   * - ``eg_source[6:0]``
     - out
     - the allocation index of the frame
   * - ``eg_err``
     - out
     - the frame is bad; valid on an EOP beat, 0 on others

While ``eg_valid`` is high and ``eg_ready`` is low, the beat and its tags stay
unchanged.

Burst descriptors, east edge:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - description
   * - ``bd_valid``
     - out
     - a descriptor is offered
   * - ``bd_ready``
     - in
     - the descriptor is taken when both are high
   * - ``bd_data[71:0]``
     - out
     - the descriptor

Clock, reset and test, south edge: ``clk_core``, ``rst_core_n``, ``scan_en``,
``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``. In functional mode
``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1, and chain n
shifts from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 are in the
partitions (``u_port<p>`` holds chains 4p to 4p+3), chains 16 to 18 hold the
top's ``clk_core`` flip-flops and chain 19 its ``clk_cfg`` flip-flops.

Grant records
-------------

Bits 47:46 give the kind of record.

.. list-table::
   :header-rows: 1

   * - kind
     - record
   * - 0
     - allocation
   * - 1
     - frame count, low part
   * - 2
     - frame count, high part
   * - 3
     - ignored

Allocation record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 45:44
     - port
     - the PON port (partition) that receives the burst
   * - 43
     - mode
     - 0 XGS-PON, 1 10G-EPON
   * - 42
     - first
     - this allocation opens a burst
   * - 41
     - last
     - this allocation closes its burst
   * - 40
     - ploam
     - XGS-PON: the burst carries a PLOAMu message; read on a first allocation
   * - 39
     - dbru
     - XGS-PON: this allocation begins with a DBRu
   * - 38:32
     - onu
     - ONU number, 0 to 127
   * - 31:25
     - alloc
     - allocation index, 0 to 127, per port
   * - 24:12
     - size
     - the allocation's length in 4-byte units (DBRu included)
   * - 11:0
     - start
     - arrival-time bits 16:5 at which the burst's search window opens;
       read on a first allocation

A burst is one to four consecutive allocations of one port, from a record
with ``first`` set to one with ``last`` set. Mode, ONU, PLOAMu flag and start
are taken from the first record. In 10G-EPON mode ``size`` must be even (whole
64-bit blocks), and ``ploam`` and ``dbru`` are ignored.

Frame count records carry the 51-bit superframe count of the downstream frame
whose grants follow. The low record holds count bits 25:0 in bits 25:0, and
the high record holds bits 50:26 in bits 24:0. Their other bits are ignored.
The high record completes the
count: each partition stores it as a new frame, and every allocation record
taken after it belongs to that frame. Up to four frames can have allocations
queued at once.

While an XGS-PON SDU is open on an allocation index, that index must not
carry a 10G-EPON burst. Records for one port must be sent in burst order. Each partition queues up
to eight allocation records. ``gnt_ready`` falls while the queue of the port
named by the record at the head of the skid register is full, so a full port
holds up the whole bus.

PHY line formats
----------------

A burst on port p is a guard time, a preamble, a delimiter and the burst's
FEC codewords, followed by guard time. The delineator searches for the
delimiter only while the search window is armed. The window opens in the
first cycle, after the burst's records have reached the head of the port's
queue and the previous burst has ended, in which arrival-time bits 16:5 minus
``start`` (modulo 4096) is below 2048, so a start up to about 65 us in the
past opens it at once. It stays open for the number of cycles in the port's
window register. A hit is a position where the
received bits differ from the port's delimiter register in no more than the
ONU profile's threshold bits. The earliest hit in the window wins, and later
hits until the burst ends are ignored. A window that closes with no hit makes
the burst lost. A delimiter whose last word reaches the pins less than 16
cycles after the first cycle after a window that closed with no hit may be
missed.

XGS-PON
~~~~~~~

The delimiter is 64 bits. The burst's data is, in order: the XGTC burst
header (4 bytes), the PLOAMu (48 bytes, if flagged), each allocation's region
(its ``size`` times 4 bytes: a 4-byte DBRu if flagged, then XGEM frames), and
the burst trailer (4 bytes). If the total is L bytes, the data is cut into
n = ceil(L/216) codewords of 216 data bytes, the last one holding the
remaining L - 216(n-1) bytes. Each codeword is its data bytes followed by 32
parity bytes.

Everything after the delimiter is scrambled by XOR with the sequence of the
58-bit frame-synchronous scrambler. Its state r[57:0] is preloaded at the
first bit after the delimiter with ``{count[50:0], 7'b1111111}``, where count
is the superframe count of the frame to which the burst's first allocation
belongs. For each bit, the key bit is k = r[57] ^ r[38], the received bit is
XORed with k, and the state becomes ``{r[56:0], k}``.

The burst header holds ONU-ID (10 bits), Ind (9 bits) and HEC (13 bits). The
parser skips it: its HEC is not checked, and it is not compared with the
grant.

An XGEM header is 8 bytes: PLI (bits 63:50, payload length in bytes), key
index (49:48), XGEM port-ID (47:32), options (31:14), LF (13, last fragment)
and HEC (12:0). The payload follows, padded with zeros to a multiple of 4
bytes. A header with PLI 0 is an idle frame. It carries nothing and leaves an
open SDU of its allocation as it is, whatever its LF bit. Frames fill
the allocation's region exactly. The DBRu, PLOAMu and trailer are checked by
nobody and are not delivered.

Header error control: bits 12:1 of the HEC are the remainder of the header's
bits 63:13 (times x^12) divided by the BCH generator
g(x) = (x^6 + x + 1)(x^6 + x^4 + x^2 + x + 1) = x^12 + x^10 + x^8 + x^5 + x^4
+ x^3 + 1, and bit 0 makes the parity of all 64 bits even. The parser
corrects any one or two bit errors in the 64 bits and flags three or more
that it detects as a HEC failure.

10G-EPON
~~~~~~~~

The delimiter is the 66-bit burst delimiter block. The data is a sequence of
66-bit blocks, each a 2-bit sync header and a 64-bit payload. An allocation of
``size`` units is size/2 blocks, and the burst is the sum of its allocations.
The blocks are grouped into codewords of 27 data blocks, the last one holding
the remaining m blocks (1 to 27). A codeword of m data blocks carries
k = ceil((65m + 29)/8) message bytes (223 for a full one) and 32 parity bytes.
The message is 8k - 65m zero pad bits that are not sent, followed by the 65
bits that remain of each data block when its first sync bit is dropped, in
order. The parity is sent as four 66-bit blocks whose 2-bit headers are sent
as 00 and dropped. Leading zero symbols change no parity byte, so the decoder
takes the codeword as a shortened one of ceil(65m/8) message bytes (220 for a
full one), whose first byte begins with (-65m mod 8) zero pad bits.

Block payloads are scrambled before the parity is computed by the
self-synchronous scrambler x^58 + x^39 + 1: the sent bit is
s[n] = d[n] ^ s[n-39] ^ s[n-58], over the 64-bit payloads of every block of
the burst that is not a parity block, in order, with s of negative index 0 at
the start of each burst. Control blocks (idle, start, terminate) are scrambled
as data blocks are. Sync headers and parity blocks are never scrambled.

A data block has sync header 01 and eight data bytes. A control block has 10
and its first payload byte is its type: 0x1E idle, 0x78 start (the next seven
bytes are the preamble and are not delivered), and 0x87, 0x99, 0xAA, 0xB4,
0xCC, 0xD2, 0xE1 and 0xFF terminate with 0 to 7 data bytes that follow the
type byte. A frame is the data from the block after a start to the terminate.
Any other type or header ends the frame in progress as bad.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Both modes use symbols of GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 and the generator polynomial with roots
alpha^0 to alpha^31. The first message byte is the highest-order coefficient.
RS(248,216) and RS(255,223) are both the shortened forms of RS(255,223), as
are the shortened last codewords.

Burst descriptors
-----------------

One descriptor is issued for each codeword, and one for a lost burst.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 71:70
     - port
     - the PON port
   * - 69
     - mode
     - 0 XGS-PON, 1 10G-EPON
   * - 68:62
     - onu
     - the burst's ONU
   * - 61:55
     - alloc
     - the burst's first allocation index
   * - 54:45
     - index
     - the codeword's index in the burst, from 0
   * - 44:40
     - corrected
     - corrected symbols, 0 to 16
   * - 39
     - uncorrectable
     - the decoder found more errors than it can correct
   * - 38
     - first
     - the burst's first codeword
   * - 37
     - last
     - the burst's last codeword
   * - 36
     - lost
     - no delimiter was found; index 0, first and last set, corrected and
       uncorrectable 0
   * - 35:32
     - reserved
     - 0
   * - 31:0
     - time
     - the count of the cycle in which the word holding the delimiter's last
       bit is sampled (lost burst: of the first cycle after its window); the
       word sampled three ``clk_core`` edges after the first edge that samples
       ``rst_core_n`` high has count 0

Each port's descriptors are issued in burst order, with one exception. A
lost burst is reported only after every codeword of the burst before it has
been read out. If the next burst breaks the spacing rule and its first
codeword is read out before then, the lost burst's descriptor follows that
burst's descriptors, and its lost allocations are closed after that burst's
fragments. A port counts its lost bursts (windows that closed with no hit,
and bursts that found the port disabled) until they are reported. While five
wait, the port opens no further window until one of them is reported, so its
allocation records queue up and can hold up the grant bus. Descriptors of
different ports are merged in round-robin order. A port queues up to eight descriptors at the
top; a descriptor that finds its queue full is dropped and counted.

Egress frames
-------------

A frame is the payload of one XGEM SDU (every fragment up to the one with LF
set) or one 10G-EPON frame, delivered on ``eg_source`` = its allocation index.
An SDU that began in an earlier burst of the same allocation continues with
the first frame of the allocation's next burst. Beats of different sources
may interleave. Within one source every beat is in order.

``eg_err`` is set on the EOP beat of a frame when any of these is true:

- any byte of the frame, or the terminate that ends it, came from a codeword
  marked uncorrectable;
- a HEC failure, a length beyond the allocation or a 10G-EPON coding error ended
  the frame;
- a lost burst, or a HEC failure, hid the frame's end: the frame is closed by
  an EOP beat with one zero byte that was not sent (``eg_bytes`` = 1). A bad
  frame whose end arrives as a beat without bytes after its last full beat
  has left ends the same way;
- the frame follows such a loss in its allocation and is its first frame to
  end after it (its start may have been lost);
- its reassembly ring was full.

Register map
------------

Addresses are word addresses. An access to an unmapped address completes with
``cfg_err`` high, reads zero and has no effect. A write to a read-only register
completes without ``cfg_err`` and has no effect. Unused bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ``id``
     - RO
     - 0x55DF0001
   * - 0x0001
     - ``scratch``
     - RW
     - read as written
   * - 0x0010 + p
     - ``ring_drops<p>``
     - RO
     - frames of port p ended because a reassembly ring was full
   * - 0x0014 + p
     - ``lost_closes<p>``
     - RO
     - open frames of port p closed by a loss
   * - 0x0018
     - ``bd_drops``
     - RO
     - descriptors dropped on a full queue
   * - 0x1000 + 0x200 p + a
     - port p, partition address a
     - see below
     - ``a`` from 0x000 to 0x1FF

Partition addresses:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000 + 2 n
     - ``profile<n>.lo``
     - RW
     - bits 31:0 of ONU n's profile word
   * - 0x001 + 2 n
     - ``profile<n>.hi``
     - RW
     - bits 63:32 of ONU n's profile word
   * - 0x100
     - ``delim_xgs.lo``
     - RW
     - XGS-PON delimiter bits 31:0 (bit 63 is sent first)
   * - 0x101
     - ``delim_xgs.hi``
     - RW
     - XGS-PON delimiter bits 63:32
   * - 0x102
     - ``delim_epon.lo``
     - RW
     - 10G-EPON burst delimiter bits 31:0 (bit 65 is sent first)
   * - 0x103
     - ``delim_epon.mid``
     - RW
     - bits 63:32
   * - 0x104
     - ``delim_epon.hi``
     - RW
     - bits 65:64 in bits 1:0
   * - 0x105
     - ``control``
     - RW
     - bits 15:0 window length in cycles (reset 1024), bit 16 port enable
       (reset 0)
   * - 0x106
     - ``bursts``
     - RO
     - bursts whose delimiter was found
   * - 0x107
     - ``lost``
     - RO
     - lost bursts
   * - 0x108
     - ``hec_fail``
     - RO
     - XGEM headers with a HEC failure
   * - 0x109
     - ``late_cw``
     - RO
     - codewords passed on uncorrected because they broke the spacing rule

Unlisted partition addresses are unmapped. Port counters are 32 bits and
wrap. Delimiter registers reset to 0. While a port is disabled its grants are
still queued and its bursts are reported lost.

ONU profile word (one per ONU and port, in the partition's profile memory):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:60
     - threshold
     - most delimiter bits that may differ for a hit
   * - 59:56
     - spare
     - read as written
   * - 55:40
     - lost
     - lost bursts, saturating at 0xFFFF
   * - 39:24
     - uncorrectable
     - uncorrectable codewords, saturating
   * - 23:0
     - corrected
     - corrected symbols, saturating at 0xFFFFFF

The profile memory is not cleared by reset, so software writes every ONU's
word before enabling a port.

Requests that meet
~~~~~~~~~~~~~~~~~~

Profile memory. Three requests use one ONU's word: the read of the threshold
when a burst's search is set up, the update of its counters when the burst
ends (read, add, write back), and register accesses. The memory serves at most
one in a cycle, with priority in that order. An update and a register write
are each a read-modify-write of the whole word, and no other write to that
word can come between the read and the write-back, so each is applied in
full: a register write that meets an update of the same ONU is applied before
or after it, and neither is lost. A threshold read that meets a pending
write-back is forwarded from it.

Context memories. The write-back of a source's residue and a read of the same
source in the next cycle return the written value.

Reassembly rings. A fragment that finds its ring full is dropped with the
rest of its frame, and the frame is closed with ``eg_err``.

Grant skid register. A record offered while ``gnt_ready`` is low is not
taken and must be held.

Register access in and after reset. An access while the core is in reset
completes with ``cfg_err``. An access that is in flight when a core reset
begins completes either with its normal result or with ``cfg_err`` high and
``cfg_rdata`` zero, and a write that completes with ``cfg_err`` in this case
may or may not have been applied. An access that starts in the first
``clk_cfg`` cycle after either reset is served normally once the other side
has been seen idle.
