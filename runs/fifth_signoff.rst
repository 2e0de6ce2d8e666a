Both steppings, fifth sign-off
==============================

``make signoff`` ran in a clean clone of commit ``16341b9`` with an empty
build folder, with ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``, on a new
machine. It built both levels and stepping B's rounds (``fifth_route`` and
``stepping_b_third_round``, bit for bit the databases of the same RTL built
an hour earlier), ran the four whole sign-off runs one after the other and
then the project's own checks, in 88 minutes 40 seconds. The layouts match
those of ``fifth_route``: its placement, route and ECO databases have the
same checksums. The verdicts are::

   SIGNOFF OPEN udf_port (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, size, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN udf_port_b (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udf_top_b (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, size, levels; not applicable: antenna, rebuilt, faults, record
   signoff: 16 passed, 0 failed

No level is signed off. Every open item is a row of ``signoff/pending``,
and all of them but the top's size come from the one open function fault,
the context read that the layouts case loses (*Design review*,
case 19):

- bench: the runs ``test=layouts`` and ``test=gaps,case=layouts,seed=3``
  fail, the other runs pass (14 of 16 items at the top, 13 of 15 at the
  partition), among them ``test=frames`` with the spill queue;
- gatesim: the same two runs fail on the synthesized and the final
  netlists, the other 20 items pass;
- mutants: no mutant was drawn, since the draw needs every run to pass on
  the RTL first;
- coverage: not measured, for the same reason;
- size (tops only): 47,875 cells against the bar of 42,000;
- levels (tops only): open, since the partition's run is open.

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
     - +48.1 ps (Forney ``correction_b[20]``)
     - +17.8 ps (``u_port3`` read data to ``u_regs.xrdata[13]``)
     - +27.8 ps (``u_walk.x_left[8]``)
     - +13.4 ps (``u_port3`` read data to ``u_regs.xrdata[2]``)
   * - hold
     - +9.6 ps
     - +9.8 ps
     - +10.0 ps
     - +9.8 ps
   * - port skew of ``clk_core`` at SS (bar)
     - 12.6 ps (52.1 ps)
     - 24.4 ps (52.1 ps)
     - 12.6 ps (50 ps)
     - 24.4 ps (50 ps)
   * - worst data slew at SS (bar 320 ps)
     - 217 ps
     - 318 ps (``hold18166/A``)
     - 219 ps
     - 318 ps
   * - power on the workload, TT
     - 24.94 mW
     - 144.17 mW (44.4 mW of the top's own)
     - 25.82 mW
     - 148.95 mW (45.7 mW of the top's own)
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.274% (2.5%)
     - 0.316% (0.5%)
     - 2.354% (2.5%)
   * - equivalence to synthesis, registers
     - 8,690 of 8,690
     - 14,858 of 14,858
     - 8,690 of 8,690
     - 14,858 of 14,858
   * - frozen against stepping A
     -
     -
     - no change of logic, placement, pins or outline
     - no change of logic, placement, pins or outline
   * - cells (size check), die area
     - 48,914, 17,258 um2 (goal 17,450)
     - 47,875, 98,042 um2 (goal 99,000)
     - 48,914
     - 47,875

The top lost 14.5 ps of setup against ``top_fourth_signoff``, and its worst
path moved from the context macro's address to the register read data of
a partition (``fifth_route``, section Worst paths). The drops sum to
2.581% in stepping A and 2.670% in stepping B, under 3%.

The bench's latency check saw at most 95 cycles to the first beat of a
first codeword, in the layouts run, where all four ports deliver in the
same cycle and the round-robin adds its three cycles. That is the
specification's longest case (95 of the bound of 96). Every other run saw
94 or less.

Own checks
----------

All passed. Flat timing of both routed levels together, with extracted
parasitics::

   stepping A   func  setup slow  +25.24 ps   hold fast +8.74 ps
                shift setup slow  +5,420.5 ps hold fast +9.18 ps
   stepping B   func  setup slow  +15.71 ps   hold fast +8.74 ps
                shift setup slow  +5,420.5 ps hold fast +8.84 ps
   clk_core insertion, func: 375.7 to 546.9 ps at SS (skew 171.2 ps), 196.4 to 280.6 ps at FF

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (19 on ``clk_core``, 96 flops on ``clk_cfg``),
the floorplan (partition 52.7%, die 357.048 x 274.590 um at 1.300,
channels 5.09 to 5.15 um), the SLVT share (0% at every level and stepping)
and the IR sums passed.

The first attempt
-----------------

The same run started from commit ``0081bb9`` an hour earlier. Its
partition and top runs gave the same figures, but ended as SIGNOFF FAIL,
because the coverage check stops with an error when a run fails, and
``signoff/pending`` did not list it yet. The top's levels check then failed
on the partition's FAIL. Commit ``4303882`` added the coverage row, a run of
coverage alone gave OPEN, and the whole run was started again from an empty
folder. The landing checks (``bash .ci/run`` with ``CI_CORES=4`` in a clean
clone of ``4303882``, with an empty home folder) passed in 775 s while the
first attempt shared the machine.

Not run
-------

No run measured coverage or drew mutants, as said above, so the figures
of ``port_fourth_tests`` and ``top_fourth_signoff`` are the last measured
ones and are older than the spill queue. The release runs are recorded in
``release_runs``.
