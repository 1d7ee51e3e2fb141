# gabbro-cle

gabbro-cle is the channel-loss estimator and equalizer preset selector of an ADC-based 106.25 Gb/s PAM4 receiver lane. During link training it locks a PRBS13 replica to the far end's training pattern, averages the received pattern into 8,191 bins, correlates the average with the replica to get the pulse response, takes its FFT and the loss in dB up to Nyquist, fits the loss to constant, skin and dielectric terms, and hands the lane's DSP equalizer a CTLE peaking code and three DFE seeds. It is one flat block, `gabbro_cle`, in the ASAP7 kit with 13 SRAM macros, clocked at 1,106.77 MHz at high rate and 537.11 MHz at low rate.

![placed layout](doc/images/placed.png)

The picture is the placed design (before clock tree and routing), made by `make doc/images/placed.png`.

## Targets and results

The block is **not signed off**. It has reached detailed placement; the clock tree, routing, GDS and the full sign-off run are the next work. Every figure names the run that made it; the runs are recorded in `runs/`.

| Target (specification) | Result | Run, commit | State |
|---|---|---|---|
| Core clock 1,106.77 MHz (903.53 ps), func_hi, slow corner | worst setup slack +12.5 ps after detailed placement, ideal clocks | place-3, see runs/ | open: met at placement, not yet after the tree and routing |
| Low rate 537.11 MHz (1,861.82 ps), func_lo, slow corner | worst setup slack +291.4 ps after detailed placement | place-3 | open: as above |
| Scan shift 100 MHz | worst setup slack +291.4 ps after detailed placement | place-3 | open: as above |
| Hold (8 ps uncertainty), fast corner | -6.6 ps before the clock tree and hold repair | place-3 | open |
| Estimate within 52,000 cycles | 51,597 cycles (two lag engines), 48,861 with four | bench-2, bench-1 | met in the workload run |
| About 50,000 cells | 58,041 cells after synthesis (two lag engines; 67,186 with four) | synth-2, synth-1 | 16% over at the nearest legal engine count |
| Starting utilization 52% over the L | 52.2% at the floorplan, 52.7% placed | place-3 | met |
| SLVT at most 25% of instances | 2.8% after placement repair | place-3 | met so far |
| clk_core insertion under 350 ps, skew under 80 ps | not built yet | | open |
| Static IR drop within 3% per rail | not measured yet | | open |
| Mux phases of at least 452 ps | shortest created phase 22,342 ps over 12 runs of 20,000 random switches | clock-mux-1 | met in simulation |
| Setup and hold with extracted parasitics, 5% OCV, every mode and corner | not run yet | | open |
| DRC and LVS | not run yet | | open |
| Constraints, early sign-off in all three modes | SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing | early-2 | met |
| Testbench on the RTL | 9 of 11 runs pass; ring_reset and both_resets fail on a check of the ring output during reset | bench-2 | open, see signoff/pending |
| Equivalence of the placed netlist with the RTL | equivalent | place-3 | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the block plan, the interface specification, the design review, the clock mux |
| rtl/ | the RTL, one module per file, and behavioural models of the two SRAM macros in rtl/models |
| tb/ | the top-level testbench and stand-ins for kit cells used in lint |
| model/ | the bit-exact reference model in Python and the generator of the test cases |
| tests/ | test cases (tests/cases), the model's tests, the clock mux switching simulation and the four-state simulation |
| constraints/ | the SDC of the three modes |
| flow/ | the flow's settings and the floorplan, pin, macro, power grid, scan and report scripts |
| scripts/ | table generators and the floorplan check |
| signoff/ | the sign-off configuration, the locked limits and the pending items |
| runs/ | the table of runs and their records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3 with pytest, and the four tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, case regeneration check, lint, testbench and mutants by `signoff`, the flow through global placement with its checks, the equivalence check, the early sign-off in every mode and the floorplan check |
| `make place` | synthesis through detailed placement |
| `make mode-report` | placed setup and hold in every mode at both corners |
| `make clock-mux-sim` | the clock mux switching simulation |
| `make four-state-sim` | the four-state simulation after reset |
| `make signoff` | the whole sign-off (needs the routed layout, which is not built yet) |

`build/` holds every result and is rebuilt from the committed files.
