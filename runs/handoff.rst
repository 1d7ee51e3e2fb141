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
