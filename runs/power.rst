Power
=====

power-2 measured the routed layout of release 1.0 in both rate modes, on the workload and idle after training. The layout was rebuilt with `make gds` in an empty build folder (6 minutes 37 seconds on the flow's pinned threads) from a checkout whose layout inputs are those of commit 2505cb5: no file that feeds the layout has changed since, and the routed DEF's SHA-256, 8723097791ce4d6e57040e6b894615ae05f3c0e7c973b31c05cde31dc77f059d, is that of the DEF of signoff-4's clean build. The run was `make -j3 power-report POWER_DIR=build/power-2`: three simulations of four threads side by side, 25 minutes 50 seconds of wall time in all.

power-1 was the first run of the same target, before it was committed, on the routed layout of signoff-3 (route-2, commit 32ec426), with `make power-report POWER_LAYOUT=build/dev_final` in 18 minutes 24 seconds on four threads, one run at a time. Its figures stand at the end of this record for comparison. That layout had one clock gate for the FFT and the loss in dB together, where the release has one each, so it had 11 clock gates against the release's 12.

A rerun after a change to the power script alone repeats only the six power sessions. Left at its default, the target reads the flow's own results, so it measures the layout that the checkout builds.

Method
------

The power is taken as the sign-off's power check takes it. The corner is typical (TT Liberty of the RVT, LVT and SLVT cells and the kit's macro views), the loads and drivers at the ports are those of the mode's SDC, the parasitics are extracted, and every clock is propagated on the routed tree. The clocks run at the signed-off periods: clk_hi at 903.53 ps, clk_lo at 1,861.82 ps, and clk_ring and clk_scan at 10 ns. Both word clocks run in every run, as the interface specification requires (section Resets), and the core clock follows the rate select. Glitches are not counted.

The activity comes from a simulation of the routed netlist (6_final.v) with the kit's cell models, without delays, in four states, with every flop started at random (seed 1). The harness in tests/power/power_tb.sv powers the block up at the run's rate, writes the settings over the register ring and reads them back, and runs one estimate of the workload case (256 averaged periods) with ``preset_ready`` at 1. It then either fetches every result word over the ring, which is the testbench's workload run and the sign-off's workload, or leaves the ring quiet and runs idle. The harness compares the preset word and every fetched word with the case file, so each run also checks the routed netlist. At low rate the case's own preset word is adjusted to the low-rate CTLE thresholds, because only the CTLE code and the rate bit depend on the rate.

The simulator writes the toggle count and the high time of each net in the window. flow/power_report.tcl gives each net's count to every pin on it and to the input ports, and then runs report_power. The window of a workload run is the whole run from time 0, as in the sign-off. An idle window is 20 us long and starts at 55 us (high rate) or 105 us (low rate), 7.9 us and 8.4 us after the estimate has ended. The script checks that the window matches the harness's, that at least 95% of the pins have activity (every run of power-2 reached 100%, 274,139 pins; power-1 reached 100% of 279,214), and, for an idle run, that no clock gate output toggles in the window.

The sign-off adds a flat allowance to each macro instance ([power.macro_mw] in the locked limits: 6 mW for each of the 12 fakeram_256x128 and 2 mW for the fakeregfile_64x64, 74 mW in all), whatever their activity. The tables give the power that report_power finds and, in the last column, that power with the allowance, which is the figure that the sign-off records.

Results
-------

Powers are in mW, copied from build/power-2/figures.tsv and rounded to 0.01 mW. Internal, switching and leakage add up to the total, and so do the clock tree, sequential, combinational and macro groups. Macros hold the Liberty power of the 13 SRAMs, without the allowance.

