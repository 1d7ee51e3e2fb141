# gabbro-cle

gabbro-cle is the channel-loss estimator and equalizer preset selector of an ADC-based 106.25 Gb/s or 112 Gb/s PAM4 receiver lane. During link training it locks a PRBS13 replica to the far end's training pattern, averages the received pattern into 8,191 bins, correlates the average with the replica to get the pulse response, takes its FFT and the loss in dB up to Nyquist, fits the loss to constant, skin and dielectric terms, and hands the lane's DSP equalizer a CTLE peaking code and three DFE seeds. It is one flat block, `gabbro_cle`, in the ASAP7 kit with 13 SRAM macros, clocked at 1,106.77 MHz at high rate (1,166.67 MHz in the 112 Gb/s grade) and 537.11 MHz at low rate.

![routed layout, 112 Gb/s grade](doc/images/routed-112g.png)

This is release 1.2, the block's 112 Gb/s speed grade. The retimer's 112 Gb/s part runs each lane at 56 GBd, so its word clock is 1,166.67 MHz (857.142 ps), 5.1% faster than the 106.25 Gb/s grade's. Release 1.2 is a layout of its own of release 1.1's function at that clock, in release 1.1's footprint: the same outline, notch, pins, pin order, macro places and power grid, so one retimer floorplan takes either grade. The picture is its routed layout (grade-2, made by `make doc/images/routed-112g.png`). The purple area is the notch left for the lane's DSP equalizer, and the twelve averager SRAMs stand along the top edge in facing pairs. The 106.25 Gb/s grade stays release 1.1.

Release 1.1 clamps each DFE seed of the preset word to one main cursor, -4,096 to 4,095, because the lane's equalizer loads the low 13 bits of each field. It is a functional ECO on release 1.0's routed database: the RTL, testbench and test case change is the patch in eco/seed_clamp, 90 cells were added and 72 removed in the select unit, and no port, pin, clock, placement or other wire moved but five neighbour wires (runs/eco.rst). The 112 Gb/s grade's sources are the same patched copy, which `make eco-src` makes.

Release 1.0 stays as it was: rtl/ and tb/ are its sources, `make gds` rebuilds its layout, and signoff/gabbro_cle.toml is its configuration. `make eco-gds` rebuilds release 1.1's layout, and `make release-def-check` holds both routed DEFs to the SHA-256 recorded in runs/. `make grade-gds` builds the 112 Gb/s grade (flow variant 112g in build/grade_112g, constraints/gabbro_cle_112g.sdc, flow/config_112g.mk), and signoff/gabbro_cle_112g.toml is its configuration. `make signoff` rebuilds and signs off all three layouts from a clean checkout. `make handoff` builds release 1.1's views and `make handoff HANDOFF_RELEASE=1.2` the grade's, and doc/integration.rst is the top's integration manual, with what each release changes.

No item is pending: the project has no tb/pending or signoff/pending, and no limit of the specification was found misstated.

![ECO corner](doc/images/eco-seed_clamp.png)

The second picture is the ECO's corner of release 1.1's layout with only the wires of the nets that reach a new cell, made by `make doc/images/eco-seed_clamp.png`.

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

Release 1.2 adds the first three, and releases 1.1 and 1.2 keep release 1.0's weaknesses that follow.

