Releases 1.6.1, 1.4.1 and 1.2.1: reset mends
=============================================

Releases 1.6.1, 1.4.1 and 1.2.1 are releases 1.6, 1.4 and the 112 Gb/s grade (release 1.2) with three faults of the reset handling mended. Every earlier release carries the same code. The mends are the patches in eco/reset_mend on release 1.6's sources (``release_1.6.patch``), on release 1.4's (``release_1.4.patch``) and on release 1.1's, which the grade takes (``release_1.1.patch``). Each release is a new layout in its predecessor's flow variant and footprint, built by ``make mend-lp-gds``, ``make mend-flags-gds`` and ``make mend-grade-gds`` in build/reset_mend/1.6, 1.4 and 1.2, and signed off with the locked limits of releases 1.6, 1.3 and 1.2 (signoff/gabbro_cle_reset_1.6.toml, gabbro_cle_reset_1.4.toml, gabbro_cle_reset_1.2.toml).

The faults
----------

The three faults were found in RTL simulation of release 1.6 at two, four and eight lag engines and of release 1.4's sources. Every input below is legal by the interface specification.

1. A core reset inside a rate switch lost the ring's settings. After the ring wrote LOCK_THRESH 0 and LOCK_TIMEOUT 40, a change of ``train_rate_hi`` started a switch, and ``rst_n`` fell for 16 clk_lo periods 9 to 11 or 14 to 16 clk_lo periods after the change, while the mux had the core clock stopped. 200 clk_lo periods after the rise SETTINGS_STATUS read 0, and an estimate with no pattern ended with error code 1 at T0 + 4,105, the timeout of the reset value, as did every later one. ``core_ready`` was a register with a synchronous reset in cle_estimate_ctrl. With the clock stopped it stayed 1 through the reset, fell at the first edge of the restarted clock and rose again when the core left reset, about 8 ns later at high rate. The ring domain's synchronizer on the 10 ns clk_ring missed that pulse for part of every ring period and never marked its settings for sending again.
2. At power-on the training and preset outputs kept their power-on values through ``rst_n``. From a start state with both chain enables of the clock mux at 0, the controller's reset kept both chains shut for the whole of ``rst_n``, so no core edge reached cle_train_port and cle_preset_port, which clear those registers only on an edge with ``rst`` at 1. The same held for a reset during a switch's stop, where ``train_error`` of the estimate before stayed 1 through the reset.
3. A status fetch that completed while the core was in reset returned the word after the reset. With ``rst_n`` falling 1.0 to 2.7 ring periods after a RESULT_INDEX write, between the core's acknowledge and the ring's sampling edge, RESULT_DATA held 0x0080 where 0x0194 was due. cle_ctrl_results forced its read pipeline's clock gate on while ``rst`` was 1, so ``group_word`` and ``fetch_word`` were loaded again at every core edge of the reset while the ring domain sampled ``fetch_word``. The pipeline's registers have no reset, and the gate needs no forcing.

The mends
---------

- The mux controller raises the clk_lo request in reset once the clk_hi chain has been seen off at two clk_lo edges in a row with its own request cleared, drops it at once if the clk_hi chain is seen on, and clears it in STOPPED after the release before it starts the chain of the synchronized select. The core clock therefore runs from clk_lo through every reset, and the core's synchronous resets land from any start state. Releases 1.0 to 1.6 clear both requests in reset.
- ``core_ready`` is the last stage of the core's reset synchronizer (a new output ``released`` of cle_reset_sync), which ``rst_n`` clears without an edge. The register in cle_estimate_ctrl is gone, and the crossing waiver names ``u_core_reset.stage[2]``.
- The read pipeline's gate takes ``take | capture`` alone.

The other crossings were read for the same two patterns. ``core_quiet``, ``settings_ack``, ``settings_pending`` and ``fetch_ack`` are registers of the core with a synchronous reset that another domain reads as a level; with the clock running in reset each clears at the first core edges of every reset and holds through it. The mux controller's registers and the ring domain's run on clocks that never stop. ``settings_transfer`` and ``fetch_index`` load only as the ring domain raises a request, never on its reset, and no other register that a domain other than its own samples is loaded by a reset. The interface specification (section rst_n), the block plan (section Resets), the clock mux document and the integration manual describe the clock running from clk_lo in reset; the minimum length of ``rst_n`` stays 16 clk_lo periods.