.. list-table::
   :header-rows: 1

   * - Run (power-2)
     - Window (ns)
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock tree
     - Sequential
     - Combinational
     - Macros
     - With allowance
   * - func_hi_workload
     - 81,550
     - 45.27
     - 34.38
     - 9.16
     - 1.73
     - 4.39
     - 11.46
     - 8.08
     - 21.34
     - 119.27
   * - func_lo_workload
     - 131,010
     - 28.07
     - 20.92
     - 5.42
     - 1.73
     - 2.63
     - 6.84
     - 4.68
     - 13.91
     - 102.07
   * - func_hi_idle
     - 20,000
     - 7.39
     - 3.53
     - 2.10
     - 1.75
     - 0.90
     - 2.19
     - 2.62
     - 1.68
     - 81.39
   * - func_lo_idle
     - 20,000
     - 4.52
     - 1.74
     - 1.03
     - 1.75
     - 0.47
     - 1.09
     - 1.29
     - 1.68
     - 78.52
   * - func_hi_idle_held
     - 20,000
     - 3.93
     - 1.65
     - 0.53
     - 1.76
     - 0.90
     - 1.31
     - 0.04
     - 1.68
     - 77.93
   * - func_lo_idle_held
     - 20,000
     - 2.85
     - 0.82
     - 0.26
     - 1.76
     - 0.47
     - 0.67
     - 0.04
     - 1.68
     - 76.84

The idle runs keep the sample bus streaming the case's pattern, as the lane's ADC does after training. The held runs are the same, except that the sample bus holds its last word from the end of the estimate. The estimate took 51,597 cycles in every run, as in the testbench, and the harness passed in all six. All 12 clock gates of the layout were shut through every idle window, and all 12 toggled in each workload run.

At high rate on the workload the averager dominates (u_front, 32.22 mW, of which 21.18 mW is in its 12 SRAMs), and the cells outside the units (clock tree, hold and repair buffers) take 12.43 mW. Idle at high rate, the streaming sample bus costs 3.46 mW against the held bus. The capture register, whose clock is not gated, takes 1.68 mW of the streaming idle figure and the 3,785 hold buffers 0.79 mW. With the bus held, the hold buffers draw almost nothing (under 0.001 mW), and what is left is mainly the clock tree up to the gates (0.90 mW), the capture register's clock pins (0.91 mW) and the SRAMs' leakage (1.68 mW). The per-unit figures are in each run's units.tsv, and the per-instance figures in instances.rpt.

Comparison with the sign-off
----------------------------

func_hi_workload gives 119.27 mW against signoff-4's 119.55 mW on the same layout (runs/signoff.csv), 0.28 mW (0.23%) lower. power-1 found 0.29 mW less than signoff-3 on that layout, and traced the difference as recorded below: about 0.28 mW more switching power from the flow's extraction than from the sign-off's, and about 0.4 mW less internal power from the four-state activity. power-2 did not repeat that breakdown, since signoff-4 recorded only the total.

Runs on the layout of signoff-3 (power-1)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Run (power-1, signoff-3 layout)
     - Window (ns)
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock tree
     - Sequential
     - Combinational
     - Macros
     - With allowance
   * - func_hi_workload
     - 81,550
     - 45.75
     - 34.79
     - 9.23
     - 1.73
     - 4.38
     - 11.40
     - 8.64
     - 21.34
     - 119.75
   * - func_lo_workload
     - 131,010
     - 28.33
     - 21.15
     - 5.45
     - 1.73
     - 2.61
     - 6.80
     - 5.00
     - 13.91
     - 102.33
   * - func_hi_idle
     - 20,000
     - 7.72
     - 3.78
     - 2.18
     - 1.76
     - 0.99
     - 2.19
     - 2.86
     - 1.68
     - 81.72
   * - func_lo_idle
     - 20,000
     - 4.69
     - 1.86
     - 1.07
     - 1.76
     - 0.51
     - 1.09
     - 1.41
     - 1.68
     - 78.69
   * - func_hi_idle_held
     - 20,000
     - 4.02
     - 1.70
     - 0.56
     - 1.76
     - 0.99
     - 1.31
     - 0.04
     - 1.68
     - 78.02
   * - func_lo_idle_held
     - 20,000
     - 2.89
     - 0.86
     - 0.28
     - 1.76
     - 0.51
     - 0.66
     - 0.04
     - 1.68
     - 76.89

On that layout, the averager took 32.16 mW on the workload at high rate, the cells outside the units 12.99 mW, and the streaming sample bus 3.70 mW of the idle figure at high rate, of which the capture register took 1.68 mW and the hold buffers on the sample inputs 1.03 mW.

