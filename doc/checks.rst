Project checks
==============

Sign-off judges most of the design, and the project keeps short checks of
its own for targets that sign-off does not measure. Flat timing across the
hierarchy and the floorplan targets are described in *Dacnis-UDF physical
design*. Each one ends with a
PASS or FAIL line and a non-zero exit status on failure. A check that cannot
run (a missing file or tool, a line it cannot read, a time-out) fails in the
same way and says why, because a check that did not run is never a pass.

Four-state reset check
----------------------

This check simulates ``udf_top`` in four states from power-up, with every
register and memory word starting at X, and shows that the control outputs
are known once reset has acted. Both resets are held for their minimum
length (8 cycles of their own clock, given in *Dacnis-UDF specification*,
section Resets) and then released, while both clocks run at their
functional periods (1.0416 ns and 5.0 ns) and every input stays idle. We
then sample the outputs below once a cycle, at the falling edge of their
clock, from the first falling edge after the reset pin rises.

.. list-table::
   :header-rows: 1

   * - output
     - clock
     - checked
     - cycles
   * - ``gnt_ready``, ``eg_valid``, ``eg_sop``, ``eg_eop``, ``bd_valid``
     - ``clk_core``
     - every cycle
     - 2000
   * - ``eg_err``
     - ``clk_core``
     - while ``eg_valid`` is high
     - 2000
   * - ``cfg_ack``, ``cfg_err``
     - ``clk_cfg``
     - every cycle
     - 400

The idle inputs are ``phy<p>_valid``, ``gnt_valid``, ``cfg_req``, ``scan_en``
and ``scan_mode`` low, data inputs at 0, and ``eg_ready`` and ``bd_ready``
high, so that a spurious beat would be taken and its X could spread. A
partition's own outputs are not visible at the top's pins and are covered
only through the top outputs they feed. ``scan_out`` is not checked.

The bench is ``tests/reset/udf_reset_tb.sv``. It runs on the simulator
through ``tools/reset_check.mk``, which is included by the top Makefile::

   make reset-check

The log is ``build/reset/sim.log``. The run prints each unknown output with
the number of cycles in which it was unknown and the first time it was seen,
then ``checked N clk_core and M clk_cfg cycles after release``, and its last
line is ``RESET CHECK PASS`` or ``RESET CHECK FAIL``. The target passes only
on exit status 0 together with both of those lines. Note that the check
needs the simulator's default four-state start. Before the first clock edge
the bench requires at least one flop-driven output to be X, and fails if
none is, because registers that start at known values would let any design
pass. The kit clock gate is simulated with the project's latch model in
``tb/macros``.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``udf_gnt`` with the reset of ``count`` removed
     - ``gnt_ready`` unknown in 1997 cycles from the fourth after release,
       ``RESET CHECK FAIL``
   * - registers started at 0 by a simulator option
     - fails before the first clock edge
   * - a stopped ``clk_cfg``
     - watchdog, ``RESET CHECK FAIL``
   * - a missing source, simulator not found, or a run over the time limit
       (``RESET_TIMEOUT``, 300 s)
     - the target stops with the reason

The make variables ``RESET_RTL``, ``RESET_DIR`` and ``RESET_SEED`` select
another copy of the RTL, another output folder and the seed that sets the
phase of ``clk_cfg``.

SLVT share
----------

No more than 35% of a level's standard cells may be SLVT (*Dacnis-UDF
specification*, section Floorplan). ``scripts/check_vt_share.py`` reads the
Verilog netlist of one level, after synthesis or after the router, and
counts its cells by the kit's name suffix.

.. list-table::
   :header-rows: 1

   * - suffix
     - class
   * - ``_ASAP7_75t_R``
     - RVT
   * - ``_ASAP7_75t_L``
     - LVT
   * - ``_ASAP7_75t_SL``
     - SLVT
   * - ``_ASAP7_75t_SRAM``
     - SRAM Vt, counted as standard cells

