Release 1.5: the averager on 256x256 SRAMs
==========================================

Release 1.5 has release 1.4's function with each set of six 256x128 averager SRAMs replaced by a set of three ``fakeram7_256x256``, so the block holds 7 macros instead of 13. It is a new layout in release 1.3's footprint (outline, notch, ports, pins and pin order). Its sources are release 1.4's (``make flags-src``) with the patch in eco/wide_sram (``make wide-src``), and it is built as the flow variant wide_sram in build/wide_sram (``make wide-gds``, flow/config_wide_sram.mk). The plan is the block plan's section Derivative on 256x256 SRAMs, and the review of that plan is rows 23 to 30 of the design review.

Sources and testbench
---------------------

The patch adds the wrapper ``cle_sram_256x256`` and rewires ``cle_front``: pair k's macros ``u_avg_ram_a<k>`` and ``u_avg_ram_b<k>`` take bits 127 to 0 from slice 2k and bits 255 to 128 from slice 2k + 1, their controls from slice 2k, and both slices and both macros run on the pair's clock gate ``u_cg_pair<k>``. The slices, the correlator's lanes and final adders and every other unit are release 1.4's. The 256x256 macro has a behavioural model of its own (eco/wide_sram/models), written as the 256x128's.

The reference model and the testbench are release 1.4's with two new cases at the clamp's edges, generated for release 1.5 (``python3 -m model.gen_cases --release 1.5``). The quotient is trunc(4096 h[j] / h[0]).

.. list-table::
   :header-rows: 1

   * - Case
     - Averaged periods
     - h[0] to h[3]
     - Quotients of dfe1, dfe2, dfe3
     - Clamp flags
   * - dfe123clamp
     - 1
     - 15, -15, 15, -15
     - -4,096, 4,096, -4,096
     - 0b111
   * - seedlimits
     - 145
     - 4,113, 4,112, -4,115, 539
     - 4,095, -4,097, 536
     - 0b010

A quotient of 4,095 needs h[0] of 4,096 or more, since 4095 h[0] <= 4096 h[j] < 4096 h[0] has an integer solution only there, and -4,097 needs h[0] above 2,048. h[0] is about the number of averaged periods times the main cursor in ADC codes, and the main cursor shares the 7-bit range with a post-cursor of its size, so seedlimits averages 145 periods. Quotients of 4,096 and -4,096 come from h[j] = h[0] or -h[0] at any size. The bench compares indexes 0x01 to 0x04 (the preset word and the cursor) and 0x09 (the clamp flags) with the model's expected words for every case with a preset word, and both new cases are in its list of plain cases. The bench passed on release 1.4's RTL with them, and failed when the expected flags of seedlimits (0x09) or the low preset word of dfe123clamp (0x01) was changed by one bit.

The checks of index 0x09 were read again against the interface specification, section Results, and the paragraph on clamping before it, by a reader who had not read the RTL patch of release 1.4. The reading found the model, the expected files and the checks in agreement with the specification for every quotient that the cases reach, and changed the following:

- The specification calls a seed clamped where its quotient is 4,096 or more in magnitude, so a quotient of exactly -4,096 is flagged although the clamp leaves its value. Its sentence that a clamped seed reads -4,096 "like one that lies at the limit by itself" suggests an unflagged -4,096, which the rule never gives. The model and release 1.4 follow the rule, and dfe123clamp now holds that behaviour. The specification is not changed in this release.
- The rate-switch sweep of abort_end compared the flags read beside the preset word, but both words that it used had flags 0. The held word now comes from dfe123clamp (flags 0b111), so flags written apart from their word would show. The stronger check passes on release 1.4's RTL and on the derivative's. sweep-fault-1 (``make wide-sweep-fault``) ran the sweep on the derivative's RTL with eco/wide_sram/faults/flags_apart.diff, in which the select unit writes the clamp flags at an aborted finish while the preset word keeps the abort's rule: the bench failed with "clamp flags (result 0x09) 0x0000 beside preset word 0xc000fffc003a1b20 after a switch at T0 + 8585". Release 1.4's bench, whose held word has flags 0, passed the same faulty RTL, so the fault shows only with the stronger check. The target passes only where the bench fails the sweep on the flags, and was seen to fail when a harmless edit stood in for the fault. It runs in CI.
- Before this release no case reached a quotient of exactly 4,095 or -4,096, so a flag set one step inside the positive limit, or left clear at -4,096, could not be seen.

