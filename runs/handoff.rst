Hand-off views
==============

views-1 ran `make handoff` and then `make views-check` in the clean checkout of signoff-4 (commit cc3107b, which changes only the views' make rules and records since 2505cb5), on its routed database. The views took 1 minute 29 seconds on four threads. The first attempt from that checkout stopped at the copies of the sequential Liberty files, whose rule named them by a relative path while the views asked for the full one; it had passed in the working checkout only because the copies were already there. Commit cc3107b names them by the full path.

.. code-block:: text

   view func_hi SS: leakage 2.102 mW, internal energy 23.276 pJ a cycle of clk_hi, 0 arcs through macros
   build/handoff/gabbro_cle.func_hi.sdc: 508 constraints and 15 port delay groups
   clock-mux-sim: PASS
   views-check: 11471 passed, 0 failed

The check compares the LEF's size, notch, 468 pins (name, direction, layer and position within 0.005 um) and obstructions with the routed DEF, and each Liberty model's setup, hold and clock-to-output arcs with flat timing of the same mode and corner in the same session, within 1 ps or 1%. It was seen to fail on a copy of the LEF with the train_start pin moved by 1 um, on a copy of the func_hi fast view with one hold arc lowered by 5 ps, on a missing flat report and on an unknown LEF statement. An earlier form of the views carried setup arcs for the asynchronous resets, which the constraints bound by set_max_delay, and the check failed on those 22 arcs; the views now carry no arc for rst_n and ring_rst_n, and the released constraints keep the bound.

Not checked: the physical netlist (no LVS was run on it), and the released constraints against the sign-off's own reading of them. The SPEF is the router's extraction with the platform's rules, 73,969 nets against the sign-off's 74,285, and serves both corners, since the kit has one set of rules. The models' leakage and internal energy rest on the SRAMs' typical-only views.

Release 1.1
-----------

views-2 ran ``make handoff views-check`` for release 1.1 on the ECO's database of eco-1 (routed DEF SHA-256 a517e615...), in 5 minutes 30 seconds on four threads, and ``make handoff views-check HANDOFF_RELEASE=1.0`` on release 1.0's database in 5 minutes 40 seconds. Both views checks passed with 11,471 items and none failed. ``make views-compare`` then compared every table of the six views, the early and late groups apart:

.. code-block:: text

   view func_hi.SS: 2228 tables, largest difference 4.370 ps, 15 over 0.5 ps; pin capacitance differs by 0.0829 fF at most
     4.370 ps  pin preset_data[4] from clk_hi rising_edge cell_rise
     3.300 ps  pin preset_data[6] from clk_hi rising_edge (1'b1) cell_rise
     1.530 ps  pin preset_data[17] from clk_hi rising_edge (1'b1) cell_fall
   view func_hi.FF: 2228 tables, largest difference 1.800 ps, 8 over 0.5 ps; pin capacitance differs by 0.0829 fF at most

The func_lo and scan_shift views differ by the same amounts, and the setup and hold tables of the inputs by 0.07 ps at most. No port's own cells changed, so the differences come from the five neighbour nets whose wires the detailed router moved during the ECO and from the coupling of the rerouted nets. The comparison was seen to fail on a folder without the views. A first form of it read only the first row of each table and took the timing_type line for the start of a new group, so it named no related pin; it was mended before these figures.

Release 1.2, the 112 Gb/s grade
-------------------------------

views-3 ran ``make handoff views-check HANDOFF_RELEASE=1.2`` on the grade's routed database of grade-2 (commit f2f2c20), in 2 minutes on four threads, and ``make handoff views-check`` for release 1.1 on eco-2's layout again beside it. The grade's views are made from constraints/gabbro_cle_112g.sdc, one mode and one corner a session as before, and its clock mux report runs the switching simulation at the grade's clock with the 428.6 ps bound. Both views checks passed:

.. code-block:: text

   view func_hi SS: leakage 2.162 mW, internal energy 27.321 pJ a cycle of clk_hi, 0 arcs through macros
   build/handoff-1.2/gabbro_cle.func_hi.sdc: 506 constraints and 15 port delay groups
   views-check: 11471 passed, 0 failed

``python3 scripts/compare_abstracts.py build/handoff-1.1/gabbro_cle.lef build/handoff-1.2/gabbro_cle.lef`` found the two abstracts equal in size, in all 468 pins with their 524 shapes, directions and uses, and in all 1,073 obstruction rectangles. The comparison was seen to fail on a copy of release 1.1's LEF with one pin shape moved by 0.054 um.

The timing views of two layouts cannot be compared table by table, since their index values differ. ``make grades-port-slack`` compares instead the worst slack of each bus, by check, in the flat timing that each view's session reports at the constraints' own drivers and loads. At the slow corner in func_hi the grade gives up what its shorter period takes: 44.8 ps of setup slack on preset_data (183.2 to 138.4 ps), 53.3 ps on train_start and 33.3 ps on adc_data. The sample bus's worst hold slack falls from 142.2 to 35.2 ps (adc_data, both rate modes at SS), with 1,948 hold buffers on the bus against 1,982; which bit sets it and why was not traced. Every worst slack of the grade is positive except on the scan inputs. A scan input's hold slack reads -0.5 ps in func_lo at FF and -0.1 ps in func_hi at FF in the grade, and release 1.1 reads -0.2 ps in func_hi at SS, in sessions that read the router's extraction. The sign-off's hold check, on its own extraction, passed every port in every mode on both layouts, and this difference was not investigated further.

The open items of views-1 and views-2 hold for the grade too: the SPEF is the router's extraction, and the views check compares each timing model with flat timing from the same session that wrote it.

Release 1.3, the layout with spares
-----------------------------------

views-4 ran ``make handoff views-check HANDOFF_RELEASE=1.3`` on spares-4's routed database after its sign-off (spares-signoff-1), in 1 minute 35 seconds on four threads, and ``make views-signoff-ports HANDOFF_RELEASE=1.3 SIGNOFF_RUN=build/signoff/gabbro_cle_spares``. From release 1.3 on, the SS and FF views and SPEF files are made from the sign-off's own extraction of each corner (build/signoff/gabbro_cle_spares/parasitics), not the router's. The views check passed with 11,471 items, and the abstract equals release 1.1's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles (scripts/compare_abstracts.py).

Each view's session now also writes flat_driven.rpt, the port slack with the constraints' input drivers, which the model itself leaves to the top. scripts/compare_signoff_ports.py compares it bus by bus with the sign-off's own port slack in sta.tsv of its slack check, for the same layout (it checks the DEF's SHA-256 against the sign-off's inputs). On release 1.3 none of 192 bus checks differs by more than the 2 ps tolerance:

.. code-block:: text

   PASS func_hi.SS adc_data         input  hold       49.2      48.8     +0.4  336 336 of 336
   PASS func_hi.SS scan_in          input  hold       51.4      51.5     -0.1  16 16 of 16
   192 compared, 0 failed, 12 not compared; a difference is the view's slack less the sign-off's, in ps

The twelve not compared are rst_n and ring_rst_n, whose recovery the views carry no arc for, and scan_en and scan_mode, which are held constant. The sign-off lists an input only where it starts an end point's worst path, so its figure for an input bus can be higher than the bus's true worst, and a view can be optimistic behind it on those bits. With the router's extraction, 11 of the 192 checks were 2.2 to 6.0 ps optimistic on input hold, which the sign-off's extraction removed. The comparison was seen to fail on a copy of func_lo.FF's flat_driven.rpt with every slack raised by 10 ps (18 bus checks failed), and, on the grade's views, on a missing sign-off folder and on a DEF whose SHA-256 the sign-off did not read.

No view of release 1.3 shows a negative slack. The smallest in the views' own flat timing is scan_in's hold at FF, +5.1 ps in func_lo and +5.5 ps in func_hi.

The scan input's negative hold slack of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The -0.5 ps of the grade's views (func_lo, FF) is scan_in[7] through one delay cell (hold7519, HB3xp67) to the scan input of u_estimate_ctrl/u_settings/staged[32]. Its minimum input delay is 0 against clk_core's reference register, so it launches at that register's early clock latency. The views' session reads it differently from the sign-off in two ways, and the extraction is not one of them:

.. list-table::
   :header-rows: 1

   * - Reading of the grade's path, func_lo, FF, falling data
     - Slack (ps)
   * - the views' flat timing
     - -0.47
   * - the same in an open-timer session: router's SPEF, no input driver, no clock reconvergence pessimism removal
     - -0.58
   * - with the pessimism removal (5.6 ps, on the clock path up to u_clock_mux/u_scan_mux)
     - 5.04
   * - with the BUFx4 input drivers of the constraints
     - 14.94
   * - with the sign-off's SPEF in place of the router's
     - 14.43
   * - with the sign-off's reference register: the sign-off's figure
     - 14.48

The views are made from constraints without set_driving_cell, so that the top's own drivers apply (views-1, above), and the driver is worth 9.9 ps of hold here: 6.2 ps on the wire to the delay cell and 3.8 ps in the cell, whose input slew rises from 12.8 to 25.0 ps. The views' timer also removes no clock reconvergence pessimism. Both make the views' reading pessimistic, so a top that times the model with its own driver sees more hold slack than the flat report, not less. The scan_in[7] net differs by 0.08 fF and 1 ohm between the two extractions, which costs 0.5 ps with the sign-off's. Release 1.1's -0.2 ps (func_hi, SS) follows the same pattern: -0.19 in the views, 9.05 with the pessimism removal and 34.99 with the drivers.

The path itself was padded to the flow's 15 ps hold margin in the repair's own reading, with the driver and without the pessimism removal, and reads 8.6 ps there after routing. It has no margin for the views' reading, which leaves out the driver. In release 1.3 the same paths read +5.1 ps and more, so no view is negative, and the path was not mended in the layout. Mending it would take about 10 ps more padding on the scan inputs at the fast corner, for example by timing them without their driver in the repair's sessions.

The sample bus's hold slack in the 112 Gb/s grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's worst sample bus hold slack at the pins (35.2 ps in func_hi and 34.7 ps in func_lo at SS, against release 1.1's 142.2 ps) is bit 333, adc_data[333] into u_front/u_capture/stage1_data[333]. The minimum input delay is 250 ps in both grades, since the grade changed only the maximum (407 to 386 ps). From the grade's reports and views:

.. list-table::
   :header-rows: 1

   * - adc_data[333], func_hi, SS
     - Release 1.1
     - Grade
   * - input buffer
     - HB2xp67, 66.85 ps
     - HB1xp67, 55.95 ps
   * - hold padding
     - six BUFx2 from the repair at global route, 165.46 ps
     - one HB1xp67 from the repair after the tree, 32.06 ps
   * - data path
     - 232.35 ps
     - 88.03 ps
   * - capture clock latency
     - 276.53 ps
     - 286.17 ps
   * - library hold time
     - 8.53 ps
     - 8.63 ps

Hold repair pads every bit to the 15 ps margin in the tightest of its six scenes, once after the tree and once at global route. For every bit of the bus in both layouts that scene is scan_shift at the fast corner, where the bus's minimum input delay is 0 against clk_core's mean arrival. There the grade's bit 333 reads 19.9 ps, just above the target. Release 1.1's bus was padded well beyond it (its worst bit read 66.2 ps there), because the global-route repair added some 65 ps a bit on most of the bus. In the grade, 331 of the 336 bits still took that padding, and five (333, 229, 190, 192, 185) took none. The bus therefore lost padding it did not need, and what it keeps meets the target. Why the global-route parasitics put most bits some 50 ps below their routed values, and why those five bits escaped, was not settled: the global-route database of the router can't be read by the open timer, and no per-port report exists at that stage. Release 1.3's bus reads 30.0 ps (func_hi, SS) in its views for the same reason, with 1,869 hold buffers on the bus against release 1.1's 1,982.

Release 1.4, clamp flags
------------------------

views-5 ran ``make handoff views-check HANDOFF_RELEASE=1.4`` on eco-flags-3's routed database, with the SS and FF views and SPEF files from flags-signoff-2's own extraction (build/signoff/gabbro_cle_clamp_flags/parasitics), in 2 minutes 24 seconds on four threads beside a sign-off and a power run, and then ``make views-signoff-ports HANDOFF_RELEASE=1.4 SIGNOFF_RUN=build/signoff/gabbro_cle_clamp_flags``. Each timing view was written in a session of its own, one mode and one corner loaded, from the constraints less set_driving_cell.

.. code-block:: text

   views-check: 11471 passed, 0 failed
   PASS layout build/eco/clamp_flags/final/gabbro_cle.def: the sign-off read the same file (sha256 14f728120afe)
   PASS func_hi.SS adc_data         input  hold       49.2      48.8     +0.4  336 336 of 336
   PASS func_hi.SS scan_in          input  hold       51.4      51.5     -0.1  16 16 of 16
   192 compared, 0 failed, 12 not compared; a difference is the view's slack less the sign-off's, in ps

No view is optimistic against the sign-off by more than 0.4 ps (adc_data hold, func_hi at SS); the twelve not compared are the same as in release 1.3 (the two resets' recovery, scan_en and scan_mode held constant). No view of release 1.4 shows a negative slack: the smallest in the views' own flat timing is scan_in[8]'s hold at FF, +4.9 ps in func_lo, +5.3 ps in func_hi and +6.2 ps in scan_shift (release 1.3: +5.1 ps and more); the smallest at SS is adc_data[329]'s hold, +28.7 ps in func_lo.

``python3 scripts/compare_abstracts.py build/handoff-1.3/gabbro_cle.lef build/handoff-1.4/gabbro_cle.lef`` found release 1.4's abstract equal to release 1.3's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles. Release 1.3's LEF was rebuilt for it by ``make build/handoff-1.3/gabbro_cle.lef HANDOFF_RELEASE=1.3`` from spares-4's database. The ECO's wires stay inside the core on M2 to M5, and the abstract's obstructions cover M1 to M7 over the whole L, so no wire of the change could show in it.

Release 1.3's timing views were not rebuilt in this run, so the views of the two releases were not compared port by port; the comparison of the two layouts' timing is the sign-off's and flags-report's (clamp_flags.rst).

Release 1.5 (views-6)
---------------------

views-6 ran ``make handoff views-check HANDOFF_RELEASE=1.5`` on wide-3's routed database, with the SS and FF views and SPEF files from wide-signoff-3's own extraction (build/signoff/gabbro_cle_wide_sram/parasitics), and then ``make views-signoff-ports HANDOFF_RELEASE=1.5 SIGNOFF_RUN=build/signoff/gabbro_cle_wide_sram``. The views check passed with 11,471 items. All 192 bus checks are within 2 ps where the view is the more optimistic (worst +0.4 ps), and no compared port has a negative slack (lowest +17.5 ps). The abstract equals release 1.3's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles (scripts/compare_abstracts.py), so the top keeps release 1.3's footprint. The details are in the record of release 1.5.

Release 1.6 (views-7)
---------------------

views-7 ran ``make handoff views-check HANDOFF_RELEASE=1.6`` on lp-4's routed database, with the SS and FF views and SPEF files from lp-signoff-2's own extraction of the same layout (build/signoff/gabbro_cle_low_power/parasitics), and then ``make views-signoff-ports HANDOFF_RELEASE=1.6 SIGNOFF_RUN=build/signoff/gabbro_cle_low_power``. The views check passed with 11,471 items. All 191 compared port checks are within 2 ps where the view is the more optimistic (worst +0.4 ps), and no compared port has a negative slack (lowest +2.5 ps, scan_in hold at the fast corner, where the sign-off has +8.1 ps). adc_valid's setup is not compared, because the sign-off reports no path for it. The abstract equals release 1.3's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles. The details are in the record of release 1.6.
