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