power-1's func_hi_workload gives 119.75 mW against signoff-3's 120.04 mW, 0.29 mW (0.24%) lower. The same activity with the sign-off's own parasitics of that layout (func_hi_workload_signoff_parasitics, one power session on power-1's activity) gives 119.48 mW.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - signoff-3
     - func_hi_workload
     - with the sign-off's parasitics
   * - total, with the allowance
     - 120.04
     - 119.75
     - 119.48
   * - internal
     - 35.20
     - 34.79
     - 34.80
   * - switching
     - 9.10
     - 9.23
     - 8.95
   * - leakage
     - 1.74
     - 1.73
     - 1.73
   * - clock tree
     - 4.30
     - 4.38
     - 4.30
   * - sequential
     - 11.81
     - 11.40
     - 11.34
   * - combinational
     - 8.52
     - 8.64
     - 8.51
   * - macros, with the allowance
     - 95.41
     - 95.34
     - 95.34
   * - workload length (ns)
     - 81,515
     - 81,550
     - 81,550

Two causes account for the difference. The flow's extraction gives 0.28 mW more switching power than the sign-off's, and with the sign-off's parasitics the clock tree agrees to 0.01 mW. The rest is activity. A comparison of pin by pin densities with the sign-off's activity of the same layout gives the same toggle rate on every flop clock pin (962.3 against 962.6 million per second on average), 0.2% fewer on combinational outputs, and 9% to 10% fewer on flop data pins. The averager slices' pipeline registers hold an unknown value 21% to 26% of the time in this simulation, because the SRAM model drives unknown read data after a write or while disabled, and a change through an unknown state is not counted as a toggle. The sign-off simulates in two states, where those bits take values that toggle. That is the 0.40 mW of internal power (0.47 mW in the sequential group) that the sign-off finds in excess of this run. Across the whole workload run, nets are unknown 8.0% of the time (9.1% at low rate, 4.2% idle); in power-2, 8.3%, 9.4% and 4.3%.

Weaknesses and what was not measured
------------------------------------

* power-2 was run once on the release layout. Its comparison with the sign-off rests on signoff-4's recorded total only, and the breakdown of the difference was made on the layout of signoff-3 (power-1).
* Only the typical corner was measured, as in the sign-off, with the kit's typical-only SRAM views. The macros' power is what their Liberty states, and the allowance is a flat figure, not a measurement.
* The four-state activity misses the toggles of bits that are unknown, which lowers the sequential power by about 0.5 mW on the workload at high rate. A two-state run of the harness was tried and dropped, because the simulator runs two states at a far slower pace.
* One random start state (seed 1) was used, and the effect of the seed was not measured.
* Glitch power, rate switches, resets, scan shift, lock at a raw error rate, gaps in ``adc_valid`` and ring traffic during idle were not measured. The idle ring is quiet with its data held at 0, while the workload's idle ring bytes are random, as in the testbench.
* The low-rate workload is the workload case run at low rate, not the lowrate case (4 periods), and its expected preset word is derived by the harness.
* The idle check finds the clock gates by their cell name (ICG*), so a layout without such cells would pass it with nothing to judge.
* The idle window starts at a fixed time. A slower estimate makes the harness fail rather than move the window.

The checks were each seen to fail on a bad input, in the runs on the layout of signoff-3. The power script stopped on a scope that names no nets, on a window of 80,000 ns against the run's 81,550 ns, on a required share of 100.01%, on an empty macro allowance, on a SAIF line cut in half, and on the workload's activity judged as idle (all 11 gates toggle). The harness stopped on a missing case, on an idle window that starts before the estimate ends, on a preset word that differs from the case file, and once on a wrong edge convention of its own T0 check, which was then corrected.

Releases 1.1 and 1.2
--------------------

power-3 measured release 1.1's routed layout (eco-2's, DEF SHA-256 a517e615...) with ``make eco-power``, the same six runs into build/power-1.1, in 30 minutes on four threads, one run at a time. Release 1.1's figures equal release 1.0's (power-2) to the 0.01 mW of the tables, since the ECO's 90 cells toggle only when a seed is loaded.

