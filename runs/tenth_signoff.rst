Both steppings, tenth sign-off
==============================

``make signoff`` ran twice, each time in a clean clone with an empty build
folder and ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``: first on commit
``166ca36``, the RTL, bench, flow and configuration of the repair, and then
on commit ``e3b0c54``, whose loss case adds traffic for a mutant that the
first run's draw left alive (see Mutants). Each built both levels with
their hold repair and stepping B's rounds (``tenth_route``,
``stepping_b_eighth_round``), ran the four whole sign-off runs one after the
other and then the project's own checks. The first took 93 minutes and the
final one 89. The final run's verdicts are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   failed: latency
   signoff: 16 passed, 1 failed

The sign-off command passes both levels in both steppings. The project's
own latency check fails, as the latency target is open and listed in
``signoff/pending``, so the design is not signed off. The first run gave
the same four SIGNOFF PASS lines and the same own checks, with one
difference in the mutant draw (see Mutants). A clean clone has
no locked folder beside it, so the lock check had nothing to compare and
reports N/A.

Figures
-------

Setup is in ``func`` at SS, hold the worst over corners (FF), each the
sign-off command's own figure. The tops are timed through the
partitions' timing views. The two runs built bit-identical layouts and gave
the same timing, power and drop.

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
   * - setup (ninth sign-off)
     - +49.9 ps (+49.9)
     - +64.8 ps (+59.9)
     - +29.6 ps (+34.5)
     - +22.7 ps (+34.3)
   * - hold (ninth sign-off)
     - +10.5 ps (+10.5)
     - +10.6 ps (+9.7)
     - +9.8 ps (+9.6)
     - +10.5 ps (+9.7)
   * - port skew of ``clk_core`` at SS
     - 8.7 ps
     - 16.6 ps
     - 8.8 ps
     - 16.6 ps
   * - worst clock slew at TT (bar 60 ps)
     - 31.0 ps
     - 34.3 ps
     - 30.5 ps
     - 34.3 ps
   * - power on the workload, TT
     - 25.00 mW
     - 146.88 mW
     - 25.88 mW
     - 151.80 mW
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.279% (2.5%)
     - 0.316% (0.5%)
     - 2.360% (2.5%)
   * - equivalence to synthesis, outputs
     - 206 of 206
     - 188 of 188
     - 206 of 206
     - 188 of 188
   * - frozen against stepping A
     -
     -
     - no change of logic, placement, pins, pin order or outline
     - no change of logic, placement, pins, pin order or outline
   * - cells (size check, bar), die area
     - 49,572 (72,000), 17,258 um2
     - 62,076 (84,000), 98,042 um2
     - 49,572 (72,000)
     - 62,076 (84,000)
   * - coverage, lines and branches
     - 98.47%, 97.88%
     - 98.36%, 97.76%
     - 98.47%, 97.88%
     - 98.36%, 97.76%
   * - mutants caught, all and control
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20

Against ``ninth_signoff`` stepping A's top gained 4.9 ps of setup and
0.9 ps of hold with the new RTL, and the partition is unchanged. Stepping B
lost 4.9 ps in the partition and 11.6 ps at the top, where both rounds
ended short of their 25 ps margin (+19.8 and +20.6 ps in the flow,
``stepping_b_eighth_round``). The drops sum to 2.586% in stepping A and
2.676% in stepping B, under 3%. The top's power rose by 1.4 mW with the
late-verdict queues and the bypass.

Worst paths
-----------

The sign-off command's worst setup paths at SS and hold paths at FF in
``func``::

   udf_port    setup  +49.9 ps  u_descr.state[30] -> u_compact.acc[55]
               hold   +10.5 ps  u_rsdec.u_solver.upper_partial[13] -> u_rsdec.u_solver.lower_sigma[62]
   udf_top     setup  +64.8 ps  u_stitch1.s4_local -> u_stitch1.u_store.u_macro/addr_in[0]
               hold   +10.6 ps  u_stitch2.fifo[424] -> u_stitch3.fifo[40]
   udf_port_b  setup  +29.6 ps  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_left[4]
               hold    +9.8 ps  u_descr.state[24] -> u_descr.state[33]
   udf_top_b   setup  +22.7 ps  u_stitch1.s4_local -> u_stitch1.u_store.u_macro/addr_in[0]
               hold   +10.5 ps  u_stitch2.fifo[424] -> u_stitch3.fifo[40]

