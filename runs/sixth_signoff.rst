Both steppings, sixth sign-off
==============================

``make signoff`` ran in a clean clone of commit ``f78e54f`` with an empty
build folder, with ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. It built both
levels and stepping B's rounds (``sixth_route`` and
``stepping_b_fourth_round``), ran the four whole sign-off runs one after
the other and then the project's own checks, in 84 minutes 52 seconds. The verdicts
are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top (not signed off): 27 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top_b (not signed off): 28 passed; open: size; not applicable: lock, antenna, rebuilt, faults, record
   signoff: 16 passed, 0 failed

The partition is signed off in both steppings. The top's only open item
is its cell count, a row of ``signoff/pending``: 54,189 cells in the size
check against the bar of 42,000, from the context unit's write-back queues
and prefetch slots and the stitchers' spill queues (``doc/size.rst``,
section Size after the late fixes).

The same run had been made an hour earlier from commit ``71f75cd`` in the
working folder, before the layouts case played its back-to-back reads on
one pair alone. Its layouts are bit for bit those of this run (the same
checksums of both levels' synthesized netlists and routed and ECO
databases), and it gave the same verdicts and figures. Its mutant draw
left two new survivors in the context unit (see Mutants below). It also
ran the lock check, which passed (2 of 2 items). A clean clone has no
locked folder beside it, so in this run the lock check had nothing to
compare and reports N/A.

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
     - +20.9 ps
     - +70.8 ps
     - +33.7 ps
     - +33.9 ps
   * - hold
     - +9.4 ps
     - +6.5 ps
     - +9.7 ps
     - +9.4 ps
   * - port skew of ``clk_core`` at SS
     - 8.7 ps
     - 22.5 ps
     - 8.7 ps
     - 22.5 ps
   * - worst data slew at SS (bar 320 ps)
     - 255 ps
     - 273 ps
     - 255 ps
     - 273 ps
   * - power on the workload, TT
     - 24.87 mW
     - 144.25 mW (44.8 mW of the top's own)
     - 25.74 mW
     - 149.04 mW (46.1 mW of the top's own)
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.267% (2.5%)
     - 0.316% (0.5%)
     - 2.347% (2.5%)
   * - equivalence to synthesis, registers
     - 8,721 of 8,721
     - 16,000 of 16,000
     - 8,721 of 8,721
     - 16,000 of 16,000
   * - frozen against stepping A
     -
     -
     - no change of logic, placement, pins or outline
     - no change of logic, placement, pins or outline
   * - cells (size check), die area
     - 48,536, 17,258 um2 (goal 17,450)
     - 54,189, 98,042 um2 (goal 99,000)
     - 48,536
     - 54,189
   * - bench items, gate-level items
     - 15 of 15, 24 of 24
     - 16 of 16, 24 of 24
     - 15 of 15, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches
     - 98.31%, 97.68%
     - 97.57%, 96.75%
     - 98.31%, 97.68%
     - 97.57%, 96.75%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20
     - 30 of 30, 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20

The top gained 53 ps of setup against ``fifth_signoff``. Its register-port
path (``u_regs.xrdata``) no longer leads, and the worst paths now run
through the context unit's arbitration with 66 ps to spare in the flow's
own analysis (``sixth_route``, section Worst paths). The partition lost
27 ps, to the Chien search's corrected count. The drops sum to 2.574% in
stepping A and 2.663% in stepping B, under 3%.

The bench's latency check saw at most 95 cycles to the first beat of a
first codeword, in the layouts run, where all four ports deliver in the
same cycle and the round-robin adds its three cycles. That is the
specification's longest case (95 of the bound of 96). Every other run saw
94 or less.

Mutants
-------

Both draws caught at least the bars (85% of 30 and 70% of 20). The
survivors were::

   udf_port   91, 93, 100 (control), each argued in the bench limits
   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 7)
              20 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              95, 103, 106 (control), in the partitions' logic, each argued in the bench limits
              96 (control): rtl/udf_ctx.sv:286: bit 3 of 'SLOTS*p + 32'(oldest)' stuck at 0 as the condition of 'slot_waiting[SLOTS*p + 32'(oldest)]'

Survivors 4 and 96 are new and lie in the prefetch slots. The mutated
netlist shows that 96 changes only the check of port 3's oldest slot
(index 12 plus the hint pointer, with bit 3 cleared to port 1's slot). We
first read it as a fault in every slot check of ports 2 and 3 and added
plays of the back-to-back reads on one pair alone to the layouts case
(commit ``f78e54f``), which a copy of the RTL with that broader fault fails
with five frame errors. The drawn mutant survived them too, as did a
copy of the RTL with the narrow fault in the layouts run and the top's
unit bench. Both survivors change only the order or the way of a context
read, never its data, and the bench limits give the argument for each
(*Dacnis-UDF verification plan*, section Limits of the bench). Survivor
20 keeps its proof there.

Own checks
----------

All passed. Flat timing of both routed levels together, with extracted
parasitics::

   stepping A   func  setup slow  +15.06 ps   hold fast +5.64 ps
                shift setup slow  +5,315.75 ps hold fast +9.00 ps
   stepping B   func  setup slow  +25.43 ps   hold fast +8.27 ps
                shift setup slow  +5,315.75 ps hold fast +9.18 ps
   clk_core insertion, func: 383.1 to 538.1 ps at SS (skew 154.9 ps), 198.9 to 272.8 ps at FF

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (chains of 2,178 to 2,181 flops in each
partition, 5,300 to 5,302 at the top on ``clk_core`` and 96 on
``clk_cfg``), the floorplan (partition 52.7%, die 357.048 x 274.590 um at
1.300, channels 5.09 to 5.15 um), the SLVT share (0% at every level and
stepping) and the IR sums passed.

Elsewhere
---------

The release runs on these layouts are recorded in ``release_runs``, and the
landing checks in the README. The lock check ran only in the earlier run
from ``71f75cd``, since a clean clone has no locked folder beside it.
