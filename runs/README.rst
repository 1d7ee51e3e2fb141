Runs
====

Each row is one run of the flow or of the sign-off command that decided something. The records beside this file give the cause and the fix. Slack is the worst setup (WNS) and hold slack at the slow and fast corner respectively, in ps, with ideal clocks before the clock tree. Runs route-3 to route-14 ran on four threads, each in its own build folder, with the settings named beside the commit given on make's command line; their slacks are the flow's, at func_hi after extraction. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - 0d87be2
     - synthesis, four lag engines
     - -3 (estimate)
     -
     -
     -
     -
     - 9,590
     - sizing.rst
   * - synth-2
     - 8ffba0f
     - synthesis, two lag engines
     - -1 (estimate)
     -
     -
     -
     -
     - 8,383
     - sizing.rst
   * - place-1
     - 0d87be2
     - detailed placement, outline 317.52 x 211.68 um
     - -36.4
     -
     -
     - 0 (trial route)
     -
     -
     - placement.rst
   * - place-2
     - 8ffba0f
     - detailed placement, outline 310.23 x 206.82 um
     - +5.5
     - 0
     -
     - 0 (trial route)
     -
     - 10,003
     - placement.rst
   * - place-3
     - d64b86e
     - detailed placement, committed constraints, all modes
     - +12.5
     - 0
     - -6.6
     - 0 (trial route)
     -
     - 10,003
     - placement.rst
   * - bench-1
     - 0d87be2
     - testbench on the RTL, four lag engines
     -
     -
     -
     -
     -
     -
     - sizing.rst
   * - bench-2
     - 8ffba0f
     - testbench on the RTL, two lag engines
     -
     -
     -
     -
     -
     -
     - sizing.rst
   * - route-1
     - 9a8144c
     - GDS, flow's extraction
     - +41.0
     - 0
     - +10.2
     - 0
     - 0 (router)
     - 10,725
     - route.rst
   * - signoff-1
     - ae52741, with the clock tree and routing stages not yet committed
     - whole sign-off without the function group
     - +59.7
     - 0
     - +12.4
     - 0
     - 19 routing markers
     - 10,711
     - signoff.rst
   * - signoff-2
     - 9a8144c (route-1)
     - whole sign-off, recorded
     - +45.8
     - 0
     - +11.8
     - 0
     - 10 routing markers
     - 10,725
     - signoff.rst
   * - route-2
     - 32ec426
     - GDS, notch faces kept clear
     - +41.0
     - 0
     - +10.2
     - 0
     - 0
     - 10,725
     - route.rst
   * - signoff-3
     - 32ec426
     - whole sign-off, recorded
     - see signoff.rst
     - 0
     - see signoff.rst
     - 0
     - see signoff.rst
     - 10,725
     - signoff.rst
   * - route-3
     - 736d6e5, CTS_TRUNK_ON_NOTCH = 1
     - GDS, trunk up the notch face
     - +44.9
     - 0
     - +11.5
     - 0
     - not read
     -
     - clock_tree.rst
   * - route-4
     - 736d6e5, CTS_TRUNK_ON_NOTCH = 0
     - GDS, trunk through the left arm, same placement
     - +58.5
     - 0
     - +8.5
     - 0
     - not read
     -
     - clock_tree.rst
   * - route-5
     - flow of 3b16e41 without its scan order and capture branch, SRAM_CLOCK_TAP_LEVELS = 1
     - GDS, delay cells for hold
     - +54.9
     - 0
     - +9.1
     - 0
     - not read
     -
     - hold.rst
   * - route-6
     - as route-5, HOLD_DELAY_CELLS = 0, SRAM_CLOCK_TAP_LEVELS = 2
     - GDS, SRAM clocks two levels up
     - +56.1
     - 0
     - +11.2
     - 0
     - not read
     -
     - hold.rst
   * - route-7
     - as route-5, SRAM_CLOCK_TAP_LEVELS = 2
     - GDS, delay cells and SRAM clocks two levels up
     - +45.5
     - 0
     - +13.1
     - 0
     - not read
     -
     - hold.rst
   * - route-8
     - flow of 72e53b7
     - GDS, scan order by clock gate
     - +55.7
     - 0
     - +10.4
     - 0
     - not read
     -
     - hold.rst
   * - route-9
     - flow of 72e53b7, RTL of e1a9a25
     - GDS, one spectrum clock gate
     - +44.7
     - 0
     - -0.4
     - 0
     - not read
     -
     - clock_tree.rst
   * - route-10
     - route-8 with a capture buffer for each leaf on the upper nets
     - GDS, early capture stage
     - +51.5
     - 0
     - +13.4
     - 0
     - not read
     -
     - hold.rst
   * - route-11
     - 3b16e41, GRT_FEW_CELLS = 0
     - GDS, early capture branch, three levels
     - +54.9
     - 0
     - +6.5
     - 0
     - not read
     -
     - hold.rst
   * - route-12
     - 3b16e41, GRT_FEW_CELLS = 0, CAPTURE_CLOCK_TAP_LEVELS = 4
     - GDS, early capture branch, four levels
     - +58.0
     - 0
     - +7.2
     - 0
     - not read
     -
     - hold.rst
   * - route-13
     - 3b16e41, CAPTURE_REGISTERS = none
     - GDS, setup repair a few cells at a time on the global routes
     - +19.1
     - 0
     - +10.2
     - 0
     - not read
     -
     - hold.rst
   * - route-14
     - 736d6e5, HOLD_SLACK_MARGIN = 25
     - detailed route, hold margin 25 ps
     -
     -
     -
     - 0
     -
     -
     - hold.rst
   * - signoff-4
     - 2505cb5
     - make signoff from a clean checkout, recorded
     - +62.1
     - 0
     - +11.3
     - 0
     - 0
     - 10,520
     - signoff.rst
   * - release-1
     - 4c218fe, layout of signoff-4
     - signoff run --release
     - +62.1
     - 0
     - +11.3
     - 0
     - 0
     - 10,520
     - signoff.rst
   * - views-1
     - cc3107b, layout of signoff-4
     - make handoff and make views-check from a clean checkout
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - power-1
     - the power target before its commit, layout of signoff-3 (32ec426)
     - make power-report: both rate modes on the workload and idle, typical corner
     -
     -
     -
     -
     -
     -
     - power.rst
   * - power-2
     - 86cd8df, layout of signoff-4
     - make power-report: both rate modes on the workload and idle, typical corner
     -
     -
     -
     -
     -
     -
     - power.rst
   * - eco-1
     - 9154f47 before its commit, ECO layout on release 1.0's database
     - make eco-gds, signoff run of the ECO's configuration with --record, ECO own checks and eco-report
     - +62.1
     - 0
     - +11.3
     - 0
     - 0
     - 10,520
     - eco.rst
   * - views-2
     - 9154f47 and the views' comparison, layouts of eco-1 and signoff-4
     - make handoff views-check for release 1.1 and for 1.0, make views-compare
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - signoff-5
     - 1c3ce7e, clean checkout
     - make signoff, release 1.0's part, and release-def-check
     - +62.1
     - 0
     - +11.3
     - 0
     - 0
     - 10,520
     - signoff.rst
   * - eco-2
     - 1c3ce7e, clean checkout
     - make signoff, the ECO's part: eco-gds, sign-off, own checks, eco-report
     - +62.1
     - 0
     - +11.3
     - 0
     - 0
     - 10,520
     - signoff.rst, eco.rst
   * - release-2
     - 41c3e3e, layout of eco-2
     - signoff run signoff/gabbro_cle_seed_clamp.toml --release
     - +62.1
     - 0
     - +11.3
     - 0
     - 0
     - 10,520
     - signoff.rst
   * - grade-1
     - 6cfb890 (layout inputs), 112 Gb/s grade at 857.142 ps
     - make grade-gds; placed at -42.8 ps with ideal clocks, routed with the flow's extraction
     - +26.2
     - 0
     - +14.0
     - 0
     - 0
     -
     - grade.rst
   * - grade-signoff-1
     - 6cfb890 (layout inputs), layout of grade-1
     - signoff run signoff/gabbro_cle_112g.toml: FAIL, crossings (a chain ended on a synchronizer's first stage) and record
     - +30.8
     - 0
     - +13.5
     - 0
     - 0
     - 10,536
     - grade.rst
   * - grade-2
     - 4a2da17, chains end on no first stage behind an inverter
     - make grade-gds, route-report, grade-own-checks
     - +30.4
     - 0
     - +8.9
     - 0
     - 0
     - 10,564
     - grade.rst
   * - grade-signoff-2
     - 4a2da17, layout of grade-2
     - signoff run signoff/gabbro_cle_112g.toml --record: SIGNOFF PASS
     - +36.9
     - 0
     - +12.2
     - 0
     - 0
     - 10,564
     - grade.rst
   * - power-3, power-4
     - 372f1d1 (the targets), layouts of eco-2 and grade-2
     - make eco-power, make grade-power
     -
     -
     -
     -
     -
     -
     - power.rst
   * - views-3
     - f2f2c20, layouts of grade-2 and eco-2
     - make handoff views-check for releases 1.2 and 1.1, abstract comparison, make grades-port-slack
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - signoff-6, eco-3, grade-3
     - f2f2c20, clean checkout
     - make signoff: all three layouts, their sign-offs, own checks, DEF check of releases 1.0 and 1.1
     - +62.1, +62.1, +36.9
     - 0
     - +11.3, +11.3, +12.2
     - 0
     - 0
     - 10,520, 10,520, 10,564
     - signoff.rst
   * - release-3
     - 649eecf, layout of grade-2
     - signoff run signoff/gabbro_cle_112g.toml --release
     - +36.9
     - 0
     - +12.2
     - 0
     - 0
     - 10,564
     - signoff.rst
   * - spares-1
     - working tree before 5431b87 (first mix)
     - make spares-gds: release 1.1's sources with 57 spare clusters
     - not read
     -
     -
     - 0
     -
     -
     - spares.rst
   * - spares-2
     - working tree before 5431b87 (57 clusters)
     - make spares-gds, the plan's mix
     - +33.3 (flow's)
     - 0
     - +9.8
     - 0
     - 0
     -
     - spares.rst
   * - spares-3
     - 5431b87
     - make spares-gds, keepout from each released trunk wire
     - +55.5 (flow's)
     - 0
     - +9.9
     - 0
     - 0
     -
     - spares.rst
   * - spares-4
     - 96da8fa
     - make spares-gds, keepout over the trunk's leg and branch band; release 1.3's layout
     - +34.4 (flow's)
     - 0
     - +11.2
     - 0
     - 0
     - 10,720 (195 of spares)
     - spares.rst
   * - nospares-1
     - 96da8fa, without the spare hook
     - make final of release 1.1's sources with the base settings, as a control
     - +33.8 (flow's)
     - 0
     - +11.7
     - 0
     - 0
     -
     - spares.rst
   * - spares-signoff-1
     - 96da8fa, layout of spares-4
     - signoff run signoff/gabbro_cle_spares.toml --record
     - +44.1
     - 0
     - +10.6
     - 0
     - 0
     - 10,720
     - signoff.rst
   * - release-4
     - 3a04073, layout of spares-4
     - signoff run signoff/gabbro_cle_spares.toml --release
     - +44.1
     - 0
     - +10.6
     - 0
     - 0
     - 10,720
     - signoff.rst
   * - power-5
     - 96da8fa, layout of spares-4
     - make spares-power
     -
     -
     -
     -
     -
     -
     - power.rst
   * - views-4
     - 3a04073, layout of spares-4
     - make handoff views-check HANDOFF_RELEASE=1.3, make views-signoff-ports
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - signoff-7, eco-4, grade-4, spares-signoff-2
     - 79d068e, clean checkout
     - make signoff: all four layouts, their sign-offs, own checks, DEF check of releases 1.0 to 1.3 (137 minutes)
     - +62.1, +62.1, +36.9, +44.1
     - 0
     - +11.3, +11.3, +12.2, +10.6
     - 0
     - 0
     - 10,520, 10,520, 10,564, 10,720
     - signoff.rst
   * - eco-flags-3
     - 53217d3, release 1.3's saved database
     - make flags-gds: metal-only ECO, 16 spares, 31 nets, layers V1 to M5 (about 4 minutes)
     - +109.5 through the change
     -
     - +19.8 through the change
     - 0
     - 0
     - 10,720
     - clamp_flags.rst
   * - flags-signoff-1
     - first edit list, before 53217d3
     - signoff run signoff/gabbro_cle_clamp_flags.toml --record: FAIL (design, frozen M1, gatesim, equiv, rtl)
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - flags-signoff-2
     - fae06db, layout of eco-flags-3
     - signoff run signoff/gabbro_cle_clamp_flags.toml --record: SIGNOFF PASS (33 minutes)
     - +44.1
     - 0
     - +10.6
     - 0
     - 0
     - 10,720
     - signoff.rst
   * - release-5
     - c7d4a8b, layout of eco-flags-3
     - signoff run signoff/gabbro_cle_clamp_flags.toml --release: SIGNOFF PASS (38 minutes)
     - +44.1
     - 0
     - +10.6
     - 0
     - 0
     - 10,720
     - signoff.rst
   * - power-6
     - e790639, layout of eco-flags-3
     - make flags-power
     -
     -
     -
     -
     -
     -
     - power.rst
   * - views-5
     - e790639, layout of eco-flags-3
     - make handoff views-check HANDOFF_RELEASE=1.4, make views-signoff-ports
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - signoff-8, eco-5, grade-5, spares-signoff-3, flags-signoff-3
     - 9277734, clean checkout
     - make signoff: all five layouts, their sign-offs, own checks, DEF check of releases 1.0 to 1.4 (193 minutes)
     - +62.1, +62.1, +36.9, +44.1, +44.1
     - 0
     - +11.3, +11.3, +12.2, +10.6, +10.6
     - 0
     - 0
     - 10,520, 10,520, 10,564, 10,720, 10,720
     - signoff.rst
   * - wide-1
     - uncommitted first form of 6ecdf65 (a clock gate per slice)
     - make wide-gds, routed; its sign-off wide-signoff-1 failed frozen (start DEF unreadable) and record only
     - +46.1 (sign-off)
     - 0
     - +12.0
     - 0
     - 0
     - 10,731
     - wide_sram.rst
   * - wide-2, wide-signoff-2
     - 6ecdf65 (a clock gate per channel), f925e10
     - make wide-gds; sign-off failed electrical only (scan enable slew, 30 pins)
     - +47.8
     - 0
     - +11.0
     - 0
     - 0
     - 10,733
     - wide_sram.rst
   * - wide-3, wide-signoff-3
     - a7004e0
     - make wide-gds with the scan enable's repair; signoff run --record: SIGNOFF PASS (30 checks)
     - +48.7
     - 0
     - +10.8
     - 0
     - 0
     - 10,735
     - wide_sram.rst
   * - release-6
     - bdd9153, layout of wide-3
     - signoff run signoff/gabbro_cle_wide_sram.toml --release: SIGNOFF PASS (31 checks, 48 minutes)
     - +48.7
     - 0
     - +10.8
     - 0
     - 0
     - 10,735
     - signoff.rst
   * - wide-signoff-4
     - 0730afa, clean checkout
     - make signoff-1.5: releases 1.0 to 1.3's layouts, release 1.5's layout, DEF check, sign-off (SIGNOFF PASS) and own checks (46 minutes)
     - +48.7
     - 0
     - +10.8
     - 0
     - 0
     - 10,735
     - signoff.rst
   * - power-7, views-6
     - c73d423 tools, layout of wide-3
     - make wide-power; make handoff views-check HANDOFF_RELEASE=1.5, views-signoff-ports
     -
     -
     -
     -
     -
     -
     - power.rst, handoff.rst
   * - rebuild-1
     - c73d423, clean checkout
     - make gds eco-gds grade-gds spares-gds flags-gds and release-def-check: releases 1.0 to 1.4's DEFs equal to the recorded ones (25 minutes, four threads)
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - sweep-fault-1
     - 6172fa6
     - make wide-sweep-fault: the rate-switch sweep on release 1.5's RTL with the flags-apart fault fails on the clamp flags, as it must; release 1.4's bench passes the same fault
     -
     -
     -
     -
     -
     -
     - wide_sram.rst
   * - signoff-9, eco-6, grade-6, spares-signoff-4, flags-signoff-4, wide-signoff-5
     - e87ad3a, clean checkout
     - make signoff SIGNOFF_FLAGS="-j 12": releases 1.0 to 1.5 rebuilt, DEFs equal to the recorded ones, each SIGNOFF PASS with record 16 of 16 and its own checks (166 minutes)
     - +48.7
     - 0
     - +10.8
     - 0
     - 0
     - 10,735
     - signoff.rst
   * - hold-trace-1
     - the commit that adds this row, layout and extraction of wide-signoff-3
     - flow/review/wd_hold_trace.tcl and scripts/review/wd_hold_summary.py: hold buffers on each write-data path of the six macros, 1.87 a pin on the upper half against 1.38 on the lower, registers 35 against 57 um from their pins
     -
     -
     -
     -
     -
     -
     - wide_sram.rst
   * - idle-breakdown-1
     - 7b4267c, layout of wide-3, power-7
     - flow/review/idle_classes.tcl and scripts/review/idle_breakdown.py: release 1.5 idle at high rate, 5.54 mW of its own, of which the capture 1.71, the logic behind it 1.65, the always-on tree 0.80, the sample bus hold and port buffers 0.80 mW
     -
     -
     -
     -
     -
     -
     - low_power.rst
   * - lp-1, power-lp1
     - uncommitted first form of 11d7aca
     - make lp-gds and make lp-power: port buffers removed; the tree builder moved the capture gates off the root; idle 0.885 / 0.504 mW
     - +33.9 (flow)
     - 0
     - +11.3
     - 0
     - 0
     -
     - low_power.rst
   * - lp-2, lp-signoff-1
     - 11d7aca
     - make lp-gds; sign-off failed electrical (port_buffers, 337 ports) and record; two pins had a hold buffer ahead of the isolation cell
     - +37.8 (flow)
     - 0
     - +11.6
     - 0
     - 0
     -
     - low_power.rst
   * - lp-3, el-lp3, power-lp3
     - uncommitted, the pins' nets dont_touch and the gates fixed at the root
     - make lp-gds in another build folder; electrical-only sign-off failed port_buffers; idle 0.904 / 0.513 mW
     - +30.6 (flow)
     - 0
     - +9.7
     - 0
     - 0
     -
     - low_power.rst
   * - lp-4, lp-signoff-2
     - 409aa62
     - make lp-gds with the port buffers kept; sign-off failed design (14 bench runs, at most 12) and gatesim (idle_start from two random start states)
     - +47.9
     - 0
     - +4.3
     - 0
     - 0
     - 10,631
     - low_power.rst
   * - gatesim-1
     - uncommitted form of bd271f4, layout of lp-4
     - signoff run --only lock,design,bench,gatesim: the four checks pass with idle_start's corrected power-up and 12 bench runs
     -
     -
     -
     -
     -
     -
     - low_power.rst
   * - lp-signoff-3
     - bd271f4, layout of lp-4
     - signoff run --record
     - +47.9
     - 0
     - +4.3
     - 0
     - 0
     - 10,631
     - low_power.rst
   * - power-8, idle-breakdown-2, leakage-1, sample-hold-1, views-7
     - b77fa9e tools, layout of lp-4
     - make lp-power, idle-breakdown, wide-leakage lp-leakage, flow/review/sample_hold.tcl, make handoff views-check views-signoff-ports HANDOFF_RELEASE=1.6
     -
     -
     -
     -
     -
     -
     - low_power.rst, handoff.rst
   * - release-7
     - 11dc995, layout of lp-4
     - signoff run signoff/gabbro_cle_low_power.toml --release: SIGNOFF PASS (31 checks, record 16 of 16, 36 minutes)
     - +47.9
     - 0
     - +4.3
     - 0
     - 0
     - 10,631
     - low_power.rst
   * - ci-lp-1
     - 11dc995, clean clone
     - .ci/run with an empty HOME: make ci, 24 targets passed in 19.5 minutes beside release-7
     -
     -
     -
     -
     -
     -
     - low_power.rst
   * - lp-signoff-4
     - 1789519, clean checkout
     - make signoff-1.6: releases 1.0 to 1.3's layouts and release 1.6's, DEF check, sign-off (SIGNOFF PASS, record 16 of 16) and own checks (46 minutes)
     - +47.9
     - 0
     - +4.3
     - 0
     - 0
     - 10,631
     - signoff.rst
   * - ci-lp-2
     - e6d628e, clean clone
     - .ci/run with an empty HOME: make ci, 24 targets passed in 25.5 minutes beside the next run
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - signoff-10, eco-7, grade-7, spares-signoff-5, flags-signoff-5, wide-signoff-6, lp-signoff-5
     - 0c81008, clean checkout
     - make signoff SIGNOFF_FLAGS="-j 12": releases 1.0 to 1.6 rebuilt, DEFs equal to the recorded ones, each SIGNOFF PASS with record 16 of 16 and its own checks (204 minutes)
     - +47.9
     - 0
     - +4.3
     - 0
     - 0
     - 10,631
     - signoff.rst
   * - clock-trace-1
     - e6d628e, layouts of lp-4 and of wide-signoff-6's rebuild of wide-3
     - make lp-clock-trace: every clk_core sink traced back to the clock mux at the slow corner with the sign-off's extraction, both rate modes, release 1.6 against release 1.5
     -
     -
     -
     -
     -
     -
     - low_power.rst
   * - reset-grade-1, reset-lp-1
     - 2647634
     - make mend-grade-gds, make mend-lp-gds: releases 1.2.1 and 1.6.1's first layouts
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - mend16-slack
     - 2647634, layout of reset-lp-1
     - signoff run --only slack,electrical: both pass
     - +52.0
     - 0
     - +11.2
     -
     -
     -
     - reset_mend.rst
   * - reset-1.6-record-1
     - 2647634, layout of reset-lp-1
     - signoff run signoff/gabbro_cle_reset_1.6.toml --record: SIGNOFF FAIL, crossings (a chain ending on a synchronizer's first stage) and faults (a fault's copy did not build)
     - +52.0
     - 0
     - +11.2
     - 0
     - 0
     -
     - reset_mend.rst
   * - reset-flags-1, reset-1.4-record-1
     - 2647634
     - make mend-flags-gds; its sign-off stopped after electrical failed on 72 scan enable pins
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - reset-1.2-record
     - 606ccd5, layout of reset-grade-1
     - signoff run signoff/gabbro_cle_reset_1.2.toml --record: SIGNOFF PASS (30 checks, 24 minutes)
     - +33.5
     - 0
     - +10.8
     - 0
     - 0
     - 10,565
     - reset_mend.rst
   * - reset-lp-2, reset-flags-2
     - 606ccd5
     - make mend-lp-gds with inverters passed at the chains' tails, make mend-flags-gds with the scan enable's repair
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - reset-1.6-record-2, reset-1.4-record-2
     - 606ccd5, layouts of reset-lp-2 and reset-flags-2
     - signoff run --record: SIGNOFF PASS (30 checks each); own checks then failed (isolation, spare placement)
     - +47.4, +48.1
     - 0
     - +11.2, +10.3
     - 0
     - 0
     - 10,642, 10,756
     - reset_mend.rst
   * - reset-lp-3
     - 22da90b
     - make mend-lp-gds with the isolation cells FIRM from the tree on: release 1.6.1
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - ci-mend-1
     - 22da90b, clean clone
     - .ci/run with an empty HOME: make ci, 25 targets passed in 29 minutes beside sign-offs
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - reset-1.6-record-3
     - 22da90b, layout of reset-lp-3
     - signoff run signoff/gabbro_cle_reset_1.6.toml --record: SIGNOFF PASS (30 checks, 29 minutes)
     - +51.8
     - 0
     - +2.5
     - 0
     - 0
     - 10,668
     - reset_mend.rst
   * - reset-flags-3, reset-flags-4
     - 028b406
     - make mend-flags-gds with the trunk's branch point moved, then with a buffer where release 1.3's trunk turns: release 1.4.1
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - power-9, views-8
     - fdd3954 tools, layout of reset-lp-3
     - make mend-lp-power; make handoff views-check views-signoff-ports HANDOFF_RELEASE=1.6.1 (three scan_in hold checks negative in the views)
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - corr-cycles-1
     - c81414c
     - make corr-cycles: the correlation's core cycles at 2, 4 and 8 lag engines
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - reset-1.4-record-3
     - 8a65846, layout of reset-flags-4
     - signoff run signoff/gabbro_cle_reset_1.4.toml --record: SIGNOFF PASS (30 checks, 26 minutes)
     - +44.6
     - 0
     - +1.8
     - 0
     - 0
     - 10,760
     - reset_mend.rst
   * - release-8
     - fdd3954, layout of reset-lp-3
     - signoff run signoff/gabbro_cle_reset_1.6.toml --release: SIGNOFF PASS (31 checks, record 16 of 16, 26 minutes)
     - +51.8
     - 0
     - +2.5
     - 0
     - 0
     - 10,668
     - reset_mend.rst
   * - release-9
     - 8a65846, layout of reset-grade-1
     - signoff run signoff/gabbro_cle_reset_1.2.toml --release: SIGNOFF PASS (31 checks, record 16 of 16, 25 minutes)
     - +33.5
     - 0
     - +10.8
     - 0
     - 0
     - 10,565
     - reset_mend.rst
   * - release-10
     - 7de0976, layout of reset-flags-4
     - signoff run signoff/gabbro_cle_reset_1.4.toml --release: SIGNOFF PASS (31 checks, record 16 of 16, 25 minutes)
     - +44.6
     - 0
     - +1.8
     - 0
     - 0
     - 10,760
     - reset_mend.rst
   * - ci-mend-2
     - 8a65846, clean clone
     - .ci/run with an empty HOME: make ci, 25 targets passed in 28 minutes beside sign-offs
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - rebuild-2, rebuild-3, rebuild-4
     - 2647634, c81414c, fdd3954, clean clones
     - make mend-lp-gds, mend-grade-gds, mend-flags-gds with an empty build folder: every routed DEF equal to the one in the project's checkout
     -
     -
     -
     -
     -
     -
     - reset_mend.rst
   * - reset-signoff-1.6.1
     - 66268d7, clean checkout
     - make signoff-1.6.1: releases 1.0 to 1.3's layouts and release 1.6.1's, DEF check, sign-off (SIGNOFF PASS, record 16 of 16) and own checks (53 minutes)
     - +51.8
     - 0
     - +2.5
     - 0
     - 0
     - 10,668
     - reset_mend.rst
   * - status-lp-1, status-flags-1, status-grade-1
     - 440060f
     - make mend-lp-gds, mend-flags-gds, mend-grade-gds with the settings status mend: releases 1.6.2, 1.4.2 and 1.2.2
     -
     -
     -
     -
     -
     -
     - settings_status.rst
   * - status-1.6-record
     - 440060f, layout of status-lp-1
     - signoff run signoff/gabbro_cle_reset_1.6.toml --record: SIGNOFF PASS (30 checks, 47 minutes)
     - +63.3
     - 0
     - +11.8
     - 0
     - 0
     - 10,716
     - settings_status.rst
   * - power-10, views-9
     - 440060f, layout of status-lp-1
     - make mend-lp-power; make handoff views-check views-signoff-ports HANDOFF_RELEASE=1.6.2
     -
     -
     -
     -
     -
     -
     - settings_status.rst
   * - status-1.4-record
     - 440060f, layout of status-flags-1
     - signoff run signoff/gabbro_cle_reset_1.4.toml --record: SIGNOFF PASS (30 checks, 29 minutes)
     - +58.2
     - 0
     - +13.1
     - 0
     - 0
     - 10,747
     - settings_status.rst
   * - status-1.2-record
     - 440060f, layout of status-grade-1
     - signoff run signoff/gabbro_cle_reset_1.2.toml --record: SIGNOFF PASS (30 checks, 41 minutes)
     - +40.5
     - 0
     - +11.6
     - 0
     - 0
     - 10,564
     - settings_status.rst
   * - ci-status-1
     - 440060f, clean clone
     - .ci/run with an empty HOME: make ci, 25 targets passed in 35 minutes beside a sign-off
     -
     -
     -
     -
     -
     -
     - settings_status.rst
   * - rebuild-5
     - 990cc3e, clean clone
     - make mend-lp-gds, mend-grade-gds, mend-flags-gds with an empty build folder: every routed DEF equal to runs/release-1.x.2.def.sha256 (19 minutes)
     -
     -
     -
     -
     -
     -
     - settings_status.rst
   * - release-11
     - 990cc3e, layout of status-lp-1
     - signoff run signoff/gabbro_cle_reset_1.6.toml --release: SIGNOFF PASS (31 checks, record 16 of 16, 55 minutes)
     - +63.3
     - 0
     - +11.8
     - 0
     - 0
     - 10,716
     - settings_status.rst
   * - views-10, views-11
     - 990cc3e, layouts of status-flags-1 and status-grade-1
     - make handoff views-check views-signoff-ports HANDOFF_RELEASE=1.4.2 and 1.2.2
     -
     -
     -
     -
     -
     -
     - settings_status.rst
   * - release-12
     - 990cc3e, layout of status-flags-1
     - signoff run signoff/gabbro_cle_reset_1.4.toml --release: SIGNOFF PASS (31 checks, record 16 of 16, 25 minutes)
     - +58.2
     - 0
     - +13.1
     - 0
     - 0
     - 10,747
     - settings_status.rst
   * - release-13
     - 1e550b6, layout of status-grade-1
     - signoff run signoff/gabbro_cle_reset_1.2.toml --release: SIGNOFF PASS (31 checks, record 16 of 16, 23 minutes)
     - +40.5
     - 0
     - +11.6
     - 0
     - 0
     - 10,564
     - settings_status.rst
   * - ci-status-2, status-signoff-1.6.2
     - bbc28fd, clean clones
     - .ci/run with an empty HOME (25 targets passed, 21 minutes); make signoff-1.6.2: releases 1.0 to 1.3's layouts and release 1.6.2's, DEF check, sign-off (SIGNOFF PASS, record 16 of 16) and own checks (53 minutes)
     - +63.3
     - 0
     - +11.8
     - 0
     - 0
     - 10,716
     - settings_status.rst
   * - power-11
     - 3db592f, layouts of status-flags-1 and status-grade-1
     - make mend-flags-power; make mend-grade-power (power-6's and power-4's methods; 12 runs, 64 minutes)
     -
     -
     -
     -
     -
     -
     - settings_status.rst
   * - port-crpr-1
     - 3db592f, layouts of status-lp-1 and status-flags-1
     - make views-port-crpr HANDOFF_RELEASE=1.6.2 (PORT_CRPR_CORNER=FF and SS) and HANDOFF_RELEASE=1.4.2: the scan inputs' hold in both timers differs by the clock reconvergence pessimism that OpenROAD removes
     -
     -
     -
     -
     -
     -
     - settings_status.rst
   * - ci-status-3, status-signoff-2
     - ba8675d, clean clones
     - .ci/run with an empty HOME (25 targets passed, 28 minutes); make signoff-1.2.2 and make signoff-1.4.2: releases 1.0 to 1.3's layouts and the two releases', DEF checks, sign-offs (each SIGNOFF PASS, record 16 of 16) and own checks (75 minutes for both)
     - +58.2
     - 0
     - +13.1
     - 0
     - 0
     - 10,747
     - settings_status.rst
   * - ci-status-4
     - 6dcdae2, clean clone
     - .ci/run with an empty HOME: make ci, 25 targets passed in 24 minutes
     -
     -
     -
     -
     -
     -
     - settings_status.rst

The RTL was frozen at commit 4899a28, after the testbench, mutants, coverage, gate-level simulation and the equivalence and RTL checks had passed on it. An RTL change after the freeze needs a reason from a report, a review or a failing test, named in its commit. Two were made: e1a9a25 (an assertion that judged the start state before the first reset) and 736d6e5 (a clock gate for each region of the spectrum unit).

Release 1.1 changes no file of rtl/ or tb/. Its RTL, testbench and test case change is the patch in eco/seed_clamp, applied to a copy in build/ (eco.rst). The 112 Gb/s grade (release 1.2) uses that copy unchanged (grade.rst). Release 1.3 uses the same copy too, in a layout of its own with spare cells (spares.rst). Release 1.4 patches that copy again with eco/clamp_flags (clamp_flags.rst), release 1.5 patches release 1.4's copy with eco/wide_sram (wide_sram.rst), release 1.6 patches release 1.5's copy with eco/low_power (low_power.rst), releases 1.6.1, 1.4.1 and 1.2.1 patch the copies of releases 1.6, 1.4 and 1.1 with eco/reset_mend's reset patches (reset_mend.rst), and releases 1.6.2, 1.4.2 and 1.2.2 add its settings status patches (settings_status.rst).
