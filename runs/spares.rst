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


Release 1.3: hold padding of the rest and the M6 supply marker
--------------------------------------------------------------

Release 1.3 is a new layout of release 1.1's function with spare cells, built by the flow variant spares (build/spares). Release 1.1 is a functional ECO on release 1.0's layout. Both questions below were answered from the routed netlists, DEFs, databases and logs of the two releases, with no new layout built.

Hold buffers of the class "the rest"
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/hold_classes.py on the routed netlists gives the counts of runs/spares.rst exactly: 604 buffers in the rest for release 1.3 (build/spares/.../spares/6_final.v) and 322 for release 1.1 (build/flow/.../seed_clamp/6_final.v), with the release's own cell LEFs and the two macro LEFs. scripts/review/hold_rest.py repeats that classification and breaks the rest down by the endpoint that each buffer serves, its unit, the register or port at the root of the chain, and the clock of both ends (traced back through the tree to its root). Every buffer of the rest serves one endpoint in release 1.3. In release 1.1 all but one do, and that one ends at the inputs of 15 logic gates.

Where the buffers are
^^^^^^^^^^^^^^^^^^^^^

Apart from that one buffer, every buffer of the rest in both releases sits on a clk_core to clk_core step. None is on a ring-domain register, a clock mux register, a reset synchronizer or a scan-in port's first flop. Almost all are on the step from the averager's band registers (u_front/u_avg_bandN/q) to the registers of the slice behind them (a_q, b_q, ram_addr_a, ram_addr_b, join_q), where the band register drives the slice register's D with no logic between. The only other group, new in release 1.3, is u_back/u_fft/cursor_q into u_back/u_select/cursor_q through logic.

.. list-table:: The rest by endpoint unit
   :header-rows: 1

   * - Unit of the endpoint
     - Release 1.1
     - Release 1.3
     - Change
   * - u_front/u_avg_slice3
     - 68
     - 170
     - +102
   * - u_front/u_avg_slice5
     - 96
     - 155
     - +59
   * - u_front/u_avg_slice4
     - 91
     - 149
     - +58
   * - u_front/u_avg_slice1
     - 0
     - 36
     - +36
   * - u_back/u_select
     - 0
     - 32
     - +32
   * - u_front/u_avg_slice2
     - 44
     - 42
     - -2
   * - u_front/u_avg_slice0
     - 19
     - 20
     - +1
   * - others (u_estimate_ctrl/u_results, u_front/u_avg_band3, u_front/u_lock, the logic gates above)
     - 4
     - 0
     - -4
   * - all
     - 322
     - 604
     - +282

Slices 3, 4 and 5 account for 219 of the 282 more buffers, and slice 1 and u_select for 68. The largest register groups are u_front/u_avg_slice3/a_q (23 to 72), u_front/u_avg_slice5/b_q (46 to 94), u_front/u_avg_slice4/b_q (50 to 83) and u_back/u_select/cursor_q (0 to 32). Both more steps are padded and more buffers go on each. In slices 3, 4 and 5 the padded band-to-slice steps rose from 229 to 315 of 425, and the buffers on them from 254 to 460.

Which repair inserted them
^^^^^^^^^^^^^^^^^^^^^^^^^^

The hold buffers of each release are numbered in the order in which they were inserted. In release 1.3 the numbers are contiguous (hold5730 to hold9835), so the first 1,882 are those of the repair after the tree and the rest those of the repair on the global routes. In release 1.1 exactly 1,648 buffers have the lowest numbers, as many as the repair after release 1.0's tree inserted, which supports the same split there.

.. list-table:: The rest by repair step
   :header-rows: 1

   * - Step
     - Release 1.1
     - Release 1.3
     - Change
   * - after the tree (4_1_cts.log)
     - 145
     - 214
     - +69
   * - on the global routes (5_1_grt.log)
     - 177
     - 390
     - +213

The repair on the global routes put in 213 of the 282. Slice 3 took 114 there against 41, slice 4 99 against 39, and all 32 of u_select came from this step. The repair logs of the two layouts differ as follows:

