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
- The rate-switch sweep of abort_end compared the flags read beside the preset word, but both words that it used had flags 0. The held word now comes from dfe123clamp (flags 0b111), so flags written apart from their word would show. The stronger check passes on release 1.4's RTL and on the derivative's; it was not run against a design with that fault.
- Before this release no case reached a quotient of exactly 4,095 or -4,096, so a flag set one step inside the positive limit, or left clear at -4,096, could not be seen.

The bench passes on the derivative's RTL and netlists. Release 1.0's clamp, release 1.3's logic (0x09 reads 0) and a fault of the derivative, the wrapper writing the two column groups of every word swapped (eco/wide_sram/faults/swapped_groups.patch), each fail it as a fault entry of the sign-off.

Layouts
-------

Each layout ran ``make wide-gds`` on eight threads in about 5 minutes, with the floorplan judged at placement and global route before the first detailed route.

wide-1 (the first form of the patch, never committed, with a clock gate per slice as in release 1.4) placed 53.0% over the L, with setup at -0.2 ps on ideal clocks and a trial global route whose overflow cleared in four iterations. The tightest area was the notch's corner, 92% of what detailed routing can fill, as in release 1.3; the channels were not the limit. It routed with no violation and passed every sign-off check but the frozen check, which could not read release 1.3's DEF without the 256x128's LEF, and the record (wide-signoff-1). The configuration now names that macro for the frozen check only.

Hold at the macro inputs cost more than in release 1.3: 1,983 hold buffers on SRAM inputs against 1,336. Traced pin by pin (each buffer stage counted at every macro pin behind it), the upper write-data half, which slice 2k + 1 launched on a gate other than the macros', took 2,066 stages on its 768 pins, and the lower half 576. This is the review's row 26. wide-2 puts both slices of a channel and its two macros on one gate (commit 6ecdf65): SRAM-input hold buffers fell to 1,776 and the upper half's stages to 1,208 (lower half 624). The halves still differ by about two to one; the cause was not traced.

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
