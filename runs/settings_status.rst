Releases 1.6.2, 1.4.2 and 1.2.2: settings status through a core reset
=====================================================================

Releases 1.6.2, 1.4.2 and 1.2.2 are releases 1.6.1, 1.4.1 and 1.2.1 (reset_mend.rst) with one more fault of the reset handling mended. The mend is eco/reset_mend/status_1.6.patch, status_1.4.patch and status_1.1.patch, applied after each release's reset patch, and each release is a new layout in the same flow variant, settings and footprint as the one it replaces, built by ``make mend-lp-gds``, ``make mend-flags-gds`` and ``make mend-grade-gds``.

The fault
---------

With LOCK_THRESH 0 and LOCK_TIMEOUT 3000, an estimate ran on random samples, and the ring wrote LOCK_TIMEOUT 3001 during it. SETTINGS_STATUS then read 1, with the copy waiting in the core for ``train_busy`` to fall. When ``rst_n`` fell for 16 clk_lo periods, a read whose byte 2 was taken 2.0 to 3.0 ring cycles after the fall returned 0, at both rates, in releases 1.6.1 and 1.4.1 alike, although the copy was discarded by the reset and never applied. Firmware that waits for SETTINGS_STATUS 0 before its training controller starts an estimate could then start one on the reset values of the settings.

SETTINGS_STATUS is ``settings_dirty | settings_request`` and the synchronized ``settings_pending``. At the fall of ``rst_n``, ``core_ready`` fell at once and ``settings_pending``, a register with a synchronous reset in cle_ctrl_settings, at the first core edge of the reset. Each reached clk_ring through its own two-flop synchronizer, both were seen at the same ring edge, and ``settings_dirty`` was set only at the edge after that, so for one ring cycle all three terms were 0. The crossing waiver of the sign-off covers each level alone, not their order, and with a metastable first stage either synchronizer can see its change first, so holding the status at 1 while the synchronized ``core_ready`` is 0 would not have been enough.

The mend
--------

cle_ctrl_settings keeps the waiting copy's flag as ``copy_waiting``, and ``settings_pending``, the level that the ring domain reads, becomes a register of its own that takes ``copy_waiting``'s next state, or 1 while the core's ``rst`` is 1. A level of 1 therefore stays 1 through a reset, and the ring domain learns of the reset only from ``core_ready``; the status is held by ``settings_dirty`` from the ring edge after that, so the order of the two synchronizers no longer matters. After the release the level falls one core edge after ``core_ready`` rises, while ``settings_dirty`` has been 1 since the reset, which lasts at least 16 clk_lo periods. In normal operation the level is unchanged, so the ordering of the acknowledge and the level that the request's fall relies on is kept. The register keeps the name that the crossing waiver gives. A copy that the core takes and applies at its last edge before the fall counts as applied: the status can then fall once the ring domain sees the acknowledge, and reads 1 again from the fourth clk_ring edge after the fall at the latest, as where no copy was outstanding. No test places a take at that edge.

The ring domain's other registers were read for the same pattern. RESULT_STATUS follows the one level ``fetch_ack``, and ``settings_issue``, which raises the settings request, uses ``ready_sync`` and ``settings_ack_sync`` as conditions, not as a status, so nothing else was changed.

Test
----

status_reset joins the run with core_reset in each release's bench. It was written from the interface specification by an engineer who had not read the RTL. At each rate an estimate runs with LOCK_TIMEOUT 3000 and a write of 3001 waits in the core (SETTINGS_STATUS must read 1 20 ring cycles after it), and ``rst_n`` falls for 16 clk_lo periods at 0.05, 0.3, 0.55 and 0.8 of a ring period after a clk_ring edge, with three reads whose byte 2 is taken 4 edges apart around a chosen edge, so that each of the six clk_ring edges after the fall is read at every phase (24 points and about 152 reads a rate). The test checks from the bench's own times that each read lands on its edge. Every read must return 1 until the copy sent again after the reset is applied, and then 0.

.. list-table::
   :header-rows: 1

   * - Sources
     - Release 1.6
     - Release 1.4
     - Release 1.1 (the grade)
   * - before the mend (releases 1.6.1, 1.4.1, 1.2.1)
     - fails 8 reads, all at edge 3, every phase, both rates
     - the same
     - the same
   * - after the mend
     - passes; the status first read 0 9 to 13 ring edges after the rise, as the reads fell
     - the same
     - the same