.. list-table:: Repair after the tree and on the global routes
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.3
   * - setup before repair after the tree, slow corner
     - -17.0 ps, 4 endpoints
     - -76.1 ps, 23 endpoints
   * - setup repair after the tree
     - 2 cells resized
     - 8,870 cells resized (1,471 up, 936 down, 6,463 Vt), 299 cones rebuilt
   * - hold after the tree, before repair
     - 1,834 endpoints, worst -206.0 ps (u_core_reset/stage[0])
     - 1,943 endpoints, worst -229.5 ps (u_core_reset/stage[0])
   * - hold buffers after the tree
     - 1,648
     - 1,882
   * - hold on the global routes, before repair
     - 112 endpoints, worst +1.0 ps
     - 133 endpoints, worst -0.7 ps
   * - hold buffers on the global routes
     - 2,137
     - 2,224

The last step of release 1.3's hold repair after the tree names u_front/u_avg_slice3/a_q[0][3] as its worst endpoint.

Clock arrival and placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^

flow/review/hold_skew.tcl reads each routed database with the fast libraries, the flow's func_hi SDC of the final stage and the flow's extraction (6_final.spef), and writes the clock arrival at every register and the worst hold path into each endpoint of the rest. The driving-cell lines of the SDC name the slow library, which that session does not load, so they were read without it. This session gives a worst hold of +11.2 ps for release 1.3 and +12.3 ps for release 1.1, against +10.6 and +11.3 ps at sign-off. leaf_pairs.py then takes every band-to-slice step of the netlist (869 in each release), with its leaf buffers, its distance in the DEF and the skew from those arrivals.

.. list-table:: Band-to-slice steps, fast corner (skew is capture minus launch arrival)
   :header-rows: 1

   * - Slice
     - Padded steps, 1.1 / 1.3
     - Buffers, 1.1 / 1.3
     - Mean skew, 1.1 / 1.3 (ps)
     - Mean distance, 1.1 / 1.3 (um)
   * - u_avg_slice0 (148 steps)
     - 17 / 10
     - 17 / 17
     - -5.2 / -5.5
     - 14.8 / 15.7
   * - u_avg_slice1 (148)
     - 0 / 16
     - 0 / 31
     - -3.7 / -2.3
     - 10.1 / 14.5
   * - u_avg_slice2 (148)
     - 31 / 29
     - 32 / 29
     - +0.7 / -1.3
     - 14.6 / 9.4
   * - u_avg_slice3 (147)
     - 59 / 105
     - 67 / 156
     - +2.8 / +6.6
     - 15.0 / 15.0
   * - u_avg_slice4 (139)
     - 89 / 109
     - 92 / 148
     - +3.4 / +4.6
     - 14.2 / 11.7
   * - u_avg_slice5 (139)
     - 81 / 101
     - 95 / 156
     - +3.6 / +6.4
     - 17.6 / 15.5

The padding follows the skew. Where the slice's clock came later against its band's (slices 3, 4, 5 and 1), the buffers rose, and where it did not (slices 0 and 2) they stayed the same. The mean clock arrival of slice 3's registers rose from 166.5 to 172.0 ps and slice 4's from 166.0 to 172.8 ps, while band 3 and band 5 stayed at about 165 ps. u_select's registers moved from 167.5 to 169.6 ps against u_fft's 167.2 to 168.5 ps. No band-to-slice step shares a leaf buffer in either release, so every one of them crosses two leaves of the tree. The steps are not longer in release 1.3.

The launching band registers are RVT (SDFHx1) in both releases, and 544 of the 604 chains start directly at a band register's output, so the Vt swaps of the setup repair cannot have shortened those steps. The capture registers of slices 3 to 5 are more often RVT in release 1.3 (305 of 336, against 256), but the RVT SDFHx1 capture registers were padded more often too (76% against 56%), so the Vt mix does not account for the rise.

What is shown and what is likely
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Shown: the 282 more buffers are on clk_core register-to-register steps from the averager's bands into slices 3, 4, 5 and 1, and from u_fft's cursor into u_select. Three quarters of them came from the hold repair on the global routes. In the routed layouts the capture clock of exactly those slices arrives 1 to 4 ps later against its band than in release 1.1, and that of slices 0 and 2 does not.

Likely: the new tree of release 1.3 hung slices 1, 3 and 4 on later leaves. A band-to-slice step has no logic, so its hold slack before repair is the band register's clock-to-output less the skew, the 8 ps uncertainty and the 15 ps margin, which leaves many such steps within a few picoseconds of the margin. A few picoseconds more skew therefore take many of them across it, and about one and a half buffers go on each. The heavy setup repair after release 1.3's tree (8,870 cells against 2) and its rebuilt cones may add to the u_select steps, which pass through logic, but no report separates that effect. The slack of each step before the repair is not kept in any report, so the margin that each step lost could not be read directly.