Tests
-----

The testbench of each release takes the same block of three tests, written from the interface specification and the inputs above by an engineer who had not read the RTL, and release 1.6.1's idle_start takes back its first power-up check (every training and preset output 0 when ``rst_n`` rises at power-on, with the monitors on from there), which had been relaxed to wait 24 clk_lo periods after the rise (runs/low_power.rst, Sign-off).

.. list-table::
   :header-rows: 1

   * - Test
     - What it runs
     - Before the mend
     - After
   * - reset_switch
     - the constant case with LOCK_THRESH 0 and LOCK_TIMEOUT 40; ``rst_n`` for 16 clk_lo periods at 8.0 to 17.0 clk_lo periods after a change of ``train_rate_hi``, in steps of 0.25 and both directions, the change moved across the ring period; at each point the four outputs 0 and known at the rise, cleared within 10 clk_lo periods and only at a word clock's edge, SETTINGS_STATUS 0 after 200 clk_lo periods, and the next estimate ending by timeout after word 40; two points with ``train_start`` held across the rise
     - fails 141 checks (the outputs at the rise at 67 of 76 points, the lost settings at 7 points from low to high rate)
     - passes
   * - reset_fetch
     - at each rate an estimate ending with error code 1, a RESULT_INDEX write of 0, and ``rst_n`` for 200 clk_lo periods at 0.5 to 3.0 ring periods after the edge that takes byte 3, in steps of 0.1; a fetch complete in reset must return the word before it, one after the reset the word after it
     - fails 34 checks (RESULT_DATA 0x0080 for 0x0194)
     - passes; 21 of 26 points per rate complete in reset
   * - power_on (releases 1.4.1 and 1.2.1), idle_start (release 1.6.1)
     - both resets low from time 0 for their minimum lengths, the four outputs 0 and known at the rise of ``rst_n``; meaningful as the first test of a run from a random start state
     - fails from 23 of 60 random start states
     - passes from all 60

The bench of each release holds the tests in its 12 runs: reset_switch joins core_reset and ring_reset, reset_fetch joins abort_end and fetch_switch, and power_on (idle_start in release 1.6.1) opens a run from a random start state (seed 19, which fails before the mend). Every earlier test passes on the mended RTL. Two faults per release are planted by the sign-off (eco/reset_mend/faults): the controller clearing its clk_lo request in reset fails reset_switch, and the read pipeline's gate forced on in reset fails reset_fetch.

The switching simulation of the clock mux runs, for the mended mux, with the checks that every reset gives the core at least two edges, the first within 10 T_lo of the fall, that core_quiet is 1 at the rise, and that the mux is known with only the clk_lo chain on after 16 T_lo of power-up reset, with ``rst_n`` landing 0 to 32 ns after a select change so that it reaches the switch's stop. Its 12 runs pass for both grades; the figures are in the clock mux document. ``make mend-clock-mux-fault`` shows that the mux of releases 1.0 to 1.6 fails those checks (only 0 core edges while ``rst_n`` was low).

Layouts
-------

