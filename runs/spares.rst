Release 1.3: spare cells for metal-only ECOs
============================================

Release 1.3 is a new layout of release 1.1's function at the base grade's clocks, with 59 clusters of spare cells, so that a later logic change costs metal masks only. Its sources are the copy that ``make eco-src`` makes, synthesized by release 1.1's own synthesis run (build/eco/seed_clamp/synth), and its testbench is the locked one with the seed clamp patch. It runs as the flow variant spares in build/spares, with the settings of flow/config_spares.mk, which includes the base grade's and replaces only the hook after global placement: flow/global_place_post_spares.tcl stitches the scan chains and runs the checks as before, and then flow/spares.tcl inserts the spares of flow/spare_plan.txt. Floorplan, outline, notch, pins, macro placement, power grid, clock tree, repair and routing are the base grade's. ``make spares-gds`` builds it from the netlist to GDS in about four minutes on eight threads. The plan and its derivation are in the block plan, section Spare cells.

Releases 1.0, 1.1 and 1.2 are unchanged. runs/release-1.2.def.sha256 records release 1.2's routed DEF (grade-2, a550f96c...) beside the other two, and ``make release-def-check`` compares all three. It was seen to fail once for each release, with another release's DEF given in its place (RELEASE_DEF, RELEASE_ECO_DEF and RELEASE_GRADE_DEF in turn).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Setup func_hi slow, flow's extraction
     - Hold, fast
     - Insertion clk_hi / clk_lo
     - Skew
     - Spare check
   * - spares-1
     - 57 clusters, first mix (INVx2, NAND2x1 and the like in LVT, flops in RVT), one keepout box over release 1.1's trunk
     - not read
     - not read
     - not read
     - not read
     - not run
   * - spares-2
     - 57 clusters, mix of the plan, cells from the anchor rightwards
     - +33.3 ps
     - +9.8 ps
     - 306.4 / 307.1 ps
     - 36.7 ps
     - failed: spare_c06_sdff_1 0.3 um inside the keepout; the rebuilt trunk ran outside it, 4.6 um from a spare
   * - spares-3
     - 59 clusters, keepout from each trunk wire of releases 1.1 and 1.2
     - +55.5 ps
     - +9.9 ps
     - 313.9 / 314.3 ps
     - 32.5 ps
     - failed: the rebuilt trunk's branch ran through cluster c22, 0 um from 14 of its cells
   * - spares-4
     - 59 clusters, keepout over the trunk's leg and the whole branch band, cells centred on the anchor
     - +34.4 ps
     - +11.2 ps
     - 319.2 / 320.3 ps
     - 35.3 ps
     - passed
   * - nospares-1
     - no spares: release 1.1's sources through the base flow, as a control
     - +33.8 ps
     - +11.7 ps
     - 308.8 / 309.3 ps
     - 35.8 ps
     - not applicable

spares-1 was the first run of the spare hook. It routed without overflow, and the measurement of what an inserted gate costs (flow/spare_cost.tcl, below) then chose faster cells for the mix, so its figures were not read. The repair warned that the tie cells hold many pins and left them as they are, as dont_touch asks (tools/README.rst).

In spares-2 the legalizer moved a scan flip-flop of cluster c06 0.3 um into the keepout, because the cluster's cells were laid rightwards from its anchor and its anchor stood only 3 um from the box. More importantly, the tree builder laid the trunk differently from release 1.1: up the arm at x = 95.7 um and then right to a branch point at (124.6, 86.0), where release 1.1 has it at (109.1, 99.9) and release 1.2 at (124.6, 97.6). A keepout taken from one released trunk therefore does not hold the next.

spares-3 took the keepout from every trunk wire of releases 1.1 and 1.2, each widened by 4 um. Its trunk turned right 4 um lower again, at y = 90.4 um, straight through cluster c22, which the per-wire boxes had left between two branches. The keepout of spares-4 covers the trunk's whole leg up the arm (x = 90.6 to 110.0 um) and the whole band between the released branch points (y = 70.4 to 104.1 um, x up to 128.7 um), and the cluster cells stand in four rows centred on the anchor, at least 5.5 um from the keepout. Its trunk runs up the arm at x = 96.1 um, right at y = 92.3 um and up to its branch point at (126.4, 98.5), inside the keepout, and the nearest spare is 8.7 um from it.

