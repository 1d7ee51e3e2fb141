# gabbro-cle

gabbro-cle is the channel-loss estimator and equalizer preset selector of an ADC-based 106.25 Gb/s PAM4 receiver lane. During link training it locks a PRBS13 replica to the far end's training pattern, averages the received pattern into 8,191 bins, correlates the average with the replica to get the pulse response, takes its FFT and the loss in dB up to Nyquist, fits the loss to constant, skin and dielectric terms, and hands the lane's DSP equalizer a CTLE peaking code and three DFE seeds. It is one flat block, `gabbro_cle`, in the ASAP7 kit with 13 SRAM macros, clocked at 1,106.77 MHz at high rate and 537.11 MHz at low rate.

![routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.0, made by `make doc/images/routed.png`. The purple area is the notch left for the lane's DSP equalizer, and the twelve averager SRAMs stand along the top edge in facing pairs.

This is release 1.0. Its layout was built and signed off by `make signoff` from a clean checkout of commit 2505cb5 (run signoff-4, SIGNOFF PASS, and every check of the project's own), and `signoff run signoff/gabbro_cle.toml --release` passed on that layout (run release-1). `make handoff` builds the views that the retimer top receives, and doc/integration.rst is the top's integration manual.

## Targets and results

Figures come from signoff-4 (`make signoff`, commit 2505cb5), from the sign-off's figures and from the project's own checks that it runs on the same layout, unless a row names another run. The runs are recorded in `runs/`. The RTL was frozen at commit 4899a28, with two changes since, each with its reason (runs/README.rst).

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Setup at 1,106.77 MHz (903.53 ps), func_hi, slow and fast corners, extracted, 5% OCV | +62.1 ps slow, +259.0 ps fast | signoff-4 | met |
| Setup at 537.11 MHz (1,861.82 ps), func_lo | +296.9 ps slow, +363.3 ps fast | signoff-4 | met |
| Setup at 100 MHz, scan_shift | +286.3 ps slow, +347.6 ps fast | signoff-4 | met |
| Hold with 8 ps uncertainty, every mode, slow and fast corners | +11.3 ps worst (fast corner, every mode) | signoff-4 | met |
| clk_core insertion under 350 ps from either word-clock pin | 315.5 ps from clk_hi, 317.2 ps from clk_lo (flow's extraction); 319.6 and 321.8 ps (sign-off's extraction), slow corner | signoff-4, own checks | met, 28 ps or more to spare |
| clk_core skew under 80 ps, SRAM clock pins included | 26.6 ps (flow's), 27.2 ps (sign-off's extraction), both rate modes | signoff-4, own checks | met |
| Die within the outline's bounding box, 64,162 um2 | 64,161.8 um2 (310.23 x 206.82 um) | signoff-4 | met |
| Starting utilization 52% over the L | 52.9% placed (10,100 um2 of cells and 17,088 um2 of SRAMs over 51,408 um2 of core) | signoff-4, own checks | met |
| SLVT at most 25% of instances | 3.3% of 66,547 | signoff-4, own checks | met |
| Static IR drop within 3% per rail, 6 mW per 256x128 and 2 mW for the 64x64 | 0.75% (5.2 mV), fed over the M7 supply pins | signoff-4 | met |
| Mux phases of at least 452 ps at any phase and direction | shortest created phase 22,342 ps over the switching simulation's runs | signoff-4, own checks | met in simulation |
| Estimate within 52,000 cycles | 51,597 cycles (two lag engines) | signoff-4 | met, 403 cycles to spare |
| About 50,000 cells | 58,838 cells after synthesis, 66,547 placed, two lag engines | signoff-4 | 18% over at the nearest legal engine count; see runs/sizing.rst |
| Scan chains through every chain | 16 chains (15 on clk_core, one on clk_ring) shift a 984-bit sequence correctly on the routed netlist | signoff-4, own checks | met |
| No control output unknown after reset | four-state simulation passes at both rates | signoff-4, own checks | met |
| Reset tests from random start states | both_resets from seeds 9, 10 and 13, all ones and all zeros | signoff-4 | met |
| Power on the workload, high rate | 119.5 mW (typical corner, SRAMs at their specified power) | signoff-4 | measured |
| Power at low rate and idle after training | 102.1 mW on the workload at low rate; idle after training 81.4 mW (high rate) and 78.5 mW (low rate) with the sample bus streaming, 77.9 and 76.8 mW with it held; each with 74 mW of specified SRAM power (typical corner) | power-2 | measured on the release layout; no limit in the specification |
| DRC, LVS, routing, equivalence, crossings, power grid, bench, coverage (99.2% lines, 98.5% branches), mutants (26 of 30, 16 of 20), gate-level simulation | all pass | signoff-4 | met |
| Hand-off views agree with the layout | 11,471 items pass, none fail | views-1 | met |

Hold padding fell from 6,007 to 3,785 buffers against signoff-3 (runs/hold.rst), and the clock trunk now runs through the left arm (runs/clock_tree.rst).

## Known weaknesses

- The estimate has 403 cycles of margin to 52,000 with two lag engines, and a lock at a raw error rate of 10% uses about 100 of them.
- The block is 18% over the planned 50,000 cells at the smallest legal engine count.
- The sample bus still takes 1,982 hold buffers, the largest class, because its earliest arrival (250 ps after the word clock) is earlier than the capture registers' clock. Clocking the first capture stage early moved the padding to the second stage and raised the skew (runs/hold.rst).
- Eight mutants survive the mutation check. Two (a preset withdrawn in the cycle the select unit finishes, and a status word fetched across a rate switch) change what the ports show only within what the interface specification allows; six are argued equivalent by hand from the RTL, with no formal proof (runs/mutants.rst).
- The notch's routing obstructions stop 0.2 um short of its faces, and thin obstructions inside the faces keep wires a wide-metal space away, because the preset pins stand on the top face.
- The SPEF of the hand-off is the router's own extraction, not the sign-off's, and the views check compares each timing model with flat timing from the same session that wrote it.
- Power at low rate and when idle is the project's own measurement (power-2), from four-state activity that misses about 0.5 mW of sequential power on the high-rate workload, and from one random start state (runs/power.rst).
- The delay chain of 5 ns that a 25 ps hold margin once produced was not seen again, and its cause was not found (runs/hold.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the block plan, the interface specification, the design review, the clock mux, the integration notes |
| rtl/ | the RTL, one module per file, and behavioural models of the two SRAM macros in rtl/models |
| tb/ | the top-level testbench and stand-ins for kit cells used in lint |
| model/ | the bit-exact reference model in Python and the generator of the test cases |
| tests/ | test cases (tests/cases), the model's tests, the clock mux switching simulation and the four-state simulation |
| constraints/ | the SDC of the three modes |
| flow/ | the flow's settings and the floorplan, pin, macro, power grid, scan and report scripts |
| scripts/ | table generators, the floorplan and SLVT checks, the hold-buffer count by class, the views check and the released constraints' writer |
| signoff/ | the sign-off configuration, the locked limits and the pending items |
| runs/ | the table of runs and their records (sign-off, clock tree, hold padding, mutants, hand-off views, power) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3 with pytest, and the four tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, case regeneration check, lint, testbench, mutants and coverage by `signoff`, the flow through global placement with its checks, the equivalence check, the early sign-off in every mode, the floorplan check and the scan shift simulation |
| `make place` | synthesis through detailed placement |
| `make mode-report` | placed setup and hold in every mode at both corners |
| `make gds` | synthesis through the routed layout and its GDS |
| `make signoff` | the routed layout from a clean checkout, the whole sign-off, the project's own checks and the clock report on the sign-off's extraction |
| `make handoff` | the hand-off views into build/handoff: GDS, LEF, netlists, SPEF, Liberty for each mode and corner, released SDC, clock mux report |
| `make views-check` | the views against the routed DEF and flat timing |
| `make power-report` | power of the routed layout in each rate mode, on the workload and idle after training, into build/power |
| `make own-checks` | the floorplan check, clock insertion and skew, SLVT share, clock mux switching, four-state and scan shift simulations |

`build/` holds every result and is rebuilt from the committed files.
