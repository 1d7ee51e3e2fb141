# gabbro-cle

gabbro-cle is the channel-loss estimator and equalizer preset selector of an ADC-based 106.25 Gb/s or 112 Gb/s PAM4 receiver lane. During link training it locks a PRBS13 replica to the far end's training pattern, averages the received pattern into 8,191 bins, correlates the average with the replica to get the pulse response, takes its FFT and the loss in dB up to Nyquist, fits the loss to constant, skin and dielectric terms, and hands the lane's DSP equalizer a CTLE peaking code and three DFE seeds. It is one flat block, `gabbro_cle`, in the ASAP7 kit with 13 SRAM macros (7 larger ones in releases 1.5, 1.6 and 1.6.2), clocked at 1,106.77 MHz at high rate (1,166.67 MHz in the 112 Gb/s grade) and 537.11 MHz at low rate.

![routed layout, release 1.6.2](doc/images/routed-reset_1.6.png)

This is release 1.6.2, with releases 1.4.2 and 1.2.2 beside it: releases 1.6, 1.4 and the 112 Gb/s grade (release 1.2) with four faults of the reset handling mended, which every earlier release carries. A core reset that fell while a rate switch had the core clock stopped lost the ring's settings for good, a reset with the clock stopped (that one, or power-on from some start states) left the training and preset outputs at their old values through `rst_n`, a status fetch that completed in reset returned the word after the reset, and SETTINGS_STATUS could read 0 for one ring cycle after `rst_n` fell while a settings copy waited in the core, so that firmware waiting for it could start an estimate on the settings' reset values. In the mended releases the clock mux runs the clk_lo chain through every reset, the ring domain reads `core_ready` from the last stage of the core's reset synchronizer, which `rst_n` clears without a clock edge, the result read pipeline's gate is no longer forced on in reset, and the level that tells the ring domain a settings copy waits in the core is held at 1 while the core is in reset (interface specification, section rst_n; block plan, section Resets; doc/clock_mux.rst). Each release's bench takes four tests that fail before the mends (reset_switch, reset_fetch, status_reset, and power_on or idle_start's first power-up check). The sources are those of releases 1.6, 1.4 and 1.1 with each release's two patches in eco/reset_mend, the reset patch and then the settings status patch (`make mend-lp-src`, `mend-flags-src`, `mend-grade-src`). Releases 1.6.1, 1.4.1 and 1.2.1 (tags v1.6.1, v1.4.1 and v1.2.1) carry the first three mends only, and releases 1.6.2, 1.4.2 and 1.2.2 replace them. Each release is a new layout in its predecessor's flow variant and footprint (`make mend-lp-gds`, `mend-flags-gds` and `mend-grade-gds`, in build/reset_mend/1.6, 1.4 and 1.2, with flow/config_reset_low_power.mk, flow/config_reset_spares.mk and flow/config_112g.mk), signed off with the locked limits of releases 1.6, 1.3 and 1.2 (signoff/gabbro_cle_reset_1.6.toml, gabbro_cle_reset_1.4.toml and gabbro_cle_reset_1.2.toml). Release 1.4.2 is a new layout of release 1.4's sources with release 1.3's spare plan, not a metal-only ECO of release 1.4's database, so all its masks are new; release 1.4's own ECO (eco/clamp_flags/spare_edits.tcl) still builds release 1.4 and nothing else. The picture is release 1.6.2's routed layout (`make doc/images/routed-reset_1.6.png`). The runs are recorded in runs/reset_mend.rst and runs/settings_status.rst.

Release 1.6 is release 1.5's derivative with its idle power recovered. Each lane of the retimer runs its estimator only during training and retraining, and idles the rest of the time with the ADC streaming. Release 1.6 stops the capture's clock between estimates with two clock gates at the clock root and isolates the sample bus behind its port buffers with one AND cell a pin, so the block's own idle power at high rate falls from 5.54 to 1.06 mW with the bus streaming, and the workload's from 23.86 to 21.02 mW. Its function at the ports, register map and constraints are release 1.5's, in release 1.3's footprint. The plan and its review are doc/plan.rst, section Idle power, and rows 31 to 41 of doc/design_review.rst. The sources are release 1.5's with the patch in eco/low_power (`make lp-src`), which rewrites the capture and adds five idle tests to the bench. `make lp-gds` builds the layout (flow variant low_power in build/low_power, flow/config_low_power.mk), `make lp-power` measures its power and `make idle-breakdown` sums it by instance class, and signoff/gabbro_cle_low_power.toml, with the locked limits of signoff/gabbro_cle_low_power.limits.toml, is its configuration. Its routed layout (lp-4) is doc/images/routed-low_power.png (`make doc/images/routed-low_power.png`), which looks as release 1.5's. The runs are recorded in runs/low_power.rst.

Release 1.5 is a derivative for a retimer top that takes fewer and larger memories: release 1.4's function with the averager's two sets of six 256x128 SRAMs replaced by two sets of three 256x256 (`fakeram7_256x256`), so the block holds 7 macros instead of 13, in release 1.3's footprint (outline, notch, ports, pins and pin order), so that the top places it where release 1.3 stood. The plan and its review are doc/plan.rst, section Derivative on 256x256 SRAMs, and rows 23 to 30 of doc/design_review.rst. The sources are release 1.4's with the patch in eco/wide_sram (`make wide-src`): the wrapper `cle_sram_256x256`, two unchanged 8-bin slices to each macro pair on one clock gate, and two test cases at the DFE seed clamp's edges. `make wide-gds` builds the layout (flow variant wide_sram in build/wide_sram, flow/config_wide_sram.mk), and signoff/gabbro_cle_wide_sram.toml, with the locked limits of signoff/gabbro_cle_wide_sram.limits.toml, is its configuration. Its routed layout (wide-3, `make doc/images/routed-wide_sram.png`) has the six macros along the top edge in three facing pairs with 24 um channels, the FFT memory beside the notch, and the notch in purple. The runs are recorded in runs/wide_sram.rst.

Release 1.4 is a metal-only ECO of release 1.3 that adds the clamp flags of the DFE seeds at result index 0x09 (interface specification, section Results), so that the lane's firmware can tell a clamped seed from one at the limit by itself. The change is the patch in eco/clamp_flags on release 1.1's sources (`make flags-src`), with its testbench and cases. The layout is release 1.3's routed database with 16 spare cells wired into the logic (eco/clamp_flags/spare_edits.tcl): two scan flip-flops keep the clamp of dfe1 and dfe2, three more publish the flags with the preset word, and AO22, AOI21 and AOI22 spares add index 9 to the result mux. No cell was added, removed, moved or resized, and every base layer, M1 and M6 and above are unchanged; V1 to V4 and M2 to M5 differ (runs/clamp_flags.rst). `make flags-gds` builds it from release 1.3's saved database, and signoff/gabbro_cle_clamp_flags.toml is its configuration. Release 1.4's routed layout (eco-flags-3) is doc/images/routed-clamp_flags.png (`make doc/images/routed-clamp_flags.png`); it looks as release 1.3's, since the change is 31 short nets. The purple area is the notch left for the lane's DSP equalizer, and the twelve averager SRAMs stand along the top edge in facing pairs.

![nets of the ECO, release 1.4](doc/images/eco-clamp_flags.png)

The second picture shows release 1.4's ECO corner of the same layout with only the wires of the 31 nets that the ECO rerouted, framed by the 16 spares that it used in clusters c20, c22 and c25 (`make doc/images/eco-clamp_flags.png`). The clock leaves and the scan enable net that the new flip-flops joined are drawn whole, so their older branches run out of the frame.

Release 1.3 is the 106.25 Gb/s block's next tape-out database. It has release 1.1's function and is a new layout of release 1.1's sources, in release 1.1's footprint (the same outline, notch, pins, pin order, macro places and power grid), with 59 clusters of spare cells so that a later logic change costs metal masks only. Each cluster holds 18 spare cells (inverters, a buffer, NAND2, NOR2, AOI21, AOI22, OAI21, OAI22, XOR2, XNOR2, an AO22 for a 2:1 mux, two scan flip-flops, a flip-flop with asynchronous set and reset and a falling-edge one) and their two tie cells. The plan, its derivation and how a metal-only ECO uses the spares are in doc/plan.rst, section Spare cells. Release 1.3's routed layout (spares-4) is doc/images/routed-spares.png, made by `make doc/images/routed-spares.png`.

Release 1.2 is the block's 112 Gb/s speed grade, a layout of its own of release 1.1's function at 1,166.67 MHz (857.142 ps) in the same footprint. It carries no spares; the plan of release 1.3 is meant for its next layout. Release 1.1 clamps each DFE seed of the preset word to one main cursor, -4,096 to 4,095, because the lane's equalizer loads the low 13 bits of each field. It is a functional ECO on release 1.0's routed database: the RTL, testbench and test case change is the patch in eco/seed_clamp, 90 cells were added and 72 removed in the select unit, and no port, pin, clock, placement or other wire moved but five neighbour wires (runs/eco.rst). Releases 1.2 and 1.3 take the same patched sources, which `make eco-src` makes.