The M6 short among the supply shapes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router of release 1.3 (5_2_route.log) leaves one violation uncounted:

.. code-block:: text

   [WARNING DRT-9916] 1 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Short on M6); check_drc lists them.

supply_short.tcl runs check_drc with the fixed pairs on the routed database, and lists exactly one violation in each of release 1.0 (base/5_2_route.odb), release 1.1 (seed_clamp/6_final.odb) and release 1.3 (spares/5_2_route.odb and 6_final.odb):

.. code-block:: text

   violation type: Short
           srcs: net:VSS obstruction:
           bbox = (186.0380, 93.2490) - (305.7520, 93.2500) on Layer M6

The same line stands in release 1.0's route log, in release 1.1's ECO log (seed_clamp/7_eco.log) and in the ECO stage on release 1.3's database.

.. list-table:: The two shapes
   :header-rows: 1

   * - Shape
     - Source
     - Extent on M6 (um)
   * - VSS stripe, 0.288 um wide, centred at y = 93.393
     - power grid (flow/pdn.tcl), SPECIALNETS of the routed DEF
     - x 1.320 to 305.752, y 93.249 to 93.537
   * - routing obstruction, 0.1 um band along the notch's top face
     - flow/grt_pre.tcl, BLOCKAGES of the routed DEF
     - x 186.038 to 310.230, y 93.150 to 93.250

The marker is the 1 nm by 119.7 um overlap of the lowest full-width VSS stripe above the notch with the band that grt_pre.tcl lays on every horizontal layer to keep wires off the notch's top face. The band ends at notch_y + 0.1 um (93.250) and the stripe's lower edge lies at 93.249. An obstruction is not drawn in the GDS and belongs to no net, so this is a marker of the router alone and not a short between two nets. Between y = 92.8 and 94.0 um the only supply shapes on M6 are this VSS stripe with its vias and the VDD stripe centred at y = 93.777 with its vias, whose lower edge lies 0.096 um above the VSS stripe's upper edge. The stripe's lower edge is 0.099 um from the notch's top face, above the wide-metal space of 0.072 um that grt_pre.tcl keeps.

The sign-off run of release 1.3 (build/signoff/review_spares) agrees:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc (258 rules of the deck)
     - passed. Of the 66,498 markers (all counted as stock markers), none is an M6 width, spacing or short rule, anywhere on the die. Within x 185.9 to 306 um and y 92.9 to 93.6 um there are only 2 V5.M6.AUX.2 and 21 V6.M7.AUX.2 markers on the grid's vias, a kind that stands at vias all over the die (15,723 and 8,647)
   * - lvs
     - passed, 0 shorts and 0 of 72,252 nets open. The routing check counts 72,250 signal nets, so VDD and VSS are among the 72,252. The sign-off notes that asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted
   * - routing
     - passed, 0 shorts and 0 violations

What settles the question is check_drc's own marker, which names one net (VSS) and an obstruction, together with the DEF's shapes. These show that no second net lies on the marker. The sign-off's trace of the GDS, which finds no short between VDD and VSS, confirms it, but it is a trace of metal and vias and not a device-level LVS. The marker is present in all three releases because the floorplan, power grid and grt_pre.tcl are the same. It could be removed by ending the band at the stripe's edge, but no change was made.

Scripts
~~~~~~~

The scripts are kept in scripts/review and flow/review; their outputs (the .tsv, .out and .rpt files named) were written to a scratch folder and are not kept:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - hold_rest.py
     - the rest by endpoint unit, register, launch and clock root, and one row per buffer (rest_rows.tsv, hold_rest.out). It imports scripts/hold_classes.py. Its classification repeats that of hold_classes.py, which would better become a function of that script
   * - hold_skew.tcl
     - clock arrivals and the worst hold path at the rest's endpoints, on the routed database (endpoints_*.tsv, clocks_*.tsv)
   * - skew_summary.py
     - clock arrival by unit and skew by launch and capture unit (skew_summary.out)
   * - leaf_pairs.py
     - every band-to-slice step with its leaves, distance and skew (leaf_pairs.out)
   * - supply_short.tcl
     - check_drc with fixed pairs on a routed database (supply_short_1.0.rpt, _1.1.rpt, _1.3.rpt)

Not checked: the hold slack of each step before repair, which no report keeps, and the other modes and the slow corner, since the rest's steps are within clk_core and are padded against the fast corner.