The slow-corner setup swings by 20 ps between runs (+33.3, +55.5 and +34.4 ps) with nothing changed but the spares, and it is set each time by the same paths: the averager slices' half sums in the channels, a register whose QN drives 17 loads through four full adders to half_q. nospares-1 ran the same sources and flow without the spares hook and gave +33.8 ps on the same averager slice paths (a bin value and the half sums of slice 2), so the spares cost none of it. Release 1.1's +62.1 ps (sign-off) belongs to release 1.0's layout with the ECO on it, and a new layout of the same RTL lands 20 to 30 ps lower on these paths. No fix was made for them, since every mode meets its target with margin at sign-off. In func_lo and scan_shift the worst slow-corner paths of spares-4 are the clock mux's own: the half-cycle path on clk_hi into the falling-edge register u_clock_mux/gate_hi (+290.9 ps on the flow's extraction) and, in scan_shift, the gating check at u_clock_mux/u_gate_hi_and (+288.0 ps). The core's own paths have 598 ps or more at low rate (u_train_port/error_code[2] in func_lo), and no spare lies on any of these paths.

spares-4: the released layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - spares-4
     - Release 1.1
   * - Setup func_hi, slow / fast, sign-off's extraction
     - +44.1 / +255.8 ps
     - +62.1 / +259.4 ps
   * - Setup func_lo, slow / fast
     - +293.3 / +360.5 ps
     - +296.9 / +363.3 ps
   * - Setup scan_shift, slow / fast
     - +288.8 / +360.1 ps
     - +286.3 / +347.6 ps
   * - Hold, worst (fast corner)
     - +10.6 ps
     - +11.3 ps
   * - clk_core insertion from clk_hi / clk_lo, flow's extraction
     - 319.2 / 320.3 ps
     - 315.5 / 317.2 ps
   * - clk_core skew, flow's extraction, both rate modes
     - 35.3 ps
     - 26.6 ps
   * - Standard-cell instances without taps and fill
     - 67,094 and 1,180 spare and tie cells
     - 66,565
   * - Utilization at placement over the L, without / with spares
     - 52.9% / 53.3%
     - 52.9%
   * - SLVT share
     - 4.0%
     - 3.2%
   * - Global route usage and overflow
     - 14.26%, no overflow
     - 14.35%, no overflow (release 1.0's layout)
   * - Hold buffers, all
     - 4,106
     - 3,785

The sign-off figures of this table come from spares-signoff-1, the whole sign-off of spares-4 (below). Hold buffers by the endpoint class that they serve (scripts/hold_classes.py on the routed netlists):

.. list-table::
   :header-rows: 1

   * - Class
     - spares-4
     - Release 1.1, eco-2
   * - SRAM inputs
     - 1,336
     - 1,214
   * - sample-bus capture registers
     - 1,869
     - 1,982
   * - synchronizer first stages (clk_lo into clk_core in func_lo)
     - 24
     - 15
   * - scan shift paths
     - 273
     - 252
   * - the rest
     - 604
     - 322

The spares need no hold buffer, since none of their pins is timed. The 321 more buffers come from the new layout, whose clock tree and placement differ from release 1.0's.

Of the 29,825 setup end points in func_hi at the slow corner, 36 have less than 60 ps of slack, 184 less than 80 ps and 326 less than 100 ps (sta.tsv of the slack check). A change of one or two gates taken from a spare at the 30 um bound, which costs 36 to 78 ps (block plan, section Spare cells), therefore fits at all but about 0.6% of the end points without a resize.

The spares
----------

``make spare-check`` on spares-4 (scripts/check_spares.py on the routed DEF and netlist, with the dont_touch report that ``make spare-report`` writes from the routed database):

.. code-block:: text

   spares found 1062: inv 118, buf 59, nand2 118, nor2 118, aoi21 59, aoi22 59, oai21 59, oai22 59, xor2 59, xnor2 59, mux2 59, sdff 118, dffr 59, dffn 59
   tie cells found 118: tielo 59, tiehi 59
   logic instances 67094 (macros 13 and physical cells 125784 left out)
   share 1.560% without tie cells, 1.730% with tie cells (limits 1% to 3%)
   worst over all kinds 28.161 um (mux2) at (148.878, 205.605)
   trunk extent (94.797, 1.260, 126.444, 98.703) um, segments 23
   nearest spare to the trunk spare_c21_sdff_1 at 8.718 um (at least 4 um)
   PASS spare check: 0 of 6 items fail

Every spare input is on its cluster's tie net in the DEF and in the netlist, every output is open, every spare, tie cell and tie net is dont_touch in the routed database, no chain holds a spare, and no spare lies in the notch or within 4 um of the trunk. ``make spare-check-faults`` writes bad copies of the routed DEF and netlist and the check failed on each on the item expected: a cluster removed (count, and distance), a spare input left floating (tie-offs, in the DEF and the netlist), a spare moved into the keepout and next to the trunk, a spare in the notch, a dont_touch cleared and a spare in a scan chain. ``make spare-plan-check`` makes the plan again from release 1.1's and release 1.2's routed DEFs and found it equal to flow/spare_plan.txt.

.. image:: ../doc/images/spares-placed.png

The picture (``make doc/images/spares-placed.png``, scripts/spare_image.py) shows spares-4's placed layout: standard cells grey, macros blue, the spare clusters red and enlarged, and the trunk keepout in orange.

The metal-only ECO stage
------------------------

``make spare-eco-test`` saved spares-4's routed database with ``make spares-eco-start`` (10 files with their SHA-256 in build/spares/eco_start) and ran flow/spare_eco.tcl on it as the flow variant spares_eco, with the edit of tests/spare_eco/edits.tcl: spare_c20_buf_0's input moved from its tie net onto the QN net of the FFT register beside it. The buffer's output stays open, so the function is unchanged. The stage took 30 seconds on eight threads:

.. code-block:: text

   spare eco: 1 pins moved, 2 nets to route
   spare eco: every cell as in the release, 194205 cells

The detailed router ended with no violation on the two nets (spare_c20_lo and the register's _010306_), and with the one uncounted short on M6 among the supply shapes that the release's own detailed route reports too. The stage stopped, as it must, on an edit file that also moved one register by a site ("the base layers changed"). Not run on the ECO's result: extraction, timing and the sign-off, since the edit is a test and not a change of the block, and a real ECO with a change of the function, which needs its own patch, configuration and sign-off as release 1.1's had.

Not checked: the distance figure counts to a spare's cell outline, not to its pins.