The bench passes on the derivative's RTL and netlists. Release 1.0's clamp, release 1.3's logic (0x09 reads 0) and a fault of the derivative, the wrapper writing the two column groups of every word swapped (eco/wide_sram/faults/swapped_groups.patch), each fail it as a fault entry of the sign-off.

Layouts
-------

Each layout ran ``make wide-gds`` on eight threads in about 5 minutes, with the floorplan judged at placement and global route before the first detailed route.

wide-1 (the first form of the patch, never committed, with a clock gate per slice as in release 1.4) placed 53.0% over the L, with setup at -0.2 ps on ideal clocks and a trial global route whose overflow cleared in four iterations. The tightest area was the notch's corner, 92% of what detailed routing can fill, as in release 1.3; the channels were not the limit. It routed with no violation and passed every sign-off check but the frozen check, which could not read release 1.3's DEF without the 256x128's LEF, and the record (wide-signoff-1). The configuration now names that macro for the frozen check only.

Hold at the macro inputs cost more than in release 1.3: 1,983 hold buffers on SRAM inputs against 1,336. Traced pin by pin (each buffer stage counted at every macro pin behind it), the upper write-data half, which slice 2k + 1 launched on a gate other than the macros', took 2,066 stages on its 768 pins, and the lower half 576. This is the review's row 26. wide-2 puts both slices of a channel and its two macros on one gate (commit 6ecdf65): SRAM-input hold buffers fell to 1,776 and the upper half's stages to 1,208 (lower half 624). The halves still differ by about two to one; that count's script was not kept.

hold-trace-1 traced the released layout (wide-3) again, on wide-signoff-3's own layout database and fast-corner extraction in func_hi, with ``flow/review/wd_hold_trace.tcl`` (OpenROAD) and ``scripts/review/wd_hold_summary.py``, added in the commit of this record. For each of the 1,536 write-data pins it follows the pin's own path back to the launching flip-flop, counting the hold buffers on it (a buffer that feeds both macros of a pair counts at each) and passing the one inverter that every path has behind the scan flip-flop's QN. It gives 1,438 buffers on the upper half's 768 paths (1.87 a pin) and 1,056 on the lower half's (1.38 a pin). It counts otherwise than the wide-2 figures above, which cannot be compared with it; both show the upper half costing more:

.. code-block:: text

   half   macro pins holds a_pin dist_um src_y_um pin_y_um launch_ck_ps slack_ps
   lower  all    768  1056  1.38    57.4    125.3    169.9        163.8     32.2
   upper  all    768  1438  1.87    35.1    165.2    188.3        165.5     27.4

   distance_um  lower_pins holds_a_pin  upper_pins holds_a_pin
    10-20               7        2.29         124        1.99
    20-30              15        2.00         132        1.94
    30-40              20        1.95         228        1.92
    40-50             135        1.36         156        1.86
    50-60             296        1.38          82        1.63
    60-70             185        1.16          24        1.50

The cause is mostly where the launching flip-flops stand. Both halves launch on the same gated clock (mean arrival 163.8 and 165.5 ps) into the same macro clock pin, and the arrival does not follow the buffer count (correlation 0.08). But slice 2k + 1's write-data registers stand 40 um higher in the channel than slice 2k's (mean y 165.2 against 125.3 um), near the upper write pins, which lie 18 um above the lower ones on the macro's edge; slice 2k's registers sit level with its read pins and the band below. The upper half's paths are thus 35 um long against 57 um (Manhattan, register to pin), and 484 of its 768 pins lie within 40 um of their register, against 42 of the lower half's. Below 40 um every path takes about two buffers, in either half. At 40 to 70 um the upper half still takes 0.3 to 0.5 buffers a pin more than the lower half at the same distance; that part was not traced (the routed wire may differ from the Manhattan distance). Nothing was changed in the layout for it: hold is met (+10.8 ps worst at FF), and moving the registers further from their pins would cost setup on the read-modify-write path.