Every layout ran its variant's whole flow on eight threads, from synthesis for the first of each release and from the floorplan after a change of settings, in 4 to 9 minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Settings
     - Outcome
   * - reset-grade-1 (release 1.2.1)
     - flow/config_112g.mk, as release 1.2
     - the release: sign-off and own checks pass
   * - reset-lp-1 (release 1.6.1)
     - flow/config_low_power.mk, as release 1.6
     - crossings failed: the scan stitching ended chain 0 on ``u_estimate_ctrl.u_rate_sync.stage[0]``, whose D comes from the mux's ``rate_hi`` through an inverter, so that stage drove scan_out[0]
   * - reset-lp-2
     - flow/config_reset_low_power.mk: inverters pass when the chains' tails are kept off first stages (SCAN_SYNC_PASS_CELLS, as the grade)
     - sign-off passed (reset-1.6-record-2); the isolation check failed, 7 of 337 isolation cells 5.1 to 8.4 um from their pins
   * - reset-lp-3
     - and the port buffers and isolation cells FIRM from the clock tree on (flow/cts_pre_reset_low_power.tcl)
     - the release: every isolation cell within 3.12 um, sign-off and own checks pass
   * - reset-flags-1 (release 1.4.1)
     - flow/config_spares.mk, as release 1.3
     - electrical failed: 72 scan enable pins over the slew limit, worst 0.397 ns against 0.32 ns
   * - reset-flags-2
     - flow/config_reset_spares.mk: the scan enable's repair after global routing (REPAIR_SCAN_ENABLE, as release 1.5)
     - sign-off passed (reset-1.4-record-2); the spare check's placement item failed: the trunk's branch point stood at (131.6, 101.3) um, outside the plan's keepout, 1.6 to 2.4 um from clusters c04 and c14
   * - reset-flags-3
     - and the branch point moved to release 1.3's (126.4, 98.5) um after the tree (flow/cts_post_reset_spares.tcl)
     - the spare check failed again: the router took the trunk along the bottom edge, 1.0 um from cluster c09
   * - reset-flags-4
     - and a buffer on the trunk at (96.1, 92.3) um, where release 1.3's trunk turns
     - the release: the trunk inside the keepout, the nearest spare 8.4 um from it

The isolation check on reset-lp-2's saved stages found every isolation cell within 1.49 um after global placement and within 3.12 um after detailed placement; the seven left their bounds in the clock tree stage, whose legalization made room for the tree's and repair's cells. The tree builder put reset-flags-2's first branch point 5 um to the right of and 3 um above release 1.3's, as it had put each earlier layout's somewhere else (runs/spares.rst), so release 1.4.1 pins it down rather than leave the trunk to the builder.

Each release's routed DEF was built again in a clean clone of the project with an empty build folder and came out byte for byte: reset-lp-1 and reset-grade-1 from commit 2647634, reset-lp-2 and reset-flags-2 from c81414c, reset-lp-3 from fdd3954, and reset-flags-4 from fdd3954. runs/release-1.6.1.def.sha256, release-1.4.1.def.sha256 and release-1.2.1.def.sha256 hold the released DEFs, and ``make release-def-check`` compares them; given another file as release 1.6.1's DEF (``RELEASE_DEF_1.6.1=...``), it printed 'release-def-check: FAIL' and make stopped with an error.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Outcome
   * - reset-1.6-record-1
     - reset-lp-1
     - SIGNOFF FAIL in 24 minutes: crossings (above) and faults, where release 1.3's logic fault, which drops the clamp flags from the RTL, left the mend patch's hunk in gabbro_cle.sv without its context, so that the fault's copy did not build. eco/reset_mend/faults/release_1_3_logic_1_6.patch and _1_4.patch plant the same fault with that hunk's context adjusted
   * - reset-1.4-record-1
     - reset-flags-1
     - stopped after 9 minutes, once electrical had failed
   * - reset-1.2-record
     - reset-grade-1
     - SIGNOFF PASS, 30 checks, in 24 minutes, figures recorded
   * - reset-1.6-record-2, reset-1.4-record-2
     - reset-lp-2, reset-flags-2
     - SIGNOFF PASS, 30 checks each; superseded by the own checks' failures above
   * - reset-1.6-record-3
     - reset-lp-3
     - SIGNOFF PASS, 30 checks, in 29 minutes, figures recorded
   * - reset-1.4-record-3
     - reset-flags-4
     - SIGNOFF PASS, 30 checks, in 26 minutes, figures recorded
   * - release-8, release-9, release-10
     - reset-lp-3, reset-grade-1, reset-flags-4
     - SIGNOFF PASS with 31 checks and record 16 of 16 each, in 26, 25 and 25 minutes (commits fdd3954, 8a65846 and 7de0976)

reset-signoff-1.6.1 ran ``make signoff-1.6.1 SIGNOFF_FLAGS="-j 12"`` in a clean clone of commit 66268d7 with an empty build folder, in 53 minutes. It built releases 1.0 to 1.3's layouts and release 1.6.1's, found the routed DEF equal to runs/release-1.6.1.def.sha256, and gave SIGNOFF PASS with 30 checks and record 16 of 16 (the lock check N/A, as the clone has no lock beside it; release-8 compared the lock), and the own checks passed.

