Both steppings, eleventh sign-off
=================================

``make signoff`` ran in a clean clone of commit ``07a6a79`` with an empty
build folder and ``SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``, in 89 minutes.
It built both levels with their hold repair and stepping B's rounds
(``eleventh_route``, ``stepping_b_ninth_round``), ran the four whole
sign-off runs one after the other and then the project's own checks. Its
verdicts are::

   SIGNOFF PASS udf_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udf_port_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udf_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   failed: latency
   signoff: 16 passed, 1 failed

The sign-off command passes both levels in both steppings. The project's
own latency check fails on the header layouts, which stay open in
``signoff/pending``, so the design is not signed off. An earlier run on
commit ``52dbb6f`` (the slot without its codeword rule, before the hold
stage's second legalization for far cells) gave SIGNOFF PASS for
``udf_port`` and ``udf_top`` and was stopped there, since the RTL had moved
on. A clean clone has no locked folder beside it, so the lock check had
nothing to compare and reports N/A.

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
   * - setup (tenth sign-off)
     - +49.9 ps (+49.9)
     - +54.5 ps (+64.8)
     - +29.6 ps (+29.6)
     - +12.9 ps (+22.7)
   * - hold (tenth sign-off)
     - +10.5 ps (+10.5)
     - +8.8 ps (+10.6)
     - +9.8 ps (+9.8)
     - +8.8 ps (+10.5)
   * - port skew of ``clk_core`` at SS
     - 8.7 ps
     - 17.5 ps
     - 8.8 ps
     - 17.6 ps
   * - worst clock slew at TT (bar 60 ps)
     - 31.0 ps
     - 34.5 ps
     - 30.5 ps
     - 34.4 ps
   * - power on the workload, TT
     - 25.00 mW
     - 147.40 mW
     - 25.88 mW
     - 152.33 mW
   * - static IR drop, worst rail (share)
     - 0.307% (0.5%)
     - 2.279% (2.5%)
     - 0.316% (0.5%)
     - 2.360% (2.5%)
   * - cells (size check, bar), top utilization
     - 49,572 (72,000)
     - 63,324 (84,000), 91.9%
     - 49,572 (72,000)
     - 63,324 (84,000), 91.9%
   * - coverage, lines and branches
     - 98.47%, 97.88%
     - 98.39%, 97.80%
     - 98.47%, 97.88%
     - 98.39%, 97.80%
   * - mutants caught, all and control
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20
     - 30 of 30 (1 set aside), 17 of 20
     - 28 of 30 (2 proved equivalent), 16 of 20

Against ``tenth_signoff`` the top lost 10.3 ps of setup in stepping A and
9.8 ps in stepping B, and 1.8 and 1.7 ps of hold. The slot's 1,248 cells
filled the top region further, and the routed top starts lower
(``eleventh_route``). Both steppings stay positive. The drops sum to
2.586% in stepping A and 2.676% in stepping B, as before, and the top's
power rose by 0.5 mW.

Worst paths
-----------

The sign-off command's worst setup paths at SS and hold paths at FF in
``func``::

   udf_port    setup  +49.9 ps  u_descr.state[30] -> u_compact.acc[55]
               hold   +10.5 ps  u_rsdec.u_solver.upper_partial[13] -> u_rsdec.u_solver.lower_sigma[62]
   udf_top     setup  +54.5 ps  u_stitch1.s4_ctx -> u_stitch1.u_store.u_macro
               hold    +8.8 ps  u_bdesc.queue[98] -> u_bdesc.queue[168]
   udf_port_b  setup  +29.6 ps  u_parse.u_walk.x_region[0] -> u_parse.u_walk.x_left[4]
               hold    +9.8 ps  u_descr.state[24] -> u_descr.state[33]
   udf_top_b   setup  +12.9 ps  u_stitch1.s4_ctx -> u_stitch1.u_store.u_macro
               hold    +8.8 ps  u_bdesc.queue[98] -> u_bdesc.queue[168]

The top's worst setup path still runs from the merge stage into the store
macro's pins. Its worst hold path is a scan shift between descriptor queue
entries, which the flow's hold stage read at +10.0 ps.

Mutants
-------

The draws are those of ``tenth_signoff``, and so are the survivors, each
argued in the bench limits of the verification plan::

   udf_top    4 (all): rtl/udf_ctx.sv:228: u_ctx.slot_source[74] stuck at 0
              20 (all): rtl/udf_cfg_if.sv:96: u_cfg_if.ack_seen stuck at 1 as the condition of 'if (ack_seen) begin'
              95, 96, 103, 106 (control)
   udf_port   91, 93, 100 (control); mutant 9 (all) set aside by the sign-off command

No drawn mutant falls in the priority slot. Our own mutant copies of the
slot (an egress that offers a slot beat still waiting for its verdict, a
slot decision without either source table or without the codeword
compare, a head table cleared while the ring holds beats) each fail the
frames, backpressure or layouts run (*Dacnis-UDF verification plan*).

Own checks
----------

Sixteen of seventeen passed, and the latency check failed on the header
layouts::

   latency check: worst first beat 108 cycles, limit 96, log build/latency/latency.log
   latency check: FAIL

Flat timing of both levels together, from the databases of the hold repair
and of the rounds, with extracted parasitics, each mode and corner in a
session of its own::

   stepping A   func  setup slow  +40.82 ps     hold fast +10.02 ps
                shift setup slow  +5,447.15 ps  hold fast +10.74 ps
   stepping B   func  setup slow  +10.49 ps     hold fast +10.02 ps
                shift setup slow  +5,449.56 ps  hold fast +10.73 ps
   clk_core insertion, func: 396.0 to 543.7 ps at SS (skew 147.7 ps), 214.4 to 289.4 ps at FF

Flat setup in stepping A is the partition's Forney path, as before. In
stepping B the top's stitcher paths now lead at +10.49 ps.

The four-state reset check (2,000 ``clk_core`` and 400 ``clk_cfg`` cycles
after release, no output unknown), the scan shift through the partition's
4 chains and the top's 20 (6,202 to 6,204 flops on each of the top's
``clk_core`` chains and 97 on ``clk_cfg``), the floorplan (partition
53.8%, die 357.048 x 274.590 um at 1.300, channels 5.09 to 5.15 um), the
SLVT share (0% at every level and stepping, LVT 12.39% in the partition
and 12.22% at the top after stepping B's rounds) and the IR sums passed.

Bench cases of the slot
-----------------------

Each slot case fails on the RTL before the change it covers and passes on
the RTL of this run:

- frames, loaded pairs (ports 1 to 3 streaming, port 0 alternating a
  200-byte first frame with the shortest burst): on the RTL of ``1338a6c``
  ``first beat of burst 146 (port 0 source 67) took 138 cycles after its
  codeword's last word, over 96``;
- frames, uncorrectable codewords behind a clean one: on an egress that
  offers a waiting slot beat ``port 0 source 78 frame 0 of this source
  (length 8, err 1): eg_err 0, expected 1``;
- layouts, small SDUs on all four ports: on the RTL of ``52dbb6f``
  ``first beat of burst 487 (port 2 source 0) took 99 cycles after its
  codeword's last word, over 96``.

Not run here: ``make release``, since its bars admit no open item. The
report figures are in ``runs/signoff.csv``.
