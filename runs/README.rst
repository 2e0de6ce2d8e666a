Runs
====

Each run that decided something has a record here, with the report lines
behind its figures. Setup is at the slow corner, hold at the fast corner,
before the clock tree unless the run built one. Area is the cell area
without fillers, and cells count taps but not fillers. The tool messages
behind each record are in ``tools/logs``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - ``port_units_first_synthesis``
     - units of ``udf_port``
     - synthesis
     - +5 (estimate)
     -
     -
     -
     -
     -
     - 53,250
   * - ``port_first_placement``
     - ``udf_port``
     - placement
     - +51.1
     - 0
     - -6.3
     -
     -
     - 9,592
     - 59,575
   * - ``top_first_placement``
     - ``udf_top``
     - placement
     - -4.5
     - -7.3
     - -8.0
     -
     -
     - 88,614
     - not counted
   * - ``port_gated_placement``
     - ``udf_port``
     - placement
     - +50.0
     - 0
     - -6.3
     -
     -
     - 8,994
     - 52,831
   * - ``top_gated_placement``
     - ``udf_top``
     - placement
     - +2.1
     - 0
     - -6.4
     -
     -
     - 84,235
     - 49,840
   * - ``port_first_route``
     - ``udf_port``
     - detailed route, fill, GDS
     - +24.1
     - 0
     - +10.1
     - 0
     - 0
     - 9,308
     - 55,828
   * - ``port_first_signoff``
     - ``udf_port``
     - whole sign-off run of ``port_first_route``
     - +49.4
     - 0
     - +9.3
     - 0
     - 0
     - 8,611
     - 53,946
   * - ``top_routed_views_placement``
     - ``udf_top``
     - placement
     - +77.4
     - 0
     - -9.1
     -
     -
     - 84,275
     - 50,252
   * - ``top_first_route``
     - ``udf_top``
     - detailed route, fill, GDS
     - +8.3
     - 0
     - +9.1
     - 0
     - 0
     - 85,241
     - 59,859
   * - ``top_first_signoff``
     - ``udf_top``
     - whole sign-off run of ``top_first_route``
     - +20.7
     - 0
     - +8.6
     - 0
     - 0
     - 9,071 (top cells)
     - 40,882 (logic)
   * - ``port_second_route``
     - ``udf_port``
     - detailed route, fill, GDS
     - +21.9
     - 0
     - +9.8
     - 0
     - 0
     - 9,292
     - 55,478
   * - ``port_second_signoff``
     - ``udf_port``
     - whole sign-off run of ``port_second_route``, SIGNOFF PASS
     - +53.8
     - 0
     - +9.1
     - 0
     - 0
     - 8,594
     - 53,582
   * - ``top_second_route``
     - ``udf_top``
     - detailed route, fill, GDS
     - +35.9
     - 0
     - +9.3
     - 0
     - 1 (router)
     - 85,111
     - 59,797
   * - ``top_second_signoff``
     - ``udf_top``
     - whole sign-off run of ``top_second_route``; gatesim and routing fail
     - +32.1
     - 0
     - +8.4
     - 0
     - 0 (deck), 1 (routing rules)
     - 8,861 (top cells)
     - 40,683 (logic)
   * - ``third_route``
     - ``udf_port``
     - detailed route, fill, GDS
     - +15.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,364
     - 56,123
   * - ``third_route``
     - ``udf_top``
     - detailed route, fill, GDS
     - +10.0
     - 0
     - +7.5
     - 0
     - 0
     - 90,229
     - 69,680
   * - ``port_third_signoff``
     - ``udf_port``
     - whole sign-off run of ``third_route``, SIGNOFF PASS
     - +48.1
     - 0
     - +9.6
     - 0
     - 0
     - 8,666
     - 48,914 (logic)
   * - ``top_third_signoff``
     - ``udf_top``
     - sign-off run of ``third_route`` without the deck; ir and size fail
     - +10.7
     - 0
     - +8.1
     - 0
     - not run (deck), 0 (routing rules)
     - 10,055 (top cells)
     - 45,330 (logic)
   * - ``fourth_route``
     - ``udf_port``
     - detailed route, fill, GDS
     - +15.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,364
     - 56,123
   * - ``fourth_route``
     - ``udf_top``
     - detailed route, fill, GDS
     - +24.7
     - 0
     - +8.7
     - 0
     - 0
     - 85,828
     - 63,450
   * - ``port_fourth_signoff``
     - ``udf_port``
     - whole sign-off run of ``fourth_route``, SIGNOFF PASS
     - +48.1
     - 0
     - +9.6
     - 0
     - 0
     - 8,666
     - 48,914 (logic)
   * - ``port_fourth_tests``
     - ``udf_port``
     - bench, coverage and mutants on the new errors and frames cases
     -
     -
     -
     -
     -
     -
     - 48,914 (logic)
   * - ``top_fourth_signoff``
     - ``udf_top``
     - whole sign-off run of ``fourth_route``; ir fails on stale pending rows, size open
     - +32.3
     - 0
     - +8.9
     - 0
     - 0 (deck, 202 windows), 0 (routing rules)
     - 9,578 (top cells)
     - 45,330 (logic)
   * - ``top_fourth_ir``
     - ``udf_top``
     - power and ir of ``fourth_route`` on the new pending list, both pass
     -
     -
     -
     -
     -
     -
     -
   * - ``stepping_b_second_round``
     - ``udf_port``
     - ECO round at 1.000 ns on ``fourth_route``, whole sign-off run; record failed on a stale pending row, SIGNOFF PASS when run again
     - +27.8 (1.000 ns)
     - 0
     - +10.0
     - 0
     - 0
     - not measured
     - 56,125
   * - ``stepping_b_second_round``
     - ``udf_top``
     - ECO round at 1.000 ns on ``fourth_route``, whole sign-off run; levels failed on the partition's first run, size open; run again, only size open
     - +28.2 (1.000 ns)
     - 0
     - +9.0
     - 0
     - 0
     - not measured
     - 64,079
   * - ``fifth_route``
     - ``udf_port``
     - detailed route, fill, GDS; built again from empty, identical to ``fourth_route``
     - +15.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,364
     - 56,123
   * - ``fifth_route``
     - ``udf_top``
     - detailed route, fill, GDS, with the spill queues
     - +23.1
     - 0
     - +10.0
     - 0
     - 0
     - 86,333
     - 66,972
   * - ``stepping_b_third_round``
     - ``udf_port``
     - ECO round at 1.000 ns on ``fifth_route``
     - +17.3 (1.000 ns)
     - 0
     - +10.2
     - 0
     - 0
     - not measured
     - 56,125
   * - ``stepping_b_third_round``
     - ``udf_top``
     - ECO round at 1.000 ns on ``fifth_route``
     - +15.6 (1.000 ns)
     - 0
     - +10.0
     - 0
     - 0
     - not measured
     - 66,972
   * - ``fifth_signoff``
     - ``udf_port``
     - whole sign-off run from an empty build folder, SIGNOFF OPEN (bench, coverage, mutants, gatesim)
     - +48.1
     - 0
     - +9.6
     - 0
     - 0
     - 8,666
     - 48,914 (logic)
   * - ``fifth_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF OPEN (the same, size and levels)
     - +17.8
     - 0
     - +9.8
     - 0
     - 0 (deck, 202 windows), 0 (routing rules)
     - 10,084 (top cells)
     - 47,875 (logic)
   * - ``fifth_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF OPEN (bench, coverage, mutants, gatesim)
     - +27.8 (1.000 ns)
     - 0
     - +10.0
     - 0
     - 0
     - not measured
     - 48,914 (logic)
   * - ``fifth_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF OPEN (the same, size and levels)
     - +13.4 (1.000 ns)
     - 0
     - +9.8
     - 0
     - 0
     - not measured
     - 47,875 (logic)
   * - ``sixth_route``
     - ``udf_port``
     - detailed route, fill, GDS, with the context hints and the V4 strip at the codeword buffer
     - +14.5
     - 0
     - +10.5
     - 0
     - 0
     - 9,362
     - 55,521
   * - ``sixth_route``
     - ``udf_top``
     - detailed route, fill, GDS, with the prefetch slots
     - +66.6
     - 0
     - +7.4
     - 0
     - 0
     - 87,664
     - 77,526
   * - ``stepping_b_fourth_round``
     - ``udf_port``
     - ECO round at 1.000 ns on ``sixth_route``
     - +25.2 (1.000 ns)
     - 0
     - +10.1
     - 0
     - 0
     - not measured
     - 55,523
   * - ``stepping_b_fourth_round``
     - ``udf_top``
     - ECO round at 1.000 ns on ``sixth_route``
     - +25.0 (1.000 ns)
     - 0
     - +10.1
     - 0
     - 0
     - not measured
     - 77,537
   * - ``sixth_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +20.9
     - 0
     - +9.4
     - 0
     - 0
     - 8,665
     - 48,536 (logic)
   * - ``sixth_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF OPEN (size)
     - +70.8
     - 0
     - +6.5
     - 0
     - 0 (deck, 202 windows), 0 (routing rules)
     - 11,414 (top cells)
     - 54,189 (logic)
   * - ``sixth_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +33.7 (1.000 ns)
     - 0
     - +9.7
     - 0
     - 0
     - not measured
     - 48,536 (logic)
   * - ``sixth_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF OPEN (size)
     - +33.9 (1.000 ns)
     - 0
     - +9.4
     - 0
     - 0
     - not measured
     - 54,189 (logic)
   * - ``seventh_route``
     - ``udf_port``
     - detailed route, fill, GDS, with the parser's set-aside entries
     - +29.1
     - 0
     - +10.6
     - 0
     - 0
     - 9,479
     - 56,332
   * - ``seventh_route``
     - ``udf_top``
     - detailed route, fill, GDS, with the stitchers' takeover and the setup repair after the hold repair (first route of the parser's change alone -28.6)
     - +37.8
     - 0
     - +8.9
     - 0
     - 0
     - 87,671
     - 76,922
   * - ``stepping_b_fifth_round``
     - ``udf_port``
     - ECO round at 1.000 ns on ``seventh_route``
     - +25.0 (1.000 ns)
     - 0
     - +10.1
     - 0
     - 0
     - not measured
     - 56,337
   * - ``stepping_b_fifth_round``
     - ``udf_top``
     - ECO round at 1.000 ns on ``seventh_route``
     - +24.4 (1.000 ns)
     - 0
     - +10.1
     - 0
     - 0
     - not measured
     - 76,928
   * - ``seventh_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +55.6
     - 0
     - +9.2
     - 0
     - 0 (deck, 38 windows), 0 (routing rules)
     - 8,782
     - 49,144 (logic)
   * - ``seventh_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF OPEN (size)
     - +49.0
     - 0
     - +8.6
     - 0
     - 0 (deck, 202 windows), 0 (routing rules)
     - 11,421 (top cells)
     - 54,326 (logic)
   * - ``seventh_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +35.3 (1.000 ns)
     - 0
     - +9.7
     - 0
     - 0
     - not measured
     - 49,144 (logic)
   * - ``seventh_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF OPEN (size)
     - +25.5 (1.000 ns)
     - 0
     - +9.4
     - 0
     - 0
     - not measured
     - 54,326 (logic)
   * - ``eighth_route``
     - ``udf_port``
     - detailed route, fill, GDS, with four set-aside entries and the window held for lost-burst reports
     - +17.6
     - 0
     - +9.8
     - 1
     - 0
     - 9,545
     - 56,799
   * - ``eighth_route``
     - ``udf_top``
     - detailed route, fill, GDS, synthesized again on the partition's new views
     - +45.3
     - 0
     - +0.5
     - 0
     - 0
     - 87,465
     - 74,470
   * - ``stepping_b_sixth_round``
     - ``udf_port``
     - ECO round at 1.000 ns on ``eighth_route``
     - +24.3 (1.000 ns)
     - 0
     - +10.2
     - 0
     - 0
     - not measured
     - 56,802
   * - ``stepping_b_sixth_round``
     - ``udf_top``
     - ECO round at 1.000 ns on ``eighth_route``
     - +24.5 (1.000 ns)
     - 0
     - +9.5
     - 0
     - 0
     - not measured
     - 74,498
   * - ``eighth_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +40.2
     - 0
     - +9.5
     - 0
     - 0 (deck), 0 (routing rules)
     - 8,848
     - 49,572 (logic)
   * - ``eighth_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF OPEN (size)
     - +52.3
     - 0
     - +3.1
     - 0
     - 0 (deck), 0 (routing rules)
     - 11,215 (top cells)
     - 54,039 (logic)
   * - ``eighth_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +30.3 (1.000 ns)
     - 0
     - +10.1
     - 0
     - 0
     - not measured
     - 49,572 (logic)
   * - ``eighth_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF OPEN (size)
     - +34.8 (1.000 ns)
     - 0
     - +9.2
     - 0
     - 0
     - not measured
     - 54,039 (logic)
   * - ``ninth_route``
     - ``udf_port``
     - detailed route, fill, GDS, chains in clock-leaf order, then the hold repair stage
     - +39.7
     - 0
     - +10.7
     - 2
     - 0
     - 9,572
     - 56,889
   * - ``ninth_route``
     - ``udf_top``
     - the same, with the lost-event queues of 32 entries
     - +57.3
     - 0
     - +10.2
     - 2
     - 0
     - 87,892
     - 76,158
   * - ``stepping_b_seventh_round``
     - ``udf_port``
     - ECO round at 1.000 ns on the hold repair of ``ninth_route``
     - +24.4 (1.000 ns)
     - 0
     - +10.2
     - 0
     - 0
     - not measured
     - 57,398
   * - ``stepping_b_seventh_round``
     - ``udf_top``
     - ECO round at 1.000 ns on the hold repair of ``ninth_route``
     - +24.6 (1.000 ns)
     - 0
     - +10.2
     - 0
     - 0
     - not measured
     - 76,158
   * - ``ninth_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +49.9
     - 0
     - +10.5
     - 0
     - 0 (deck), 0 (routing rules)
     - 8,875
     - 49,572 (logic)
   * - ``ninth_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF PASS
     - +59.9
     - 0
     - +9.7
     - 0
     - 0 (deck), 0 (routing rules)
     - 11,643 (top cells)
     - 58,055 (logic)
   * - ``ninth_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +34.5 (1.000 ns)
     - 0
     - +9.6
     - 0
     - 0
     - not measured
     - 49,572 (logic)
   * - ``ninth_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +34.3 (1.000 ns)
     - 0
     - +9.7
     - 0
     - 0
     - not measured
     - 58,055 (logic)
   * - ``release_runs``
     - all four
     - whole sign-off runs with ``--release``: on the fifth route SIGNOFF FAIL on the open items of ``fifth_signoff`` alone; on the sixth, seventh and eighth route SIGNOFF PASS for both partitions and FAIL for both tops on size alone; on the ninth route SIGNOFF PASS at all four configurations, release 1.0
     -
     -
     -
     -
     -
     -
     -

   * - ``tenth_route``
     - ``udf_port``
     - detailed route, fill, GDS, then the hold repair stage one corner a session
     - +39.7
     - 0
     - +10.8
     - 2
     - 0
     - 9,572
     - 56,889
   * - ``tenth_route``
     - ``udf_top``
     - the same, with the write-back bypass, the held beat, the ring verdicts and the third reset stage
     - +56.3
     - 0
     - +10.7
     - 1
     - 0
     - 88,635
     - 80,275
   * - ``stepping_b_eighth_round``
     - ``udf_port``
     - ECO round at 1.000 ns on the hold repair of ``tenth_route``, one corner a session
     - +19.8 (1.000 ns)
     - 0
     - +10.4
     - 0
     - 0
     - not measured
     - 57,336
   * - ``stepping_b_eighth_round``
     - ``udf_top``
     - ECO round at 1.000 ns on the hold repair of ``tenth_route``, one corner a session
     - +20.6 (1.000 ns)
     - 0
     - +10.7
     - 0
     - 0
     - not measured
     - 80,275
   * - ``tenth_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +49.9
     - 0
     - +10.5
     - 0
     - 0 (deck), 0 (routing rules)
     - 8,875
     - 49,572 (logic)
   * - ``tenth_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF PASS
     - +64.8
     - 0
     - +10.6
     - 0
     - 0 (deck), 0 (routing rules)
     - 12,386 (top cells)
     - 62,076 (logic)
   * - ``tenth_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +29.6 (1.000 ns)
     - 0
     - +9.8
     - 0
     - 0
     - not measured
     - 49,572 (logic)
   * - ``tenth_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +22.7 (1.000 ns)
     - 0
     - +10.5
     - 0
     - 0
     - not measured
     - 62,076 (logic)
   * - ``eleventh_route``
     - ``udf_port``
     - as ``tenth_route``, the same RTL and the same layout
     - +39.7
     - 0
     - +10.8
     - 2
     - 0
     - 9,572
     - 56,889
   * - ``eleventh_route``
     - ``udf_top``
     - detailed route, fill, GDS and the hold repair stage, with the priority slot
     - +51.2
     - 0
     - +10.0
     - 1
     - 0
     - 88,894
     - 80,870
   * - ``stepping_b_ninth_round``
     - ``udf_port``
     - ECO round at 1.000 ns on the hold repair of ``eleventh_route``, one corner a session
     - +19.8 (1.000 ns)
     - 0
     - +10.4
     - 0
     - 0
     - not measured
     - 57,336
   * - ``stepping_b_ninth_round``
     - ``udf_top``
     - ECO round at 1.000 ns on the hold repair of ``eleventh_route``, one corner a session
     - +9.9 (1.000 ns)
     - 0
     - +10.0
     - 0
     - 0
     - not measured
     - 80,870
   * - ``eleventh_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +49.9
     - 0
     - +10.5
     - 0
     - 0 (deck), 0 (routing rules)
     - 8,875
     - 49,572 (logic)
   * - ``eleventh_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF PASS
     - +54.5
     - 0
     - +8.8
     - 0
     - 0 (deck), 0 (routing rules)
     - 12,646 (top cells)
     - 63,324 (logic)
   * - ``eleventh_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +29.6 (1.000 ns)
     - 0
     - +9.8
     - 0
     - 0
     - not measured
     - 49,572 (logic)
   * - ``eleventh_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +12.9 (1.000 ns)
     - 0
     - +8.8
     - 0
     - 0
     - not measured
     - 63,324 (logic)
   * - ``twelfth_route``
     - ``udf_port``
     - as ``tenth_route``, the same RTL and the same layout
     - +39.7
     - 0
     - +10.8
     - 2
     - 0
     - 9,572
     - 56,889
   * - ``twelfth_route``
     - ``udf_top``
     - detailed route, fill, GDS and the hold repair stage, with the lists of recent sources
     - +18.7
     - 0
     - +6.8
     - 2
     - 0
     - 89,153
     - 82,315
   * - ``stepping_b_tenth_round``
     - ``udf_port``
     - ECO round at 1.000 ns on the hold repair of ``twelfth_route``, one corner a session
     - +19.8 (1.000 ns)
     - 0
     - +10.4
     - 0
     - 0
     - not measured
     - 57,336
   * - ``stepping_b_tenth_round``
     - ``udf_top``
     - ECO round at 1.000 ns on the hold repair of ``twelfth_route``, setup repaired on the routed layout
     - +18.4 (1.000 ns)
     - 0
     - +8.8
     - 0
     - 0
     - 89,158
     - 82,346
   * - ``twelfth_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +49.9
     - 0
     - +10.5
     - 0
     - 0 (deck), 0 (routing rules)
     - 8,875
     - 49,572 (logic)
   * - ``twelfth_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF PASS
     - +31.2
     - 0
     - +7.2
     - 0
     - 0 (deck), 0 (routing rules)
     - 12,904 (top cells)
     - 64,671 (logic)
   * - ``twelfth_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +29.6 (1.000 ns)
     - 0
     - +9.8
     - 0
     - 0
     - not measured
     - 49,572 (logic)
   * - ``twelfth_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +20.7 (1.000 ns)
     - 0
     - +8.4
     - 0
     - 0
     - not measured
     - 64,671 (logic)
   * - ``thirteenth_route``
     - ``udf_port``
     - detailed route, fill, GDS and the hold repair stage, 237 rows, with the burst-due outputs
     - +36.5
     - 0
     - +10.1
     - 1
     - 0
     - 9,568
     - 56,855
   * - ``thirteenth_route``
     - ``udf_top``
     - detailed route, fill, GDS and the hold repair stage, with the pushed-out sets and the egress order by held-back first beats
     - +1.8
     - 0
     - +9.7
     - 0
     - 0
     - 89,776
     - 84,274
   * - ``stepping_b_eleventh_round``
     - ``udf_port``
     - ECO round at 1.000 ns on the hold repair of ``thirteenth_route``, in-place steps taken back over the budget
     - +18.9 (1.000 ns)
     - 0
     - +10.1
     - 0
     - 0
     - 9,571
     - 56,859
   * - ``stepping_b_eleventh_round``
     - ``udf_top``
     - ECO round at 1.000 ns on the hold repair of ``thirteenth_route``, setup repaired on the routed layout
     - +27.5 (1.000 ns)
     - 0
     - +9.1
     - 0
     - 0
     - 89,777
     - 84,277
   * - ``thirteenth_signoff``
     - ``udf_port``
     - whole sign-off run in a clean clone with an empty build folder, SIGNOFF PASS
     - +45.9
     - 0
     - +10.3
     - 0
     - 0 (deck), 0 (routing rules)
     - 8,871
     - 49,764 (logic)
   * - ``thirteenth_signoff``
     - ``udf_top``
     - whole sign-off run, SIGNOFF PASS
     - +18.0
     - 0
     - +8.2
     - 0
     - 0 (deck), 0 (routing rules)
     - 13,238 (top cells)
     - 66,946 (logic)
   * - ``thirteenth_signoff``
     - ``udf_port_b``
     - whole sign-off run of the round, SIGNOFF PASS
     - +27.3 (1.000 ns)
     - 0
     - +10.3
     - 0
     - 0
     - not measured
     - 49,764 (logic)
   * - ``thirteenth_signoff``
     - ``udf_top_b``
     - whole sign-off run of the round, frozen check failed on two port buffers; again with the except list of ``963cbbd``, SIGNOFF PASS
     - +32.4 ps (1.000 ns)
     - 0
     - +8.2 ps
     - 0
     - 0
     - not measured
     - 66,946 (logic)

The top's area includes its memories and the four partitions. Flat timing
of both routed levels together is in the records ``top_first_route``,
``top_second_route``, ``third_route``, ``fourth_route`` and
``fifth_signoff``, ``sixth_signoff``, ``seventh_signoff``,
``eighth_signoff``, ``ninth_signoff``, ``tenth_signoff``, ``eleventh_signoff``, ``twelfth_signoff`` and ``thirteenth_signoff``, and that of the stepping B rounds in
``stepping_b_first_round``, ``stepping_b_second_round``,
``stepping_b_third_round``, ``stepping_b_fourth_round``,
``stepping_b_fifth_round``, ``stepping_b_sixth_round``,
``stepping_b_seventh_round``, ``stepping_b_eighth_round``,
``stepping_b_ninth_round``, ``stepping_b_tenth_round`` and ``stepping_b_eleventh_round``.