power-4 measured the 112 Gb/s grade's routed layout (grade-2) with ``make grade-power``, into build/power-112g, in 47 minutes on four threads beside a sign-off. The bench runs clk_hi at 857.142 ps (``+period_hi_ns=0.857142``), the power script reads the grade's constraints, and the macro allowance is the grade's, 6.4 mW for each 256x128 SRAM and 2.2 mW for the 64x64 one (79.0 mW in all). At low rate both grades run the same clocks, and only the allowance differs. Every run annotated 100% of the pins and passed its bench checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1, power-3 (mW)
     - With allowance
     - 112 Gb/s grade, power-4 (mW)
     - With allowance
     - Window, 1.1 / grade (ns)
   * - func_hi_workload
     - 45.27
     - 119.27
     - 46.70
     - 125.70
     - 81,550 / 79,150
   * - func_lo_workload
     - 28.07
     - 102.07
     - 28.08
     - 107.08
     - 131,010 / 131,010
   * - func_hi_idle
     - 7.39
     - 81.39
     - 7.60
     - 86.60
     - 20,000 / 20,000
   * - func_lo_idle
     - 4.52
     - 78.52
     - 4.49
     - 83.49
     - 20,000 / 20,000
   * - func_hi_idle_held
     - 3.93
     - 77.93
     - 4.05
     - 83.05
     - 20,000 / 20,000
   * - func_lo_idle_held
     - 2.85
     - 76.84
     - 2.86
     - 81.86
     - 20,000 / 20,000

The grade's workload at high rate takes 3.2% more power without the allowance (46.70 against 45.27 mW), from 5.1% more clock edges a second over a run that ends sooner, so the window's fetches weigh more. The sign-off's power check measured 126.0 mW on the same layout (grade-signoff-2), against 119.5 mW for release 1.1 (release-2). The idle figures rise by 0.1 to 0.2 mW at high rate, and the low-rate figures are equal within 0.04 mW.

The four-state undercount of power-2 applies to both releases alike. Not measured: the grade at the fast or slow corner, and any start state but seed 1.

Release 1.3
-----------

power-5 measured release 1.3's routed layout (spares-4) with ``make spares-power``, into build/power-spares, in 31 minutes on four threads beside a sign-off, with the same bench runs, constraints and allowance as power-3 on release 1.1's layout. Every run annotated 100% of the pins and passed its bench checks. In mW, without and with the 74.0 mW allowance for the SRAMs:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 (power-3)
     - With allowance
     - Release 1.3 (power-5)
     - With allowance
   * - func_hi_workload
     - 45.27
     - 119.27
     - 45.13
     - 119.13
   * - func_lo_workload
     - 28.07
     - 102.07
     - 28.03
     - 102.03
   * - func_hi_idle
     - 7.39
     - 81.39
     - 7.15
     - 81.15
   * - func_lo_idle
     - 4.52
     - 78.52
     - 4.42
     - 78.42
   * - func_hi_idle_held
     - 3.93
     - 77.93
     - 3.93
     - 77.93
   * - func_lo_idle_held
     - 2.85
     - 76.84
     - 2.85
     - 76.85

The 1,062 spares and 118 tie cells draw 1.76 uW of leakage at the typical corner and nothing else, since none of their pins switches (instances.rpt of func_hi_workload): 2.8% of the standard cells' 63.1 uW of leakage, and 0.1% of the block's 1.74 mW with the SRAMs. The spare flip-flops are unclocked, so the clock power is the tree's alone: 4.30 mW on the high-rate workload against 4.39 mW in release 1.1, whose difference belongs to the new tree. Leakage at the slow and fast corners was not measured. The rest of the differences, within 0.25 mW, come from the new layout's placement and tree. The sign-off's power check measured 119.4 mW on the same layout (spares-signoff-1), against 119.5 mW for release 1.1 (release-2).

Release 1.4, clamp flags (power-6)
----------------------------------

power-6 measured release 1.4's routed layout (eco-flags-3) with ``make flags-power``, into build/power-clamp_flags, in 38 minutes on four threads beside a sign-off, with the same bench runs, constraints, seed and allowance as power-5 on release 1.3's layout. Every run annotated 100% of the pins and passed its bench checks. In mW, without and with the 74.0 mW allowance for the SRAMs:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 (power-5)
     - With allowance
     - Release 1.4 (power-6)
     - With allowance
   * - func_hi_workload
     - 45.13
     - 119.13
     - 45.13
     - 119.13
   * - func_lo_workload
     - 28.03
     - 102.03
     - 28.03
     - 102.03
   * - func_hi_idle
     - 7.15
     - 81.15
     - 7.15
     - 81.15
   * - func_lo_idle
     - 4.42
     - 78.42
     - 4.42
     - 78.42
   * - func_hi_idle_held
     - 3.93
     - 77.93
     - 3.93
     - 77.93
   * - func_lo_idle_held
     - 2.85
     - 76.85
     - 2.85
     - 76.85