The three benches pass all 12 runs with the test in them (``signoff run ... --only lock,design,bench``), and a planted fault per release (eco/reset_mend/faults/status_cleared_1_6.patch, _1_4.patch and _1_1.patch), which clears the level at the reset again, fails the bench in each sign-off.

Layouts and sign-off
--------------------

Each layout ran its variant's whole flow on eight threads from synthesis, with the settings of the layout it replaces, and passed at the first attempt.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Outcome
   * - status-lp-1
     - release 1.6.2, flow/config_reset_low_power.mk
     - the release
   * - status-flags-1
     - release 1.4.2, flow/config_reset_spares.mk
     - the release
   * - status-grade-1
     - release 1.2.2, flow/config_112g.mk
     - the release
   * - status-1.6-record
     - status-lp-1
     - SIGNOFF PASS, 30 checks, in 47 minutes on eight threads beside the power run, figures recorded
   * - status-1.4-record
     - status-flags-1
     - SIGNOFF PASS, 30 checks, in 29 minutes, figures recorded
   * - status-1.2-record
     - status-grade-1
     - SIGNOFF PASS, 30 checks, in 41 minutes on ten threads beside CI, figures recorded
   * - release-11, release-12, release-13
     - status-lp-1, status-flags-1, status-grade-1
     - ``--release``: SIGNOFF PASS with 31 checks and record 16 of 16 each, in 55 (on seven threads beside rebuild-5), 25 and 23 minutes (commits 990cc3e, 990cc3e and 1e550b6)
.. code-block:: text

   status-1.6-record: figures: bench_estimate_cycles=51597 synth_cells=59125 cell_area_um2=10716 power_mw=106.31
     period_ns=0.90353 setup_slack_ns=0.063298 hold_slack_ns=0.011834
   SIGNOFF PASS gabbro_cle_reset_1.6: 30 passed; not applicable: antenna, rebuilt, levels, record
   status-1.4-record: figures: bench_estimate_cycles=51597 synth_cells=58991 cell_area_um2=10747 power_mw=119.62
     period_ns=0.90353 setup_slack_ns=0.058247 hold_slack_ns=0.013051
   SIGNOFF PASS gabbro_cle_reset_1.4: 30 passed; not applicable: antenna, rebuilt, levels, record
   status-1.2-record: figures: bench_estimate_cycles=51597 synth_cells=59314 cell_area_um2=10564 power_mw=126.11
     period_ns=0.85714 setup_slack_ns=0.04052 hold_slack_ns=0.011597
   SIGNOFF PASS gabbro_cle_reset_1.2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6.1
     - Release 1.6.2
     - Release 1.4.1
     - Release 1.4.2
     - Release 1.2.1
     - Release 1.2.2
   * - setup, func_hi, slow corner (ps)
     - +51.8
     - +63.3
     - +44.6
     - +58.2
     - +33.5
     - +40.5
   * - hold, fast corner (ps)
     - +2.5
     - +11.8
     - +1.8
     - +13.1
     - +10.8
     - +11.6
   * - clk_core insertion from clk_lo, sign-off's extraction (ps)
     - 318.1
     - 324.7
     - 338.5
     - 328.9
     - 319.2
     - 318.5
   * - sign-off's workload power (mW)
     - 106.1
     - 106.3
     - 120.0
     - 119.6
     - 126.3
     - 126.1
   * - cells after synthesis
     - 58,574
     - 59,125
     - 59,052
     - 58,991
     - 59,141
     - 59,314

The mend adds one register to each release. The differences in slack, insertion and cell count are those of a new synthesis and layout, and the thin hold of releases 1.6.1 and 1.4.1 did not come back. The mutation checks drew the survivors that runs/mutants.rst already argues, and the bench passed all 12 runs on the RTL and the gate-level simulation all of them on both netlists from every start state.

Own checks
----------

The own checks passed on each release's layout with its sign-off's extraction: the floorplan check, insertion and skew in both rate modes, the SLVT share, the scan shift through all 16 chains on the routed netlist, the four-state simulation in both rate modes, the switching simulation of the mux (12 runs, with the grade's clk_hi for release 1.2.2; figures as release 1.6.1's, since the mux is unchanged), the spare plan, spare check and its bad copies (releases 1.6.2 and 1.4.2) and the isolation check (release 1.6.2, every isolation cell within 3.50 um). Release 1.6.2 keeps 53 spare clusters (1.39% of the logic), the worst point 28.1 um from an AOI22 and the nearest spare 6.0 um from the trunk; release 1.4.2 keeps 59 (1.55%), the worst point 28.5 um from an XNOR2 and the nearest spare 8.3 um from the trunk.