- The grade's clk_core insertion leaves 23.9 ps to the 350 ps limit on the sign-off's extraction, against 28.2 ps in release 1.1, because the FFT memory's clock pin now arrives last (runs/grade.rst).
- In the flat timing of the hand-off views' sessions, which read the router's extraction, a scan input's hold slack is -0.5 ps (func_lo, FF) and -0.1 ps (func_hi, FF) in the grade, and -0.2 ps (func_hi, SS) in release 1.1. The sign-off's hold check on its own extraction passes every port, and the difference was not investigated (runs/handoff.rst).
- The grade's sample bus keeps 1,948 hold buffers (release 1.1: 1,982), still the largest class, and its worst hold slack at the pins in the views falls from 142.2 to 35.2 ps, for a reason not traced.
- The estimate has 403 cycles of margin to 52,000 with two lag engines, and a lock at a raw error rate of 10% uses about 100 of them.
- The block is 18 to 19% over the planned 50,000 cells at the smallest legal engine count.
- The sample bus's earliest arrival (250 ps after the word clock) is earlier than the capture registers' clock, which takes the hold buffers above. Clocking the first capture stage early moved the padding to the second stage and raised the skew (runs/hold.rst).
- Eight mutants survive the mutation check. Two (a preset withdrawn in the cycle the select unit finishes, and a status word fetched across a rate switch) change what the ports show only within what the interface specification allows; six are argued equivalent by hand from the RTL, with no formal proof (runs/mutants.rst).
- The notch's routing obstructions stop 0.2 um short of its faces, and thin obstructions inside the faces keep wires a wide-metal space away, because the preset pins stand on the top face.
- The SPEF of the hand-off is the router's own extraction, not the sign-off's, and the views check compares each timing model with flat timing from the same session that wrote it, in every release.
- Power at low rate and when idle is the project's own measurement (power-3, power-4), from four-state activity that misses about 0.5 mW of sequential power on the high-rate workload, and from one random start state (runs/power.rst).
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
| flow/ | the flow's settings and the floorplan, pin, macro, power grid, scan and report scripts |
| scripts/ | table generators, the floorplan and SLVT checks, the hold-buffer count by class, the views check and comparison, the released constraints' writer and the ECO's netlist patch |
| signoff/ | the sign-off configurations of release 1.0, of the ECO (gabbro_cle_seed_clamp.toml) and of the 112 Gb/s grade (gabbro_cle_112g.toml), and the locked limits of both grades |
| grades/ | the 112 Gb/s grade's design description |
| eco/ | the ECO of release 1.1: its patch of the RTL, testbench and cases, its design description and its fault |
| runs/ | the table of runs and their records (sign-off, clock tree, hold padding, mutants, hand-off views, power, the ECO) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3 with pytest, and the four tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, case regeneration check, lint, testbench, mutants and coverage by `signoff`, the flow through global placement with its checks, the equivalence check, the early sign-off in every mode, the floorplan check, the scan shift simulation, release 1.1's cases and its configuration's lock, design and bench checks, and the 112 Gb/s grade's lock, design and bench checks and its flow through placement with the early sign-off |
| `make place` | synthesis through detailed placement |
| `make mode-report` | placed setup and hold in every mode at both corners |
| `make gds` | synthesis through the routed layout and its GDS |
| `make signoff` | from a clean checkout: release 1.0's layout, its sign-off and own checks, the ECO of release 1.1, the DEF check of both, the ECO's sign-off, own checks and end-point report, then the 112 Gb/s grade's layout, sign-off and own checks, and the time taken |
| `make grade-gds`, `make grade-own-checks`, `make grade-power` | the 112 Gb/s grade's layout, its own checks and its power (any flow target runs for the grade as grade-TARGET) |
| `make eco-gds` | the ECO's layout on release 1.0's routed database (after `make gds`) |
| `make handoff` | release 1.1's hand-off views into build/handoff-1.1 (`HANDOFF_RELEASE=1.0` for release 1.0's, `HANDOFF_RELEASE=1.2` for the grade's): GDS, LEF, netlists, SPEF, Liberty for each mode and corner, released SDC, clock mux report |
| `make views-compare` | release 1.1's timing views against release 1.0's, table by table |
| `make release-def-check` | the routed DEFs of releases 1.0 and 1.1 against their SHA-256 in runs/ |
| `make grades-port-slack` | the grade's port slack in its views' flat timing against release 1.1's |
| `make views-check` | the views against the routed DEF and flat timing |
| `make power-report` | power of the routed layout in each rate mode, on the workload and idle after training, into build/power |
| `make own-checks` | the floorplan check, clock insertion and skew, SLVT share, clock mux switching, four-state and scan shift simulations |

`build/` holds every result and is rebuilt from the committed files.