wide-2's sign-off (wide-signoff-2) failed the electrical check alone: 30 pins over the 320 ps slew limit at the slow corner, all on branches of the scan enable in the channel of pair 0, worst 357.6 ps at u_front/u_avg_slice1/join_q[6]/SE behind the INVx1 rebuffer589, which drives nine scan enables over some 60 um. The flow's own route report on its extraction showed no electrical violator. Every mode holds scan_en constant (func_hi and func_lo at 0, scan_shift at 1), so the flow's timer gives those nets no slew and repair never sees them, while the sign-off times their slew all the same. A trial with a 20% slew margin on repair changed nothing on those nets (51 pins over, worst 374 ps). wide-3 (commit a7004e0) adds one electrical repair after global routing with scan_en free in every mode (flow/grt_post.tcl, REPAIR_SCAN_ENABLE): it found 7 slew violations, resized 20 cells and added 28 buffers on 19 nets, and the sign-off's electrical check then passed. Release 1.3's layout met the limit on the same nets without it.

The release is wide-3. Its routed DEF is recorded in runs/release-1.5.def.sha256, and a second ``make wide-gds`` in another build folder gave it byte for byte.

.. image:: ../doc/images/routed-wide_sram.png

The picture is wide-3's routed layout (``make doc/images/routed-wide_sram.png``): the six 256x256 macros along the top in three facing pairs, the 24 um channels between them, the FFT memory beside the notch's left face and the notch in purple.

Own checks
----------