Releases 1.0 to 1.2 stay as they were: rtl/ and tb/ are release 1.0's sources, `make gds` rebuilds its layout, `make eco-gds` release 1.1's, and `make grade-gds` release 1.2's (flow variant 112g in build/grade_112g). `make spares-gds` builds release 1.3 (flow variant spares in build/spares, flow/config_spares.mk, flow/spare_plan.txt), and signoff/gabbro_cle_spares.toml is its configuration. `make release-def-check` holds all ten routed DEFs to the SHA-256 recorded in runs/. `make signoff` rebuilds and signs off the layouts of releases 1.0 to 1.6, 1.2.2, 1.4.2 and 1.6.2 from a clean checkout, and `make signoff-1.0` to `make signoff-1.6`, `make signoff-1.2.2`, `make signoff-1.4.2` and `make signoff-1.6.2` do one release each. Its last whole run, of commit 0c81008, took 204 minutes on twelve sign-off threads for releases 1.0 to 1.6 (signoff-10 to lp-signoff-5); releases 1.2.2, 1.4.2 and 1.6.2 have not been through a whole `make signoff` yet, but each through its own target from a clean checkout: `make signoff-1.6.2` at commit bbc28fd in 53 minutes, and `make signoff-1.2.2` and `make signoff-1.4.2` at commit ba8675d in 75 minutes for both. `make handoff HANDOFF_RELEASE=1.6.2` builds release 1.6.2's views (HANDOFF_RELEASE=1.6, 1.5, 1.4 or 1.3 an earlier release's), and doc/integration.rst is the top's integration manual, with what each release changes.

No item is pending: the project has no tb/pending or signoff/pending, and no limit of the specification was found misstated.

![spare clusters](doc/images/spares-placed.png)

The third picture shows release 1.3's placed layout with the spare clusters in red and the clock trunk's keepout in orange (`make doc/images/spares-placed.png`).

## Targets and results, releases 1.6.2, 1.4.2 and 1.2.2 (reset mends)

Figures come from each release's sign-off with `--record` on its released layout, status-1.6-record (`signoff run signoff/gabbro_cle_reset_1.6.toml --record`, commit 440060f, layout status-lp-1), status-1.4-record (commit 440060f, layout status-flags-1) and status-1.2-record (commit 440060f, layout status-grade-1), and from each release's own checks on the same layout (`make mend-lp-own-checks`, `mend-flags-own-checks`, `mend-grade-own-checks`), unless a row names another run. Release 1.6.2's power comes from power-10 (`make mend-lp-power`, power-8's method), that of releases 1.4.2 and 1.2.2 from power-11 (`make mend-flags-power`, `mend-grade-power`, commit 3db592f), the views from views-9, views-10 and views-11 (`make handoff views-check views-signoff-ports`), and the cause of their lower scan-input hold from port-crpr-1 (`make views-port-crpr`, commit 3db592f). Figures of releases 1.6, 1.4 and 1.2 are those of their tables below. The runs are recorded in runs/settings_status.rst, and those of the first three mends, which releases 1.6.1, 1.4.1 and 1.2.1 carried alone, in runs/reset_mend.rst. CI at commit 440060f passed its 25 targets, the three mended releases' cases, lock, design and bench checks among them, in 35 minutes (ci-status-1). `signoff run --release` passed on each released layout, SIGNOFF PASS with 31 checks and record 16 of 16 (release-11, release-12 and release-13), and rebuild-5 rebuilt the three routed DEFs byte for byte in a clean clone of commit 990cc3e. `make signoff-1.6.2` from a clean checkout of commit bbc28fd rebuilt release 1.6.2's DEF byte for byte and gave SIGNOFF PASS with record 16 of 16 and its own checks passing, in 53 minutes (status-signoff-1.6.2), and CI passed at bbc28fd too (ci-status-2, 21 minutes). `make signoff-1.2.2` and `make signoff-1.4.2` from a clean checkout of commit ba8675d did the same for those releases, each SIGNOFF PASS with record 16 of 16 and its own checks passing, in 75 minutes for both (status-signoff-2), and CI passed at ba8675d (ci-status-3, 28 minutes). The releases are tagged v1.6.2, v1.4.2 and v1.2.2. What is open is listed under Known weaknesses.

