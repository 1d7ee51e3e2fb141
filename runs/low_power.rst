Release 1.6: idle power recovery
================================

Release 1.6 is release 1.5's derivative with the capture's clock gated and the sample bus isolated at its pins while no estimate runs, so that a lane that idles after training with the ADC streaming draws a fraction of release 1.5's idle power. Its sources are release 1.5's (``make wide-src``) with the patch in eco/low_power (``make lp-src``), and it is built as the flow variant low_power in build/low_power (``make lp-gds``, flow/config_low_power.mk). The plan is the block plan's section Idle power, and the review of that plan is rows 31 to 41 of the design review.

Where release 1.5's idle power goes
-----------------------------------

idle-breakdown-1 classed every instance of release 1.5's routed layout (wide-3) with ``flow/review/idle_classes.tcl`` and summed power-7's instance reports by class with ``scripts/review/idle_breakdown.py`` (``make idle-breakdown CLASS_LAYOUT=... CLASS_POWER=build/power-wide_sram``). The block plan's table gives the result. Of the 5.54 mW that the block's own cells draw idle at high rate with the bus streaming, the capture registers take 1.71 mW, the logic behind them and its repair buffers 1.65 mW, the clock tree above the gates 0.80 mW (81 buffers, 2,732 um of routed wire), the sample bus's hold buffers 0.56 mW and its port buffers 0.24 mW, and the 260 other registers on the ungated clock 0.35 mW.

Sources and testbench
---------------------

The patch rewrites ``cle_capture``: one register, ``open_q``, takes ``front_start | start_q | lock_busy | avg_busy | rst`` and drives the ENA pins of two ICGs (``u_icg_low`` over samples 0 to 23 of each word, ``u_icg_high`` over samples 24 to 47 and the valid bit) and the B inputs of 337 AND2 cells (``g_iso[i].u_and``) behind the sample bus pins. A trace of the workload in simulation confirmed the plan's edges: the gates first pass edge T0 + 2, the lock takes word 4 as its first candidate, and the capture shuts 43,713 cycles after T0. The first form held both stage halves in one vector written from two processes, which the lint check refused (MULTIDRIVEN), and was split into ``stage1_low``, ``stage1_high``, ``cap_low`` and ``cap_high`` before the first sign-off.

The reference model and release 1.5's testbench are unchanged, and the patch adds five tests to the bench without changing any of its lines, written from the interface specification and the plan by an engineer who had not read the RTL. They hold every error-free estimate to the cycle count of a seed taken at word 4 (the case's first averaged word, its averaged words and the back end of 7,887 cycles, which every case and both rates showed on the RTL), because a seed taken from a stale or isolated word shows at the ports only as a longer estimate.

.. list-table::
   :header-rows: 1

   * - Test
     - What it runs
   * - idle_start
     - the workload at the first core edge out of power-on reset with noise on the bus, then gaps and reflection each with and without 5,000 idle cycles of noise or of the stream out of phase
   * - idle_retrain
     - precursor at high rate, idle, a rate switch while idle, idle, lowrate at low rate, and the reverse
   * - idle_resets
     - rst_n alone while idle with train_start held across its release, then ring_rst_n alone twice with a register read and a result fetch in the first ring cycle after it
   * - idle_fetch
     - every result word fetched after 20,000 idle cycles, and again after a rate switch while idle
   * - idle_gate
     - a train_start pulse while the capture shuts, and estimates started at the edge that ends a success, a lock loss and a lock timeout