What the change costs lies below these figures' last digit, so release 1.3's func_hi_workload and func_hi_idle were run again on spares-4's layout into build/power-spares (the same figures as power-5), and the two layouts' instances.rpt were compared cell by cell:

.. list-table::
   :header-rows: 1

   * - func_hi, typical corner
     - Workload, release 1.3
     - Workload, release 1.4
     - Idle, release 1.3
     - Idle, release 1.4
   * - Standard cells and SRAMs, sum of instances
     - 45.1292 mW
     - 45.1294 mW (+0.15 uW)
     - 7.1518 mW
     - 7.1518 mW (+0.04 uW)
   * - The 16 used spares
     - 29.0 nW (leakage only)
     - 42.3 nW
     - 29.0 nW
     - 30.1 nW
   * - The five clocked spare flip-flops
     - 13.1 nW (leakage)
     - 18.6 nW, of which 4.7 nW internal
     - 13.1 nW
     - 13.1 nW
   * - Their three clock leaf buffers, with their nets
     - 0.292 uW
     - 0.294 uW
     - 0.244 uW
     - 0.244 uW

The spare flip-flops hang on leaves of the select unit's gated clock (u_back/u_select/u_gate), which runs only while the select unit works on an estimate. On the workload their clock pins and the longer leaf wires add about 7 nW, and the new logic's switching as much again; after training the gate is shut, so the flip-flops and the leaves draw leakage only, as in release 1.3. The rest of the difference of the sums, at most 10 nW a cell, is spread over cells that the change does not reach (a hold buffer and some front-end registers) and comes from the random start of the flip-flops, whose draw shifts with the five extra flip-flops in the netlist. The sign-off's power check measured 119.33 mW on release 1.4 (flags-signoff-2, release-5), against 119.43 mW for release 1.3 (spares-signoff-1); that difference lies in the sign-off's own activity run and was not traced.

Release 1.5, 256x256 SRAMs (power-7)
------------------------------------

power-7 measured release 1.5's routed layout (wide-3) with ``make wide-power``, into build/power-wide_sram, on three threads beside a sign-off, with the same bench runs, seed and allowance as power-6, the derivative's constraints, and the 256x256 macro's view and model. Every run annotated 100% of the pins and passed its bench checks. In mW, without and with the 74.0 mW allowance for the SRAMs:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 (power-6)
     - Release 1.5 (power-7)
     - Of which the macros' views, 1.4 / 1.5
   * - func_hi workload
     - 45.13 / 119.13
     - 34.66 / 108.66
     - 21.34 / 10.80
   * - func_lo workload
     - 28.03 / 102.03
     - 21.20 / 95.20
     - 13.92 / 7.06
   * - func_hi idle, bus streaming
     - 7.15 / 81.15
     - 6.44 / 80.44
     - 1.68 / 0.90
   * - func_lo idle, bus streaming
     - 4.42 / 78.42
     - 3.66 / 77.66
     - 1.68 / 0.90
   * - func_hi idle, bus held
     - 3.93 / 77.93
     - 3.11 / 77.11
     - 1.68 / 0.90
   * - func_lo idle, bus held
     - 2.85 / 76.85
     - 2.05 / 76.05
     - 1.68 / 0.90

The difference lies in the macros' own views. The kit gives the 256x256 the same clock energy and leakage as the 256x128, so six macros draw half of what twelve drew. Without them the block draws 23.86 mW on the high-rate workload against 23.79 mW, and its clock tree 4.19 against 4.30 mW, with three slice gates in place of six. The sign-off's power check measured 108.89 mW on the same layout (wide-signoff-3), against 119.33 mW for release 1.4.

Release 1.6 (power-8)
---------------------

power-8 measured release 1.6's routed layout (lp-4) with ``make lp-power``, power-7's method unchanged. The block's own power idle at high rate with the bus streaming fell from 5.54 to 1.06 mW, at low rate from 2.76 to 0.59 mW, with the bus held from 2.21 to 0.94 mW and from 1.15 to 0.53 mW, and on the high-rate workload from 23.86 to 21.02 mW. Every clock gate, the capture's two among them, stayed shut through each idle window. The tables by run and by instance class, leakage at the slow and fast corners of both releases (leakage-1) and what each measure saved are in the record of release 1.6.