Quick runs with ``--only`` judged each new layout before its whole sign-off: slack and electrical on reset-lp-1 (setup +52.0, hold +11.2 ps), crossings and electrical on reset-lp-2, electrical, slack and crossings on reset-flags-2 (+48.1, +10.3 ps), and crossings, electrical and slack on reset-lp-3.

.. code-block:: text

   reset-1.6-record-3: figures: bench_estimate_cycles=51597 synth_cells=58574 power_mw=106.12 period_ns=0.90353
      setup_slack_ns=0.051801 hold_slack_ns=0.002495
   SIGNOFF PASS gabbro_cle_reset_1.6: 30 passed; not applicable: antenna, rebuilt, levels, record
   reset-1.2-record: figures: bench_estimate_cycles=51597 synth_cells=59141 power_mw=126.35 period_ns=0.85714
      setup_slack_ns=0.033521 hold_slack_ns=0.010789
   SIGNOFF PASS gabbro_cle_reset_1.2: 30 passed; not applicable: antenna, rebuilt, levels, record
   reset-1.4-record-3: figures: bench_estimate_cycles=51597 synth_cells=59052 power_mw=119.96 period_ns=0.90353
      setup_slack_ns=0.044586 hold_slack_ns=0.001755
   SIGNOFF PASS gabbro_cle_reset_1.4: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 / 1.6.1
     - Release 1.4 / 1.4.1
     - Release 1.2 / 1.2.1
   * - Setup, func_hi, slow / fast (ps)
     - +47.9 / +241.2, +51.8 / +253.8
     - +44.1 / +255.3, +44.6 / +249.0
     - +36.9 / +222.2, +33.5 / +242.3
   * - Hold, fast corner (ps)
     - +4.3, +2.5 (scan_in[12])
     - +10.6, +1.8
     - +12.2, +10.8
   * - clk_core insertion clk_hi / clk_lo, skew, sign-off's extraction (ps)
     - 326.0 / 326.8, 37.0; 317.0 / 318.1, 30.1
     - 322.9 / 323.7, 35.0; 335.7 / 338.5, 24.6
     - 325.2 / 326.1, 31.8; 317.2 / 319.2, 27.3
   * - Sign-off power (mW)
     - 106.1, 106.1
     - 119.33, 120.0
     - 126.0, 126.3
   * - IR drop VDD / VSS
     - 0.75 / 0.74%, 0.75 / 0.73%
     - 0.75 / 0.74%, 0.75 / 0.74%
     - 0.82 / 0.81%, 0.82 / 0.81%
   * - Cells after synthesis, placed
     - 58,603, 67,493; 58,574, 67,644
     - 60,866, 68,189; 59,052, 68,752
     - 59,345, 67,105; 59,141, 67,517
   * - SLVT share
     - 3.8%, 3.0%
     - 4.0%, 3.6%
     - 4.3%, 3.7%
   * - Mutants caught, all / control
     - 27 of 30, 17 of 20; the same
     - release 1.4: passed (flags-signoff-2); 27 of 30, 16 of 20
     - 26 of 30, 16 of 20 (release 1.1's survivors, runs/mutants.rst)
   * - Line / branch coverage
     - 99.3 / 98.9%, 99.5 / 99.1%
     - release 1.4: passed; 99.4 / 98.8%
     - 99.4 / 98.8%

Each mutation check drew survivors that runs/mutants.rst already argues (release 1.1's eight for release 1.2.1, seven of those for release 1.4.1, and release 1.6's six for release 1.6.1), at line numbers two lower in cle_estimate_ctrl.sv where the mend removed the ``core_ready`` register. The bench passed all 12 runs on the RTL and the gate-level simulation all of them on both netlists from every start state, and every planted fault failed the bench, the two of the mends among them (reset_switch and reset_fetch).

Own checks
----------

The own checks passed on each release's layout with its sign-off's extraction: the floorplan check, insertion and skew in both rate modes, the SLVT share, the scan shift through all 16 chains on the routed netlist, the four-state simulation in both rate modes, the switching simulation of the mended mux (12 runs, with the grade's clk_hi for release 1.2.1), the spare plan and spare check (releases 1.6.1 and 1.4.1) and the isolation check (release 1.6.1). Release 1.6.1 keeps 53 spare clusters (1.41% of the logic), the worst point 28.2 um from a buffer and the nearest spare 7.2 um from the trunk. ``make grade-clock-mux-fault`` still fails on release 1.2's mux as it must.

Power and hand-off
------------------

power-9 ran ``make mend-lp-power`` on reset-lp-3 with power-8's harness, runs, windows and seed. Every run annotated 100% of the pins and passed its bench checks, and every clock gate toggled 0 times in each idle window. The block's own figures, without the macros' views, in mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.6 (power-8)
     - Release 1.6.1 (power-9)
   * - idle, high rate, bus streaming (target 2.0)
     - 1.06
     - 1.00
   * - idle, low rate, bus streaming (target 1.0)
     - 0.59
     - 0.56
   * - idle, high / low rate, bus held
     - 0.94 / 0.53
     - 0.88 / 0.50
   * - workload, high / low rate
     - 21.02 / 12.97
     - 21.03 / 12.98

The clock tree of release 1.6.1 draws 0.44 mW idle at high rate against release 1.6's 0.49, with its insertion 9 ps earlier and its skew 7 ps less. The mends add one register (the mux's lo_clear) and remove one (core_ready's), and add no clock branch.

views-8 ran ``make handoff views-check HANDOFF_RELEASE=1.6.1`` and ``make views-signoff-ports SIGNOFF_RUN=build/signoff/gabbro_cle_reset_1.6`` on reset-lp-3. The views check passed its 11,471 items. Of 190 port checks against the sign-off, every one where the view is the more optimistic lies within 2 ps (worst +0.4 ps), but three fail because the view's slack is negative: the hold of the scan inputs at the fast corner, -3.5 ps in func_hi, -3.7 ps in func_lo and -1.9 ps in scan_shift, where the sign-off gives +2.5 ps. Per input, scan_in[12] reads -3.5 ps and scan_in[6] -0.2 to -0.4 ps in the views, and scan_in[2], [5] and [3] 1.2 to 2.0 ps. Why the views read these holds 6 ps lower than the sign-off was not traced; releases 1.1 and 1.2's views showed the same kind of difference at a scan input (runs/handoff.rst). No pad was added, since that needs an ECO of the routed database and a sign-off again, and the top is told in the integration manual. The views of releases 1.4.1 and 1.2.1 were not made.

corr-cycles-1 (``make corr-cycles``, commit c81414c) counted 5,653, 2,917 and 1,549 core cycles from corr_go to corr_done on the workload at two, four and eight lag engines, the block plan's 171 ceil(65 / E) + 8 plus the two edges of those flags; the requirements' figure is 171 x 64 / E.

CI
--

ci-mend-1 ran ``.ci/run`` in a clean clone of commit 22da90b with an empty HOME and passed its 25 targets in 29 minutes beside sign-off runs and layouts: the mended releases' cases and their configurations' lock, design and bench checks, and ``make mend-clock-mux-fault``, which passes only because the old mux fails the reset checks. ci-mend-2 ran the same in a clean clone of commit 8a65846 and passed its 25 targets in 28 minutes.

Weaknesses and what was not done
--------------------------------

- The mended ``core_ready`` cannot be told from the old register at the ports once the clock runs in reset: the register then falls at the first core edge of the reset and stays 0 until the core leaves it, at least 4 ring periods, which the synchronizer always sees. No fault of the sign-off plants it alone; reset_switch failed on it only together with the stopped clock.
- reset_switch shows the lost settings at 7 of its points only, all from low to high rate; most of its failures before the mend come from the outputs at the rise.
- The four outputs are checked for unknown values at the rise of ``rst_n`` only, not at every edge of the stopped-clock window.
- SETTINGS_STATUS can read 0 for one ring cycle just after ``rst_n`` falls while a copy was waiting in the core, because the reset clears ``settings_pending`` before the ring domain marks its settings (interface specification, section rst_n); releases 1.6.2, 1.4.2 and 1.2.2 mend it (settings_status.rst).
- A power-on reset from a random start state can open the clk_lo chain while a randomly enabled clk_hi chain is still closing, about one T_lo before the mux's own reset closes it, as the old mux's random gates could; the switching simulation from random states saw no phase under 452 ps.
- Every bound is an RTL figure; no simulation models a synchronizer's resolution in silicon.