``make wide-own-checks`` on wide-3: the floorplan check passed with the new organization (three pairs, set A mirrored, 23.99 um channels, 2 um backs, the row from x = 33.64 um, 275.49 um long, 53.1% over the L with the spares and 52.7% without) and fails with release 1.3's settings on wide-3 (channels not about 12 um) and with wide-3's settings on release 1.3 (channels not about 24 um). The scan shift passed through all 16 chains on the routed netlist (976 bits each, 13,849 flops), with the five clamp-flag registers now in chains. The four-state and clock mux simulations passed. The spare plan (53 clusters, made again from wide-3's floorplan rows) matched its recipe, and the spare check passed: 954 spares and 106 tie cells, 1.39% of the logic instances (1.54% with the ties), the worst point 28.05 um from a buffer at the top of pair 0's left edge, the nearest spare 8.4 um from the clock trunk. SLVT cells are 3.2% of 68,723 instances.

ECO start
---------

``make wide-eco-start`` saves wide-3's routed database with its netlist, constraints, parasitics, DEF, GDS, spare plan, chains and the spares' dont_touch report, with their SHA-256, as ``make spares-eco-start`` does for release 1.3. ``make wide-spare-eco-test`` ran the spare ECO stage on it with a harmless edit (tests/spare_eco/edits_wide_sram.tcl, spare_c18_buf_0's input moved onto a register output 16 um away): 1 pin moved, 2 nets rerouted, the router ended with no violation, and every one of the 196,064 cells stood as in the release.

Sign-off
--------

wide-signoff-3 ran ``signoff run signoff/gabbro_cle_wide_sram.toml -j 8 --record`` on wide-3 (layout inputs of commit a7004e0) in about 50 minutes beside the project's own checks, a power run and CI, and wrote the derivative's figures into runs/signoff.csv:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS gabbro_cle_wide_sram: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check compared ports, pins, pin order and outline with release 1.3's routed DEF and found no change. The IR drop is 0.75% on VDD (5.27 mV) and 0.74% on VSS, both worst at the FFT memory beside the notch, with 12 mW on each 256x256 macro and 2 mW on the 64x64, as the derivative's limits give them. The mutation check caught 27 of 30 and 17 of 20 (control). Its six survivors (cle_front.sv:54, cle_estimate_ctrl.sv:88, cle_loss_leading_one.sv:24, cle_fft.sv:314, cle_fit.sv:399, cle_avg_ctrl.sv:230) are mutants of lines that release 1.5 does not change, and each is, by file and line, one of the survivors analysed in the record of mutants; none lies in the wrapper or in the lines of cle_front that the patch rewires. Line and branch coverage are 99.3% and 98.9%. The three fault entries failed the bench as they must: the swapped column groups in the workload's preset word, release 1.3's logic at 0x09 of case reflection, release 1.0's clamp in reflection's preset word. The drc check ran on 135 of the die's 672 windows and does not judge the 71,539 markers in the 14 rules that stock blocks break too; lvs traced metal and vias to the cells' pins without device extraction; paths through the SRAMs and their power rest on typical-only views.

release-6 ran the same configuration with --release on the same layout at commit bdd9153: SIGNOFF PASS with 31 checks, its record check 16 of 16 against wide-signoff-3's figures.

wide-signoff-2 (on wide-2) had passed every other check the same way and failed only electrical, which wide-3 fixed (Layouts above). The worst hold of wide-3, +10.8 ps at the fast corner, is at a macro input (u_front/u_avg_slice0/ram_wd[27] to u_avg_ram_b0's wd_in[27]).

Against release 1.3
-------------------

Release 1.3's figures are those of spares-4, spares-signoff-1 and power-5 (its record and the README); release 1.4's power (power-6) is given where it is the nearer reference for the same function. Release 1.5's are wide-3's, wide-signoff-3's and power-7's (``make wide-power``, commit a7004e0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Macros, their area
     - 13 (12 of 16.72 x 84 um and the 64x64), 17,088 um2
     - 7 (6 of 33.25 x 84 um and the 64x64), 16,992 um2
   * - Standard-cell area placed, utilization over the L (with spares, without)
     - 53.3%, 52.9%
     - 10,735 um2 routed; 53.1%, 52.7% placed
   * - Cells after synthesis, placed and routed
     - 59,004; 68,274
     - 59,065; 68,723
   * - Hold buffers: SRAM inputs, sample bus, the rest (synchronizers and scan included)
     - 1,336; 1,869; 901 (4,106)
     - 1,776; 1,441; 833 (4,050)
   * - Wire length M2 / M3 / M4 / M5 / M6 / M7, total (um)
     - 68,892 / 129,453 / 106,032 / 84,354 / 64,193 / 32,589; 485,515
     - 73,559 / 132,247 / 119,501 / 85,651 / 79,076 / 32,879; 522,913
   * - Global route overflow, first routes and final; router violations, first pass and final
     - 2,025 tracks, 0; 4,947, 0
     - 6,340 tracks, 0; 4,673, 0
   * - Setup, func_hi, slow / fast
     - +44.1 / +255.8 ps
     - +48.7 / +252.1 ps
   * - Setup, func_lo, slow / fast
     - +293.3 / +360.5 ps
     - +297.3 / +363.4 ps
   * - Setup, scan_shift, slow / fast
     - +288.8 / +360.1 ps
     - +297.3 / +353.5 ps
   * - Worst hold, fast / slow corner
     - +10.6 / +22.6 ps
     - +10.8 / +34.6 ps
   * - clk_core insertion from clk_hi / clk_lo, flow's and sign-off's extraction
     - 319.2 / 320.3 ps; 322.9 / 323.7 ps
     - 309.0 / 312.4 ps; 313.2 / 315.8 ps
   * - clk_core skew, flow's and sign-off's extraction
     - 35.3 ps; 35.0 ps
     - 22.6 ps; 24.4 ps
   * - Static IR drop, VDD / VSS
     - 0.75% / 0.74%
     - 0.75% / 0.74%
   * - Power, high-rate workload: sign-off; own measurement with the macros' views, plus the 74.0 mW allowance
     - 119.43 mW; 45.13 mW (release 1.4: 45.13 mW)
     - 108.89 mW; 34.66 mW
   * - Power idle after training, bus streaming / held, high and low rate (own, with the allowance)
     - 81.2, 78.4 / 77.9, 76.9 mW
     - 80.4, 77.7 / 77.1, 76.0 mW
   * - Spares, worst distance to a spare of each kind
     - 1,062 in 59 clusters; 28.2 um (mux2)
     - 954 in 53 clusters; 28.1 um (buf)

What the wider macros cost or saved, from these reports:

- Area and power of the macros. The six 256x256 take 96 um2 less than the twelve 256x128. The specification's allowance is the same 74.0 mW. All of the 10.5 mW by which both power figures fall lies in the macros' own views: the kit gives the 256x256 the same energy a clock edge and the same leakage as the 256x128, so half as many macros draw half of it (10.80 against 21.34 mW on the workload, 0.90 against 1.68 mW idle). Without the macros the block draws 23.86 mW on the workload against release 1.4's 23.79 mW, and the clock tree 4.19 against 4.30 mW. The view's figures are the kit's estimate, and the saving is only as real as they are.
- Routing. The channels face twice the pins at half the pitch, and wire length rose 7.7%, most of it on M4 (+13.5 mm) and M6 (+14.9 mm), the layers that run across the channels and along the band. The first global routes overflowed three times as much, all of which the router cleared, and the tightest area stayed the notch's corner.
- Hold. Buffers on the SRAM inputs rose by 440, while those at the sample bus fell by 428, so the total is about the same. Both slices of a channel now write one macro, and the upper write-data half still takes more buffers than the lower half, mostly because its registers stand nearer their pins (hold-trace-1).
- Clock. Seven macro clock pins and three slice gates in place of thirteen and six gave 10 ps less insertion and 11 to 13 ps less skew.
- Timing, IR drop and spares are within a few picoseconds or percent of release 1.3's.

Hand-off
--------

views-6 ran ``make handoff views-check HANDOFF_RELEASE=1.5`` on wide-3 with the SS and FF views and SPEF files from wide-signoff-3's own extraction, and ``make views-signoff-ports HANDOFF_RELEASE=1.5 SIGNOFF_RUN=build/signoff/gabbro_cle_wide_sram``. The views check passed with 11,471 items. All 192 bus checks of the views' port slack are within the 2 ps tolerance of the sign-off's where the view is optimistic (worst +0.4 ps, adc_data hold at SS in func_lo), and no compared port has a negative slack (lowest +17.5 ps, train_rate_hi hold at FF). Where the view is more pessimistic than the sign-off (preset outputs 27 ps, preset_ready setup in func_lo 149 ps), the view's budgets are counted from another reference register, as the report notes. ``python3 scripts/compare_abstracts.py build/handoff-1.3/gabbro_cle.lef build/handoff-1.5/gabbro_cle.lef`` found the abstract equal to release 1.3's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles.

Weaknesses and what is open
---------------------------

- The upper write-data half of each macro needs more hold buffers than the lower half (1.87 against 1.38 a pin in hold-trace-1), mostly because its launching registers stand nearer their pins (35 against 57 um); at equal distance of 40 to 70 um it still takes 0.3 to 0.5 buffers a pin more, and that part was not traced.
- The scan enable's nets are repaired in a pass of their own because every mode holds scan_en constant; the flow's own timing reports still show no slew on them, so only the sign-off judges them.
- The power saving of the fewer macros rests on the kit's views, which give both macros the same energy an access.
- The specification's sentence on a seed that lies at the limit by itself reads as if -4,096 could be unflagged; the design and the model flag it, and the sentence is unchanged.
- No case reaches a quotient of exactly -4,095, the unflagged value beside the negative limit; a case that reached it saturated the fit's coefficients and was left out. "Where the division saturates" has no case.
- The six mutation survivors are release 1.0's, with the analysis of the record of mutants; no formal proof was run for them.