Two faults of this release open the capture (eco/low_power/faults/capture_late.patch) or the isolation (isolation_late.patch) three edges late, so that word 4 is stale or reads as zero. Each fails every new test and, of release 1.5's tests, gaps_ready, cases and abort_end. A fault one or two edges late cannot be seen at the ports, because the lock's first candidate is word 4 and the capture opens at word 2 (the plan's two edges of margin). The existing workload test passes both faults, since its only bound is 52,000 cycles.

Layouts
-------

Each layout ran ``make lp-gds`` on eight threads in about 9 minutes, from synthesis.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup / hold (ps, flow's extraction)
     - Insertion, skew (ps, func_hi / func_lo)
     - Always-on tree (routed um)
     - Found
   * - lp-1
     - first form of the RTL; port buffers removed, the AND cells at the pins
     - +33.9 / +11.3
     - 309.6 / 312.5, 30.5
     - 1,734
     - the tree builder had moved the capture's gates from the root to the registers' middle
   * - lp-2
     - RTL in its final form
     - +37.8 / +11.6
     - 319.6 / 323.3, 24.9
     - not measured
     - hold repair had put a buffer ahead of the AND cell on two pins (adc_data[179], adc_data[193]); the gates still moved
   * - lp-3
     - the pins' nets dont_touch; the gates and ``open_q`` fixed on the site grid beside the root
     - +30.6 / +9.7
     - 317.5 / 320.5, 30.7
     - 1,549
     - the sign-off's electrical check wants a buffer at every switching port (port_buffers: 337 ports)
   * - lp-4
     - port buffers kept, each AND cell right behind its buffer, both nets dont_touch
     - +40.6 / -2.5
     - 322.5 / 322.6, 36.2
     - 1,642
     - see below

At global routing every layout ended with at most 4 tracks of overflow on as many gcell edges and no edge short of tracks, and the channels held as in release 1.5. lp-1 and lp-2 placed the capture's gates at (69.1, 53.2) and (117.3, 29.4) um after the tree was built, although ``flow/cts_pre.tcl`` had put them at the root: the tree builder moves a gate that is only placed. From lp-3 on they stand at (90.8, 1.35) and (93.6, 1.35) um, FIRM, and the always-on tree lost a further 185 um.

The power runs of lp-1 (``make lp-power``) gave 0.885 mW idle at high rate and 0.504 mW at low rate with the bus streaming, and 20.79 mW on the high-rate workload, each without the macros. Those of lp-3 gave 0.904, 0.513 and 20.61 mW. Both had no port buffers.

lp-4 is the release. ``make release-def-check`` holds its DEF to runs/release-1.6.def.sha256, and failed as it must when release 1.5's DEF stood in for it. It routed with no violation, and ``make lp-gds`` from a clean copy of commit 10cbe4b in another build folder gave its routed DEF byte for byte (runs/release-1.6.def.sha256), as did a second run in build/low_power at commit 409aa62. The flow's own route report found one hold miss at the fast corner, -2.5 ps from scan_in[0] to the head of chain 0 (u_back/u_fit/u_mac/accumulator_carry_q[42], SI), against an input budget that the constraints set from the mean clock arrival at the registers. A session on the same database and extraction gave +1.6 ps on that path, and the sign-off's own extraction passed every hold check, its worst +4.3 ps at a macro's write data, so no ECO stage was run. The isolation check passed: every sample bus pin drives its port buffer and one AND cell behind it, all within 3.25 um of the pin.

Sign-off
--------

lp-signoff-1 ran on lp-2 and passed 29 checks. It failed electrical and record: 337 sample bus ports met logic with no buffer between (port_buffers), because lp-1 and lp-2 had removed the port buffers, and an electrical-only run on lp-3 (el-lp3) failed the same item. The record check had no figures to compare. lp-4 keeps the port buffers.

lp-signoff-2 ran on lp-4 at commit 409aa62 with ``--record`` and passed 28 checks. It failed design and gatesim. The design check holds a bench to 12 runs, and the configuration listed 14, so the five idle tests now join five of release 1.5's runs. The gate-level simulation of the routed netlist failed idle_start from two of its random start states (seed 1: "train_busy rose without train_start at the edge before" 0.79 ns after rst_n rose, seed 2: "train_done or train_error fell other than at T0 + 1"). The RTL and the synthesized netlist passed from every start state, and the routed netlist passed idle_start in four-state simulation from three random start states. The test had started its monitors before rst_n rose at power-up, with every output assumed 0, while the specification has the outputs fall only once the core clock runs in reset, and at power-up that clock is stopped until rst_n rises (interface specification, section Resets). From a start state with train_busy at 1 the monitor therefore saw it rise without a start. The test now starts its monitors once the reset has cleared the outputs, and fails if that takes longer than the 24 clk_lo periods in which the core must leave reset. Its other checks are unchanged, and it still fails on both faults. gatesim-1 (``--only lock,design,bench,gatesim``) then passed all four checks, gatesim 24 of 24.

lp-signoff-3 ran ``signoff run signoff/gabbro_cle_low_power.toml -j 10 --record`` on lp-4 at commit bd271f4 in 21 minutes and gave SIGNOFF PASS with 30 checks, and wrote the release's 14 figures into runs/signoff.csv:

.. code-block:: text

   figures: bench_estimate_cycles=51597 synth_cells=58603 die_area_um2=64162 core_area_um2=63050 cell_area_um2=10631
   wire_length_um=5.0816e+05 power_mw=106.09 period_ns=0.90353 setup_slack_ns=0.047941 hold_slack_ns=0.004254 ...
   SIGNOFF PASS gabbro_cle_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup is +47.9 ps at the slow corner in func_hi (u_back/u_loss/re_q[13] to re_cross_q[22]) and +241.2 ps at the fast corner, +296.7 and +363.2 ps in func_lo and scan_shift. The worst hold, +4.3 ps at the fast corner in every mode, is at u_avg_ram_b2's wd_in[48] from u_avg_slice4; at the slow corner it is +31.9 ps on the sample bus (adc_data[26] to stage1_low[26]). The IR drop is 0.75% on VDD and 0.74% on VSS at the FFT memory. The frozen check found ports, pins, pin order and outline as in release 1.3's DEF. The bench passed all 12 runs on the RTL and the gate-level simulation all of them on the synthesized and routed netlists from every start state. The five fault entries (release 1.0's clamp, release 1.3's logic, swapped column groups, and this release's two) each failed the bench. The mutation check caught 27 of 30 and 17 of 20 (control), and line and branch coverage are 99.3% and 98.9%. Its six survivors are those of release 1.5 (cle_front.sv:54, cle_estimate_ctrl.sv:88, cle_loss_leading_one.sv:24, cle_fft.sv:314, cle_fit.sv:399, cle_avg_ctrl.sv:230), with the analysis of the record of mutants. One of them now reaches logic that this release added: mutant 110 drops ``state != IDLE`` from the averager's busy flag, which also opens the capture. The lock's busy flag covers every edge from the start through averaging, so the capture's edges do not change and no port can show the mutant.

release-7 ran ``signoff run signoff/gabbro_cle_low_power.toml -j 8 --release`` on the same layout at commit 11dc995 in 36 minutes beside CI and gave SIGNOFF PASS with 31 checks, its record check 16 of 16 against lp-signoff-3's figures. ci-lp-1 ran ``.ci/run`` with an empty HOME in a clean clone of the same commit: ``make ci`` passed its 24 targets, release 1.6's cases, function checks and flow through global placement among them, in 19.5 minutes.

``make signoff-1.6`` in a clean checkout of commit 1789519 (lp-signoff-4, 46 minutes) and then ``make signoff`` of releases 1.0 to 1.6 in a clean checkout of commit 0c81008 (lp-signoff-5 for release 1.6, 204 minutes) rebuilt lp-4's DEF byte for byte and gave SIGNOFF PASS with record 16 of 16 and the own checks passing, as runs/signoff.rst records; in the second, every earlier release's DEF and sign-off came out as recorded too.

Power
-----

power-8 ran ``make lp-power`` on lp-4 into build/power-low_power with power-7's harness, script, runs, windows, seed and allowance, the derivative's constraints and the 256x256 macro's view and model. Every run annotated 100% of the pins and passed its bench checks, and in each idle run all 11 clock gates, the capture's two among them, stayed shut through the window. The block's own figures, without the macros' views (the last column adds the views and the 74.0 mW allowance, as the sign-off does), in mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5 (power-7)
     - Release 1.6 (power-8)
     - Clock, 1.5 / 1.6
     - Registers, 1.5 / 1.6
     - Logic, 1.5 / 1.6
     - Leakage, 1.5 / 1.6
     - With views and allowance, 1.6
   * - idle, high rate, bus streaming
     - 5.54
     - 1.06 (target 2.0)
     - 0.86 / 0.49
     - 2.21 / 0.41
     - 2.46 / 0.16
     - 0.077 / 0.082
     - 75.96
   * - idle, low rate, bus streaming
     - 2.76
     - 0.59 (target 1.0)
     - 0.45 / 0.27
     - 1.10 / 0.23
     - 1.21 / 0.10
     - 0.077 / 0.082
     - 75.49
   * - idle, high rate, bus held
     - 2.21
     - 0.94
     - 0.86 / 0.49
     - 1.31 / 0.41
     - 0.04 / 0.04
     - 0.078 / 0.082
     - 75.84
   * - idle, low rate, bus held
     - 1.15
     - 0.53
     - 0.45 / 0.27
     - 0.66 / 0.23
     - 0.04 / 0.04
     - 0.078 / 0.082
     - 75.44
   * - workload, high rate
     - 23.86
     - 21.02 (target 23.86)
     - 4.19 / 3.94
     - 11.39 / 10.41
     - 8.28 / 6.67
     - 0.056 / 0.060
     - 105.82
   * - workload, low rate
     - 14.14
     - 12.97
     - 2.51 / 2.41
     - 6.79 / 6.42
     - 4.83 / 4.15
     - 0.053 / 0.058
     - 94.03

Clock, registers and logic are report_power's clock tree, sequential and combinational groups. The sign-off's power check measured 106.1 mW on the high-rate workload (lp-signoff-3), against 108.89 mW for release 1.5 and the goal of 108.9 mW. Sixteen lanes idle at high rate with their ADCs streaming draw 16.9 mW of their own (88.6 mW in release 1.5), or 31.3 mW with the macros' leakage views (103.0 mW).

idle-breakdown-2 (``make idle-breakdown``) summed power-8 by the classes of idle-breakdown-1. At high rate, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Idle streaming, 1.5 / 1.6
     - Idle held, 1.5 / 1.6
     - Workload, 1.5 / 1.6
   * - Capture registers
     - 1.709 / 0.002
     - 0.905 / 0.002
     - 1.708 / 0.868
   * - Logic and repair buffers
     - 1.650 / 0.036
     - 0.035 / 0.036
     - 6.595 / 5.213
   * - Clock tree above the gates
     - 0.795 / 0.416
     - 0.795 / 0.416
     - 0.795 / 0.416
   * - Hold buffers behind the sample bus
     - 0.564 / 0.000
     - 0.000 / 0.000
     - 0.564 / 0.275
   * - Port buffers of the sample bus
     - 0.238 / 0.118
     - 0.000 / 0.000
     - 0.238 / 0.118
   * - Isolation cells
     - none / 0.000
     - none / 0.000
     - none / 0.186
   * - Other registers on the ungated clock
     - 0.351 / 0.351
     - 0.351 / 0.351
     - 0.343 / 0.343
   * - Clock tree below the gates
     - 0.027 / 0.028
     - 0.027 / 0.028
     - 3.350 / 3.459

The capture's gates removed what the capture and the logic behind it drew idle, 3.36 mW at high rate with the bus streaming, and half of the always-on tree's power (0.80 to 0.42 mW), because the capture's part of the tree now hangs behind its gates at the root. The isolation removed the sample bus's hold buffers from the idle figure (0.56 mW). The port buffers, which the sign-off requires, still switch with the bus, at half of release 1.5's figure (0.12 mW against 0.24 mW). What is left idle at high rate is the always-on tree (0.42 mW) and the 260 registers on it (0.35 mW), the same streaming or held but for the port buffers. On the workload the capture runs only during the lock and averaging, 39.5 of the run's 81.6 us, and the workload's own figure fell by 2.84 mW at high rate, of which 0.84 mW in the capture, 1.38 mW in the logic and repair buffers and 0.38 mW in the always-on tree. The isolation cells cost 0.19 mW on the workload.

The release's cost: 337 AND cells and two gates, 58,603 cells after synthesis against 59,065 for release 1.5 and 67,493 placed instances without fill against 68,723, 53.0% placed over the L (52.6% without the spares) against 53.1% and 52.7%, and insertion 11 to 13 ps later with the skew at 37.0 ps against 24.4 ps (sign-off's extraction). The worst setup slack at the slow corner in func_hi is +47.9 ps (release 1.5: +48.7) and the worst hold slack +4.3 ps at the fast corner (+10.8 ps), both at a macro's write data. The sample bus's pins carry 6.04 cells a pin to their registers, the port buffer and the AND cell included, against 5.28 with the port buffer in release 1.5, so about 4.0 hold cells a pin against 4.3 (sample-hold-1, ``flow/review/sample_hold.tcl`` on lp-4 and wide-3). Their hold slack is +35.9 ps at the slow corner and +81.3 ps at the fast one in func_hi (release 1.5: +43.1 and +106.0), with the first stage's clock arriving 256 to 264 ps after the pin's edge at the slow corner and 160 to 164 ps at the fast one, so the slow corner sets the pins' hold as the plan derives. The hold repair leaves more than 20 ps above the flow's margin on these paths in both releases, which was not traced. Hold cells by class on lp-4 are 1,362 on the sample bus (release 1.5: 1,441), 1,885 at macro inputs (1,776) and 755 at register inputs (833).

clock-trace-1 (``make lp-clock-trace``, commit e6d628e) traced every clk_core sink back to the clock mux on both layouts at the slow corner with the sign-off's extraction, release 1.5's from the layout and sign-off that ``make signoff`` rebuilt from a clean checkout (wide-signoff-6, runs/signoff.rst), whose insertion and skew equal wide-3's recorded figures. In func_hi the mux's output arrives 5.4 ps later than in release 1.5 (84.1 against 78.7 ps), which was not traced further. The two new gates took the capture's 674 registers off the always-on tree, which keeps 261 registers, and stand four buffers below the mux, their outputs at 235.0 and 242.1 ps. With two more gates to feed, the tree builder put the averager's pair gates and the back end's gates behind one more buffer or slower ones: their outputs arrive 10 to 23 ps later than in release 1.5 (u_cg_pair1 221.4 against 204.5 ps, the FFT's gate 230.4 against 207.3 ps), while the front's gate, on the third level in both, arrives 2.4 ps later and the tree below it adds 9.8 ps. The always-on tree's earliest register arrives at 288.9 ps, as in release 1.5 (288.8 ps). The latest sink moved from the FFT memory's read clock (313.2 ps) to u_avg_ram_a1's clock (326.0 ps), behind the later pair gate. So the insertion grew by the later gates and the later mux output, and the skew grew from 24.4 to 37.0 ps because the gated branches moved later while the always-on tree's earliest registers did not. Of the 13,017 sinks present in both layouts, half arrive at least 12.6 ps later (quartiles 10.2 and 14.3 ps). func_lo shows the same: the mux output 85.0 against 81.4 ps, a median 10.8 ps later, skew 37.0 against 24.3 ps. Whether the later macro clocks also explain the lower hold slack at the macros' write data was not traced. The comparison script was seen to fail on a table with one sink marked as not reaching the mux.

Leakage at the slow and fast corners had never been measured. leakage-1 (``make wide-leakage lp-leakage``) ran the power script at the slow corner (0.63 V, 100 C) and the fast corner (0.77 V, 0 C) on each release's held idle run at high rate. The standard cells leak 0.608, 0.077 and 0.048 mW in release 1.5 and 0.633, 0.082 and 0.051 mW in release 1.6 at the slow, typical and fast corners, 4 to 6% more with the new cells. The macros' views are typical only and add 0.90 mW at every corner.


Checks and hand-off
-------------------

``make lp-own-checks`` on lp-4 passed: the floorplan check (53.0% over the L, the macros as release 1.5's, 16 chains of 911 or 912 flops on clk_core and 171 on clk_ring), insertion and skew on both extractions, SLVT 3.8% of 67,493 instances, scan shift through all 16 chains on the routed netlist, four-state and clock mux simulations, the spare plan (made again from the release's floorplan rows, equal to release 1.5's but for its header) and the spare check (954 spares, 1.42% of the instances, worst point 27.57 um from a buffer), and the isolation check. ``make lp-spare-eco-test`` ran the spare ECO stage on the saved routed database with release 1.5's harmless edit (tests/spare_eco/edits_low_power.tcl): 1 pin moved, 2 nets routed again, no violation counted, and every one of the 194,808 cells stood as in the release. The router's warning of one short among cells on M6, which it does not count, appeared in release 1.5's trial too.

views-7 ran ``make handoff views-check HANDOFF_RELEASE=1.6`` on lp-4 with the SS and FF views and SPEF from lp-signoff-2's extraction, then ``make views-signoff-ports HANDOFF_RELEASE=1.6 SIGNOFF_RUN=build/signoff/gabbro_cle_low_power``. The views check passed 11,471 items. All 191 compared port checks are within 2 ps where the view is the more optimistic (worst +0.4 ps), none is negative, and the lowest is +2.5 ps (scan_in hold at the fast corner, sign-off +8.1 ps). adc_valid's setup is not compared, since the sign-off reports no path for it. The abstract equals release 1.3's (``scripts/compare_abstracts.py``).

Weaknesses and what was not done
--------------------------------

- The review of the plan came after the first form of the RTL had been written and simulated, so the plan's decisions were not all made before the RTL. The review's fixes went into the plan, the layout's scripts, the checks and the tests.
- No test at the ports can tell whether the capture is shut and the bus isolated between estimates. A capture that runs at every edge, as in release 1.5, passes the bench. Only the power runs (the gates' toggles in each idle window and the power by class) show it.
- A capture or isolation that opens one or two edges late is not seen at the ports, because the lock's first candidate is word 4 and the capture opens at word 2. The faults of this release open three edges late.
- The new tests hold every error-free estimate to a back end of 7,887 cycles after the last averaged word, which the bench derived from the workload and which every case met. The specification gives no such figure.
- An AND cell's enable input stuck at 1 is untestable by scan (review row 35): the defect would cost a lane the isolation's idle saving.
- The port buffers of the sample bus still switch with the bus while idle (0.12 mW at high rate), because the sign-off requires a buffer at every switching port.
- The remaining idle power is the always-on tree and its 260 registers. Gates on the enable registers among them (the preset word, the settings copies, the main cursor and the fetch select) were weighed in the plan and not built, since the targets were met without them.
- The worst hold slack fell from +10.8 to +4.3 ps, at a macro's write data at the fast corner, and the flow's own report on its extraction showed -2.5 ps at scan_in[0]; only the sign-off's extraction judges these paths, and no ECO stage was needed or run.
- The insertion delay rose by 11 to 13 ps and the skew from 24.4 to 37.0 ps, both within their limits. clock-trace-1 found the gated branches later behind one more buffer or slower ones above their gates, and the mux's output 5.4 ps later, while the always-on tree's earliest registers kept their arrival; the tree builder's choice was not changed, and the cause of the later mux output was not traced.
- The mutation check's six survivors are release 1.0's, with the analysis of the record of mutants and no formal proof. Mutant 110 (cle_avg_ctrl.sv:230) now also reaches the capture's enable, where the lock's busy flag masks it; that too was argued by hand.
- Leakage at the slow and fast corners uses a typical run's activity and the macros' typical-only views.
