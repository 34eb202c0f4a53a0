Capelin-RPE runs
================

One row for each run of the flow that decided something. WNS and TNS are
functional mode at SS, hold is at FF, in picoseconds; area is standard-cell
area with scan, in square micrometres. Placement runs use ideal clocks and
estimated wire parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - p0
     - 5f0b54d (RTL), flow scripts of 1d7f4ed in an earlier state
     - placement
     - -564.4
     - -85,325
     - not timed
     - not routed
     - not routed
     - 8,754
     - :doc:`p0_first_placement`
   * - p1
     - 7f67b66
     - placement
     - -33.2
     - -69.1
     - not timed
     - not routed
     - not routed
     - 8,830
     - :doc:`p0_first_placement`
   * - p2
     - 1d7f4ed
     - placement
     - +15.8
     - 0
     - not timed
     - not routed
     - not routed
     - 8,830
     - :doc:`p0_first_placement`
   * - c0
     - 1d7f4ed
     - clock tree
     - -25.8
     - not recorded
     - -180.2
     - not routed
     - not routed
     - not recorded
     - :doc:`c0_first_clock_tree`
   * - c2
     - earlier states of 442e798
     - clock tree
     - stopped
     - stopped
     - stopped
     - not routed
     - not routed
     - not recorded
     - :doc:`c1_balanced_clock_tree`
   * - c3
     - earlier states of 442e798
     - clock tree
     - -35.6
     - not recorded
     - +10.0
     - not routed
     - not routed
     - not recorded
     - :doc:`c1_balanced_clock_tree`
   * - c4
     - earlier states of 442e798
     - clock tree
     - -3.4
     - -3.6
     - +8.3
     - stopped
     - not routed
     - not recorded
     - :doc:`c1_balanced_clock_tree`
   * - c5
     - earlier states of 442e798
     - clock tree
     - -12.9
     - -27.0
     - +8.1
     - not routed
     - not routed
     - not recorded
     - :doc:`c1_balanced_clock_tree`
   * - c6
     - 442e798
     - clock tree
     - -8.8
     - -58.2
     - +9.6
     - not routed
     - not routed
     - not recorded
     - :doc:`c1_balanced_clock_tree`
   * - r1
     - 442e798
     - detailed route
     - -10.2 (global route)
     - -27.2 (global route)
     - -7.3 (global route)
     - 0
     - 0
     - not recorded
     - :doc:`r1_first_route`
   * - r2
     - 512696d
     - detailed route, extracted
     - -7.5
     - -10.2
     - -7.4
     - 0
     - 0
     - 10,275
     - :doc:`r1_first_route`
   * - s1
     - this commit (finish stage run by hand on r2)
     - whole sign-off
     - +0.2 (func); -503.8 (shift)
     - not recorded
     - -12.8
     - 0
     - 0
     - 10,275
     - :doc:`s1_first_signoff`
   * - c7
     - 8dddc4f
     - clock tree
     - -1.4
     - -1.8
     - +8.7
     - not routed
     - not routed
     - not recorded
     - :doc:`c7_far_clock_sinks`
   * - r3
     - 9314f31
     - detailed route
     - +1.1 (global route)
     - not recorded
     - -6.5 (global route)
     - 0
     - 0
     - not recorded
     - :doc:`e1_eco_hold_margin`
   * - e1
     - 9314f31, ECO hold margin 20 ps on every endpoint
     - ECO round, stopped before detailed routing
     - stopped
     - stopped
     - stopped
     - not routed
     - not routed
     - +2.9% from 8,782 hold buffers
     - :doc:`e1_eco_hold_margin`
   * - e2
     - 9314f31, 20 ps on core inputs by a second ``set_input_delay``
     - ECO round, ended with the session in detailed routing
     - +11.7 (start)
     - not recorded
     - -25.4 (start)
     - not recorded
     - not recorded
     - not recorded
     - :doc:`e1_eco_hold_margin`
   * - r4
     - 542b94a
     - detailed route
     - +1.1 (global route)
     - 0 (global route)
     - -6.5 (global route)
     - 0
     - 0
     - not recorded
     - :doc:`s2_signoff`
   * - e3
     - 542b94a
     - ECO round, stopped in incremental global routing
     - -3.3 (start)
     - not recorded
     - -16.9 (start, inputs 20 ps early)
     - stopped
     - not routed
     - not recorded
     - :doc:`s2_signoff`
   * - e4
     - first ECO round of the next commit (whole block rerouted)
     - ECO round, detailed route, extracted
     - -11.0
     - -32.0
     - +1.9
     - 0
     - 0
     - 10,326
     - :doc:`s2_signoff`
   * - s2
     - same layout as e4
     - whole sign-off
     - -7.4 (func); +4,090 (shift)
     - -14.1 (func, SS)
     - -0.9 (func, FF); -6.6 (shift, SS)
     - 0
     - 0
     - 10,326
     - :doc:`s2_signoff`
   * - e5
     - 2c015c5
     - second ECO round, stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - not routed
     - 563 (second pass, at 60%)
     - not recorded
     - :doc:`e5_second_eco`
   * - s2b
     - same layout as e4, pending list of 8e0a1a1
     - sign-off slack, clocks, electrical, record
     - -7.4 (func)
     - -14.1 (func, SS)
     - -0.9 (func, FF); -6.6 (shift, SS)
     - not run
     - not run
     - 10,326
     - :doc:`s2_signoff`
   * - c8
     - c4e60cf
     - clock tree
     - +4.7
     - 0
     - +9.7
     - not routed
     - not routed
     - not recorded
     - :doc:`c8_port_registers`
   * - c9
     - trial on the placement of c8, not kept
     - clock tree
     - +4.7
     - 0
     - +9.7
     - not routed
     - not routed
     - not recorded
     - :doc:`h1_hold_classes`
   * - r5
     - c4e60cf
     - detailed route
     - -25.4 (global route)
     - -75.4 (global route)
     - +9.9 (global route)
     - 0
     - 0
     - 10,245
     - :doc:`e6_eco_touched_nets`
   * - e6
     - 3f4000f
     - ECO round, stopped in detailed routing
     - +9.6 (routed, before repair)
     - 0
     - -39.0 before, +10.0 after repair (inputs 20 ps early)
     - 0
     - 558 when stopped
     - not written
     - :doc:`e6_eco_touched_nets`
   * - s3
     - layout of r5 (flow of c4e60cf), pending list of the next commit
     - sign-off slack, clocks, electrical
     - +9.3 (func)
     - 0
     - -17.7 (func, FF); -19.2 (func and shift, SS)
     - 0
     - 0
     - 10,245
     - :doc:`s3_signoff`
   * - c10
     - 47021af
     - clock tree
     - +8.5
     - 0
     - +9.7
     - not routed
     - not routed
     - not recorded
     - :doc:`i1_idle_power`
   * - r6
     - f07de62 (route stage of 54dfde2; clock stage equal to c10)
     - detailed route
     - +15.5 (global route, after repair)
     - 0
     - +10.0 (global route)
     - 0
     - 0
     - not recorded
     - :doc:`e7_eco_whole_block`
   * - e7
     - f07de62
     - ECO round, whole block routed again
     - -4.8 (routed, end of round)
     - not recorded
     - +1.6 (end of round)
     - 0
     - 0
     - 10,365
     - :doc:`e7_eco_whole_block`
   * - s4
     - layout of e7, flow of f07de62
     - sign-off
     - -8.0 (func)
     - -14.7 (3 endpoints)
     - +1.6 (func, FF); -0.003 (shift, SS)
     - 0
     - 0
     - 10,365
     - :doc:`e7_eco_whole_block`
   * - w1
     - f624f12
     - threshold-voltage swaps on the layout of e7
     - +14.1
     - 0
     - +3.7
     - 0
     - 0
     - 10,365
     - :doc:`e7_eco_whole_block`
   * - s5
     - layout of e7 with the swaps of w1, flow of f624f12
     - sign-off
     - +16.9 (func)
     - 0
     - +3.7 (func and shift, FF)
     - 0
     - 0
     - 10,365
     - :doc:`s5_signoff`
   * - release 1.0
     - 64f0087 (layout of s5)
     - sign-off with ``--release``
     - +16.9 (func)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,365
     - :doc:`release_1_0`
   * - d1
     - 84efc5d (probes on windows of r6 and e7)
     - router check and ECO routing on windows
     - not timed
     - not timed
     - not timed
     - not measured
     - 0 with every guide kept (four windows)
     - not measured
     - :doc:`d1_router_check`
   * - r7
     - 77d2511
     - route
     - +9.7 (global route)
     - 0
     - +3.0 (global route)
     - 0
     - 0
     - not measured
     - :doc:`e8_eco_touched_nets`
   * - e8
     - 77d2511
     - ECO round, stopped by DRT-1231
     - +10.2 (after repair)
     - 0
     - +10.0 (after repair)
     - 0
     - not finished
     - not measured
     - :doc:`e8_eco_touched_nets`
   * - e9
     - 5dc8633
     - ECO round, whole block routed again
     - +20.3
     - 0
     - -12.4
     - 0
     - 0
     - not measured
     - :doc:`e9_eco_whole_block`
   * - w2
     - 24f7442 (tries w2a and w2b at earlier states of it)
     - threshold-voltage swaps, final, GDS, views
     - +10.5
     - 0
     - +2.0
     - 0
     - 0
     - 10,357
     - :doc:`e9_eco_whole_block`
   * - s6
     - 24f7442 (figures recorded at 60b631b)
     - whole sign-off, SIGNOFF PASS
     - +12.4
     - 0
     - +2.0
     - 0
     - 0, DRC and LVS pass
     - 10,357
     - :doc:`s6_signoff`
   * - release 1.1
     - 60b631b (layout of s6)
     - release run, SIGNOFF PASS
     - +12.4
     - 0
     - +2.0
     - 0
     - 0, DRC and LVS pass
     - 10,357
     - :doc:`release_1_1`
   * - m1
     - 52856d3
     - ``make signoff`` from an empty build folder, SIGNOFF PASS
     - +12.4
     - 0
     - +2.0
     - 0
     - 0, DRC and LVS pass
     - 10,357
     - :doc:`m1_clean_build`
   * - c12
     - f007a2b
     - clock tree, timing repair only (tree of release 1.1)
     - +11.3
     - not recorded
     - +9.9
     - not routed
     - not routed
     - not recorded
     - :doc:`c10_clock_recovery`
   * - c19
     - f007a2b, trial settings of c17
     - clock tree
     - +8.8
     - 0
     - +9.8
     - not routed
     - not routed
     - not recorded
     - :doc:`c10_clock_recovery`
   * - c24
     - ea37ea8
     - clock tree
     - -0.8
     - -0.8
     - +10.0
     - not routed
     - not routed
     - not recorded
     - :doc:`c10_clock_recovery`
   * - g1
     - ea37ea8
     - global routing and repair, no detailed routing
     - +16.0
     - 0
     - +10.0
     - 0
     - not routed
     - not recorded
     - :doc:`c10_clock_recovery`
   * - e10
     - ea37ea8 on release 1.1's routed database (ca75d8a)
     - ECO repair sessions, no routing
     - +10.2
     - not recorded
     - +10.0
     - not routed again
     - not routed again
     - not recorded
     - :doc:`c10_clock_recovery`
   * - r11
     - ca75d8a
     - ``make final`` from an empty build folder (release 1.1), timing-only sign-off
     - +12.4
     - 0
     - +2.0
     - 0
     - 0
     - 10,357
     - :doc:`h2_hold_margins`
   * - m2
     - views at 4df9781, sign-off at 6b111ab (configuration crossing repair, 12 threads)
     - ``make views`` from an empty build folder and ``make signoff``, SIGNOFF FAIL on the clock-pin slew alone
     - +12.9
     - 0
     - +5.2
     - 0
     - 0, DRC and LVS pass
     - 10,040
     - :doc:`m2_crossing_layout`
   * - m3
     - views at c3d371a, sign-off at 8508027 (port-register balancing behind the leaf buffers, 12 threads)
     - ``make views`` from run m2's placement and ``make signoff``, SIGNOFF FAIL: clock-pin slew closed (42.0 ps at TT), 2 data pins over the slew limit at SS
     - +7.6
     - 0
     - +5.8
     - 0
     - 0, DRC and LVS pass
     - 10,048
     - :doc:`m3_port_balancing`
   * - m4
     - views at e2eea56, sign-off at e7914ef, release run at 77f9638 (ECO slew margin 20%, 12 threads)
     - ``make views`` from run m3's route stage and ``make signoff``, SIGNOFF PASS
     - +15.5
     - 0
     - +5.3
     - 0
     - 0, DRC and LVS pass
     - 10,052
     - :doc:`m4_eco_slew_margin`
   * - release 1.2
     - 77f9638 (layout of m4)
     - release run, SIGNOFF PASS
     - +15.5
     - 0
     - +5.3
     - 0
     - 0, DRC and LVS pass
     - 10,052
     - :doc:`release_1_2`
