Both steppings, twelfth sign-off
================================

``make signoff`` ran in a clean clone of commit ``46f891d`` with an empty
build folder and ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``, in 97 minutes.
It built both levels with their hold repair and stepping B's rounds
(``twelfth_route``, ``stepping_b_tenth_round``), ran the four whole
sign-off runs one after the other and then the project's own checks. Its
verdicts are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   failed: latency
   signoff: 16 passed, 1 failed

The sign-off command passes both levels in both steppings. The project's
own latency check fails on the cases that stay open in
``signoff/pending``, so the design is not signed off. An earlier run on
commit ``8310b3d`` gave the same verdicts and figures for ``udf_port``,
``udf_top`` and ``udf_port_b`` and failed ``udf_top_b`` on its frozen
placement, which then kept every start cell in place while the top's
round moved 1,870 standard cells. The requirements allow a round to move
cells, so the configuration now excepts the standard cells by name and
keeps the memories, partitions and taps (``36e1c10``). That run was
stopped there. A clean clone has no locked folder beside it, so the lock
check had nothing to compare and reports N/A.

Figures
-------

Setup is in ``func`` at SS, hold the worst over corners (FF), each the
sign-off command's own figure. The tops are timed through the partitions'
timing views. The partition's layouts are those of the tenth route, and
all its figures are as in ``tenth_signoff``.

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
   * - setup (eleventh sign-off)
     - +49.9 ps (+49.9)
     - +31.2 ps (+54.5)
     - +29.6 ps (+29.6)
     - +20.7 ps (+12.9)
   * - hold (eleventh sign-off)
     - +10.5 ps (+10.5)
     - +7.2 ps (+8.8)
     - +9.8 ps (+9.8)
     - +8.4 ps (+8.8)
   * - port skew of ``clk_core`` at SS
     - 8.7 ps
     - 21.7 ps
     - 8.8 ps
     - 21.7 ps
   * - worst clock slew at TT (bar 60 ps)
     - 31.0 ps
     - 45.4 ps
     - 30.5 ps
     - 45.4 ps
   * - power on the workload, TT
     - 25.00 mW
     - 147.47 mW
     - 25.88 mW
     - 152.43 mW
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.279% (2.5%)
     - 0.316% (0.5%)
     - 2.360% (2.5%)
   * - cells (size check, bar), top utilization
     - 49,572 (72,000)
     - 64,671 (84,000), 92.2%
     - 49,572 (72,000)
     - 64,671 (84,000), 92.2%
   * - coverage, lines and branches
     - 98.47%, 97.88%
     - 98.42%, 97.84%
     - 98.47%, 97.88%
     - 98.42%, 97.84%
   * - mutants caught, all and control
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20
   * - frozen against stepping A (round)
     -
     -
     - 5 of 5 items
     - 6 of 6 items, 1,870 standard cells moved by the except list

Against ``eleventh_signoff`` the top lost 23.3 ps of setup in stepping A
and 1.6 ps of hold, since its routed layout starts lower
(``twelfth_route``), and gained 7.8 ps of setup in stepping B, where the
round now repairs on the routed layout. The drops sum to 2.586% in
stepping A and 2.676% in stepping B, as before.

Worst paths
-----------

The sign-off command's worst setup paths at SS and hold paths at FF in
``func``::

   udf_port    setup  +49.9 ps  u_descr.state[30] -> u_compact.acc[55]
               hold   +10.5 ps  u_rsdec.u_solver.upper_partial[13] -> u_rsdec.u_solver.lower_sigma[62]
   udf_top     setup  +31.2 ps  u_stitch2.s4_ctx -> u_stitch2.u_store.u_macro (wd_in[14])
               hold    +7.2 ps  u_bdesc.queue[1075] -> u_bdesc.queue[1973]
   udf_port_b  setup  +29.6 ps  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_left[4]
               hold    +9.8 ps  u_descr.state[24] -> u_descr.state[33]
   udf_top_b   setup  +20.7 ps  u_time.time_now[6] -> u_port0 (time_now[6])
               hold    +8.4 ps  u_bdesc.queue[449] -> u_bdesc.queue[1009]

The top's worst setup path in stepping A runs from port 2's merge stage
into its store's write data, 178 um away. Its worst hold paths are scan
shifts between descriptor queue entries.

Mutants
-------

The top's draw changed with its RTL. Its survivors fall in the places that
the verification plan's bench limits argue (the register port's
``cfg_err`` while an access waits, a prefetch slot's source bit, the check
of a port's oldest prefetch slot, the delineator's aligned word outside a
burst, the decoder's record of a dropped codeword and its hold register)::

   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0
              21 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              94, 95, 102, 105 (control)
   udf_port   91, 93, 100 (control); mutant 9 (all) set aside by the sign-off command

No drawn mutant falls in the lists of recent sources or the egress order.
Our own copies of them (a source pushed out of a list counted absent, the
slot's test without the head or the tail list, an entry's count one short,
entries that never expire, the egress without its order, and an egress
that offers a waiting slot beat) each fail the frames or the backpressure
run (*Dacnis-UDF verification plan*).

Own checks
----------

Sixteen of seventeen passed, and the latency check failed::

   latency check: worst first beat 213 cycles, limit 96, log build/latency/latency.log
   latency check: FAIL

Its failures are the header layouts (97 to 108 cycles), the first beats
held for their frame's end (147 to 213) and the four ports' bursts right
behind a full codeword of the same allocation (158 to 161).

Flat timing of both levels together, from the databases of the hold repair
and of the rounds, with extracted parasitics, each mode and corner in a
session of its own::

   stepping A   func  setup slow  +18.83 ps     hold fast  +6.73 ps
                shift setup slow  +5,425.78 ps  hold fast +10.56 ps
   stepping B   func  setup slow  +22.07 ps     hold fast  +8.71 ps
                shift setup slow  +5,425.85 ps  hold fast +10.58 ps
   clk_core insertion, func: 391.0 to 548.7 ps at SS (skew 157.7 ps), 217.0 to 290.4 ps at FF

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (6,350 flops on each of the top's ``clk_core``
chains and 97 on ``clk_cfg``), the floorplan (partition 53.8%, die
357.048 x 274.590 um at 1.300, channels 5.09 to 5.15 um), the SLVT share
(0% at every level and stepping, LVT 12.39% in the partition and 11.92%
at the top after stepping B's rounds) and the IR sums passed.

Bench cases of the repair
-------------------------

Each case fails on the RTL before the change it covers and passes on the
RTL of this run:

- frames, loaded first beats behind an allocation with the same low five
  bits (33 and 65, 72 and 40, 120 and 88) and behind their own
  allocation: on the RTL of ``9f666dc`` 12 checks fail, up to 156 cycles,
  for example ``first beat of burst 263 (port 0 source 65 ...) took 149
  cycles``, and the 10G-EPON bursts behind their own allocation's long
  burst leave at 100 to 114 cycles;
- backpressure, new frames behind older beats of a source pushed out of a
  ring's list of recent sources: a list that counts such a source absent
  gives ``port 0 source 80: SOP inside an open frame``;
- backpressure, uncorrectable 8-byte frames in the slot while ``eg_ready``
  comes back: an egress that offers a waiting slot beat gives ``port 1
  source 97 frame 0 of this source (length 8, err 1): eg_err 0, expected
  1``.

Not run here: ``make release``, since its bars admit no open item. The
report figures are in ``runs/signoff.csv``.
