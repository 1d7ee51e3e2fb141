Release 1.2: the 112 Gb/s grade
===============================

The 112 Gb/s grade is a layout of its own of release 1.1's function at a word clock of 857.142 ps (56 GBd / 48 = 1,166.67 MHz). Its sources are release 1.0's RTL with the seed clamp patch, the copy that ``make eco-src`` makes, and its testbench is the locked one with the same patch. It runs as the flow variant 112g in build/grade_112g, with the settings of flow/config_112g.mk, which includes the base grade's settings, and the constraints of constraints/gabbro_cle_112g.sdc, which differ from the base grade's in the clk_hi period and the sample bus's late arrival (386 ps). Floorplan, outline, notch, pins, macro placement, power grid, scan, clock tree, repair and routing scripts are the base grade's. ``make grade-gds`` builds it from synthesis to GDS in about four minutes on eight threads.

Releases 1.0 and 1.1 are unchanged. After every change of this record, ``make gds`` rebuilt release 1.0's routed DEF and ``make eco-gds`` release 1.1's, and ``make release-def-check`` compares both with the SHA-256 that runs/ records for them (release-1.0.def.sha256, and release-1.1.def.sha256, recorded from eco-2's DEF a517e615...). The check was seen to fail when release 1.0's DEF was given as release 1.1's (``make release-def-check RELEASE_ECO_DEF=build/final/gabbro_cle.def``).

grade-1: the base grade's flow at the grade's clock
---------------------------------------------------

grade-1 ran the layout inputs of commit 6cfb890 unchanged. Synthesis for 857.142 ps gave 59,345 cells (release 1.0: 58,838), with a worst slack of -89.6 ps on its fan-out estimate of the wires, against -122.4 ps for release 1.0 at 903.53 ps.

At placement the worst slow-corner path in func_hi was -42.8 ps with ideal clocks (TNS -234 ps), from the partial sums of slice 5 to the correlator's final adders, the path that place-1 and place-2 found (runs/placement.rst). The start flop drives 14.3 fF across the band and takes 129 ps, and five full adders follow:

.. code-block:: text

   u_front/u_avg_slice5/u_lane/psum[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   14.26 fF  129.25  129.25
   _076473_/SN (FAx1_ASAP7_75t_L)                                                    70.58  303.47
   _088745_/SN (FAx1_ASAP7_75t_L)                                                    78.58  520.36
   _107124_/Y (AO22x1_ASAP7_75t_L)                                                   30.96  849.28
   u_front/u_corr_accum/final_sum[0][21]$_DFFE_PP_/D                  slack -42.78 (VIOLATED)

Release 1.1's placement reads +3.1 ps at 903.53 ps on the same report, and its routed layout signed off at +62.1 ps, so the repair after the tree and at global route recovered about 59 ps there. The trial global route used 14.6% of the resources with no overflow. The layout was therefore routed as it stood. The final adders were repaired on the way, and the routed layout met every mode with the flow's extraction (+26.2 ps setup at the slow corner, +14.0 ps hold at the fast one), with no overflow and no detailed-route violation.

grade-signoff-1 ran the whole sign-off on it. Setup signed off at +30.8 ps and hold at +13.5 ps, but two checks failed:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 294 s
           fail synchroniser/u_clock_mux.enable_hi: u_regs.fetch_request to u_estimate_ctrl.u_results.u_request_sync.stage[0]:
           stage 1 of 2 (u_estimate_ctrl.u_results.u_request_sync.stage[0]) must feed one flip-flop of its own clock and nothing
           else, and feeds scan_out[5], u_estimate_ctrl.u_results.u_request_sync.stage[1]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gabbro_cle_112g: run once with --record, and commit it

Scan chain 5 ended on the first stage of the result fetch's request synchronizer. Its D comes from u_regs/fetch_request's QN through an inverter, and the stitching script's test for a first stage followed only buffers back to the other domain's flop. In release 1.0's layout the same stage lies inside a chain, which is why crossings passed there.

grade-2: no chain ends on a first stage behind an inverter
----------------------------------------------------------

The stitching script now takes the cells that a first stage's input may pass through from the setting SCAN_SYNC_PASS_CELLS. The grade's settings name buffers and inverters. The default stays buffers alone, so that the base grade's stitching is unchanged: ``make gds`` gave release 1.0's routed DEF again with the new script. In grade-2 chain 5 ends on u_estimate_ctrl/core_ready, and every chain is 919 or 920 flops long as before (171 on clk_ring).

grade-signoff-2 ran ``signoff run signoff/gabbro_cle_112g.toml --record -j 8`` on grade-2 (commit 4a2da17) in 35 minutes and passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 188 s
   PASS  crossings    12 of 12 items passed, 357 s
   PASS  slack        81 of 81 items passed, 467 s
   PASS  ir           2 of 2 items passed, 1357 s
   PASS  faults       1 of 1 items passed, 100 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gabbro_cle_112g: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - 112 Gb/s grade, grade-signoff-2
     - Release 1.1, release-2
   * - func_hi setup, slow / fast
     - +36.9 / +222.2
     - +62.1 / +259.4
   * - func_lo setup, slow / fast
     - +268.3 / +336.9
     - +296.9 / +363.3
   * - scan_shift setup, slow / fast
     - +268.3 / +336.9
     - +286.3 / +347.6
   * - hold, worst of every mode (fast corner)
     - +12.2
     - +11.3

The worst slow-corner path at 857.142 ps runs from the lock's group count to ``lock_ok`` (+36.9 ps). The next ones with the flow's extraction are the averager's half sums in slices 0 and 4, the FFT's write data and products, and the loss's cross products, all within 12 ps of it. The hold minimum is an SRAM write-data input of slice 5 at the fast corner. No further run was needed: every mode and corner closed with the base grade's flow, and the grade's RTL is release 1.1's without a change.

Watched figures
---------------

The clock tree is rebuilt on the planned trunk through the left arm. Insertion is measured from each word-clock pin at the slow corner in both rate modes (``make grade-own-checks``):

.. list-table::
   :header-rows: 1

   * - clk_core
     - 112 Gb/s grade, grade-2
     - Release 1.1, eco-2
   * - insertion from clk_hi / clk_lo, flow's extraction
     - 319.4 / 319.4 ps
     - 315.5 / 317.2 ps
   * - insertion from clk_hi / clk_lo, sign-off's extraction
     - 325.2 / 326.1 ps
     - 319.6 / 321.8 ps
   * - skew over all sinks, flow's / sign-off's extraction
     - 29.6 / 31.8 ps
     - 26.6 / 27.2 ps
   * - latest sink
     - u_fft_ram's clock pin
     - a slice 2 address register

The insertion margin to 350 ps fell from 28.2 ps to 23.9 ps on the sign-off's extraction, because the FFT memory's clock pin now arrives last, 2.5 ps after the latest register. The registers alone reach 316.8 ps (flow's extraction).

Hold buffers by the endpoint class that they serve (scripts/hold_classes.py on the routed netlists):

.. list-table::
   :header-rows: 1

   * - Class
     - 112 Gb/s grade, grade-2
     - Release 1.1, eco-2
   * - SRAM inputs
     - 1,331
     - 1,214
   * - sample-bus capture registers
     - 1,948
     - 1,982
   * - synchronizer first stages (clk_lo into clk_core in func_lo)
     - 19
     - 15
   * - scan shift paths
     - 309
     - 252
   * - the rest
     - 213
     - 322
   * - all
     - 3,820 of 67,118 cells
     - 3,785 of 66,578 cells

The sample bus remains the largest class. Its earliest arrival is the same 250 ps in both grades.

Other figures of grade-2: 67,105 cells without taps and fill, SLVT 4.3% of them (release 1.1: 3.2%), 52.9% utilization placed, die area 64,161.8 um2, static drop 0.82% on VDD and 0.81% on VSS with the grade's macro power, 51,597 cycles for the estimate. The frozen check found ports, pins, pin order and outline unchanged from release 1.1's routed DEF, and the floorplan check found the 13 macros where release 1.1 has them.

Own checks
----------

``make grade-own-checks`` passed on grade-2: the floorplan check on the placed DEF with the macros compared with release 1.1's, the clock report on both extractions, the SLVT share, the scan shift simulation through all 16 chains of the routed netlist (984 bits each, none wrong), the four-state simulation of the patched RTL at both rates with clk_hi at the grade's period, and the clock mux switching simulation at the grade's clock with the 428.6 ps bound (doc/clock_mux.rst). The macro comparison was seen to fail on a copy of release 1.1's DEF with one SRAM moved by a row, and ``make grade-clock-mux-fault`` shows the switching simulation failing on a bound of 22.4 ns, above its shortest created phase.

Not run on the grade: a trial of the final adders' placement, sizing or Vt changes, since none was needed, and the eco-report of release 1.1, which belongs to the ECO.

Open items of release 1.1 that the grade touches
------------------------------------------------

- The views check compares each timing model with flat timing from the same session that wrote it. The grade's views are checked the same way (views-3), so a fault shared by the model and its session would pass there too.
- The hand-off SPEF is the router's extraction. The grade's is too. Its flat timing shows a scan input's hold at -0.5 ps where the sign-off's extraction passes (runs/handoff.rst).
- The five neighbour wires that the ECO's detailed route moved belong to release 1.1's layout only. The grade was routed from scratch, and its views were not compared table by table with release 1.1's but bus by bus (``make grades-port-slack``).