The top's worst setup path now runs from the write-back bypass's select
(``s4_local``) to the store macro's address, which the merge decides. The
worst hold paths are scan shifts that the hold repair left at its 10 ps
target.

Mutants
-------

Both draws caught at least the bars (85% of 30 and 70% of 20) at every
level and stepping, in both runs. The first run's draw at the top left
control mutant 97 alive besides the survivors of ``ninth_signoff``::

   97 (control): rtl/udf_stitch.sv:391: u_stitch1.pend_valid[0] stuck at 1 in
   'if (pend_valid[i] && verdict_arrived(pend_cw[i], verdict_count)) begin'

The loss case used to kill it through the verdict history, which read a
verdict older than 32 codewords as uncorrectable, and the ring verdicts
removed that rule. From the all-ones start of the mutant runs, the stuck
entry keeps re-marking allocation 3 of port 1 whenever the history place
of its stale codeword holds an uncorrectable verdict, and no later
codeword in that place was uncorrectable. The loss case now ends with an
uncorrectable codeword in that place and a frame of allocation 3 that must
end good (``c63cdd2``, *Dacnis-UDF verification plan*). The mutant then
fails the loss run::

   ERROR frames at core cycle 12940: port 1 source 3 frame 2 of this source (length 100, err 0): eg_err 1, expected 0

In the final run the top caught 16 of 20 control mutants. The survivors are
those of ``ninth_signoff``, each argued in the bench limits of the
verification plan::

   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0
              20 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              95, 96, 103, 106 (control)
   udf_port   91, 93, 100 (control); mutant 9 (all) set aside by the sign-off command

Own checks
----------

Sixteen of seventeen passed, and the latency check failed as expected::

   latency check: worst first beat 154 cycles, limit 96, log build/latency/latency.log
   latency check: FAIL

Flat timing of both levels together, from the databases of the hold repair
and of the rounds, with extracted parasitics, each mode and corner in a
session of its own::

   stepping A   func  setup slow  +40.82 ps     hold fast +10.68 ps
                shift setup slow  +5,477.08 ps  hold fast +10.82 ps
   stepping B   func  setup slow  +21.54 ps     hold fast +10.37 ps
                shift setup slow  +5,475.93 ps  hold fast +10.73 ps
   clk_core insertion, func: 393.2 to 544.1 ps at SS (skew 150.9 ps), 220.0 to 290.5 ps at FF

Stepping A's flat hold, +8.58 ps in ``ninth_signoff`` with both corners in
one session, reads +10.68 ps with the fast corner alone, and the ninth
route's own layouts read +10.19 ps that way (``tenth_route``), so the old
figure was the lower reading of the same kind of path. Flat setup in
stepping B is the partition's parser walk, +21.54 ps.

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (2,251 to 2,252 flops in each partition's chains,
6,043 at the top on each ``clk_core`` chain and 97 on ``clk_cfg``), the
floorplan (partition 53.8%, die 357.048 x 274.590 um at 1.300, channels
5.09 to 5.15 um), the SLVT share (0% at every level and stepping, LVT
12.39% in the partition and 7.62% at the top after stepping B's rounds)
and the IR sums passed.

Bench cases of the repair
-------------------------

Each fault of the repair has a case that failed on the RTL of release 1.0
(``8a03d8a``) and passes now. The failing lines on that RTL were::

   frames        port 0 source 46: beat outside a frame
                 port 3 source 58 frame 0 (length 56, err 0): 8 bytes, expected 56
   frames        port 1 source 48 frame 0 (length 208, err 0): longer than the expected 208 bytes; eg_err 1, expected 0
   backpressure  port 0 source 44 frame 0 (length 39, err 0): eg_err 1, expected 0
   resets        gnt_ready is not low in core reset
                 the core logic took its reset at edge 3 after rst_core_n fell (phase 0.50), not at edge 4
                 grant record taken at the clk_core edge 3 cycles after rst_core_n fell (phase 0.50), the core logic took its reset at edge 3
   latency       first beat of burst 6 (port 0 source 0) took 97 cycles after its codeword's last word, over 96

The latency run still fails, with 24 errors and a worst first beat of 154
cycles, since its fault has no fix.

Elsewhere
---------

The landing checks on the final commit are in the README. ``make release``
was not run: its bars admit no open item, and the latency target is open.
