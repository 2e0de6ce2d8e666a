Partition, third sign-off run
=============================

Whole sign-off run of the partition of ``third_route`` (RTL of ``9eb5d60``,
flow of ``5fe8ad8``), from the tree of commit ``f7b24e1`` with 8 cores, in
40 minutes. It gave::

   SIGNOFF PASS udf_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first start of this run, from the tree before the pending list was
brought up to date, failed only its bench check, because the loss run that
a pending row still listed as failing now passes ("nothing fails under the
pending row udf_port:bench:run/test=loss: remove the row"). It was stopped
and started again on the new list.

.. list-table::
   :header-rows: 1

   * - figure
     - ``port_second_signoff``
     - this run
   * - setup, func, SS
     - +53.8 ps
     - +48.1 ps (``correction_running[225]`` to ``correction_b``, Forney)
   * - hold, worst corner (FF)
     - +9.1 ps
     - +9.6 ps
   * - clock pin slew, TT
     - 25.7 ps
     - 30.5 ps
   * - power on the workload, TT
     - 24.6 mW
     - 24.94 mW
   * - static IR drop (share 0.5%)
     - 0.331%
     - 0.307% (VDD), 0.304% (VSS)
   * - bench runs on RTL and netlists
     - loss failed afterwards on the new case
     - all twelve pass, on the RTL and the netlists
   * - RTL coverage, lines and branches
     - 98.1%, 97.3%
     - 98.29%, 97.66%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - cells (size check), die area
     - 48,285, 17,258 um2
     - 48,914, 17,258 um2 (goal at most 17,450)

The loss run passes on the RTL and on every netlist, so the parser fault
is closed at this level, and the layouts run with the write-back pattern of
every port pair passes through the partition's bench, which plays the
whole top around ``u_port0``. The draw of mutants was the first since the
new loss case: every mutant of the draw was caught, and three control
mutants survived, within the bar of 70%::

   91  rtl/udf_delin.sv:346: 'slot == 2'd0' inverted in 'if (grant_pop) begin', in the logic of u_delin.setup_alloc
   93  rtl/udf_parse_decode.sv:98: the value after 'if (block_last) begin' stuck at 1, in the logic of u_parse.u_decode.in_frame
   100 rtl/udf_delin.sv:609: bit 0 of a constant inverted in 'if (first_word) begin', in the logic of u_delin.block_starts

They have not been examined yet, so each still needs a better test or an
argument in the bench limits.

Not judged here: stepping B, and the partition's power in the top's drop
analysis, which the top's runs take from this run's report.
