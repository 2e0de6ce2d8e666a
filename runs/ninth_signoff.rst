Both steppings, ninth sign-off
==============================

``make signoff`` ran in a clean clone of commit ``8a03d8a`` with an empty
build folder, with ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. It built both
levels with their hold repair and stepping B's rounds (``ninth_route`` and
``stepping_b_seventh_round``), ran the four whole sign-off runs one after
the other and then the project's own checks, in 82 minutes 52 seconds. The
verdicts are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff: 16 passed, 0 failed

Both levels are signed off in both steppings, and ``signoff/pending`` is
empty. The top's size check now reads the limits' corrected plan of
56,000 cells, with a bar of 84,000, and counts 58,055 cells. A first run of
the same flow on commit ``22292e7`` built the same routed databases (the
same checksums of both levels' DEF after the hold repair) and failed only
the top's design check, since the bench then had thirteen runs and the
sign-off command allows twelve. Commit ``8a03d8a`` folds the queues traffic
into the loss case. A clean clone has no locked folder beside it, so the
lock check had nothing to compare and reports N/A.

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
   * - setup (eighth sign-off)
     - +49.9 ps (+40.2)
     - +59.9 ps (+52.3)
     - +34.5 ps (+30.3)
     - +34.3 ps (+34.8)
   * - hold (eighth sign-off)
     - +10.5 ps (+9.5)
     - +9.7 ps (+3.1)
     - +9.6 ps (+10.1)
     - +9.7 ps (+9.2)
   * - port skew of ``clk_core`` at SS
     - 8.7 ps
     - 19.8 ps
     - 8.8 ps
     - 19.8 ps
   * - worst clock slew at TT (bar 60 ps)
     - 31.0 ps
     - 34.4 ps
     - 30.5 ps
     - 34.4 ps
   * - power on the workload, TT
     - 25.00 mW
     - 145.53 mW
     - 25.88 mW
     - 150.38 mW
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.279% (2.5%)
     - 0.316% (0.5%)
     - 2.360% (2.5%)
   * - equivalence to synthesis, registers
     - 9,007 of 9,007
     - 16,988 of 16,988
     - 9,007 of 9,007
     - 16,988 of 16,988
   * - frozen against stepping A
     -
     -
     - no change of logic, placement, pins, pin order or outline
     - no change of logic, placement, pins, pin order or outline
   * - cells (size check, bar), die area
     - 49,572 (72,000), 17,258 um2
     - 58,055 (84,000), 98,042 um2
     - 49,572 (72,000)
     - 58,055 (84,000)
   * - coverage, lines and branches
     - 98.33%, 97.72%
     - 98.33%, 97.57%
     - 98.33%, 97.72%
     - 98.33%, 97.57%
   * - mutants caught, all and control
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20

Against ``eighth_signoff`` the hold repair stage brought stepping A's
setup back to more than its margin (partition +49.9 ps, top +59.9 ps) and
the top's hold from +3.1 ps to +9.7 ps. Stepping B gained 4 ps in the
partition and lost 0.5 ps at the top. The drops sum to 2.586% in stepping
A and 2.676% in stepping B, under 3%. The top's power rose by 0.8 mW, and
its clock port skew fell from 29.1 ps to 19.8 ps.

The bench's latency check saw at most 95 cycles to the first beat of a
first codeword on the RTL, in the layouts run, and 80 to 95 cycles to the
descriptor. Every run passed with the same checks on the synthesized and
final netlists of every level and stepping (24 of 24 gate-level items
each, from three random starts and from all ones).

Worst paths
-----------

The sign-off command's worst setup paths at SS and hold paths at FF in
``func``::

   udf_port    setup  +49.9 ps  u_descr.state[30] -> u_compact.acc[55]
               setup  +50.9 ps  u_rsdec.u_solver.upper_partial[7] -> u_rsdec.u_chien.running[100]
               hold   +10.5 ps  u_rsdec.u_solver.upper_partial[13] -> u_rsdec.u_solver.lower_sigma[62]
   udf_top     setup  +59.9 ps  eg_ready -> u_egress.skid[0][11]
               setup  +70.2 ps  bd_ready -> u_bdesc.credits[1]
               hold    +9.7 ps  u_bdesc.queue[1927] -> u_bdesc.queue[1367]
   udf_port_b  setup  +34.5 ps  u_rsdec.u_solver.upper_partial[6] -> u_rsdec.u_chien.running[100]
               setup  +36.2 ps  u_rsdec.u_solver.upper_partial[6] -> u_rsdec.u_forney.odd_running[52]

The top's worst setup paths now start at its east inputs, whose budget
counts from the mean clock arrival, and the partition's at the descriptor
state and the solver. Next to try at the top is to pull the egress skid
registers toward the east edge, since these paths spend the input budget
of ``eg_ready`` and ``bd_ready``. The worst hold paths are the scan shifts that
the hold repair left at its 10 ps target.

Mutants
-------

Both draws caught at least the bars (85% of 30 and 70% of 20) at every
level and stepping. The top's survivors are those of ``eighth_signoff``,
each argued in the bench limits of the verification plan::

   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0
              20 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              95, 96, 103, 106 (control)

The partition's list was read from the draw of ``release_runs`` on the
same build, because the release run empties each level's folder before it
starts. That draw gave the same counts as this one: survivors 91, 93 and
100 (control), each argued in the bench limits, and mutant 9 (all, the
profile memory's chip enable held by ``thr_start``) set aside by the
sign-off command as a change of a memory's pins while idle.

Own checks
----------

All passed. Flat timing of both levels together, from the databases of the
hold repair and of the rounds, with extracted parasitics::

   stepping A   func  setup slow  +40.82 ps     hold fast +8.58 ps
                shift setup slow  +5,455.15 ps  hold fast +10.07 ps
   stepping B   func  setup slow  +25.38 ps     hold fast +8.64 ps
                shift setup slow  +5,454.23 ps  hold fast +10.09 ps
   clk_core insertion, func: 388.9 to 579.7 ps at SS (skew 190.8 ps), 208.8 to 294.6 ps at FF

Flat timing reads the worst hold 1.9 ps under the partition's own figure,
on a path inside port 2's parser (``u_parse.s1_sizes[14]`` to
``s1_sizes[33]``), within the 4 to 6 ps by which flat timing can read hold
inside a block worse than the block alone (*Dacnis-UDF physical design*,
section Top back end). Stepping A's flat hold was +0.98 ps in
``eighth_signoff``. The ``clk_core`` insertion delay spreads over 190.8 ps
at SS, against 144.1 ps there.

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (2,251 to 2,252 flops in each partition's chains,
5,630 to 5,631 at the top on ``clk_core`` and 96 on ``clk_cfg``), the
floorplan (partition 53.8%, die 357.048 x 274.590 um at 1.300, channels
5.09 to 5.15 um), the SLVT share (0% at every level and stepping, LVT
10.95% in the partition and 7.91% at the top, 12.85% and 7.92% after
stepping B's rounds) and the IR sums passed.

Elsewhere
---------

``make release`` on the same build is in ``release_runs``, and the landing
checks on the final commit are in the README.
