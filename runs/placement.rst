Placement
=========

place-1: first outline
----------------------

The first outline was derived from synth-1 (four engines): 317.52 x 211.68 um. After the change to two engines it gave 50.3% utilization over the L, below the specification's 52%, and the worst setup slack in func_hi at the slow corner was -36.4 ps, on partial sums from slice 5 to the correlator's final adders.

place-2: outline from the two-engine netlist
--------------------------------------------

The outline was derived again from synth-2: 8,731 um2 of cells plus 13,919 scan flops at 0.0729 um2 each gives 9,746 um2 after the scan swap; with 17,088 um2 of macros, 52% needs an L-shaped core of 51,604 um2. With W = 1.5 H and a margin of 1.08 um on every edge (the site and row grid), (W - 2m)(H - 2m) - 0.18 W H = 1.23 H^2 - 5.4 H + 4.67 gives H = 207.0 um, and on an even number of rows H = 206.82 um, W = 310.23 um, the notch from (186.14, 93.15). The core is then 51,408 um2, 52.2% utilized at the floorplan and 52.7% after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Utilization over the L (placed)
     - 50.3%
     - 52.7%
   * - Worst clk_core setup slack, func_hi, slow
     - -36.4 ps
     - +5.5 ps
   * - Trial global route usage
     - 13.1%, no overflow
     - 13.9%, no overflow

The worst paths still run from the partial sums in slice 5 (channel at x = 280 um) to the correlator's final adders, which the placer puts at x = 90 to 130 um in the left arm, about 150 um away, instead of in the band under the SRAM row. A trial with placement regions for the accumulators, the ring node and loss and select made slack worse (-105 ps), because the band above the notch then took slices 4 and 5's logic, so the regions were dropped.

place-3: committed constraints in every mode
--------------------------------------------

place-2 ran on a scratch copy of the constraints. Reading the committed SDC in every mode (make mode-report) first showed -79.9 ps in func_hi and -95 ps in func_lo, on rst_n to the core reset synchronizer: rst_n had been given an input delay of half a clk_lo period, so that the mux controller's synchronizer had an arrival, and the reset's bound of one core period then counted that delay. The input delay is now 0 in the functional modes and the bound counts from the arrival. scan_shift showed -3,287 ps on train_rate_hi, whose budget had been taken as half a clk_scan period against clk_lo; it is now half a clk_lo period in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func_hi
     - +12.5
     - +226.0
     - +25.8
     - -6.6
   * - func_lo
     - +291.4
     - +361.7
     - +51.8
     - +18.8
   * - scan_shift
     - +291.4
     - +361.7
     - +22.0
     - -6.6

All figures are in ps, with ideal clocks and wires estimated from placement. The hold misses at the fast corner are left to the repair after the clock tree. The early sign-off (signoff run --early on the placed DEF) passes lock, placement (taps), constrained, exceptions and sdc in all three modes. The equivalence check proves the netlist after global placement, with the scan chains stitched and scan_en held at 0, equal to the RTL. SLVT cells are 1,701 of 61,789 (2.8%) after placement repair.

Not checked at this stage: the clock tree, routing, extracted parasitics and every layout check of the sign-off.
