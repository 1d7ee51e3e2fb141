Clock tree and routing
======================

route-1 (commit 9a8144c, RTL of 4899a28) takes the placed design through the clock tree, repair, global and detailed routing, fill and the GDS merge with `make gds`, in about four minutes from the floorplan on eight cores. A second run from the floorplan gave the same figures.

The first tree measured 393.7 ps of insertion, over the specification's 350 ps. Three causes were found in the layout. The placer had pulled the test mux to the scan pins on the left edge, so the root is now moved beside the word-clock pins with the gates of the enable chains. The tree builder had balanced the mux's own registers on clk_hi and clk_lo to the core's latency, which put 450 ps of buffers ahead of the chains and failed the clock-gating check of the AND gates by 84 ps; those registers are now driven by one buffer per word clock. Most leaf wire ran on M2 to M4, so every clock net is now routed on M5 to M7. The SRAM clock pins are taken off before the tree and each gets a buffer beside its pin, fed from its slice gate's tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (s)
     - Setup, func_hi slow (ps)
     - Hold, fast (ps)
     - Notes
   * - clock tree, before repair
     - 76
     - -13.1
     - -31.2
     - func_lo hold -233.8 on clk_lo to clk_core, which only func_lo times
   * - clock tree, after repair
     -
     - +21.1
     - +14.9
     - 3,948 hold buffers, repair in all three modes at both corners
   * - global route, after repair
     - 61
     - +38.5
     - +15.0
     - overflow 0, 14.0% of tracks, 2,054 more hold buffers
   * - detailed route
     - 8
     -
     -
     - 0 violations after the notch fix below
   * - final, extracted by the flow
     - 15
     - +41.0
     - +10.2
     - TNS 0 in every mode; SLVT 3.5%

The first detailed route left 264 markers, a short and an end-of-line space on M5 at each of the 66 preset pins on the notch's top face, where the pins touched the notch's routing obstructions. The obstructions now stop 0.2 um short of the notch's faces (flow/grt_pre.tcl), and the route is clean. A hold margin of 25 ps was tried and dropped: it took 9,600 hold buffers and a 5 ns delay chain on one SRAM data pin's scan input.

Clock figures from the flow's extraction at the slow corner (make clock-report), over every clk_core register and the 14 SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - Insertion from the word-clock pin (ps)
     - Skew (ps)
   * - func_hi
     - 311.7 to 344.2
     - 32.5
   * - func_lo
     - 313.1 to 345.6
     - 32.5

The trunk follows the plan up the notch's left face on M7 into the band under the SRAM row. That costs about 30 ps against a trunk straight through the left arm (314.1 ps on the same placement), and leaves 4 to 6 ps of margin, which placements have moved by up to 4 ps. The latest sink is u_avg_ram_a1 in the top-left corner. The clock report was seen to fail with limits of 1 ps.

Not checked here: the sign-off's own extraction and every check of the sign-off, which are in signoff.rst.
