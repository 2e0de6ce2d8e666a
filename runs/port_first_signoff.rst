Partition, first whole sign-off run
===================================

We ran the sign-off command whole on the routed partition of the run
``port_first_route`` (``signoff run signoff/udf_port.toml -j 6``, 33 minutes).
Of 28 checks that apply, 22 pass: timing at every corner and mode, DRC,
LVS, routing, equivalence with synthesis and with the RTL, crossings, power,
the bench on RTL and both netlists, and coverage. Six fail. The figures
below are from that run's report.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +49.4 ps
   * - hold slack, func, FF
     - +9.3 ps
   * - clock latency and skew, SS
     - 275 ps, 62 ps
   * - logic cells (size bar 72,000)
     - 48,285
   * - utilization of the core
     - 55.1%
   * - power on the workload, TT
     - 24.6 mW (11.0 mW in the memories)
   * - static IR drop, VDD
     - 0.580%
   * - RTL lines and branches covered
     - 98.2%, 97.3%
   * - mutants caught, all and control
     - 83.3%, 80.0%
   * - DRC and router violations
     - 0, 0

Failures
--------

::

   FAIL  structure    fail unread_input: alloc_data[42]
   FAIL  electrical   fail port_buffers: 25 ports meet logic with no buffer or pad between: reg_addr[0], ...
   FAIL  clocks       fail slew/func/TT: 89.062 ps (at most 60), u_rsdec.u_chien.flags_q[0]$_DFF_P_/CLK; 19 of 8596 pins over
   FAIL  ir           fail drop/VDD: 0.57971 % (at most 0.5), 4.06 mV at u_rsdec.u_buffer.u_macro (134.188, 17.52)
   FAIL  mutants      25 of 30 caught over all modules (bar 26)
   ERROR record       runs/signoff.csv does not exist yet

``alloc_data[42]`` is the grant's first flag, which the delineator does not
need, since a burst starts with the record after a last one. It is now
listed as an unread input with that reason.

The port buffers were left out because the placement repair skips ports
that have a delay and a driver. The partition flow must buffer every port.

The 19 clock pins over the slew limit hang on clock gates in the Chien
search, each driving its flops with no buffer after it. The tree builder
must see the gated nets as sinks of their own.

The drop peaks at the codeword buffer, which sits between two of the
partition's 12 supply pin shapes on M6 and draws 2.0 mW of the 24.6. More
straps over the memory, or pins nearer to it, are the fix.

Nine mutants survived (three in the header error control, four in the
delineator, one in the decoder's search scheduling and one in the 10G-EPON
decoder), and they are answered with better tests, never by changing the
design. The record file is written by a later whole run with ``--record``.
