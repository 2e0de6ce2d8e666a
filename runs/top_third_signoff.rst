Top, third sign-off run
=======================

Sign-off run of the top of ``third_route`` (RTL of ``9eb5d60``, flow of
``5fe8ad8``) from the tree of commit ``f7b24e1`` with 6 cores, with every
check but the layout deck (drc) and the levels check, so it is no
sign-off. It ran beside the partition's whole run, and the deck's 81
minutes did not fit in the session. It gave::

   SIGNOFF FAIL udf_top (not signed off): 25 passed; failed: ir; open: size; not applicable: faults; not run: frozen, antenna, drc, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_second_signoff``
     - this run
   * - setup, func, SS
     - +32.1 ps
     - +10.7 ps (``u_stitch1.lost_read_ptr[1]`` to the context macro's ``addr_in[6]``)
   * - hold, worst corner
     - +8.4 ps
     - +8.1 ps
   * - clock pin slew, TT
     - 32.8 ps
     - 32.6 ps
   * - router rule violations
     - 1 (``scan_in[10]`` against ``u_port3``)
     - 0
   * - bench runs on RTL and netlists
     - gatesim failed (decoder assertions)
     - all twelve pass, on the RTL and the netlists
   * - RTL coverage, lines and branches
     - 98.3%, 97.5%
     - 98.64%, 97.75%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - cells (size check)
     - 40,683 (bar 42,000)
     - 45,330, over the bar (open)
   * - power on the workload, TT
     - 43.2 mW
     - 43.35 mW, the top's own cells and memories
   * - die area
     - 98,042 um2
     - 98,042 um2 (goal at most 99,000)

The router marker is gone with the north and south pins one halo east of
the partitions. The size check is open on the context unit's write-back
queues (see *Dacnis-UDF verification plan*, Open weaknesses).

The drop check failed only on its pending rows: it read 1.465% (VDD) and
1.467% (VSS), under the top's 2.5% share, but with 43.35 mW, so without the
partitions' current. The partitions' own run had not written its report
when this run's drop analysis started, and the check took the four
partitions at no power. A power and drop run of the same top
after the partition's run had finished (``--only power,ir``) took each
partition at the 24.94 mW of its own run and read::

   OPEN  ir           0 of 2 items passed, 873 s
           fail drop/VDD: 4.2046 % (at most 2.5), 29.4 mV at u_port3 (138.564, 31.137)
           fail drop/VSS: 4.2667 % (at most 2.5), 29.9 mV at u_port3 (138.564, 30.753)

The drop builds up where the partitions' current leaves the top's grid
for their M6 pins. The same run on the trial top with M7 straps every
5.4 um in place of 10.8 um read 3.17% (VDD) and 3.28% (VSS) at the same
point, so the straps over the partitions limit it. Both stay over the
top's 2.5% share and, with the partition's 0.307%, over the 3% sum. The
next change is a denser M7 and M8 grid over the partitions, with the
routing resources that the trial's -2.4 ps of setup shows it takes.

The surviving mutants are 20 (``ack_seen`` reaching ``cfg_err``, where a
proof shows that no request sequence exposes it), 95 and 102 (arguments in
the bench limits of the verification plan) and 105 (``give_up`` stuck at 1
in the syndrome capture of ``u_port2``'s decoder), which has not been
examined.

Not run: the layout deck (drc), the levels check and the record of this
run's figures; stepping B's round.