Power and hand-off
------------------

power-10 ran ``make mend-lp-power`` on status-lp-1 with power-9's harness, runs, windows and seed, and every run annotated 100% of the pins and passed its bench checks. The block's own figures, without the macros' views, in mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.6.1 (power-9)
     - Release 1.6.2 (power-10)
   * - idle, high rate, bus streaming (target 2.0)
     - 1.00
     - 1.09
   * - idle, low rate, bus streaming (target 1.0)
     - 0.56
     - 0.61
   * - idle, high / low rate, bus held
     - 0.88 / 0.50
     - 0.97 / 0.55
   * - workload, high / low rate
     - 21.03 / 12.98
     - 21.24 / 13.10

The 0.09 mW more at idle is the clock tree's (0.53 mW against 0.44 at high rate), a new tree of the new layout, not the mend's register.

power-11 ran ``make mend-flags-power`` on status-flags-1 and ``make mend-grade-power`` on status-grade-1 (commit 3db592f, into build/power-reset_1.4 and build/power-reset_1.2), in 64 minutes on four threads beside a sign-off, with the methods of power-6 (release 1.4) and power-4 (release 1.2): the same bench runs, windows, seed and constraints, clk_hi at 857.142 ps and the grade's constraints and allowance for release 1.2.2. Every run annotated 100% of the pins and passed its bench checks. In mW at the typical corner, with the macros' typical views as the sign-off's power check reads them, and the block's own figure without them:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 (power-6)
     - Release 1.4.2 (power-11)
     - Release 1.4.2, own
     - Release 1.2 (power-4)
     - Release 1.2.2 (power-11)
     - Release 1.2.2, own
   * - workload, high rate
     - 45.13
     - 45.43
     - 24.08
     - 46.70
     - 46.82
     - 24.87
   * - workload, low rate
     - 28.03
     - 28.15
     - 14.23
     - 28.08
     - 28.12
     - 14.19
   * - idle, high rate, bus streaming
     - 7.15
     - 7.58
     - 5.91
     - 7.60
     - 7.82
     - 6.14
   * - idle, low rate, bus streaming
     - 4.42
     - 4.62
     - 2.95
     - 4.49
     - 4.58
     - 2.91
   * - idle, high / low rate, bus held
     - 3.93 / 2.85
     - 3.91 / 2.84
     - 2.23 / 1.16
     - 4.05 / 2.86
     - 4.12 / 2.88
     - 2.44 / 1.21

Releases 1.4.2 and 1.2.2 carry none of release 1.6's idle-power measures (the capture's clock gates and the sample bus's isolation), so their idle figures lie near their predecessors' and above the 2.0 and 1.0 mW that release 1.6 meets; no target was set for them. The streaming idle figures at high rate rise by 0.43 mW against release 1.4 and by 0.22 mW against release 1.2; which cells or nets carry the rise was not traced. The sign-off's own power check (status-1.4-record, status-1.2-record) reads the workload as 119.6 and 126.1 mW.

The views read the scan inputs' hold lower than the sign-off because the two timers remove the clock reconvergence pessimism differently. port-crpr-1 ran ``make views-port-crpr`` (flow/review/port_crpr.tcl, commit 3db592f) on release 1.6.2 in func_hi at FF and SS, and on release 1.4.2 in func_hi at FF: for each of the 16 scan inputs, the hold of its first register, timed by the place-and-route tool, in which the views and their flat timing are made, and by OpenROAD, which the sign-off's timing check runs, reading the routed DEF, each with the views' libraries, the sign-off's extraction of the corner and the released constraints with their drivers. The scan inputs' budgets are set at a register clock pin inside the block (``-reference_pin``), whose clock path shares the clock mux and the first buffers of the tree with the capturing register's. OpenROAD removes the pessimism of that shared path, 6.12 ps at FF and 11.11 ps at SS for release 1.6.2 and 6.23 ps at FF for release 1.4.2; the place-and-route tool removes none on these paths. Per input, the two slacks differ by that amount within 0.16 ps at FF and 1.08 ps at SS (release 1.4.2: 0.35 ps), and OpenROAD's figures equal the sign-off's: scan_in[10] of release 1.6.2 reads +5.88 ps in the place-and-route tool and +11.83 ps in OpenROAD (sign-off +11.8 ps), scan_in[7] of release 1.4.2 +10.81 and +17.32 ps (sign-off +17.3 ps). scan_in[15], budgeted against clk_ring, shares no path and differs by 0.12 ps at most. The views' Liberty arcs come from the same timer, and the views check finds them equal to its flat timing, so they carry no such removal either, and a top reads the scan inputs' hold at the views' lower figure; the shared path inside the block does not exist for a register in the top. The comparison script was seen to fail on a table with a figure that does not parse, on one whose startpoint differs and on one that lacks a port, and the timing script on an empty report.


