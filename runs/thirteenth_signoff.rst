Both steppings, thirteenth sign-off
==================================

``make signoff`` ran in a clean clone of commit ``c16cf7f`` with an empty
build folder and ``SIGNOFF_CORES=8 SIGNOFF_ARGS=--record THREADS=7``. It
built both levels with their hold repair and stepping B's rounds
(``thirteenth_route``, ``stepping_b_eleventh_round``) and ran the four whole
sign-off runs one after the other. Its verdicts are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  frozen       4 of 6 items passed, 232 s
           fail placement: 2 changes: input5636 (was 353.052 90.45 R180, is 353.16 90.45 R180), output5947 (was 337.716 166.05 R180, is 337.5 166.05 R180)
           fail listed: 2 frozen.except names that match no change: load_slew*, clockgate*

The top's round had moved two port buffers by 0.11 and 0.22 um, which the
except list did not name, and no cell of two names that it did. The list
now names this layout's kinds of moved standard cell, the ports' buffers
among them, and keeps the memories, partitions, taps, pins and outline
(``963cbbd``). The run of ``udf_top_b`` was stopped there, which also ended
``make signoff`` before the own checks. In the same clone at ``963cbbd``,
with the databases unchanged (the commits between add bench cases and
documents), ``signoff run signoff/udf_top_b.toml -j 8 --record`` and then
the own checks of ``scripts/signoff.sh`` one by one gave::

   SIGNOFF PASS udf_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   latency check: worst first beat 213 cycles, limit 96 (FAIL); the other 16 own checks passed

The sign-off command passes both levels in both steppings. The project's
own latency check fails on the cases that stay open in
``signoff/pending``, so the design is not signed off. A clean clone has no
locked folder beside it, so the lock check had nothing to compare and
reports N/A.

Figures
-------

Setup is in ``func`` at SS, hold the worst over corners (FF), each the
sign-off command's own figure. The tops are timed through the partitions'
timing views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``udf_port``
     - ``udf_top``
     - ``udf_port_b``
     - ``udf_top_b``
   * - period of ``clk_core``
     - 1.0416 ns
     - 1.0416 ns
     - 1.000 ns
     - 1.000 ns
   * - setup (twelfth sign-off)
     - +45.9 ps (+49.9)
     - +18.0 ps (+31.2)
     - +27.3 ps (+29.6)
     - +32.4 ps (+20.7)
   * - hold (twelfth sign-off)
     - +10.3 ps (+10.5)
     - +8.2 ps (+7.2)
     - +10.3 ps (+9.8)
     - +8.2 ps (+8.4)
   * - port skew of ``clk_core`` at SS
     - 12.3 ps
     - 19.0 ps
     - 12.4 ps
     - 19.0 ps
   * - worst clock slew at TT (bar 60 ps)
     - 24.9 ps
     - 43.6 ps
     - 24.9 ps
     - 43.6 ps
   * - power on the workload, TT
     - 24.88 mW
     - 148.02 mW
     - 25.77 mW
     - 153.01 mW
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.264% (2.5%)
     - 0.316% (0.5%)
     - 2.345% (2.5%)
   * - cells (size check, bar)
     - 49,764 (72,000)
     - 66,946 (84,000)
     - 49,764 (72,000)
     - 66,946 (84,000)
   * - coverage, lines and branches
     - 98.25%, 97.33%
     - 98.33%, 97.58%
     - 98.25%, 97.33%
     - 98.33%, 97.58%
   * - mutants caught, all and control
     - 29 of 30 (1 set aside), 17 of 20
     - 27 of 30 (2 proved equivalent), 14 of 20
     - 29 of 30 (1 set aside), 17 of 20
     - 27 of 30 (2 proved equivalent), 14 of 20
   * - frozen against stepping A (round)
     -
     -
     - 0 placement changes
     - 6 of 6 items, 313 standard cells moved by the except list

Against ``twelfth_signoff`` the top lost 13.2 ps of setup in stepping A,
on the paths from ``eg_ready`` into the egress's skid entries, which the
hold stage's buffer on ``eg_ready`` lengthened (``thirteenth_route``), and
gained 1.0 ps of hold.

Worst paths
-----------

The sign-off command's worst setup paths at SS and hold paths at FF in
``func``::

   udf_port    setup  +45.9 ps  time_now[6] -> u_delin.start_reached
               hold   +10.3 ps  u_rsdec.u_syndrome.syndromes[212] -> u_rsdec.u_solver.upper_queue[197] (SI)
   udf_top     setup  +18.0 ps  eg_ready -> u_egress.skid[0][38]
               hold    +8.2 ps  u_stitch1.spill[21] -> u_stitch1.u_store.u_macro (wd_in[21])
   udf_port_b  setup  +27.3 ps  u_parse.u_walk.x_region[7] -> u_parse.u_walk.x_left[11]
               hold   +10.3 ps  u_rsdec.u_syndrome.syndromes[212] -> u_rsdec.u_solver.upper_queue[197] (SI)
   udf_top_b   setup  +32.4 ps  u_stitch3.s4_context[56] -> u_stitch3.u_store.u_macro (addr_in[6])
               hold    +8.2 ps  u_stitch1.spill[21] -> u_stitch1.u_store.u_macro (wd_in[21])

