Top, first whole sign-off run
=============================

We ran the sign-off command whole on the routed top of the run
``top_first_route`` (``signoff run signoff/udf_top.toml -j 4``, 86 minutes,
most of it in the mutation check and DRC). Of 29 checks that apply, 21 pass:
slack at every corner and mode, DRC, LVS, routing, grid, IR drop, power,
equivalence with synthesis, the bench, coverage and mutants. Eight fail.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +20.7 ps
   * - hold slack, func, FF
     - +8.6 ps
   * - clock latency and skew of the top's registers, SS
     - 471 ps, 55 ps
   * - top logic cells (size bar 42,000)
     - 40,882
   * - static IR drop from the bumps, VDD
     - 2.42% (share 2.5%)
   * - power on the workload, TT
     - 43.5 mW
   * - RTL lines and branches covered
     - 98.3%, 97.5%
   * - mutants caught, all and control
     - 90.0%, 80.0%
   * - DRC and router violations
     - 0, 0

With the partition's 0.58%, the two drops add to 3.004%, just over the
3% that they share.

Failures
--------

::

   FAIL  crossings    fail unlisted/func: 1287 crossings with no [[crossing]] entry: u_cfg_if.wait_count[2] (clk_cfg) to scan_out[19] (clk_core), ...
   ERROR rtl          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  parasitics   fail SS: 68 of 56783 loaded nets have no or partial parasitics (unrouted or open?): phy0_data[0], ...
   FAIL  electrical   fail port_buffers: 69 ports meet logic with no buffer or pad between: phy0_data[0], ...
   FAIL  constrained  fail port_hold: ... rst_core_n
   FAIL  clocks       fail slew/func/TT: 62.575 ps (at most 60), u_egress.skid[0][37]$_DFFE_PP_/CLK; 19 of 13184 pins over
   FAIL  gatesim      fail synth/test=workload: ... udf_compact: accumulator overflow
   ERROR record       runs/signoff.csv has no row for udf_top

Four were mended at once, each checked by a run of its own but not yet by a
whole run:

- The clk_cfg scan chain's pins were timed on clk_core, and the register
  port's handshake had no crossing entries. Chain 19's pins now go with the
  register port, and the request, acknowledge and held data are listed; a
  crossings run passes.
- Three clock-gated register arrays of the top stayed memories in Yosys,
  one clock per word, which the RTL comparison cannot map. They are packed
  vectors now; Yosys keeps no memory, and the bench passes.
- The shift SDC cut the reset pins' hold check without bounding them; it
  now bounds them as the functional SDC does, and the early run passes.
- The compactor's immediate assertions fired on the random state that
  gate-level runs start from, before the bench's first reset. The same
  bounds are now checked by its unit bench.

The PHY pins are drawn over the partitions' pins, so their nets carry no
wire, no parasitics, and no buffer that the top can see; the partitions
buffer them inside. The flow has to give each PHY pin a short routed
connection and the check a way to see the partitions' input buffers. The
19 clock pins over the slew limit sit behind clock gates in the egress.