The share is the SLVT count over all standard cells of the level, and
exactly 35% still passes. Fill, tap and decap cells (``FILLER*``,
``TAPCELL*``, ``DECAP*``) carry no logic and are left out of both counts,
as sign-off leaves them out of its placed cell count. They are printed
separately. Leaving them out also keeps RVT fill from diluting the share.
Memories (``fakeram*``, ``fakeregfile*``) and every module named with
``--macro`` count as one macro each, not as cells. At the top the
hardened ``udf_port`` instances are such macros. A hierarchical netlist is
walked from the level's module, given with ``--top`` or found as the one
module that no other instantiates::

   python3 scripts/check_vt_share.py build/udf_port/place/place.v
   python3 scripts/check_vt_share.py build/udf_top/place/place.v --macro udf_port

The script prints the count and share of each Vt class, the fill, tap and
decap cells left out and the macros, then ``vt share: PASS`` or ``vt share:
FAIL``. The exit status is 0 for a pass, 1 for a share over the limit and 2
for a netlist it cannot judge.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``tests/cases/vt_share/slvt_over.v`` (4 SLVT of 10 cells)
     - 40.00%, ``vt share: FAIL``, exit 1
   * - the same file without ``--macro udf_port``
     - unknown cell ``udf_port``, exit 2
   * - a missing or empty file, a module without ``endmodule``, or a
       statement that is neither a declaration nor an instance (``always``)
     - the file and line named, exit 2

IR drop of both levels
----------------------

The specification shares the 3% static drop out as 0.5% inside a partition
and 2.5% from the bumps to the partition pins and top cells, and the two
drops add. The sign-off command judges each level against its own share.
``scripts/check_ir_sum.py`` reads the ``ir_drop_pct`` figure of both levels'
reports and fails when their sum is over 3%, or when either report is
missing or has no drop figure. The inputs in ``tests/cases/ir_sum`` make it
pass, fail on the sum, and fail on a missing figure.

Scan shift
----------

``make scan-flush`` shifts through the four chains of the placed partition,
and ``make scan-flush-top`` through all 20 chains of the routed top with its
four partitions. ``flow/scripts/scan_flush.py`` first traces every chain
back from ``scan_out`` through buffers, inverters and the partition pins.
It counts the flops and their inversions, reads each flop's clock back
through the tree and the clock gates, and checks that ``SE`` comes from
``scan_en``. It then writes a bench, which the simulator runs on the kit's
cell models without their timing. Both clocks run at 10 ns with
``scan_en`` and ``scan_mode`` at 1 and both reset pins held high. A random
word enters at each falling edge and ``scan_out`` is read just after the
rising edge, and the bench finds the lag of each chain's stream over at
least 256 cycles. The log ends with ``scan flush: PASS`` or
``scan flush: FAIL``.

.. list-table:: Chains of the routed block
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 15
     - 2,252 (2,251 in each partition's last chain)
     - ``clk_core``
   * - 16, 17, 18
     - 5,316, 5,316, 5,316
     - ``clk_core``
   * - 19
     - 96
     - ``clk_cfg``

The check fails on a cut or tied scan connection, a chain fed from another
chain's ``scan_in``, flops of two clocks in one chain, an ``SE`` pin driven
from logic, a flop on no chain, a length or polarity that differs from the
netlist, a stopped ``clk_cfg``, and a cell without a model. Each of these
was planted once in a copy of the routed netlists or of the bench, and each
failed. The bench relies on the simulator's zero-delay ordering of the
cell models. Built in Verilator instead, the partition's bench measured its
chains at about half their length, and it is not run there.

Latency
-------

The latency bound is checked by the testbench itself: every run with
``first`` records measures each burst's first codeword from its last word at
the west pins to its first egress beat and to its descriptor, and fails
above 96 cycles. The twelve sign-off runs hold first payloads within the
codeword's first 64 bytes. ``make latency-check`` plays the latency case,
whose first payloads start later and whose first codewords wait behind a
loaded egress, prints the worst first beat and fails above 96 cycles.
``make signoff`` runs it as an own check, and it fails while the latency
target is open (*Dacnis-UDF specification*, section Latency).
