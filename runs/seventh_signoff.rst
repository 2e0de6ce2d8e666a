Both steppings, seventh sign-off
================================

``make signoff`` ran in a clean clone of commit ``ffc06f7`` with an empty
build folder, with ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. It built both
levels and stepping B's rounds (``seventh_route`` and
``stepping_b_fifth_round``), ran the four whole sign-off runs one after
the other and then the project's own checks, in 103 minutes 48 seconds.
The verdicts are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top (not signed off): 27 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top_b (not signed off): 28 passed; open: size; not applicable: lock, antenna, rebuilt, faults, record
   signoff: 16 passed, 0 failed

The partition is signed off in both steppings. The top's only open item
is still its cell count, a row of ``signoff/pending``: 54,326 cells in the
size check against the bar of 42,000 (``doc/size.rst``, section Size after
the late fixes).

The layouts are bit for bit those of the working folder's build that
``seventh_route`` describes (the same checksums of both levels'
synthesized netlists and routed and ECO databases). Commit ``ffc06f7``
differs from ``1a8c6ad``, from which that record's layouts were built, in
tests and documents only. A clean clone has no locked folder beside it, so
the lock check had nothing to compare and reports N/A.

Figures
-------

Setup is in ``func`` at SS, hold the worst over corners (FF), each the
sign-off command's own figure. The tops are timed through the
partitions' timing views.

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
   * - setup
     - +55.6 ps
     - +49.0 ps
     - +35.3 ps
     - +25.5 ps
   * - hold
     - +9.2 ps
     - +8.6 ps
     - +9.7 ps
     - +9.4 ps
   * - port skew of ``clk_core`` at SS
     - 9.1 ps
     - 23.6 ps
     - 9.1 ps
     - 23.6 ps
   * - worst data slew at SS (bar 320 ps)
     - 215 ps
     - 294 ps
     - 215 ps
     - 294 ps
   * - power on the workload, TT
     - 24.96 mW
     - 144.78 mW (44.9 mW of the top's own)
     - 25.84 mW
     - 149.59 mW (46.2 mW of the top's own)
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.276% (2.5%)
     - 0.316% (0.5%)
     - 2.356% (2.5%)
   * - equivalence to synthesis, registers
     - 8,863 of 8,863
     - 16,044 of 16,044
     - 8,863 of 8,863
     - 16,044 of 16,044
   * - frozen against stepping A
     -
     -
     - no change of logic, placement, pins or outline
     - no change of logic, placement, pins or outline
   * - cells (size check), die area
     - 49,144, 17,258 um2 (goal 17,450)
     - 54,326, 98,042 um2 (goal 99,000)
     - 49,144
     - 54,326
   * - bench items, gate-level items
     - 15 of 15, 24 of 24
     - 16 of 16, 24 of 24
     - 15 of 15, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches
     - 98.33%, 97.72%
     - 98.03%, 97.34%
     - 98.33%, 97.72%
     - 98.03%, 97.34%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 28 of 30 (2 proved equivalent), 15 of 20
     - 30 of 30, 17 of 20
     - 28 of 30 (2 proved equivalent), 15 of 20

The partition gained 35 ps of setup against ``sixth_signoff``, since the
Chien search's corrected count no longer leads, and the top lost 22 ps,
since the stitchers' merge into the store memory leads again
(``seventh_route``, section Worst paths). Stepping B's top keeps 25.5 ps
after its round. The drops sum to 2.583% in stepping A and 2.672% in
stepping B, under 3%.

The bench's latency check saw at most 95 cycles to the first beat of a
first codeword, in the layouts run, where all four ports deliver in the
same cycle and the round-robin adds its three cycles, and 90 to 95 cycles
to the descriptor. Every other run saw 94 or less to the first beat.

Mutants
-------

Both draws caught at least the bars (85% of 30 and 70% of 20). The
survivors were::

   udf_port   91, 93, 100 (control), each argued in the bench limits
   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 7)
              20 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              95, 96, 103, 106 (control), each argued in the bench limits
              97 (control): rtl/udf_stitch.sv:338: u_stitch1.pend_valid[0] stuck at 1 in 'if (pend_valid[i] && verdict_arrived(pend_cw[i], verdict_count)) begin'

A trial run of the partition in the working folder at commit ``6e97c9b``,
before the loss case lost eight bursts behind its long burst, also left
mutant 101, ``queue_count[2]`` stuck at 0 in the delineator's window
opening. The loss case now fills the burst queue with both set-aside
entries taken, and this draw caught it.

Survivor 97 is new and can change a port under legal traffic. The mutated
netlist keeps the stitcher's last pending-verdict entry in use outside its
retire, so a fourth region end that waits for its verdict finds no free
entry and loses it. The loss case's four pending verdicts on port 1 came
from a correctable codeword, so the lost verdict changed nothing. Commit
``452174d``, after this run, makes that codeword uncorrectable, and the
mutant then fails the loss run (*Dacnis-UDF verification plan*, section
Showing a check fail). The landing checks on that commit drew the same
mutants and caught 97, so the top's control draw there caught 16 of 20,
with the same coverage as here. That commit changes only the loss case and
documents, so the layouts are those of this record. The gate-level runs of
the changed loss case were not repeated.

Own checks
----------

All passed. Flat timing of both routed levels together, with extracted
parasitics::

   stepping A   func  setup slow  +38.87 ps     hold fast +7.29 ps
                shift setup slow  +5,460.12 ps  hold fast +4.86 ps
   stepping B   func  setup slow  +25.75 ps     hold fast +7.90 ps
                shift setup slow  +5,465.34 ps  hold fast +4.87 ps
   clk_core insertion, func: 389.8 to 557.8 ps at SS (skew 168.0 ps), 203.8 to 289.2 ps at FF

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (chains of 2,215 to 2,216 flops in each
partition, 5,316 at the top on ``clk_core`` and 96 on ``clk_cfg``), the
floorplan (partition 53.3%, die 357.048 x 274.590 um at 1.300, channels
5.09 to 5.15 um), the SLVT share (0% at every level and stepping, LVT
12.73% in the partition and 15.27% at the top) and the IR sums passed.

Elsewhere
---------

The landing checks on the final commit are in the README, and the release
runs on these layouts in ``release_runs``.
