Both steppings, eighth sign-off
===============================

``make signoff`` ran in a clean clone of commit ``fdd658d`` with an empty
build folder, with ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. It built both
levels and stepping B's rounds (``eighth_route`` and
``stepping_b_sixth_round``), ran the four whole sign-off runs one after the
other and then the project's own checks, in 90 minutes 43 seconds. The
verdicts are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top (not signed off): 27 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top_b (not signed off): 28 passed; open: size; not applicable: lock, antenna, rebuilt, faults, record
   signoff: 16 passed, 0 failed

The partition is signed off in both steppings. The top's only open item
is still its cell count, a row of ``signoff/pending``: 54,039 cells in the
size check against the bar of 42,000 (``doc/size.rst``).

The routed databases are bit for bit those of the working folder's build
that ``eighth_route`` describes. A clean clone has no locked folder beside
it, so the lock check had nothing to compare and reports N/A.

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
     - +40.2 ps
     - +52.3 ps
     - +30.3 ps
     - +34.8 ps
   * - hold
     - +9.5 ps
     - +3.1 ps
     - +10.1 ps
     - +9.2 ps
   * - port skew of ``clk_core`` at SS
     - 9.1 ps
     - 29.1 ps
     - 9.0 ps
     - 29.1 ps
   * - worst clock slew at TT (bar 60 ps)
     - 30.4 ps
     - 34.5 ps
     - 30.4 ps
     - 34.6 ps
   * - power on the workload, TT
     - 24.96 mW
     - 144.77 mW
     - 25.85 mW
     - 149.63 mW
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.276% (2.5%)
     - 0.316% (0.5%)
     - 2.357% (2.5%)
   * - equivalence to synthesis, registers
     - 9,007 of 9,007
     - 16,044 of 16,044
     - 9,007 of 9,007
     - 16,044 of 16,044
   * - frozen against stepping A
     -
     -
     - no change of logic, placement, pins, pin order or outline
     - no change of logic, placement, pins, pin order or outline
   * - cells (size check), die area
     - 49,572, 17,258 um2 (goal 17,450)
     - 54,039, 98,042 um2 (goal 99,000)
     - 49,572
     - 54,039
   * - coverage, lines and branches
     - 98.33%, 97.72%
     - 98.03%, 97.34%
     - 98.33%, 97.72%
     - 98.03%, 97.34%
   * - mutants caught, all and control
     - 30 of 30, 16 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20
     - 30 of 30, 16 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20

The partition lost 15 ps of setup against ``seventh_signoff``, now on the
parser's layout walk (``eighth_route``, section Worst paths), and the top
gained 3 ps. The top's hold fell from +8.6 ps to +3.1 ps, on the scan
shift path between two spill queue entries that ``eighth_route``
describes. Stepping B's rounds bring the top back to +9.2 ps. The drops sum
to 2.583% in stepping A and 2.673% in stepping B, under 3%.

The bench's latency check saw at most 95 cycles to the first beat of a
first codeword, in the layouts run, and 90 to 95 cycles to the descriptor,
on the RTL and on the synthesized and final netlists of every level and
stepping, as in ``seventh_signoff``.

Mutants
-------

Both draws caught at least the bars (85% of 30 and 70% of 20). The
survivors were::

   udf_port   91, 93, 100 (control), each argued in the bench limits
              101 (control): rtl/udf_delin.sv:215: u_delin.queue_count[2] stuck at 0 in '!queue_count[2]'
   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0
              20 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              95, 96, 103, 106 (control), each argued in the bench limits

Survivor 101 is the full-queue guard of the delineator's window, which no
block run reached once the parser had four set-aside entries and the
window waited for the parser's reports. Commit ``7411b7e``, after this
run, adds three shortest bursts and a lost one on port 1 of the loss case,
which fill the burst queue, and a copy of the RTL with the mutant then fails
the loss run (*Dacnis-UDF verification plan*, section Showing a check
fail). That commit changes only the loss case and documents, so the
layouts are those of this record. The gate-level runs of the changed loss
case were not repeated here. The landing checks on that commit drew the
mutants again and are given in the README.

Own checks
----------

All passed. Flat timing of both routed levels together, with extracted
parasitics::

   stepping A   func  setup slow  +35.09 ps     hold fast +0.98 ps
                shift setup slow  +5,464.71 ps  hold fast +0.98 ps
   stepping B   func  setup slow  +25.40 ps     hold fast +7.44 ps
                shift setup slow  +5,464.76 ps  hold fast +3.15 ps
   clk_core insertion, func: 385.8 to 529.9 ps at SS (skew 144.1 ps), 202.2 to 278.5 ps at FF

Stepping A's flat hold has less than a picosecond to spare, on the same
spill queue scan shift as the top's own hold (``eighth_route``). It
passes, but the margin that the top's settings keep for flat timing is
gone on that path. A hold repair on the top's routed database with
extracted wires, as stepping B's round does, is the next step, and a trial
outside the flow took the top's hold to +9.6 ps with 28 buffers
(``eighth_route``).

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (chains of 2,251 to 2,252 flops in each
partition, 5,316 at the top on ``clk_core`` and 96 on ``clk_cfg``), the
floorplan (partition 53.8%, die 357.048 x 274.590 um at 1.300, channels
5.09 to 5.15 um), the SLVT share (0% at every level and stepping, LVT
12.29% in the partition and 8.87% at the top, 12.41% and 8.89% after
stepping B's rounds) and the IR sums passed.

Elsewhere
---------

The landing checks on the final commit are in the README.