| Target (specification) | Release 1.6.2 | Release 1.4.2 | Release 1.2.2 | Run | State |
|---|---|---|---|---|---|
| Resets: settings resent after a core reset in a switch's stop; training and preset outputs 0 at the end of a minimum-length reset from any start state; a fetch complete in reset returns the word before the reset | reset_switch, reset_fetch and idle_start's first power-up check pass; before the mends they fail (141 and 34 checks, 23 of 60 random start states); the sign-off's planted faults fail the bench | the same with power_on | the same with power_on | record runs, runs/reset_mend.rst | met |
| SETTINGS_STATUS 1 from a settings write until the core applies the copy, through a core reset | status_reset passes: every read at the six clk_ring edges after the fall of `rst_n`, four phases, both rates, returns 1; before the mend it fails 8 reads, all at the third edge; the planted fault fails the bench | the same | the same | record runs, runs/settings_status.rst | met |
| rst_n: core clock from clk_lo within 10 clk_lo periods of a fall with the clock stopped, core out of reset within 24 after the rise | first core edge at most 5.22 T_lo after the fall, out of reset 8.98 to 12.05 T_lo after the rise (12 switching runs) | as release 1.6.2 | at most 5.20 and 8.93 to 12.05 T_lo at the grade's clk_hi | own checks | met |
| Correlation pass of 171 x 64 / engines cycles (5,472 at two engines) | 5,651 cycles at two engines by the plan's count, 5,653 from corr_go to corr_done; 2,915 (2,917) at four and 1,547 (1,549) at eight against 2,736 and 1,368 | the same | the same | corr-cycles-1 (release 1.6.1's sources, whose correlation is unchanged) | missed: the 65th lag, at 4,096, removes the off-peak offset and costs one more pass of 171 rows; the whole estimate meets its limit |
| Estimate within 52,000 cycles | 51,597 cycles | 51,597 | 51,597 | record runs | met |
| Setup in func_hi, slow and fast corners | +63.3 / +257.2 ps at 903.53 ps (release 1.6: +47.9 / +241.2) | +58.2 / +240.0 ps at 903.53 ps (release 1.4: +44.1 / +255.3) | +40.5 / +216.8 ps at 857.142 ps (release 1.2: +36.9 / +222.2) | record runs | met |
| Setup in func_lo and scan_shift, slow and fast corners | +298.5 / +363.7 ps and +298.5 / +360.6 ps | +296.7 / +363.1 ps in both | +273.8 / +339.9 ps in both | record runs | met |
| Hold with 8 ps uncertainty, every mode | +11.8 ps at fast (scan_in[10] to a scan input), +29.6 ps at slow (release 1.6: +4.3) | +13.1 ps at fast (an averager slice's scan input), +36.2 ps at slow (release 1.4: +10.6) | +11.6 ps at fast (an averager lane's partial sum), +35.1 ps at slow (release 1.2: +12.2) | record runs | met |
| clk_core insertion under 350 ps and skew under 80 ps, sign-off's extraction, slow corner | 321.2 / 324.7 ps from clk_hi / clk_lo, skew 32.3 ps (flow's extraction 318.1 / 321.0, 32.5; release 1.6: 326.0 / 326.8, 37.0) | 327.1 / 328.9 ps, skew 31.3 ps (flow's 322.7 / 324.4, 31.5; release 1.4: 322.9 / 323.7, 35.0) | 315.3 / 318.5 ps, skew 29.0 ps (flow's 312.4 / 315.2, 26.6; release 1.2: 325.2 / 326.1, 31.8) | own checks | met |
| Static IR drop within 3% per rail | 0.75% on VDD, 0.74% on VSS | 0.75% / 0.74% | 0.82% / 0.81% | record runs | met |
| Sign-off's power on the workload | 106.3 mW (goal at most 108.9 mW; release 1.6: 106.1) | 119.6 mW (release 1.4: 119.33) | 126.1 mW (release 1.2: 126.0) | record runs | met |
| Idle at high / low rate, bus streaming, at most 2.0 / 1.0 mW (block's own) | 1.09 / 0.61 mW (release 1.6: 1.06 / 0.59); bus held 0.97 / 0.55 mW; high-rate workload 21.24 mW (21.02) | 5.91 / 2.95 mW; bus held 2.23 / 1.16 mW; high-rate workload 24.08 mW (release 1.4, power-6, with the macros' views: idle 7.15 / 4.42 mW, against 7.58 / 4.62) | 6.14 / 2.91 mW; bus held 2.44 / 1.21 mW; high-rate workload 24.87 mW (release 1.2, power-4, with the macros' views: 7.60 / 4.49 mW, against 7.82 / 4.58) | power-10, power-11 | met for release 1.6.2; releases 1.4.2 and 1.2.2 carry none of release 1.6's idle measures and have no idle target, and their streaming idle at high rate is 0.43 and 0.22 mW above their predecessors', not traced |
| Ports, pins, pin order and outline as the release before | no change against release 1.3's DEF | no change against release 1.3's DEF | no change against release 1.1's DEF | record runs | met |
| About 50,000 cells; SLVT at most 25% | 59,125 after synthesis, 68,528 placed; SLVT 3.0% | 58,991 after synthesis, 68,570 placed; SLVT 3.0% | 59,314 after synthesis, 67,407 placed; SLVT 3.7% | record runs, own checks | as the releases before; SLVT met |
| Spares (1% to 3%, every point within 30 um of each kind) and isolation (every sample bus pin's buffer and AND cell within 5 um) | 53 clusters, 1.39%, worst 28.1 um (aoi22), nearest spare 6.0 um from the trunk; isolation at most 3.50 um | 59 clusters, 1.55%, worst 28.5 um (xnor2), nearest spare 8.3 um from the trunk; spare check fails on each bad copy | no spares, as release 1.2 | own checks | met |
| Function: bench, gate-level simulation of both netlists, equivalence, RTL checks, crossings | pass (bench 12 runs, gate-level 24 of 24) | pass | pass | record runs | met |
| Mutants and coverage | 27 of 30 and 17 of 20; 99.5% lines, 99.1% branches | 27 of 30 and 16 of 20; 99.4% and 98.8% | 26 of 30 and 16 of 20; 99.4% and 98.8% | record runs | met; the survivors are those argued in runs/mutants.rst |
| DRC, LVS, routing, electrical, power grid | all pass | all pass | all pass | record runs | met |
| Own checks: floorplan, scan shift through 16 chains on the routed netlist, four-state, clock mux switching, spare plan and spare check, isolation | all pass | all pass | all pass | own checks | met |
| Hand-off views | views-check passes 11,471 items; views-signoff-ports passes 191 port checks against release-11, the scan inputs' hold +5.9 ps at the fast corner against the sign-off's +11.8 ps, the difference being the 6.12 ps of clock reconvergence pessimism that the sign-off's timer removes on the scan inputs' budget and the views' timer does not (port-crpr-1) | views-check passes 11,471 items; views-signoff-ports passes 192 port checks, the lowest view hold +10.6 ps (scan_in, fast corner) against the sign-off's +17.3 ps, 6.23 ps of it the same pessimism (port-crpr-1) | views-check passes 11,471 items; views-signoff-ports passes 192 port checks, the lowest view hold +12.1 ps (train_rate_hi) | views-9, views-10, views-11, port-crpr-1 | met |
| Routed DEF rebuilt byte for byte from a clean checkout | equal (clean clone of 990cc3e, rebuild-5); `make signoff-1.6.2` from a clean checkout of bbc28fd: equal, SIGNOFF PASS with record 16 of 16, own checks pass (53 minutes) | equal (rebuild-5); `make signoff-1.4.2` from a clean checkout of ba8675d: equal, SIGNOFF PASS with record 16 of 16, own checks pass | equal (rebuild-5); `make signoff-1.2.2` from a clean checkout of ba8675d: the same | rebuild-5, status-signoff-1.6.2, status-signoff-2 | met |
| Release run (`--release`) | SIGNOFF PASS, 31 checks, record 16 of 16 (55 minutes on seven threads beside rebuild-5, commit 990cc3e) | SIGNOFF PASS, 31 checks, record 16 of 16 (25 minutes, commit 990cc3e) | SIGNOFF PASS, 31 checks, record 16 of 16 (23 minutes, commit 1e550b6) | release-11, release-12, release-13 | met |

## Targets and results, release 1.6 (idle power recovery)

Figures come from lp-signoff-3 (`signoff run signoff/gabbro_cle_low_power.toml --record`, commit bd271f4) on the layout of lp-4 (`make lp-gds`, layout inputs of commit 409aa62, rebuilt byte for byte from a clean copy), from power-8 (`make lp-power`) and idle-breakdown-2 (`make idle-breakdown`) on the same layout with the tools of commit b77fa9e, and from `make lp-own-checks` on it, unless a row names another run. Every power figure is the block's own at the typical corner with power-7's harness, runs, windows and seed, without the macros' views. Release 1.5's figures are power-7's and those of its table below. The runs are recorded in runs/low_power.rst, with tables of every figure against release 1.5. `signoff run signoff/gabbro_cle_low_power.toml --release` passed on the same layout (release-7, commit 11dc995), SIGNOFF PASS with 31 checks and record 16 of 16. CI at commit 11dc995 passed its 24 targets in 20 minutes beside that run. `make signoff-1.6` from a clean checkout of commit 1789519 rebuilt the DEF byte for byte and signed it off again in 46 minutes (lp-signoff-4), and `make signoff` from a clean checkout of commit 0c81008 rebuilt releases 1.0 to 1.6 in one run of 204 minutes, each routed DEF equal to the recorded one, and signed each off again with record 16 of 16 and its own checks passing (lp-signoff-5 for release 1.6, runs/signoff.rst). CI at commit e6d628e passed its 24 targets in 25 minutes beside that run. The release is tagged v1.6. Nothing of release 1.6 is open; its weaknesses are listed under Known weaknesses.

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Idle at high rate, bus streaming, at most 2.0 mW | 1.06 mW (release 1.5: 5.54 mW) | power-8 | met |
| Idle at low rate, bus streaming, at most 1.0 mW | 0.59 mW (release 1.5: 2.76 mW) | power-8 | met |
| Idle with the bus held, no more than release 1.5 | 0.94 mW at high rate (2.21), 0.53 mW at low rate (1.15) | power-8 | met |
| High-rate workload, own figure no more than 23.86 mW | 21.02 mW; low rate 12.97 mW (14.14) | power-8 | met |
| Sign-off's power_mw at most 108.9 mW | 106.1 mW (release 1.5: 108.89 mW) | lp-signoff-3 | met |
| Setup at 1,106.77 MHz (903.53 ps), func_hi, slow and fast corners | +47.9 ps slow, +241.2 ps fast (release 1.5: +48.7, +252.1) | lp-signoff-3 | met |
| Setup at 537.11 MHz (1,861.82 ps), func_lo | +296.7 ps slow, +363.2 ps fast | lp-signoff-3 | met |
| Setup at 100 MHz, scan_shift | +296.7 ps slow, +363.2 ps fast | lp-signoff-3 | met |
| Hold with 8 ps uncertainty, every mode, slow and fast corners | +4.3 ps worst at fast (a macro's write data; release 1.5: +10.8), +31.9 ps at slow (the sample bus) | lp-signoff-3 | met, with less margin than release 1.5 |
| Sample bus, presets, training port budgets | all port checks pass; views within 2 ps of the sign-off where optimistic (worst +0.4 ps), no compared port negative (lowest +2.5 ps) | lp-signoff-3, views-7 | met |
| clk_core insertion under 350 ps from either word-clock pin, both rate modes | 322.5 / 322.6 ps (flow's extraction), 326.0 / 326.8 ps (sign-off's), slow corner | own checks | met, 23 ps to spare (release 1.5: 34 ps) |
| clk_core skew under 80 ps, the 7 SRAM clock pins included, both rate modes | 36.2 ps (flow's), 37.0 ps (sign-off's extraction) | own checks | met |
| Utilization | 53.0% placed over the L, 52.6% without the spares (release 1.5: 53.1%, 52.7%) | floorplan check | met |
| About 50,000 cells | 58,603 after synthesis, 67,493 placed and routed with the spares (release 1.5: 59,065, 68,723) | lp-signoff-3, SLVT check | as release 1.5 |
| SLVT at most 25% of instances | 3.8% of 67,493 | own checks | met |
| Static IR drop within 3% per rail, 12 mW per 256x256 and 2 mW for the 64x64 | 0.75% on VDD (5.27 mV), 0.74% on VSS | lp-signoff-3 | met |
| Ports, pins, pin order and outline as release 1.3; die area at most 64,162 um2 | no change (frozen check against release 1.3's DEF); abstract equal to release 1.3's; 64,161.8 um2 | lp-signoff-3, views-7 | met |
| Spares: 1% to 3% of instances, every point within 30 um of each kind | 954 in 53 clusters, 1.42%; worst 27.57 um (buf); the spare ECO stage routed a harmless edit with every cell unchanged | spare check, lp-spare-eco-test | met |
| Estimate within 52,000 cycles | 51,597 cycles, no cycle added | lp-signoff-3 | met |
| Function: release 1.5's at the ports; the capture shut and the bus isolated while idle | bench with five new idle tests, gate-level simulation, equivalence and RTL checks pass; release 1.5's three faults and this release's two (capture and isolation opening three edges late) fail the bench; every clock gate shut through each idle power window | lp-signoff-3, power-8 | met |
| Mutants and coverage on the new RTL | 27 of 30 and 17 of 20 caught; the six survivors are release 1.5's, one of them (cle_avg_ctrl.sv:230) now also reaching the capture's enable, where the lock's busy flag masks it; 99.3% lines, 98.9% branches | lp-signoff-3 | met |
| Own checks: floorplan, scan shift through all 16 chains on the routed netlist, four-state, clock mux, spare plan and spare check, isolation check | all pass | own checks | met |
| DRC, LVS, routing, crossings, power grid, electrical | all pass | lp-signoff-3 | met |
| Hand-off views | 11,471 items pass | views-7 | met |
| Leakage at the slow and fast corners, both releases | standard cells 0.633 / 0.082 / 0.051 mW at slow / typical / fast (release 1.5: 0.608 / 0.077 / 0.048); macros' views 0.90 mW at every corner | leakage-1 | measured |
| Release run (`--release`) | SIGNOFF PASS, 31 checks, record check 16 of 16 against lp-signoff-3's figures (36 minutes) | release-7 (commit 11dc995) | met |
| Rebuilt and signed off from a clean checkout with releases 1.0 to 1.5 (`make signoff`) | routed DEF equal to release-1.6.def.sha256; SIGNOFF PASS, record check 16 of 16; own checks pass; 204 minutes for all seven releases (`make signoff-1.6` alone: 46 minutes) | lp-signoff-5 (commit 0c81008), lp-signoff-4 | met |

## Targets and results, release 1.5 (averager on 256x256 SRAMs)

Figures come from wide-signoff-3 (`signoff run signoff/gabbro_cle_wide_sram.toml --record`, layout and configuration of commit a7004e0) on the layout of wide-3 (`make wide-gds`, commit a7004e0), and from the project's own checks (`make wide-own-checks` and its parts) on the same layout, unless a row names another run. power-7 (`make wide-power`) and views-6 (`make handoff views-check HANDOFF_RELEASE=1.5`, `make views-signoff-ports`) ran on the same layout at commit a7004e0 with the tools of commit c73d423. Release 1.3's figures are those of its table below. The runs are recorded in runs/wide_sram.rst, with a table of every figure against release 1.3. `signoff run signoff/gabbro_cle_wide_sram.toml --release` passed on the same layout (release-6, commit bdd9153), SIGNOFF PASS with 31 checks. CI at commit bdd9153 passed its 20 targets in 24 minutes beside a sign-off, and at commit 8d2f85a its 21 targets (the rate-switch sweep's fault added) in 24 minutes beside `make signoff`. `make signoff` from a clean checkout of commit e87ad3a rebuilt releases 1.0 to 1.5 in one run of 166 minutes, each routed DEF equal to the recorded one, and signed each off again with the same figures and its own checks passing (wide-signoff-5 for release 1.5, runs/signoff.rst). The release is tagged v1.5. Nothing of release 1.5 is open; its weaknesses are listed under Known weaknesses.

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Setup at 1,106.77 MHz (903.53 ps), func_hi, slow and fast corners | +48.7 ps slow, +252.1 ps fast (release 1.3: +44.1, +255.8) | wide-signoff-3 | met |
| Setup at 537.11 MHz (1,861.82 ps), func_lo | +297.3 ps slow, +363.4 ps fast | wide-signoff-3 | met |
| Setup at 100 MHz, scan_shift | +297.3 ps slow, +353.5 ps fast | wide-signoff-3 | met |
| Hold with 8 ps uncertainty, every mode, slow and fast corners | +10.8 ps worst at fast (a macro's write data), +34.6 ps at slow | wide-signoff-3 | met |
| Sample bus, presets, training port budgets | all port checks pass; views within 2 ps of the sign-off where optimistic (worst +0.4 ps), no compared port negative | wide-signoff-3, views-6 | met |
| clk_core insertion under 350 ps from either word-clock pin, both rate modes | 309.0 / 312.4 ps (flow's extraction), 313.2 / 315.8 ps (sign-off's), slow corner | own checks | met, 34 ps to spare |
| clk_core skew under 80 ps, the 7 SRAM clock pins included, both rate modes | 22.6 ps (flow's), 24.4 ps (sign-off's extraction) | own checks | met |
| Ports, pins, pin order and outline as release 1.3; die area at most 64,162 um2 | no change (frozen check against release 1.3's DEF); abstract equal to release 1.3's; 64,161.8 um2 | wide-signoff-3, views-6 | met |
| Macros | 7: six fakeram7_256x256 in three facing pairs and the 64x64, 16,992 um2 (release 1.3: 13, 17,088 um2) | floorplan check | as planned |
| Starting utilization 52% over the L | 52.7% placed without the spares, 53.1% with them | floorplan check | met |
| About 50,000 cells | 59,065 after synthesis, 68,723 placed and routed with the spares | wide-signoff-3, spare check | 18% over without the spares, as release 1.3 |
| SLVT at most 25% of instances | 3.2% of 68,723 | own checks | met |
| Static IR drop within 3% per rail, 12 mW per 256x256 and 2 mW for the 64x64 | 0.75% on VDD (5.27 mV), 0.74% on VSS | wide-signoff-3 | met |
| Estimate within 52,000 cycles | 51,597 cycles | wide-signoff-3 | met, 403 to spare |
| Power on the workload, high rate | 108.89 mW (sign-off); own measurement 34.66 mW plus 74.0 mW for the SRAMs; without the macros' views 23.86 mW (release 1.4: 23.79) | wide-signoff-3, power-7 | measured; the 10.5 mW less than release 1.4 lies in the kit's macro views |
| Power at low rate and idle after training | 95.20 mW on the workload at low rate; idle 80.44 and 77.66 mW with the bus streaming, 77.11 and 76.05 mW with it held | power-7 | measured |
| Spares: 1% to 3% of instances, every point within 30 um of each kind | 954 in 53 clusters, 1.39%; worst 28.05 um (buf); the spare ECO stage routed a harmless edit with every cell unchanged | spare check, wide-spare-eco-test | met |
| Function: release 1.4's, with cases at the clamp's edges (4,095, 4,096, -4,096, -4,097) at 0x01 to 0x04 and 0x09 | bench, gate-level simulation, equivalence and RTL checks pass; release 1.0's clamp, release 1.3's logic and swapped column groups fail the bench as fault entries | wide-signoff-3 | met |
| Mutants and coverage on the derivative's RTL | 27 of 30 and 17 of 20 caught, all six survivors the ones analysed in runs/mutants.rst; 99.3% lines, 98.9% branches | wide-signoff-3 | met |
| Own checks: floorplan, scan shift through all 16 chains on the routed netlist (clamp flags in chains), four-state, clock mux, spare plan and spare check | all pass | own checks | met |
| DRC, LVS, routing, crossings, power grid, electrical | all pass (electrical after the scan enable's repair, runs/wide_sram.rst) | wide-signoff-3 | met |
| Hand-off views | 11,471 items pass | views-6 | met |
| Release run (`--release`) | SIGNOFF PASS, 31 checks, record check 16 of 16 against wide-signoff-3's figures | release-6 (commit bdd9153) | met |
| Rebuilt and signed off from a clean checkout with releases 1.0 to 1.4 | routed DEF equal to release-1.5.def.sha256; SIGNOFF PASS, record check 16 of 16; own checks pass; 166 minutes for all six releases (`make signoff-1.5` alone: 46 minutes) | wide-signoff-5 (commit e87ad3a), wide-signoff-4 | met |

## Targets and results, release 1.4 (clamp flags, metal-only ECO of release 1.3)

Figures come from flags-signoff-2 (`signoff run signoff/gabbro_cle_clamp_flags.toml --record`, commit fae06db) on the layout of eco-flags-3 (`make flags-gds`, inputs of commit 53217d3), and from `make flags-own-checks` and `make flags-report` on the same layout, unless a row names another run. `signoff run signoff/gabbro_cle_clamp_flags.toml --release` passed on the same layout (release-5, commit c7d4a8b), SIGNOFF PASS with 31 checks, its record check equal to flags-signoff-2's figures. power-6 (`make flags-power`) and views-5 (`make handoff views-check HANDOFF_RELEASE=1.4`) ran on the same layout at commit e790639, and the leaf report (`make flags-leaf-report`) at 05897e8. Release 1.3's figures are those of its table below. `make signoff` from a clean checkout of commit 9277734 rebuilt all five layouts in 193 minutes, showed each routed DEF to be the released one (release 1.4's rebuilt byte for byte from release 1.3's rebuilt database), and signed each off again with the same figures and its own checks passing (flags-signoff-3 for release 1.4, runs/signoff.rst). The runs are recorded in runs/clamp_flags.rst. Nothing of release 1.4 is open; its weaknesses are listed under Known weaknesses.

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Setup at 1,106.77 MHz (903.53 ps), func_hi, slow and fast corners | +44.1 ps slow, +255.3 ps fast (release 1.3: +44.1, +255.8); through the changed nets +109.5 ps slow (release 1.3: +153.8) | flags-signoff-2, flags-report | met |
| Setup at 537.11 MHz (1,861.82 ps), func_lo | +293.3 ps slow, +360.5 ps fast (as release 1.3) | flags-signoff-2 | met |
| Setup at 100 MHz, scan_shift | +288.8 ps slow, +360.1 ps fast (as release 1.3) | flags-signoff-2 | met |
| Hold with 8 ps uncertainty, every mode, slow and fast corners | +10.6 ps worst at fast, +22.6 ps at slow (as release 1.3); through the changed nets +19.8 ps (fast corner) | flags-signoff-2, flags-report | met |
| Sample bus, presets, training port budgets | all port checks pass; hand-off views within 2 ps of the sign-off's port slack, none negative | flags-signoff-2, views-5 | met |
| clk_core insertion under 350 ps from either word-clock pin, both rate modes, with the five new sinks | 319.2 / 320.3 ps (flow's extraction), 322.9 / 323.7 ps (sign-off's), as release 1.3 to 0.1 ps; the three leaves that took the new sinks clock their other sinks 0.7 to 1.4 ps later | flags-own-checks, runs/clamp_flags.rst | met |
| clk_core skew under 80 ps, both rate modes | 35.3 ps (flow's), 35.0 ps (sign-off's extraction) | flags-own-checks | met |
| No cell added, removed, moved or resized, filler included | 0, 0, 0, 0 | flags-signoff-2, release-5 (frozen, goals) | met |
| Nets rerouted at most the edit list's 31 | 31 (16 new, 15 of release 1.3 with new pins) | flags-signoff-2, release-5 (goals) | met |
| Ports, pins, pin order, outline, placement, base layers, clock tree as release 1.3 | unchanged but the five spare flip-flops that the change clocks | flags-signoff-2, release-5 (frozen) | met |
| Every metal and via layer that the change does not need unchanged | masks changed: V1, M2, V2, M3, V3, M4, V4, M5; every base layer, M1 and V5 to M9 unchanged (frozen; GDS comparison) | flags-signoff-2, eco-flags-3 | met for the held layers; the plan's M2 and M3 alone did not hold, two joins took M4 and M5 (runs/clamp_flags.rst) |
| Die area at most 64,162 um2 | 64,161.8 um2 (bounding box of the L) | flags-signoff-2 | met |
| SLVT at most 25% of instances | 4.0% of 68,189 | flags-own-checks | met |
| Static IR drop within 3% per rail | 0.75% on VDD (5.2 mV), 0.74% on VSS | flags-signoff-2 | met |
| Estimate within 52,000 cycles | 51,597 cycles | flags-signoff-2 | met, 403 cycles to spare |
| Power on the workload, high rate | 119.33 mW (sign-off; release 1.3: 119.43); own measurement 45.13 mW plus 74.0 mW for the SRAMs, +0.15 uW against release 1.3, of which about 7 nW is the clock of the five spare flip-flops | flags-signoff-2, power-6 | measured |
| Power at low rate and idle after training | 102.03 mW on the workload at low rate; idle after training 81.15 and 78.42 mW with the sample bus streaming, 77.93 and 76.85 mW with it held, all as release 1.3 to 0.01 mW; the spare flip-flops' gated clock is off when idle | power-6 | measured |
| About 50,000 cells | 68,189 placed and routed, as release 1.3 (no cell added); 60,866 after synthesis of the patched RTL, the netlist that the equivalence check compares with | flags-signoff-2 | 18% over without the spares, as release 1.3 |
| Function: index 0x09 against the model on every preset word, a clamped and an unclamped case, error code 4 after a clamp | bench, gate-level simulation, equivalence and RTL checks pass; release 1.3's logic and release 1.0's clamp fail the bench as fault entries | flags-signoff-2, release-5 | met |
| Own checks: floorplan (release 1.3's placement), scan shift through all 16 chains on the routed netlist, four-state, clock mux switching, spare check with the 16 used spares | all pass | flags-own-checks | met |
| DRC, LVS, routing, crossings, power grid, coverage, mutants | all pass | flags-signoff-2, release-5 | met |
| Hand-off views agree with the layout and the sign-off; abstract against release 1.3's | 11,471 items pass; 192 bus checks within 2 ps of the sign-off's port slack (worst optimism 0.4 ps); no negative slack (worst +4.9 ps, scan_in hold at FF); abstract equal to release 1.3's | views-5 | met |
| Rebuilt and signed off from a clean checkout with releases 1.0 to 1.3 | routed DEF equal to release-1.4.def.sha256; SIGNOFF PASS, record check 16 of 16; own checks pass; 193 minutes for all five releases | flags-signoff-3 (commit 9277734) | met |

## Targets and results, release 1.3 (106.25 Gb/s, with spare cells)

Figures come from spares-signoff-1 (`signoff run signoff/gabbro_cle_spares.toml --record`) on the layout of spares-4 (layout inputs of commit 96da8fa), and from the project's own checks (`make spares-own-checks`) on the same layout, unless a row names another run. `signoff run signoff/gabbro_cle_spares.toml --release` passed on the same layout (release-4, commit 3a04073), SIGNOFF PASS. `make signoff` from a clean checkout of commit 79d068e rebuilt all four layouts in 137 minutes, showed each routed DEF to be the released one, and signed each off again with the same figures and its own checks passing (signoff-7, eco-4, grade-4 and spares-signoff-2, runs/signoff.rst). Release 1.1's figures for comparison are those of its table below. The runs are recorded in runs/spares.rst.

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Setup at 1,106.77 MHz (903.53 ps), func_hi, slow and fast corners, extracted, 5% OCV | +44.1 ps slow, +255.8 ps fast (release 1.1: +62.1, +259.4) | spares-signoff-1 | met |
| Setup at 537.11 MHz (1,861.82 ps), func_lo | +293.3 ps slow, +360.5 ps fast | spares-signoff-1 | met |
| Setup at 100 MHz, scan_shift | +288.8 ps slow, +360.1 ps fast | spares-signoff-1 | met |
| Hold with 8 ps uncertainty, every mode, slow and fast corners | +10.6 ps worst (fast corner) | spares-signoff-1 | met |
| Sample bus, presets, training port budgets | all port checks pass | spares-signoff-1 | met |
| clk_core insertion under 350 ps from either word-clock pin | 319.2 / 320.3 ps (flow's extraction), 322.9 / 323.7 ps (sign-off's extraction), slow corner | spares-4, own checks | met, 26.3 ps to spare |
| clk_core skew under 80 ps, SRAM clock pins included, both rate modes | 35.3 ps (flow's), 35.0 ps (sign-off's extraction) | spares-4, own checks | met |
| Die within the outline's bounding box, 64,162 um2; ports, pins, pin order and outline as release 1.1 | 64,161.8 um2; frozen check passes against release 1.1's DEF, macros where release 1.1 has them | spares-signoff-1, own checks | met |
| Starting utilization 52% over the L | 52.9% placed without the spares, 53.3% with them (195.3 um2 of spare and tie cells) | spares-4, floorplan check | met |
| Spare cells 1% to 3% of the standard-cell instances | 1,062 spares, 1.56% (1.73% with their 118 tie cells) | spares-4, spare check | met |
| Every point of the standard-cell area within 30 um (Manhattan) of a spare of each kind | 28.2 um worst (the mux2 kind, at the top of a channel) | spares-4, spare check | met |
| Spare tie-offs, dont_touch, none in a scan chain, none in the notch or on the clock trunk | every input on its cluster's tie cell, all dont_touch in the routed database, no chain holds one, nearest spare 8.7 um from the trunk | spares-4, spare check | met; the check fails on each of seven bad copies |
| SLVT at most 25% of instances | 4.0% of 68,189 | spares-4, own checks | met |
| Static IR drop within 3% per rail | 0.75% on VDD (5.2 mV), 0.74% on VSS | spares-signoff-1 | met |
| Estimate within 52,000 cycles | 51,597 cycles | spares-signoff-1 | met, 403 cycles to spare |
| Power on the workload, high rate | 119.4 mW (typical corner, SRAMs at their specified power; release 1.1: 119.5); own measurement 45.13 mW plus 74.0 mW for the SRAMs (release 1.1: 45.27) | spares-signoff-1, power-5 | measured; the spares leak 1.76 uW at the typical corner and draw no clock power |
| Power at low rate and idle after training | 102.0 mW on the workload at low rate; idle after training 81.2 and 78.4 mW with the sample bus streaming, 77.9 and 76.9 mW with it held | power-5 | measured, within 0.3 mW of release 1.1's power-3 |
| About 50,000 cells | 59,004 cells after synthesis; 67,094 placed and routed without the spares, 68,274 with the spares and their tie cells | spares-signoff-1, spares-4 | 18% over without the spares, as release 1.1 |
| Scan chains, four-state reset, clock mux switching | 16 chains shift 984 bits correctly on the routed netlist; four-state passes at both rates; shortest created phase 22,342 ps | spares-4, own checks | met |
| DRC, LVS, routing, equivalence, crossings, power grid, bench, coverage, mutants, gate-level simulation, the fault of release 1.0's clamp | all pass | spares-signoff-1 | met |
| Hand-off views agree with the layout and with the sign-off; abstract equal to release 1.1's | 11,471 items pass; 192 bus checks within 2 ps of the sign-off's port slack; no negative slack in any view (worst +5.1 ps, scan_in hold at FF); size, 468 pins, pin shapes and 1,073 obstruction rectangles equal | views-4 | met |
| Metal-only ECO start | routed database, netlist, constraints, SPEF, DEF, GDS, plan, chains and dont_touch report with their SHA-256 (`make spares-eco-start`); the ECO stage moved one spare pin on it and routed clean with every cell unchanged (`make spare-eco-test`) | spares-4 | saved; no functional ECO was run |

## Targets and results, 112 Gb/s grade (release 1.2)

Figures come from grade-signoff-2 (`signoff run signoff/gabbro_cle_112g.toml --record`, commit 4a2da17) on the layout of grade-2, and from the project's own checks (`make grade-own-checks`) on the same layout, unless a row names another run. `signoff run signoff/gabbro_cle_112g.toml --release` passed on the same layout (release-3, commit 649eecf), and `make signoff` from a clean checkout of commit f2f2c20 rebuilt it with the same DEF and signed it off again (grade-3), SIGNOFF PASS, with the own checks passing. The runs are recorded in `runs/` (runs/grade.rst).

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Setup at 1,166.67 MHz (857.142 ps), func_hi, slow and fast corners, extracted, 5% OCV | +36.9 ps slow, +222.2 ps fast | grade-signoff-2 | met |
| Setup at 537.11 MHz (1,861.82 ps), func_lo | +268.3 ps slow, +336.9 ps fast | grade-signoff-2 | met |
| Setup at 100 MHz, scan_shift | +268.3 ps slow, +336.9 ps fast | grade-signoff-2 | met |
| Hold with 8 ps uncertainty, every mode, slow and fast corners | +12.2 ps worst (fast corner) | grade-signoff-2 | met |
| Sample bus at 386 / 250 ps in func_hi, presets 40%, training 50% of the grade's period | all port checks pass | grade-signoff-2 | met |
| clk_core insertion under 350 ps from either word-clock pin | 319.4 ps from clk_hi and from clk_lo (flow's extraction); 325.2 and 326.1 ps (sign-off's extraction), slow corner | grade-2, own checks | met, 23.9 ps to spare (release 1.1: 28.2 ps) |
| clk_core skew under 80 ps, SRAM clock pins included, both rate modes | 29.6 ps (flow's), 31.8 ps (sign-off's extraction) | grade-2, own checks | met |
| Die within the outline's bounding box, 64,162 um2; ports, pins, pin order and outline as release 1.1 | 64,161.8 um2 (310.23 x 206.82 um); frozen check passes against release 1.1's DEF, macros where release 1.1 has them | grade-signoff-2, own checks | met |
| Starting utilization 52% over the L | 52.9% placed | grade-2, own checks | met |
| SLVT at most 25% of instances | 4.3% of 67,105 | grade-2, own checks | met |
| Static IR drop within 3% per rail, 6.4 mW per 256x128 and 2.2 mW for the 64x64 | 0.82% on VDD (5.7 mV), 0.81% on VSS | grade-signoff-2 | met |
| Mux phases of at least 428.6 ps at any phase and direction, at the grade's clock | shortest created phase 22,342 ps over 12 runs; the run with a 22.4 ns bound fails as it must | grade-2, own checks | met in simulation |
| Estimate within 52,000 cycles | 51,597 cycles | grade-signoff-2 | met, 403 cycles to spare |
| Power on the workload, high rate | 126.0 mW (typical corner, SRAMs at the grade's power); own measurement 46.70 mW plus 79.0 mW for the SRAMs | grade-signoff-2, power-4 | measured |
| Power at low rate and idle after training | 107.1 mW on the workload at low rate; idle after training 86.6 and 83.5 mW with the sample bus streaming, 83.1 and 81.9 mW with it held | power-4 | measured |
| About 50,000 cells | 59,345 cells after synthesis, 67,105 placed and routed | grade-signoff-2, grade-2 | 19% over, as release 1.1 |
| Scan chains, four-state reset, clock mux switching | 16 chains shift 984 bits correctly on the routed netlist; four-state passes at both rates; switching passes at the grade's clock | grade-2, own checks | met |
| DRC, LVS, routing, equivalence, crossings, power grid, bench, coverage, mutants, gate-level simulation, the fault of release 1.0's clamp | all pass | grade-signoff-2 | met |
| Hand-off views agree with the layout; abstract equal to release 1.1's | 11,471 items pass, none fail; size, 468 pins, pin shapes and 1,073 obstruction rectangles equal | views-3 | met |

## Targets and results, 106.25 Gb/s grade (release 1.1)

Figures come from release-2 (`signoff run signoff/gabbro_cle_seed_clamp.toml --release`, commit 41c3e3e) on the layout of eco-2 (`make signoff`, commit 1c3ce7e), and from the project's own checks that `make signoff` ran on the same layout, unless a row names another run. Release 1.0's figures (signoff-4 and signoff-5) are the same except where the table says. `make signoff` from a clean checkout of commit f2f2c20 rebuilt and signed off release 1.0 (signoff-6) and release 1.1 (eco-3) again with the same figures, and showed both routed DEFs equal to the released ones, in the same 113-minute run as grade-3.

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Setup at 1,106.77 MHz (903.53 ps), func_hi, slow and fast corners, extracted, 5% OCV | +62.1 ps slow, +259.4 ps fast (release 1.0: +259.0) | release-2 | met |
| Setup at 537.11 MHz (1,861.82 ps), func_lo | +296.9 ps slow, +363.3 ps fast | release-2 | met |
| Setup at 100 MHz, scan_shift | +286.3 ps slow, +347.6 ps fast | release-2 | met |
| Hold with 8 ps uncertainty, every mode, slow and fast corners | +11.3 ps worst (fast corner, every mode) | release-2 | met |
| Setup and hold at the ECO's 39 changed end points | +173.3 ps setup (slow, func_hi; release 1.0 +191.3), +40.1 ps hold (fast; release 1.0 +35.7), no hold buffer | eco-2, eco-report | met |
| clk_core insertion under 350 ps from either word-clock pin | 315.5 ps from clk_hi, 317.2 ps from clk_lo (flow's extraction); 319.6 and 321.8 ps (sign-off's extraction), slow corner | eco-2, own checks | met, 28 ps or more to spare |
| clk_core skew under 80 ps, SRAM clock pins included | 26.6 ps (flow's), 27.2 ps (sign-off's extraction), both rate modes | eco-2, own checks | met |
| Die within the outline's bounding box, 64,162 um2 | 64,161.8 um2 (310.23 x 206.82 um) | release-2 | met |
| Starting utilization 52% over the L | 52.9% placed, release 1.0's placement kept | signoff-4, own checks | met |
| SLVT at most 25% of instances | 3.2% of 66,565 | eco-2, own checks | met |
| Static IR drop within 3% per rail, 6 mW per 256x128 and 2 mW for the 64x64 | 0.75% (5.2 mV), fed over the M7 supply pins | release-2 | met |
| Mux phases of at least 452 ps at any phase and direction | shortest created phase 22,342 ps over the switching simulation's runs | signoff-4, own checks | met in simulation; the clock mux is not changed |
| Estimate within 52,000 cycles | 51,597 cycles (two lag engines) | release-2 | met, 403 cycles to spare |
| About 50,000 cells | 58,838 cells after synthesis (release 1.0), 66,565 placed | signoff-4, eco-2 | 18% over at the nearest legal engine count; see runs/sizing.rst |
| Scan chains through every chain | 16 chains shift a 984-bit sequence correctly on the ECO's routed netlist | eco-2, own checks | met |
| No control output unknown after reset | four-state simulation passes at both rates on the patched RTL | eco-2, own checks | met |
| Reset tests from random start states | both_resets from seeds 9, 10 and 13, all ones and all zeros | release-2 | met |
| Power on the workload, high rate | 119.5 mW (typical corner, SRAMs at their specified power) | release-2 | measured |
| Power at low rate and idle after training | 102.1 mW on the workload at low rate; idle after training 81.4 and 78.5 mW with the sample bus streaming, 77.9 and 76.8 mW with it held | power-3 (release 1.1's layout, commit 372f1d1) | measured, equal to release 1.0's power-2 |
| ECO: ports, pins, pin order, outline, clock tree and placement frozen | no change but the 72 removed cells listed with their reason | release-2 | met |
| ECO: cells added, removed, resized, moved, nets rerouted | 90 (at most 100), 72 (72), 0 (0), 0 (0), 277 (285) | release-2 | met |
| DRC, LVS, routing, equivalence, crossings, power grid, bench, coverage (99.2% lines, 98.5% branches), mutants (26 of 30, 16 of 20), gate-level simulation, the fault of release 1.0's clamp | all pass | release-2 | met |
| Hand-off views agree with the layout | 11,471 items pass, none fail; 4.4 ps at most against release 1.0's views | views-2, views-3 | met |

## Known weaknesses

Releases 1.6.2, 1.4.2 and 1.2.2 add the first ten, release 1.6 the seven after them, release 1.5 the five after those, release 1.4 the seven after those, release 1.3 the five after those, release 1.2 the two after those, and every release keeps release 1.0's weaknesses that follow.

- The correlation takes 171 ceil(65 / E) + 8 cycles, 5,651 at the block's two engines, against the requirements' 171 x 64 / E, 5,472 (2,915 against 2,736 at four engines, 1,547 against 1,368 at eight), because the lag at 4,096, which removes the off-peak offset, needs one more pass of 171 rows. The estimate as a whole meets its 52,000 cycles (block plan, section Estimate).
- Releases 1.0 to 1.6 keep the four reset faults and releases 1.6.1, 1.4.1 and 1.2.1 the SETTINGS_STATUS fault; releases 1.6.2, 1.4.2 and 1.2.2 replace releases 1.6, 1.4 and 1.2, and no mended form of releases 1.0, 1.1, 1.3 or 1.5 was made.
- Release 1.4.2's clk_core insertion is 328.9 ps against the limit of 350 ps (release 1.4: 323.7 ps), with the trunk's detour and buffer that keep it in the spare plan's keepout; release 1.4.1's was 338.5 ps on the same settings, so the margin moves by about 10 ps between layouts.
- The mended `core_ready` cannot be told from the old register at the ports once the clock runs in reset, because the register then falls at the first core edge of the reset and stays 0 for at least 4 ring periods; no planted fault has it alone.
- reset_switch shows the lost settings at 7 of its points only, all from low to high rate, and checks the outputs for unknown values only at the rise of `rst_n`, not at every edge of the stopped-clock window.
- status_reset reads three points a reset, 4 ring edges apart, at four phases of the fall; the simulation has no metastable synchronizer, so that either synchronizer sees its change first rests on the mend's argument (runs/settings_status.rst), not on a run.
- From a random power-on state the clk_lo chain can open while a randomly enabled clk_hi chain is still closing, about one clk_lo period before the mux's reset closes it, as release 1.6's random gates could; the switching simulation from random states saw no phase under 452 ps.
- Release 1.4.2 is a new layout, not a metal-only ECO, and its trunk is held to the spare plan's keepout by a buffer that its post-tree hook places where release 1.3's trunk turns, because the tree builder puts the first branch point elsewhere in each layout. Release 1.6.2 holds its isolation cells FIRM from the clock tree on, after release 1.6.1's second layout's tree moved seven of them past 5 um.
- The views' hold at the scan inputs reads 6 ps (fast corner) to 10 ps (slow corner) below the sign-off's in every mended release (views-9 to views-11). port-crpr-1 traced it: the scan inputs' budgets are set at a register clock pin inside the block, and the sign-off's timer removes the clock reconvergence pessimism of the clock path that this pin shares with the capturing register (6.12 ps at FF and 11.11 ps at SS for release 1.6.2), while the place-and-route tool, whose timer makes the views, removes none. The sign-off's figures rest on that removal, which a register in the top does not share; the top reads the views' lower figure (release 1.6.2's lowest +5.9 ps, scan_in[10], fast corner). Release 1.6.1's views read -3.5 ps at scan_in[12] against its sign-off's +2.5 ps (views-8), a difference of the same size, which was not timed on that layout. No pad was added to the scan inputs for it.
- Releases 1.4.2 and 1.2.2 have no idle-power measures; their own idle at high rate with the bus streaming is 5.91 and 6.14 mW (power-11), 0.43 and 0.22 mW above releases 1.4 and 1.2, which was not traced.
- Releases 1.2.2, 1.4.2 and 1.6.2 have not been through a whole `make signoff` (all ten releases; at the pace of the last whole run and of status-signoff-2, over five hours) from a clean checkout; each passed its own `make signoff-1.x.2` from a clean checkout (status-signoff-1.6.2, status-signoff-2).
- Release 1.6's plan was reviewed after the first form of its RTL had been written and simulated; the review's fixes went into the plan, the layout's scripts, the checks and the tests (runs/low_power.rst).
- No test at the ports can tell whether release 1.6's capture is shut and its bus isolated between estimates, and a capture or isolation that opens one or two edges late is invisible at the ports, since the lock's first candidate is word 4; only the power runs show the gating. The new tests hold every estimate to a back end of 7,887 cycles that the bench derived, which the specification does not give.
- An isolation cell's enable input stuck at 1 is untestable by scan; such a defect costs the lane the isolation's idle saving only.
- The sample bus's port buffers, which the sign-off requires, still switch with the bus while idle (0.12 mW at high rate), and the always-on tree and its 260 registers (0.77 mW) were left ungated, since the targets were met without gating them.
- Release 1.6's worst hold slack is +4.3 ps at the fast corner (release 1.5: +10.8 ps), and the flow's own extraction showed -2.5 ps at scan_in[0], which only the sign-off's extraction judges; insertion rose by 11 to 13 ps and skew from 24.4 to 37.0 ps, because the tree builder put the gated branches behind one more buffer or slower ones while the always-on tree's earliest registers kept their arrival (clock-trace-1, runs/low_power.rst); the mux's output 5.4 ps later was not traced.
- Release 1.6's idle_start power-up was relaxed after the routed netlist failed it from two random start states, which hid the reset fault that release 1.6.1 mends; release 1.6.1 restores the first form (runs/low_power.rst, runs/reset_mend.rst).
- Release 1.5's upper write-data half of each macro takes more hold buffers than the lower half (1.87 against 1.38 a pin, hold-trace-1), mostly because its launching registers stand nearer their pins (35 against 57 um); at equal distances of 40 to 70 um it still takes 0.3 to 0.5 a pin more, which was not traced (runs/wide_sram.rst).
- Every mode holds scan_en constant, so the flow's timer gives the scan enable's nets no slew; release 1.5 repairs them in a pass of their own after global routing, and only the sign-off judges them afterwards.
- Release 1.5's power falls 10.5 mW against release 1.4's only because the kit's views give a 256x256 the energy and leakage of a 256x128; the specification's allowance is the same 74 mW.
- The interface specification's sentence on a seed at the limit by itself reads as if -4,096 could be unflagged, while its rule flags it, as the design does; the sentence is unchanged.
- No case reaches a DFE quotient of exactly -4,095 (a case that did saturated the fit's coefficients), and no case saturates the divider.
- Release 1.4's change took M4, V3, M5 and V4 besides the plan's M2 and M3: two joins of the read-out gates reach an M3 stub through M4 where M2 and M3 are full beside cluster c20, and the router's mend after the splice moved parts of two old nets of the edit list on M4 and M5 (runs/clamp_flags.rst). Every layer above M5 held.
- Release 1.4's bench had no case with a DFE seed quotient of exactly -4,096; release 1.5's case dfe123clamp has one.
- Release 1.4's five new flip-flops are outside the scan chains, so about 30 stuck-at faults of the 16 used spares are not tested by scan.
- After release 1.4, seven spare kinds have points beyond 30 um of a free spare around cluster c20 (worst 44.6 um for an inverter), so a later change there takes spares from further away.
- The 0x09 checks of the testbench were written from the interface specification by a writer who had seen the RTL patch; the bench's model follows the specification, and release 1.3's logic fails it.
- The sign-off's power reads 119.33 mW for release 1.4 and 119.43 mW for release 1.3, while the project's own measurement differs by 0.15 uW; the sign-off's difference was not traced (runs/power.rst).
- The three clock leaves that took release 1.4's new flip-flops clock their other sinks 0.7 to 1.4 ps later; worst slacks did not move, but the paths between those sinks and other leaves were not listed one by one.
- The spare check measures the distance from a point to a spare's cell outline, not to its pins.
- The trunk keepout is taken from the clock trunks of releases 1.1 and 1.2. The tree builder put the first branch point at another place in each run (runs/spares.rst), and only the spare check on the built trunk shows that a layout keeps clear of it.
- Release 1.3's func_hi setup at the slow corner is +44.1 ps against release 1.1's +62.1 ps, on the averager slices' half sums. A layout of the same sources without spares (nospares-1) gave the same on the flow's extraction, so it belongs to the new layout, not to the spares.
- Release 1.3 carries 4,106 hold buffers against release 1.1's 3,785, 282 more of them outside the known classes, on averager band-to-slice steps whose capture clock arrives 1 to 4 ps later in release 1.3 (runs/spares.rst); the tree itself was not changed to recover them.
- The scan inputs' hold reads +5.1 ps in release 1.3's views, which time the inputs without their driver and remove no clock reconvergence pessimism; the sign-off reads +14.5 ps and more. The paths were not given more padding (runs/handoff.rst).
- The grade's clk_core insertion leaves 23.9 ps to the 350 ps limit on the sign-off's extraction, against 28.2 ps in release 1.1, because the FFT memory's clock pin now arrives last (runs/grade.rst).
- The views of releases 1.1 and 1.2 show a scan input's hold at -0.2 ps (release 1.1, func_hi, SS) and -0.5 ps (grade, func_lo, FF) in their own flat timing, because their sessions time the input without its driver and remove no clock reconvergence pessimism; the same paths read +14.5 ps at sign-off. Those views were not made again (runs/handoff.rst). The grade's sample bus hold slack of 35.2 ps against release 1.1's 142.2 ps is padding that release 1.1's global-route repair added beyond its target and the grade's did not; why the global-route estimate put most bits 50 ps low was not settled.
- The estimate has 403 cycles of margin to 52,000 with two lag engines, and a lock at a raw error rate of 10% uses about 100 of them.
- The block is 18 to 19% over the planned 50,000 cells at the smallest legal engine count.
- The sample bus's earliest arrival (250 ps after the word clock) is earlier than the capture registers' clock, which takes the hold buffers above. Clocking the first capture stage early moved the padding to the second stage and raised the skew (runs/hold.rst).
- Eight mutants survive the mutation check. Two (a preset withdrawn in the cycle the select unit finishes, and a status word fetched across a rate switch) change what the ports show only within what the interface specification allows; six are argued equivalent by hand from the RTL, with no formal proof (runs/mutants.rst).
- The notch's routing obstructions stop 0.2 um short of its faces, and thin obstructions inside the faces keep wires a wide-metal space away, because the preset pins stand on the top face.
- The SPEF of releases 1.0 to 1.2's hand-off is the router's own extraction, not the sign-off's (release 1.3's is the sign-off's). The views check compares each timing model with flat timing from the same session that wrote it, in every release; from release 1.3 on, the same sessions' port slack with the input drivers is also compared with the sign-off's own (views-signoff-ports), but only at the input bits that the sign-off lists.
- Power at low rate and when idle is the project's own measurement (power-3 to power-6), from four-state activity that misses about 0.5 mW of sequential power on the high-rate workload, and from one random start state (runs/power.rst).
- The delay chain of 5 ns that a 25 ps hold margin once produced was not seen again, and its cause was not found (runs/hold.rst).
- Release 1.1's detailed route moved the wires of five nets outside the ECO, which moves clock-to-output arcs of four preset pins by up to 4.4 ps in the views. Holding them was not tried (runs/eco.rst).
- Release 1.1's changed logic was found by simulation signatures of the two netlists, not by a proof; the sign-off's equivalence and RTL checks on the ECO's netlist are the proof.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the block plan, the interface specification, the design review, the clock mux, the integration notes |
| rtl/ | the RTL, one module per file, and behavioural models of the two SRAM macros in rtl/models |
| tb/ | the top-level testbench and stand-ins for kit cells used in lint |
| model/ | the bit-exact reference model in Python and the generator of the test cases |
| tests/ | test cases (tests/cases), the model's tests, the clock mux switching simulation and the four-state simulation |
| constraints/ | the SDC of the three modes, for each grade |
| flow/ | the flow's settings and the floorplan, pin, macro, power grid, scan, spare, isolation and report scripts, the spare plans, and review scripts (flow/review) |
| scripts/ | table generators, the floorplan, SLVT and spare checks, the spare plan and its picture, the hold-buffer count by class, the views check and comparisons, the released constraints' writer and the ECO's netlist patch |
| signoff/ | the sign-off configurations of release 1.0, of the ECO (gabbro_cle_seed_clamp.toml), of the 112 Gb/s grade (gabbro_cle_112g.toml), of release 1.3 (gabbro_cle_spares.toml) of release 1.4 (gabbro_cle_clamp_flags.toml), of release 1.5 (gabbro_cle_wide_sram.toml), of release 1.6 (gabbro_cle_low_power.toml) and of releases 1.6.2, 1.4.2 and 1.2.2 (gabbro_cle_reset_1.6.toml, _1.4, _1.2), and the locked limits of each |
| grades/ | the 112 Gb/s grade's design description |
| eco/ | the ECOs of release 1.1 (eco/seed_clamp) and release 1.4 (eco/clamp_flags), the derivative on 256x256 SRAMs (eco/wide_sram, release 1.5) and its idle-power release (eco/low_power, release 1.6), and the reset mends (eco/reset_mend, releases 1.6.2, 1.4.2 and 1.2.2, and the patches of releases 1.6.1, 1.4.1 and 1.2.1 that they build on): each one's patch of the RTL, testbench and cases, design description and faults; release 1.4's edit list onto the spares |
| runs/ | the table of runs and their records (sign-off, clock tree, hold padding, mutants, hand-off views, power, the ECO, the grade, the spares, the clamp flags, the 256x256 SRAMs, the idle power, the reset mends, the settings status) and the SHA-256 of each release's routed DEF |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3 with pytest, and the four tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, case regeneration check, lint, testbench, mutants and coverage by `signoff`, the flow through global placement with its checks, the equivalence check, the early sign-off in every mode, the floorplan check, the scan shift simulation, release 1.1's cases and its configuration's lock, design and bench checks, the 112 Gb/s grade's lock, design and bench checks and its flow through placement with the early sign-off, the same for release 1.3 with its spare check on the placed DEF, release 1.4's cases and its configuration's lock, design and bench checks, release 1.5's cases, its configuration's lock, design and bench checks, the rate-switch sweep on the flags-apart fault (`make wide-sweep-fault`, which passes only where the bench fails) and its flow through global placement, release 1.6's cases and its flow through global placement, the cases and the configuration's lock, design and bench checks of releases 1.6.2, 1.4.2 and 1.2.2 (in place of those of releases 1.6, 1.4 and 1.2), and the switching simulation's reset checks on the old mux, which must fail (`make mend-clock-mux-fault`) (25 targets). Release 1.4's ECO stage is left out: it needs release 1.3's routed database, and the two would take CI past about 25 minutes (runs/signoff.rst) |
| `make place` | synthesis through detailed placement |
| `make mode-report` | placed setup and hold in every mode at both corners |
| `make gds` | synthesis through the routed layout and its GDS |
| `make signoff` | from a clean checkout: `make signoff-1.0` to `make signoff-1.6`, then `make signoff-1.2.2`, `make signoff-1.4.2` and `make signoff-1.6.2` in turn, and the time taken; each builds its release's layout (and what it starts from), checks the routed DEF against runs/, and runs its sign-off and own checks (release 1.1's also its end-point report) |
| `make grade-gds`, `make grade-own-checks`, `make grade-power` | the 112 Gb/s grade's layout, its own checks and its power (any flow target runs for the grade as grade-TARGET) |
| `make spares-gds`, `make spares-own-checks`, `make spares-power` | release 1.3's layout with spare cells, its own checks with the spare checks, and its power (any flow target runs for it as spares-TARGET) |
| `make spare-plan`, `make spare-plan-check`, `make spare-check`, `make spare-check-faults` | the spare plan from release 1.1's rows and the released clock trunks, written or compared; the spare check on release 1.3's routed DEF and netlist, and on the bad copies it must fail |
| `make spares-eco-start`, `make spare-eco-test` | the routed database and the files that a metal-only ECO of release 1.3 starts from, into build/spares/eco_start; the metal-only ECO stage on it with a harmless edit |
| `make eco-gds` | the ECO's layout on release 1.0's routed database (after `make gds`) |
| `make flags-src`, `make flags-gds` | release 1.4's sources (release 1.1's with eco/clamp_flags's patch) and its metal-only ECO on release 1.3's saved database, with the routing comparison against release 1.3 |
| `make flags-own-checks`, `make flags-report`, `make flags-power` | release 1.4's own checks, setup and hold through the changed nets on both releases (after both sign-offs), and its power |
| `make doc/images/routed-clamp_flags.png`, `make doc/images/eco-clamp_flags.png` | release 1.4's routed layout, and its ECO's corner with only the rerouted nets' wires |
| `make handoff` | release 1.1's hand-off views into build/handoff-1.1 (`HANDOFF_RELEASE=1.0` for release 1.0's, `HANDOFF_RELEASE=1.2` for the grade's, `HANDOFF_RELEASE=1.3`, `1.4`, `1.5`, `1.6`, `1.2.2`, `1.4.2` and `1.6.2` for those releases', each on its sign-off's extraction): GDS, LEF, netlists, SPEF, Liberty for each mode and corner, released SDC, clock mux report |
| `make lp-src`, `make lp-gds`, `make lp-own-checks`, `make lp-power`, `make idle-breakdown`, `make lp-leakage`, `make lp-isolation-check`, `make lp-eco-start`, `make lp-spare-eco-test`, `make lp-clock-trace` | release 1.6's sources (release 1.5's with eco/low_power's patch), its layout (any flow target runs as lp-TARGET), its own checks with the isolation check, its power runs and their sum by instance class, its leakage at the slow and fast corners (`make wide-leakage` for release 1.5's), the routed database for metal-only ECOs with a trial of the ECO stage, and its clock tree traced sink by sink against release 1.5's |
| `make mend-lp-src`, `make mend-lp-gds`, `make mend-lp-own-checks`, `make mend-lp-power`, and the same as mend-flags-* and mend-grade-* | releases 1.6.2, 1.4.2 and 1.2.2: the sources with eco/reset_mend's patches, the layouts (any target of the flow variants low_power, spares and 112g runs as mend-lp-TARGET, mend-flags-TARGET, mend-grade-TARGET), the own checks and release 1.6.2's power (releases 1.6.1, 1.4.1 and 1.2.1, with the reset patches alone, build at their tags) |
| `make corr-cycles`, `make doc/images/routed-reset_1.6.png` | the correlation's core cycles at 2, 4 and 8 lag engines on the workload; release 1.6.2's routed layout |
| `make views-compare` | release 1.1's timing views against release 1.0's, table by table |
| `make release-def-check` | the routed DEFs of releases 1.0 to 1.6, 1.2.2, 1.4.2 and 1.6.2 against their SHA-256 in runs/ (`RELEASES` picks some) |
| `make views-signoff-ports` | each view's port slack with the input drivers against the sign-off's own on the same layout (`SIGNOFF_RUN=build/signoff/NAME`) |
| `make views-port-crpr` | the scan inputs' hold to their first registers in the place-and-route tool and in OpenROAD, with the clock reconvergence pessimism that each removes (`HANDOFF_RELEASE`, `PORT_CRPR_MODE`, `PORT_CRPR_CORNER`) |
| `make grades-port-slack` | the grade's port slack in its views' flat timing against release 1.1's |
| `make views-check` | the views against the routed DEF and flat timing |
| `make power-report` | power of the routed layout in each rate mode, on the workload and idle after training, into build/power |
| `make own-checks` | the floorplan check, clock insertion and skew, SLVT share, clock mux switching, four-state and scan shift simulations |

`build/` holds every result and is rebuilt from the committed files.