views-9 ran ``make handoff views-check HANDOFF_RELEASE=1.6.2`` on status-lp-1, and views-10 and views-11 the same for releases 1.4.2 and 1.2.2, the first views of those two layouts. Each views check passed its 11,471 items. ``make views-signoff-ports`` compared each view's port slack with its release's sign-off: 191 checks for release 1.6.2 against release-11, and 192 each for releases 1.4.2 and 1.2.2 against their record runs, all within tolerance. The lowest view hold is +5.9 ps at the scan inputs of release 1.6.2 (sign-off +11.8 ps), +10.6 ps at those of release 1.4.2 (+17.3 ps) and +12.1 ps at train_rate_hi of release 1.2.2. Release 1.6.1's views had read -3.5 ps at scan_in[12]; the new layout gives those inputs 9 ps more hold at sign-off.

views-9's first comparison, against status-1.6-record, failed one item: the GDS that it took was not among that sign-off's inputs. ``make mend-lp-gds``, run again after the sign-off to see that no stage reran, had merged the GDS anew; the DEF kept its SHA-256, and read record by record against rebuild-5's GDS of the same DEF, the GDS differs only in the date records of the library and of its 262 structures. Against release-11, which read the new GDS, every item passed.

CI
--

ci-status-1 ran ``.ci/run`` in a clean clone of commit 440060f with an empty HOME and passed its 25 targets in 35 minutes beside a sign-off, the three releases' lock, design and bench checks with status_reset among them. ci-status-2 ran the same at commit bbc28fd and passed in 21 minutes. ci-status-3 ran the same at commit ba8675d and passed in 28 minutes beside status-signoff-2. ci-status-4 ran the same at commit 6dcdae2, which adds port-crpr-1's scripts and target and the power runs' folders, and passed in 24 minutes.

Rebuild
-------

rebuild-5 ran ``make mend-lp-gds``, ``mend-grade-gds`` and ``mend-flags-gds`` in a clean clone of commit 990cc3e with an empty build folder, in 19 minutes, and each routed DEF came out equal to runs/release-1.6.2.def.sha256, release-1.2.2.def.sha256 and release-1.4.2.def.sha256 (``make release-def-check``). The layouts were first built from a working tree whose RTL was that of commit 440060f; the bench's test was added to the patches before that commit, which changes no input of a layout.

status-signoff-1.6.2 ran ``make signoff-1.6.2 SIGNOFF_FLAGS="-j 8"`` in a clean clone of commit bbc28fd with an empty build folder, in 53 minutes beside ci-status-2. It built releases 1.0 to 1.3's layouts and release 1.6.2's, found the routed DEF equal to runs/release-1.6.2.def.sha256, gave SIGNOFF PASS with 30 checks and record 16 of 16 (the lock check N/A, as the clone has no lock beside it; release-11 compared the lock), and its own checks passed.

status-signoff-2 ran ``make signoff-1.2.2`` and then ``make signoff-1.4.2`` in one clean clone of commit ba8675d with an empty build folder, with the sign-off's default threads, in 75 minutes for both, beside ci-status-3 and power-11. It built releases 1.0 to 1.3's layouts and the two releases', found each routed DEF equal to runs/release-1.2.2.def.sha256 and release-1.4.2.def.sha256, and gave SIGNOFF PASS with 30 checks and record 16 of 16 for each (the lock check N/A, as the clone has no lock beside it; release-12 and release-13 compared the lock), with the record runs' figures: setup +40.5 ps and hold +11.6 ps at 857.142 ps and 126.11 mW for release 1.2.2, setup +58.2 ps and hold +13.1 ps and 119.62 mW for release 1.4.2. The own checks of both passed, the spare check's bad copies each failing as expected.
