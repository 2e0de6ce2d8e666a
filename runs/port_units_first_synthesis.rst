Partition units, first synthesis
================================

Before ``udf_port`` itself compiled, we synthesized its four main units one
at a time at the 1042 ps clock, slow corner, RVT and LVT cells, with the
memories as black boxes and no port budgets. Each met the clock by the
synthesis estimate, but together they hold more than twice the partition's
planned 24,000 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - slack (ps)
   * - ``udf_rsdec``
     - 35,047
     - 4,188
     - 4,425.9
     - 8
   * - ``udf_delin``
     - 9,647
     - 2,497
     - 1,412.3
     - 7
   * - ``udf_parse``
     - 6,390
     - 951
     - 744.4
     - 8
   * - ``udf_prof``
     - 2,166
     - 557
     - 628.0
     - 5
   * - sum
     - 53,250
     - 8,193
     - 7,210.6
     -

The synthesis log lines are kept under ``tools/logs``.

Cause
-----

The Reed-Solomon decoder takes two thirds of the partition. Its solver holds
1,632 flops and Forney's stage 880. In the delineator the correlator
(``u_corr``, 532 flops) and the burst queue entries (512) dominate. With
scan flops the four units need about 9,000 um2 of cells, so at 52% the
partition would be about 400 um wide instead of 166 um, and the limit of
48,000 cells is already passed without the descrambler, the compactor,
clock tree and repair.

Latest paths
------------

.. list-table::
   :header-rows: 1

   * - unit
     - from
     - to
   * - ``udf_rsdec``
     - ``u_solver.upper_partial[7]``
     - ``u_chien.running[30]``
   * - ``udf_delin``
     - ``searching``
     - ``al_data[31]``
   * - ``udf_parse``
     - ``s2_start``
     - ``u_walk.x_left[10]``
   * - ``udf_prof``
     - input ``cnt_burst``
     - ``count_bursts[31]``

Not checked
-----------

These runs had no floorplan, no scan and no port budgets, and the partition
top did not compile, so no placed timing exists for the partition yet.