Mutants
-------

Both draws changed with the RTL. The survivors outside the first-beat
logic fall in the places that the verification plan's bench limits argue
(the register port's ``cfg_err`` while an access waits, a prefetch slot's
source bit, the check of a port's oldest prefetch slot, the delineator's
aligned word outside a burst, the decoder's record of a dropped codeword
and its hold register)::

   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0
              10 (all): rtl/udf_recent.sv:82: bit 1 of a constant inverted in 'entry_source[i]', in the logic of u_stitch0.u_head_recent.probe_hit
              21 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              92 (control): rtl/udf_recent.sv:141: u_stitch0.u_tail_recent.pushed_over stuck at 0
              100 (control): rtl/udf_port.sv:326: bit 3 of a constant inverted in 'if (parse_start) begin', in the logic of u_port0.due_hold
              95, 96, 104, 107 (control)
   udf_port   14 (all): rtl/udf_port.sv:326: the value after 'if (parse_start) begin' stuck at 1, in the logic of awaiting_fragment
              91, 93, 100 (control); mutant 9 (all) set aside by the sign-off command

Mutant 92 is equivalent, although the command did not prove it: once the
set has overflowed, its last valid bit stays set until the set empties,
and that clears the overflow too, so the term that the mutant removes adds
nothing. It survived the round's own run at ``963cbbd`` as well. The
overflow as such is played since ``401afad`` and ``e4bf3d5``: a copy of
port 0's tail list that never sets it fails the backpressure run (``port
0 source 118 frame 0 ... byte 0 is 48, expected 58``). Mutants 10 and 100
and the partition's 14 change only the order in which the top serves its
ports, and the verification plan argues why no legal traffic shows them
(section Limits of the bench). Copies of mutant 10 for each of the list
entries 1 to 3 gave the same 93 cycles as the RTL in rounds built for
them; the copy for entry 0 fails the errors run.

Our own copies of the first-beat logic each fail a sign-off run of the
final bench: the old rule that counts every unlisted source as present
(errors), a list that ignores its set (backpressure), a set that never
overflows on any port (backpressure), the egress without its order or
without the due burst (errors, frames), the partition naming a DBRu-only
first allocation (errors), no first-beat flag (errors, frames) and the due
lookup with the old rule (errors, since ``d2fce49``).

Own checks
----------

Sixteen of seventeen passed, and the latency check failed::

   latency check: worst first beat 213 cycles, limit 96, log build/latency/latency.log
   latency check: FAIL

Its failures are the header layouts (97 to 108 cycles), the first beats
held for their frame's end (147 to 213), the four ports' bursts right
behind a full codeword of the same allocation (158 to 161), one port's
burst behind its own when all four codewords end in the same cycle (98 or
99) and a source still counted as present after its beats have left (110
to 113).

Flat timing of both levels together, from the databases of the hold repair
and of the rounds, with extracted parasitics, each mode and corner in a
session of its own::

   stepping A   func  setup slow  +19.14 ps     hold fast  +9.68 ps
                shift setup slow  +5,446.67 ps  hold fast +10.26 ps
   stepping B   func  setup slow  +19.19 ps     hold fast  +9.13 ps
                shift setup slow  +5,484.81 ps  hold fast +10.26 ps
   clk_core insertion, func: 372.4 to 535.4 ps at SS (skew 162.9 ps), 209.1 to 289.0 ps at FF

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (about 6,500 flops on each of the top's
``clk_core`` chains and 97 on ``clk_cfg``), the floorplan (partition
53.7%, die 358.560 x 275.670 um at 1.301, channels 5.07 to 5.14 um), the
SLVT share (0% at every level and stepping, LVT 10.94% in the partition
and 14.43% at the top after stepping B's rounds) and the IR sums (2.571%
and 2.661%) passed.

Bench cases of the repair
-------------------------

Each case fails on the RTL before the change it covers and passes on the
RTL of this run:

- errors, fresh allocations after five other sources on all four ports:
  on ``5835ac7`` 11 of 16 first beats fail, at 102 to 110 cycles (``first
  beat of burst 128 (port 3 source 99 frame 0 byte 0) took 106 cycles``);
- errors, an 8-byte frame behind its own allocation's full codeword after
  the other ports' codewords: 152 cycles on ``5835ac7``, 93 now; the same
  with all four codewords ending in one cycle moved to the latency run
  (159 cycles on ``5835ac7``, 98 or 99 now);
- errors, a first allocation that holds only a DBRu ahead of the frame's
  allocation while three ports stream: 104 to 119 cycles on ``2c93af7``,
  93 now;
- errors, the due lookup while other ports hold a pushed-out source
  (``d2fce49``, after this run's commit): a lookup with the old rule gives
  98 to 102 cycles, the RTL 93;
- backpressure, overflow of the pushed-out sets and a new burst of the
  fifth source (``401afad``, ``e4bf3d5``, after this run's commit): lists
  that ignore the overflow fail with frame errors.

Not run here: ``make release``, since its bars admit no open item. The
report figures are in ``runs/signoff.csv``.
