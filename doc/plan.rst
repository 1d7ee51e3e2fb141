gabbro-cle block plan
=====================

gabbro-cle estimates the loss of a receive lane's channel during link training and chooses the lane's equalizer presets. It is the channel-loss estimator of an ADC-based 106.25 Gb/s PAM4 receiver lane, and each of the sixteen lanes of the retimer carries one copy. The block registers the ADC word of 48 seven-bit samples, locks a PRBS13 replica to the far end's PAM2 training pattern, and averages a number of pattern periods into 8,191 bins of 16 bits, one per UI. The averaged period is correlated with the replica at 65 lags, the 64 of the pulse response and one at 4,096, far from it, whose correlation removes the offset that the m-sequence leaves off its peak. The difference gives the pulse response. A 64-point FFT of the pulse response gives the loss in dB up to Nyquist, and a reweighted least-squares fit splits it into constant, skin and dielectric terms. The fitted loss at Nyquist selects the CTLE peaking code, and the pulse response gives three DFE seeds. The presets leave on a 64-bit valid/ready port to the lane's DSP equalizer.

The block is one flat level, ``gabbro_cle``, in the ASAP7 kit, with 13 SRAM macros. Its core clock runs at 1,106.77 MHz at high rate and 537.11 MHz at low rate. The ports, registers and their protocols are given in the interface specification (interface.rst). This document gives the arithmetic, the pipeline, the memories, the clocking and the floorplan.

Estimate
--------

An estimate starts when the training port accepts ``train_start`` and runs these phases in order. Cycle counts are core clock cycles at the default of 256 averaged periods, a continuous ``adc_valid`` and a clean lock, with E lag engines.

.. list-table::
   :header-rows: 1

   * - Phase
     - Unit
     - Cycles
   * - Lock: seed word 4 and its 16-word window, then 3 words of decision
     - cle_prbs_lock
     - 24, and about 100 more at a raw error rate of 10%
   * - Averaging, 256 x 8,191 UI
     - cle_avg_ctrl, cle_avg_rotate, cle_avg_slice
     - 43,686
   * - Correlation, ceil(65 / E) passes of 171 rows, with the last write-backs
     - cle_corr_ctrl, cle_corr_replica, cle_corr_lane
     - 171 ceil(65 / E) plus 8
   * - Offset removal into the FFT memory
     - cle_fft
     - 67
   * - FFT, 6 stages of 32 butterflies
     - cle_fft
     - 420
   * - Loss in dB, 33 bins
     - cle_loss_db
     - 43
   * - Fit, 4 iterations
     - cle_fit
     - 1,290 to 1,650
   * - Select and DFE seeds
     - cle_select
     - 51
   * - Hand-offs between units and the preset register
     -
     - 5

The requirements give a correlation pass of 171 x 64 / E cycles. The 65th lag costs one more pass of 171 rows where E divides 64, so the correlation takes 5,651 cycles against 5,472 at two engines, 2,915 against 2,736 at four and 1,547 against 1,368 at eight, and misses that figure. The estimate's cycle count runs from the clock edge that accepts ``train_start`` to the first edge at which ``preset_valid`` is 1. The specification's limit is 52,000 cycles, stated at four engines. The workload run of the testbench measures 48,861 cycles with four engines and 51,597 with two, so every legal engine count meets the limit on a clean lock. With two engines the margin is 403 cycles, and a lock at a raw error rate of 10% uses about a quarter of it. The block is built with two engines, which come nearest the planned size (see runs/).

Arithmetic
----------

Every quantity below is an integer, and the reference model computes each of them exactly as written. ``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``trunc`` is a division rounded toward zero, and ``clamp(v, lo, hi)`` limits v to that range.

Samples and UI numbering
~~~~~~~~~~~~~~~~~~~~~~~~

``adc_data[7i+6:7i]`` holds sample i of the word, i = 0 to 47, in two's complement (-64 to 63). Sample 0 is the earliest UI. The sliced bit of a sample is 1 when the sample is 0 or more. A word sampled at an edge where ``adc_valid`` is 0 is an invalid word. Its samples count as 0 in the averager and are left out of every mismatch count, but the line keeps running, so every clock edge advances the UI by 48, valid or not.

Edges are counted from T0, the edge that accepts ``train_start``. The word sampled at edge T0 + d is word d.

PRBS13
~~~~~~

The training pattern is PRBS13 with the recurrence r[n] = r[n-1] xor r[n-2] xor r[n-12] xor r[n-13]. Its period is 8,191 bits, 4,096 ones and 4,095 zeros. For correlation a bit is taken as x = +1 for a one and x = -1 for a zero.

Lock
~~~~

1. The seed candidates are the valid words d = 4 to ``LOCK_TIMEOUT``, taken in order while no window is open.
2. The seed is the sliced bits of samples 0 to 12 of the candidate, r[0] to r[12]. A seed of all zeros is rejected, since the replica would stay at zero, and the next valid word becomes the candidate.
3. The replica continues the seed by the recurrence, with r[n] belonging to sample n mod 48 of word s + n div 48, where s is the seed word.
4. The window is the 16 words s + 1 to s + 16. Its mismatch count is the number of samples of its valid words whose sliced bit differs from the replica.
5. A count below ``LOCK_THRESH`` declares lock. Otherwise the next candidate is the first valid word from s + 20 on.
6. When no candidate remains and no window is open, the estimate ends with error code 1 (lock timeout).

With lock declared, averaging starts at word a0 = s + 20. The three words s + 17 to s + 19 give the decision its pipeline.

Averaging
~~~~~~~~~

P = ``AVG_PERIODS`` + 1 periods are averaged. Averaging word j, j = 0 to NW - 1 with NW = ceil(8,191 P / 48), is word a0 + j. Its sample i is UI u = 48 j + i, which falls into bin b = u mod 8,191. Samples with u of 8,191 P or more are dropped.

   bin[b] = sum of the samples of the averaging words that fall into bin b

Each bin is a 16-bit two's complement number and cannot overflow, since 256 samples of at most 64 in magnitude sum to at most 16,384 in magnitude. The averaging replica is x[u] = r[48 (a0 - s) + u], so x has period 8,191 and the correlator's seed is the replica state at the start of word a0.

Loss of lock is checked over complete windows of 16 averaging words, j = 16m to 16m + 15 with 16m + 15 < NW. A window whose mismatch count between the sliced samples of its valid words (all 48 samples of each, including any past 8,191 P) and x[u] exceeds ``LOL_THRESH`` ends the estimate with error code 2 (lock lost).

Correlation
~~~~~~~~~~~

The 65 lags are k_i = i - 8 for i = 0 to 63 and k_64 = 4,096. With x in plus and minus one,

   R_i = sum over b = 0 to 8,190 of bin[b] x[(b - k_i) mod 8,191]

Each R_i is a 32-bit two's complement number (its magnitude is below 2^27).

Off the main peak an m-sequence correlates to -1 per period, so R_i = P (8,192 h[k_i] - sum of h) + c P for an ADC offset c, and the lag at 4,096 lies far outside the pulse response. The difference removes both the off-peak offset and c:

   h[k] = (R_(k+8) - R_64) >>> 13, for k = -8 to 55

h[k] is P times the pulse response in ADC codes. Its magnitude is below 2^15. Lag 0 is the main cursor, and pre-cursors k = -8 to -1 are kept.

Spectrum
~~~~~~~~

h[k] is written as the real part of FFT word k mod 64, with a zero imaginary part, so the FFT's input is in natural order and the pre-cursors change only its phase. The FFT is radix-2 decimation in frequency, in place:

.. code-block:: text

   for s in 0..5:
     half = 32 >> s
     for each group start g = 0, 2 half, 4 half, ... below 64:
       for j in 0..half-1:
         a = X[g+j];  b = X[g+j+half]
         X[g+j]      = a + b
         X[g+j+half] = cmul(a - b, W[j << s])

   W[t] = (round(16384 cos(2 pi t / 64)), round(-16384 sin(2 pi t / 64))),  t = 0..31
   cmul((dr, di), (wr, wi)) = ((dr wr - di wi) >>> 14, (dr wi + di wr) >>> 14)

The order of the butterflies within a stage does not change the result. Every real and imaginary part stays below 2^23 in magnitude, so 24-bit arithmetic holds them, and the memory keeps each in a 32-bit field. The output is F[f] = X[bitrev6(f)].

The power of bin f is P[f] = Fr^2 + Fi^2 for f = 0 to 32. Its base-2 logarithm in units of 1/256 is

.. code-block:: text

   L2(0) = 0
   L2(p) = 256 e + TAB[m],  e = floor(log2 p),  m = floor(p 2^8 / 2^e) - 256
   TAB[m] = round(256 log2(1 + m / 256)),  m = 0..255

and the loss in units of 1/256 dB, relative to DC, is

   loss[f] = clamp(((L2(P[0]) - L2(P[f])) 771) >>> 8, -32768, 32767)

where 771 is 10 log10(2) in units of 1/256. loss[0] is 0.

Fit
~~~

The loss over bins f = 1 to 32, y_f = loss[f], is fitted to a constant, a skin term in the square root of frequency and a dielectric term linear in frequency. The basis is scaled so that 64 stands for 1 at Nyquist:

   b0 = 64, b1_f = round(64 sqrt(f / 32)), b2_f = 2 f

The fit runs four iterations. The first weighs every bin w_f = 8. Each later one weighs bin f by the residual of the previous iteration's fit, e_f = y_f - fit_f with fit_f = (64 a0 + b1_f a1 + b2_f a2) >>> 6: w_f is 8 for abs(e_f) below 256 (1 dB), 4 below 512, 2 below 1,024 and 1 otherwise. No weight is zero, so the normal matrix stays positive definite. Each iteration solves the weighted normal equations by cofactors:

.. code-block:: text

   S_ij = sum over f of w_f b_i b_j      (i, j in 0..2)
   T_i  = sum over f of w_f b_i y_f
   C00 = S11 S22 - S12 S12    C01 = S02 S12 - S01 S22    C02 = S01 S12 - S11 S02
   C11 = S00 S22 - S02 S02    C12 = S01 S02 - S00 S12    C22 = S00 S11 - S01 S01
   D   = S00 C00 + S01 C01 + S02 C02
   N0  = C00 T0 + C01 T1 + C02 T2
   N1  = C01 T0 + C11 T1 + C12 T2
   N2  = C02 T0 + C12 T1 + C22 T2
   a_i = clamp(trunc(64 N_i / D), -32768, 32767)

a0 is the constant loss, and a1 and a2 are the skin and dielectric loss at Nyquist, all in units of 1/256 dB. The bounds that set the widths are every S_ij up to 2^20, every T_i up to 2^29 in magnitude, the cofactors below 2^41, D below 2^57 and 64 N_i below 2^79.

Select
~~~~~~

The fitted loss at Nyquist without its constant is nyq = clamp(a1 + a2, -32768, 32767). The CTLE peaking code is the number of thresholds t = 0 to 30 that nyq reaches (nyq >= T(t)), from the table of the estimate's rate:

   T_hi(t) = 768 + 256 t (3 dB in steps of 1 dB), T_lo(t) = 512 + 192 t (2 dB in steps of 0.75 dB)

A main cursor h[0] of zero or less ends the estimate with error code 4 (no main cursor). Otherwise the DFE seeds are the first three post-cursors over the main cursor, in units of 1/4,096, clamped to one main cursor:

   dfe_j = clamp(trunc(4096 h[j] / h[0]), -4096, 4095), j = 1 to 3

The clamp is the range of the equalizer's 13-bit tap register, which takes the low 13 bits of each seed. It was narrowed in release 1.1. Release 1.0 clamped a seed to -8,192 to 8,191, and a seed beyond one main cursor then wrapped to the wrong sign in the equalizer.

The preset word is given in the interface specification.

Averager and memories
---------------------

Bin b is held in row b div 48, column b mod 48. A row of 48 bins is 768 bits. Rows 0 to 169 are held in SRAM, and row 170, which holds only the 31 bins 8,160 to 8,190, is the wrap row in 496 flip-flops.

Rotation
~~~~~~~~

The averager keeps the pattern phase as a row r and a column c. A word whose first bin is 48 r + c is rotated by c, so that its sample i lands in column (c + i) mod 48. It then holds the tail of row r (columns c to 47) and the head of row r + 1 (columns 0 to c - 1). The head is held in registers for one word and joined to the next word's tail, so one row completes for every word, and the row's update needs one read and one write.

The word that spans the pattern wrap is split there. Its samples up to bin 8,190 are rotated by c, and go to the tail of row 169 and to the wrap row. Its samples from bin 0 on form the head of row 0, rotated by (c + 17) mod 48, since 8,191 mod 48 is 31. The rotator therefore has a second output, offset by 17 columns, and a select for each column. A word that starts inside the wrap row sends its first samples to the wrap row and the rest to the head of row 0. The phase advances by 17 columns at each wrap, so over 48 periods every offset from 0 to 47 occurs.

The wrap row is updated in place, each bin in the cycle that its sample arrives. It can be updated by two words in a row, which is why it is kept out of SRAM. A period of 8,191 UI spans 170.65 words, and 171 row updates per period cannot fit at one SRAM row update per word.

Row update
~~~~~~~~~~

Twelve ``fakeram_256x128`` macros (single port, 16.72 x 84 um, 218 ps clock to output, typical view only) form two sets of six. Column group g (bins 8g to 8g + 7 of a row, 128 bits) of set A and of set B sit in one facing pair, served by slice g. The instances are ``u_avg_ram_a0`` to ``u_avg_ram_a5`` and ``u_avg_ram_b0`` to ``u_avg_ram_b5``, behind the wrapper ``cle_sram_256x128``.

A row update reads the row from the set that holds its latest value, given by the row's home bit. Its sum is written to the set that is not read in that cycle, and the home bit follows. Every cycle has at most one row read and one row write, never in the same set, so the averager never stalls. A written bit for each row makes the first update of an estimate add to zero, so the memories need no clearing. The wrap row is cleared when averaging starts. In a cycle with no row read, the write may go to either set. The read address is registered at edge 0, the read data at edge 2 and the sum at edge 3, and the write is taken at edge 4. A row's read to its write-back is therefore 4 cycles. Rows are read in order, so no SRAM row is read again within 4 cycles of its read. The testbench asserts both rules.

Correlator
~~~~~~~~~~

The correlator reads rows 0 to 170 once per pass, one row a cycle, each from its home set, and the wrap row from its registers with columns 31 to 47 as zero. In each pass engine e takes lag index i = q E + e of pass q. An engine whose i is past 64 is idle and writes nothing.

Each engine's replica generator holds a PRBS13 state and produces the 48 replica bits x[48 r - k .. 48 r + 47 - k] of row r. It steps 48 bits a row, and 31 - E bits at the wrap row. A pass therefore ends E bits back from where it began, which is the engine's next lag, because a full period of 8,191 bits would return it to the same lag. At the first pass each engine loads the seed state advanced by 8 - e bits, and the engine that takes lag 4,096 loads the seed advanced by 8,191 - 4,096 = 4,095 bits. Both are fixed linear maps of the seed, so each is a network of exclusive-or gates. The generator sends each slice its 8 replica bits one pipeline stage ahead of the row data.

Slice g forms each engine's signed sum of its 8 bins (19 bits) from the 128-bit row that it has just read, so the wide row never leaves the slice. The six partial sums of each engine travel to its final adder and 32-bit accumulator in the band below the SRAMs. The accumulator updates in one cycle, and at the end of a pass its value is stored as R_i. The 65 results stay in registers, where the offset removal, the ring's result reads and the next estimate find them.

FFT memory
~~~~~~~~~~

The FFT uses one ``fakeregfile_64x64`` (two-port, 8.36 x 28 um), ``u_fft_ram``, behind ``cle_rf_64x64``, with one read and one write per cycle. A word holds a 32-bit real part in bits 31 to 0 and a 32-bit imaginary part in bits 63 to 32. A butterfly reads two words and writes two, so it takes two cycles, and each stage reads only after the previous stage's writes have landed.

The kit's model of the regfile has the wrong ports, and its model of the RAM ORs writes into the old contents, so both macros have behavioural models of the project's own in ``rtl/models``. The RAM model returns the addressed word one edge after a read, writes a whole word, and leaves its output unknown after a write and while not enabled.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk_hi
     - port, LC PLL word clock
     - 0.90353 ns
     - 27 ps
     - 8 ps
   * - clk_lo
     - port, ring PLL word clock
     - 1.86182 ns
     - 37 ps
     - 8 ps
   * - clk_scan
     - port, scan shift
     - 10 ns
     - 300 ps
     - 8 ps
   * - clk_ring
     - port, register ring
     - 10 ns
     - 300 ps
     - 8 ps
   * - clk_core
     - generated at the mux output, master by mode
     - master's
     - master's
     - 8 ps

The specification gives no uncertainty for scan shift, so it takes the ring's 300 ps, both being 100 MHz clocks from outside the PLLs. All clocks are asynchronous to each other, except clk_core to its master in each mode.

Clock mux
~~~~~~~~~

``cle_clock_mux`` is a glitch-free mux of clk_hi and clk_lo, followed by a static test mux that selects clk_scan when ``scan_mode`` is 1. ``train_rate_hi`` is synchronized once, into clk_lo, and a small controller on clk_lo makes every decision. Each word clock has its own enable chain, ending in a register on the clock's falling edge that opens an AND gate. The controller enables a chain only after the other chain's register has been seen off through a synchronizer, so the two gates are never open together.

A switch proceeds in this order. The controller sees the synchronized select differ from the running rate and raises a switch request to the core. The core aborts a running estimate or withdraws a waiting preset, on edges of the old clock, and answers that it is quiet. The controller then turns the old chain off, waits until it is seen off, records the new rate, turns the new chain on, waits until it is seen on, and drops the request. The core then resumes on the new clock. A switch, once begun, completes before the controller looks at the select again, so a select that changes meanwhile waits, and a pulse on the select shorter than two clk_lo periods either causes two complete switches or none.

Since each chain opens and closes only while its clock is low, the mux passes whole clock phases. The shortest phase that it creates is the low phase between the old clock's last falling edge and the new clock's first rising edge, which includes two synchronizers and so lasts several nanoseconds. clk_hi's own phases, 451.765 ps at 50% duty, pass unchanged and are reported apart from the figure of 452 ps.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Effect
   * - rst_n
     - clk_hi, clk_lo, clk_core
     - aborts an estimate, clears lock, the results' status and the outputs of the training and preset ports, and restarts the mux
   * - ring_rst_n
     - clk_ring
     - clears the ring node and the register file to their reset values

``rst_n`` enters the core through a reset synchronizer that asserts at once and releases only once the mux reports a running chain. The core's control registers have a synchronous reset, so their outputs change only on clock edges. The controller samples ``rst_n`` through a two-stage synchronizer without an asynchronous reset, so the running chain keeps clk_core going for at least two core edges after ``rst_n`` falls. Those edges clear ``preset_valid``, ``train_busy``, ``train_done`` and ``train_error`` while the neighbours still run. The controller then stops the clk_hi chain and runs the clk_lo chain until ``rst_n`` rises, so that the synchronous resets also land where ``rst_n`` falls while the clock is stopped, for a rate switch or at power-on.

After ``rst_n`` rises the controller stops the clk_lo chain and enables the chain that the synchronized select names. Once the chain is seen on, the core's reset synchronizer sees the mux running and releases the core two edges later. Every unit's clock gate but the result read pipeline's is forced on while the core is in reset, so the synchronous resets land. The read pipeline has no reset, and its gate stays shut in reset so that a fetched word holds while the ring domain samples it. Datapath registers have no reset. The ring domain reads ``core_ready`` from the last stage of the core's reset synchronizer, which ``rst_n`` clears without a clock edge, so that every core reset marks the settings for sending again. The level that tells the ring domain a settings copy still waits in the core is held at 1 while the core is in reset, because the ring domain sees it and ``core_ready`` through separate synchronizers, in either order, and SETTINGS_STATUS must not fall between the two.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core master
     - Case analysis
   * - func_hi
     - clk_hi
     - scan_mode 0, scan_en 0, mux select high rate
   * - func_lo
     - clk_lo
     - scan_mode 0, scan_en 0, mux select low rate
   * - scan_shift
     - clk_scan
     - scan_mode 1, scan_en 1

Clock gates
~~~~~~~~~~~

Every clk_core unit has its own clock gates (``cle_clock_gate``, an ICG whose test enable is ``scan_en``), shut while the unit is idle. A unit that spans regions gets a gate for each region. Each gate's enable comes from a register beside the gate with no logic after it, because the gate sits early in the tree and its enable path loses the gate's latency deficit. The enable register takes the unit's request for the next cycle, or the core's reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Clocks and resets
     - cle_clock_mux, cle_clock_gate, cle_sync, cle_reset_sync
     - clk_core mux, unit clock gates, synchronizers, reset synchronizers
   * - Capture
     - cle_capture
     - two register stages on adc_data and adc_valid, slicing
   * - Lock
     - cle_prbs_lock
     - seeds, windows, reseeding, lock, loss of lock, timeout
   * - Averager
     - cle_avg_ctrl, cle_avg_rotate, cle_avg_slice (six), cle_sram_256x128
     - rotation, row update sequencing, the wrap row, one column group per slice
   * - Correlator
     - cle_corr_ctrl, cle_corr_replica, cle_corr_lane
     - replica generators, per-slice partial sums, final sums, accumulators, results
   * - Front
     - cle_front
     - the capture, lock, averager and correlator, joined
   * - Spectrum
     - cle_fft, cle_rf_64x64, cle_loss_db
     - offset removal, FFT in the two-port memory, power and loss in dB
   * - Fit and select
     - cle_fit, cle_select
     - reweighted least squares, CTLE code, DFE seeds, preset word
   * - Back
     - cle_back
     - the spectrum, fit and select, joined
   * - Control and ports
     - cle_estimate_ctrl, cle_train_port, cle_preset_port
     - estimate sequencing, training handshake, preset valid/ready, settings and results in the core
   * - Ring
     - cle_ring_node, cle_regs
     - daisy-chained register ring on clk_ring, register file, transfers to and from clk_core

The RTL parameter ``LAG_ENGINES`` (default 2, legal 2 to 8) sets the number of lag engines, and so the size of the block. Each engine adds about 4,000 cells.

Unit interfaces
~~~~~~~~~~~~~~~

The front, the back and the control unit meet at these signals, all on clk_core. ``rst`` is the core's synchronous reset, active high.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - front_start
     - control
     - front
     - one cycle, in the cycle after edge T0
   * - abort
     - control
     - front, back
     - one cycle; every unit returns to idle and reports nothing more for this estimate
   * - lock_thresh[9:0], lol_thresh[9:0], lock_timeout[15:0], avg_periods_m1[7:0]
     - control
     - front
     - settings, unchanged while an estimate runs
   * - est_rate_hi
     - control
     - back
     - the rate at T0
   * - locked
     - front
     - control
     - lock declared in this estimate
   * - lock_timeout_err, lock_lost_err
     - front
     - control
     - one cycle, error codes 1 and 2
   * - corr_done
     - front
     - back, control
     - one cycle, all 65 results final
   * - corr_result[2079:0]
     - front
     - back, control
     - R_i in bits 32 i + 31 to 32 i
   * - back_done
     - back
     - control
     - one cycle, preset word final
   * - no_cursor_err
     - back
     - control
     - one cycle, error code 4
   * - preset_word[63:0]
     - back
     - control
     - the preset word
   * - loss_table[527:0], fit_coeff[47:0], main_cursor[15:0]
     - back
     - control
     - loss[f] in bits 16 f + 15 to 16 f; a0, a1, a2; h[0]

Floorplan
---------

The outline is a 3:2 rectangle W x H with its bottom-right corner, 0.4 W by 0.45 H, notched out for the lane's DSP equalizer. The core's area is 0.82 W H less the margins. The starting utilization is the area of the standard cells after scan insertion plus that of the macros, over the L-shaped core, and the specification sets it at 52%.

The synthesized netlist with two lag engines has 8,731 um2 of standard cells. The scan swap replaces 13,919 flip-flops by scan flip-flops 0.0729 um2 larger, which gives 9,746 um2, and the twelve 256x128 macros (16.72 x 84 um) and the 64x64 one (8.36 x 28 um) add 17,088 um2. At 52% the L-shaped core needs (9,746 + 17,088) / 0.52 = 51,604 um2. With W = 1.5 H and a core margin m of 1.08 um, which puts the core's corner on the site and row grid, the core is (W - 2m)(H - 2m) - 0.18 W H = 1.23 H^2 - 5.4 H + 4.67, so H = 207.0 um. On an even number of 0.27 um rows, H = 206.82 um and W = 310.23 um, and the notch lies above x = 186.14 um and below y = 93.15 um. The core is then 51,408 um2, and the floorplan starts at 52.2%. The sizes are derived again whenever the netlist's area moves, and each derivation is recorded in runs/.

The twelve averager SRAMs stand in one row along the top edge, as six facing pairs. Macros take only the orientations R0 and MY, so their M4 pins stay on a vertical edge. In each pair the set A macro is mirrored, so both macros' pins face a channel of about 12 um in which slice g sits. The pairs' backs abut with a 2 um halo. The band between the SRAM row and the notch is too low for the 28 um tall ``u_fft_ram``, which therefore sits in the left arm's upper right, beside the notch's left face.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Bottom-left arm, along the bottom edge
     - capture, lock, rotation, clock mux and tree root
   * - Bottom-left arm, upper part
     - averager control, replica generators, fit, training port on the left edge
   * - Bottom-left arm, upper right, beside the notch's left face
     - u_fft_ram and the FFT
   * - Band below the SRAM row
     - correlator final adders and accumulators, row update pipeline
   * - Band above the notch
     - loss in dB, select, preset port on the notch's top face
   * - Channels between facing SRAMs
     - averager and correlator slices
   * - Top-left corner
     - ring node and register file

The data flow goes up from the sample pins to the slices, down from the slices to the final adders, and right along the band to the presets at the notch. A wire between regions crosses a register every 100 um or so. The notch has no rows, a placement blockage and routing obstructions on every layer, and the power grid stops at its faces.

The clk_core tree is one tree for all modes, rooted at the mux near the word-clock pins. Its trunk runs straight through the left arm, as the tree builder lays it. A trunk up the notch's left face and along the band was built on the same placement and measured 36 ps more insertion, 15 ps more skew and about a thousand more hold buffers, so the trunk through the arm is kept. The SRAM clock pins are fed from the register tree after it is built. The sample bus's capture registers stay on the register tree. Clocked some 50 ps early they needed fewer hold buffers at the inputs but as many between the two capture stages, which have no logic between them, and the skew rose from 27 to 63 ps. Insertion from either word-clock pin is under 350 ps, and the skew of all sinks, SRAM clock pins included, is under 80 ps at the slow corner in both rate modes. Clock nets use M5 to M7.

The power grid has rails on M1 and M2, straps on M5 and M6, and M7 straps as the block's supply pins. M5 straps cross each SRAM to reach its M4 supply pins. The static drop is at most 3% per rail with 6 mW per 256x128 SRAM and 2 mW for the 64x64 one. Signals use M1 to M7.

Timing budgets
--------------

At func_hi, slow corner, a register-to-register stage has about 700 ps after setup uncertainty, setup, clock-to-output and 5% derates, and up to 80 ps less between a late and an early sink. RTL stages are designed to about 550 ps at the slow corner. The SRAM's read data is registered in its slice with no logic before the register, and SRAM inputs come straight from slice registers. The input bus has 496 ps after its 407 ps budget plus the capture registers' clock latency. The presets have 60% of the period after the register, less the register's own offset from the mean arrival. Synthesis maps to RVT and LVT cells, and SLVT cells are used only in timing repair, within the specification's 25% of instances.

The 112 Gb/s grade runs clk_hi, and clk_core at high rate, at 857.142 ps with the same uncertainties, so a stage has about 46 ps less, some 655 ps. The input bus has 471 ps after its 386 ps budget, and the presets keep 60% of the shorter period. The grade is its own layout of the same RTL at that clock, synthesized for it, on the same outline, notch, pins, macro places and power grid. The SRAMs' power scales with the clock, 6.4 mW per 256x128 macro and 2.2 mW for the 64x64 one, for the static drop. The clock mux must create no clk_core phase under 428.6 ps, half the grade's period.

Spare cells
-----------

From release 1.3 on, the 106.25 Gb/s layout carries spare cells, so that a logic change after tape-out costs metal masks only. The spares stand in 59 clusters spread over the whole standard-cell area. Each cluster holds 18 spare cells and two tie cells, in 3.3 um2 and about 12 um of row. No spare is connected to the logic, and the base layers of a cluster never change.

.. list-table::
   :header-rows: 1

   * - Kind (name)
     - Cell
     - Per cluster
     - Builds
   * - inv
     - INVx3_ASAP7_75t_L
     - 2
     - polarity fixes, the mux select, buffering
   * - buf
     - BUFx3_ASAP7_75t_L
     - 1
     - a delay or a drive on a long wire
   * - nand2, nor2
     - NAND2x2_ASAP7_75t_L, NOR2x2_ASAP7_75t_L
     - 2 each
     - an added qualifier on an enable, a decode term
   * - aoi21, aoi22, oai21, oai22
     - AOI21x1, AOI22x1, OAI21x1, OAI22x1 (LVT)
     - 1 each
     - and-or and or-and terms in one stage
   * - xor2, xnor2
     - XOR2x2_ASAP7_75t_L, XNOR2x1_ASAP7_75t_L
     - 1 each
     - a compare bit, parity, a sum bit
   * - mux2
     - AO22x2_ASAP7_75t_L
     - 1
     - a 2:1 multiplexer with one inv for the select (the kit has no mux cell)
   * - sdff
     - SDFHx1_ASAP7_75t_L
     - 2
     - a rising-edge register, scan or plain, as most of the design's registers
   * - dffr
     - DFFASRHQNx1_ASAP7_75t_L
     - 1
     - a register with an asynchronous reset, as the reset synchronizers
   * - dffn
     - DFFLQNx1_ASAP7_75t_L
     - 1
     - a falling-edge register, as in the clock mux
   * - tielo, tiehi
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - the cluster's tie-offs

A small change after tape-out is typically a missing qualifier on an enable or a flag, a wrong polarity, a compare bit, a select between two sources, or a register added to delay or synchronize a signal. Each takes one to four gates and at most two registers. The cluster therefore carries two of the kinds that such changes use most and one of the others, so that one cluster serves a change of up to about eight gates and two registers. A larger change draws on the neighbouring clusters, which stand about 50 um apart.

The spare gates are LVT. An inserted LVT gate is 20 to 25% faster than the same cell in RVT, and a metal-only change cannot swap the threshold later. The drive strengths are the fastest of each function at the distance bound below, among cells that the flow may use (the x1p5 and xp sizes are barred). The spare flip-flops are LVT too, so that a register added late does not limit its path. Their leakage is the price of this choice and is measured in runs/power.rst.

Tie-offs, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of every spare is tied through its own cluster's tie cells: SETN and RESETN of the dffr to tiehi (inactive), every other input, the clock pins among them, to tielo. Outputs are open. The spare flip-flops are therefore unclocked. They draw no clock power, the tree builder does not see them, and they add no skew or hold padding. An ECO that uses one connects its clock pin to the nearest leaf net of the clk_core tree, and its SETN or RESETN to the unit's reset where the new register needs one. The spare scan flip-flops have SE and SI tied low, and the spares are placed after the scan chains are stitched, so no chain holds one. A register added by an ECO therefore stays outside the chains, unless the ECO also links it into one (SI from a neighbouring chain flop, SE to scan_en), which is a metal change too and which the scan shift simulation then checks.

Spares, tie cells and tie nets are dont_touch from their insertion on, so that repair, the clock tree, hold padding, routing, filler and metal fill leave them as they are.

Placement
~~~~~~~~~

Every point of the standard-cell area, the channels beside the macros and the band around the notch included, must lie within 30 um (Manhattan) of a spare of each kind. A gate taken from a spare at that distance costs, at the slow corner, its own stage and up to 60 um of new wire over the connection it is inserted into (the spare 30 um from the load, and the driver beside the load). flow/spare_cost.tcl measures it with the platform's signal wire resistance and capacitance:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inserted at 30 um from its load
     - Worst case (60 um of new wire)
   * - inv (INVx3, LVT)
     - 27.8 ps, 3.1% of 903.53 ps
     - 49.7 ps, 5.5%
   * - nand2 (NAND2x2, LVT)
     - 35.7 ps, 4.0%
     - 57.6 ps, 6.4%
   * - aoi21 (AOI21x1, LVT)
     - 44.9 ps, 5.0%
     - 66.8 ps, 7.4%
   * - xor2 (XOR2x2, LVT)
     - 55.8 ps, 6.2%
     - 77.8 ps, 8.6%
   * - mux2 (AO22x2, LVT)
     - 49.5 ps, 5.5%
     - 71.5 ps, 7.9%
   * - nand2 in RVT (NAND2x1), for comparison
     - 59.1 ps, 6.5%
     - 81.1 ps, 9.0%

The cost grows by about 1.2 ps per um of distance at the bound, so a change of one or two gates at 30 um fits within the slack of every path that has more than about 60 to 80 ps. A path with less needs the nearest cluster, or a change placed in the cycle before or after.

The clusters are placed on a centred square lattice, which covers the plane with diamonds of radius R at a pitch of 2R. The design radius is 25 um: the cluster's cells stand within 3 um of its centre after legalization, which leaves about 2 um of the bound unused. The pitch is therefore 50 um, and a lattice point covers 1,250 um2. Over the 31,928 um2 of rows that would take 26 clusters in open area. The SRAM row cuts the area into 12 um channels 84 um tall, each of which needs clusters of its own, so scripts/spare_plan.py moves each lattice point to the nearest place where a whole cluster fits on rows, adds clusters by a greedy cover where points are left, and drops each cluster that others cover, over every offset of the lattice in 5 um steps. It keeps the fewest, 59. Each channel holds three clusters, at its mouth and at two heights. The plan is flow/spare_plan.txt, which the script writes from release 1.1's routed DEF, and ``make spare-plan-check`` makes it again and compares.

Release 1.3's layout (run spares-4, runs/spares.rst) reaches these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Standard-cell instances placed and routed, taps and fill left out (planned about 50,000)
     - 67,094
     - 68,156, or 68,274 with the tie cells
   * - Spare share of the standard-cell instances (1% to 3%)
     -
     - 1.56%, or 1.73% with the tie cells
   * - Starting utilization over the L, at placement (52%)
     - 52.9%
     - 53.3% (195.3 um2 of spare and tie cells)
   * - Worst distance from a point of the rows to a spare of each kind (30 um)
     -
     - 28.2 um

No cluster stands in the notch, which has no rows, or on the clock trunk's path. The trunk runs from the root buffer at the word-clock pins up the left arm to its first branch point, which the tree builder placed 70 to 100 um up the arm in releases 1.1 and 1.2. The keepout covers each trunk wire of those layouts widened by 4 um, the whole leg up the arm and the whole band between their branch points, and a cluster's anchor stands at least 5.5 um outside it.

Names and use in an ECO
~~~~~~~~~~~~~~~~~~~~~~~

Spare cells are named spare_cNN_KIND_I (cluster, kind and index, such as spare_c07_nand2_1), the tie cells spare_cNN_tielo and spare_cNN_tiehi, and their nets spare_cNN_lo and spare_cNN_hi. A metal-only ECO starts from the routed database that release 1.3 saves (``make spares-eco-start``). It picks for each new gate the nearest unused spare of the kind needed, by name and location, takes the spare's inputs off its tie net and connects them and its output to the logic, destroys the wires of the nets it touched, and routes them again incrementally, with the placement and every base layer unchanged. flow/spare_eco.tcl is that stage: it takes a list of pin moves (a spare pin onto the net of a logic pin, or a logic input onto a spare output), routes the touched nets again, and stops if any cell was added, removed, resized, moved or turned. ``make spare-eco-test`` runs it on the saved database with a harmless edit (tests/spare_eco/edits.tcl), a spare buffer's input moved onto a register output beside it. A spare that stays unused keeps its tie-offs. The ECO's own sign-off configuration holds placement and the clock tree frozen against release 1.3 and allows no added cell.

Derivative on 256x256 SRAMs
---------------------------

Release 1.5 has release 1.4's function on a different memory organization, for a retimer whose top prefers fewer and larger macros. Each set of six ``fakeram_256x128`` macros becomes a set of three ``fakeram7_256x256`` macros, so the block holds 7 macros instead of 13. The sections above describe the 256x128 organization of releases 1.0 to 1.4, and this section gives what release 1.5 changes. No 112 Gb/s grade is built on the 256x256 macros. The 256x256 macro is single port, 33.25 x 84 um (0.6% less than two 256x128 macros side by side), with the same 218 ps clock to output and 50 ps setup in its view. Its 512 data pins and 11 others lie on its left edge on M4 at a pitch of 0.144 um, which is three M4 tracks and half the pitch of the 256x128. Read data occupies the lowest 37 um of the edge, write data the next 37 um, and the address, enables and clock the top 5 um. The outline, notch, ports, pins and pin order are release 1.3's, so the top places the derivative where release 1.3 stood.

Memories
~~~~~~~~

Macro k of each set (k = 0 to 2) holds column groups 2k and 2k + 1, which are bins 16k to 16k + 15 of every row. Bits 127 to 0 of a word are group 2k and bits 255 to 128 are group 2k + 1, each in the bin order of a 256x128 word. Rows 0 to 169 keep their addresses, and the wrap row stays in flip-flops. The instances are ``u_avg_ram_a0`` to ``u_avg_ram_a2`` and ``u_avg_ram_b0`` to ``u_avg_ram_b2``, behind the wrapper ``cle_sram_256x256``. The home bit, the written bit and the rule that a row is read from one set and written to the other are unchanged, since they are per row and per set. The macro's own model has the same faults as the 256x128's, so the project models it as it models the 256x128.

Slices
~~~~~~

Two arrangements were weighed: three slices of 16 bins, each serving a whole macro word, or six slices of 8 bins, two per pair, each serving half of both macros' words. Adder depth does not decide between them. Each lag engine's partial sum of 8 bins is formed in two stages, four signed bins and the count of their zero replica bits into an 18-bit half sum, then two half sums into the 19-bit partial sum, and the correlator's final adder takes six partial sums through three carry-save levels and one carry-propagate adder. A 16-bin slice that sent out one 20-bit sum would need two more carry-save levels in its second stage (at 75 to 100 ps a level at the slow corner), and the final adder two fewer, which would take the second stage, the one that sets the layout's setup slack in releases 1.1 to 1.3 (+33 to +55 ps at the slow corner in func_hi), past the 550 ps to which stages are designed. A 16-bin slice that sent out two 8-bin sums would keep today's adders and stages exactly. The choice therefore rests on the design that exists: the slice of 8 bins, its wrap-row columns, its partial-sum bus and the final adders are release 1.4's, tested and timed, and only the wrapper and the wiring of the pairs change.

The derivative therefore keeps six slices of 8 bins, unchanged, two in each channel. Slice 2k registers bits 127 to 0 of both macros of pair k, and slice 2k + 1 bits 255 to 128. The macros of pair k take their enables, write enables and addresses from slice 2k's registers, and their write data from both slices, with slice 2k + 1's half in bits 255 to 128. Slice 2k + 1's copies of the controls are left unloaded, so synthesis removes them with the band-pipe bits that feed them (120 registers). They stay in the RTL, because the slice module is shared by all six slices and the copies of slice 2k are the ones that drive the macros.

Both slices of a channel and its two macros run on one clock gate, ``u_cg_pair0`` to ``u_cg_pair2``, where releases 1.0 to 1.4 had one gate per slice (all six with the same enable). With a gate per slice, the upper half of the write data would be launched on one gate and captured by macros on the other. The common clock path would then end above both gates, and the two gates' subtrees could differ by as much as the tree's skew. The first layout of the derivative, built that way, needed 2,066 hold-buffer stages on the 768 upper write-data pins against 576 on the 768 lower ones.

No pipeline stage is added or removed. The row update keeps its edges (read address at edge 0, read data at edge 2, sum at edge 3, write at edge 4), so a row's read to its write-back is still 4 cycles, and the averager control still asserts it in simulation. The estimate keeps its 51,597 cycles with two engines, 403 under the limit.

Floorplan
~~~~~~~~~

The three pairs stand in one row along the top edge, flush with the core's right edge, each set A macro mirrored (MY) so that both macros' pins face the channel between them, as in release 1.3. The channel width follows from what faces it and what must sit in it. Release 1.3's channel was 12 um wide (11.95 um between the macros on the site grid), faced 534 pins at a pitch of 0.288 um and held one slice, of which the read data, write data and control registers (about 400 flip-flops) stand beside the pins; placement filled 30 to 49% of the channel's area. A channel of the derivative faces 1,046 pins at half that pitch on the same 84 um and holds two slices, so its pin count, its M4 stubs and the registers that must sit at the pins all double. It is therefore 24 um wide, which keeps release 1.3's channel width per pin and per register. The pairs' backs keep the 2 um gap.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.5
   * - SRAMs in the row
     - 12 of 16.72 x 84 um
     - 6 of 33.25 x 84 um
   * - Channels and their width
     - 6 of 12 um
     - 3 of 24 um
   * - Pins facing a channel
     - 534
     - 1,046
   * - Row span, from the core's right edge
     - 282.64 um
     - 275.5 um (3 x (2 x 33.25 + 24) + 2 x 2)
   * - Left end of the row
     - 26.51 um
     - 33.65 um

The row's left end moves 7.1 um to the right, which widens the top-left corner of the ring node and register file. The ring pins above it stay where release 1.3 has them. The channels' centres are at 78.9, 171.4 and 263.9 um, against six at 49 to 286 um before. The channel of pair 1 ends 2.7 um left of the notch's left face, and that of pair 2 stands over the notch, as the channels of slices 3 to 5 did in release 1.3. The band between the memories and the notch keeps its 27.8 um, still too low for the 28 um FFT memory, which stays beside the notch's left face.

The row bus is the averager control word and each slice's row data, which leave the rotation in the left arm through one pipeline copy per slice (``u_avg_band0`` to ``u_avg_band5``). Each copy is placed along the way to its slice, so the bus to the right-hand channel runs up the left arm and along the band above the notch. Its longest route is now to the channel at 264 um rather than 286 um. The partial sums run the other way, from the channels down to the final adders in the band.

Power grid
~~~~~~~~~~

The grid is release 1.3's. The specification's figure for the derivative is 12 mW per 256x256 macro, the power of the bits of two 256x128 macros at the same row rate, and the sign-off's static drop analysis applies it to each macro instance. The kit's view of the macro is typical only and would give about a quarter of that. The M5 straps at a pitch of 5.4 um cross each macro and drop onto its M4 supply rails, which the 256x256 has at the same pitch as the 256x128, 109 for VDD and 110 for VSS. At 12 mW the wide macro draws 4.3 uW per um2, as a 256x128 at 6 mW, and the six draw 72 mW as the twelve did. The static drop is therefore expected near release 1.3's 0.75%, with the worst point beside the macros of the right-hand pair, which lie furthest from the M7 supply pins' feed in the left arm.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.3, with the seven macro clock pins taken off before it is built and hung one level above their nearest leaf afterwards. Both macros of pair k hang on the pair's gated clock, with both slices of the channel. Insertion from either word-clock pin must stay under 350 ps and the skew of all sinks, the seven macro clock pins included, under 80 ps at the slow corner in both rate modes.

Size
~~~~

The synthesized netlist of the derivative has 8,551 um2 of standard cells (release 1.4's RTL: 8,600 um2) and 13,882 flip-flops. The scan swap adds 13,882 x 0.0729 = 1,012 um2, which gives 9,563 um2. The six 256x256 macros and the 64x64 one take 6 x 2,793.0 + 234.1 = 16,992 um2, against 17,088 um2 for release 1.3's thirteen. In the fixed L-shaped core of 51,408 um2 the starting utilization is (9,563 + 16,992) / 51,408 = 51.7%, and 52.0% with the 175 um2 of the derivative's 53 spare clusters. The first form of the RTL, with a clock gate per slice, gave 8,521 um2, 13,885 flip-flops and 51.6%. The floorplan check holds the placed utilization, after the placer's buffers, to the specification's 52% within 2 points, as for the earlier releases. The outline is release 1.3's and is not derived again, since the top places the derivative in release 1.3's footprint. The spare plan is derived again from the derivative's rows (flow/spare_plan_wide_sram.txt), with the clock trunks of the released layouts kept clear.

Idle power
----------

Each lane of the retimer runs its estimator only during training and retraining, and for the rest of the time the block idles with the ADC streaming on the sample bus. Release 1.6 is release 1.5's derivative with the idle power recovered. Its function at the ports is release 1.5's, and its layout is new, in release 1.3's footprint. Its targets, each the block's own figure at the typical corner with power-7's harness, runs and windows, are at most 2.0 mW idle at high rate and 1.0 mW at low rate with the bus streaming (release 1.5: 5.54 and 2.76 mW), no more than release 1.5 with the bus held (2.21 and 1.15 mW), and no more on the workload (23.86 mW at high rate, and the sign-off's figure at most 108.9 mW). The figures below are each the block's own power at the typical corner, without the macros' views, from the power runs of release 1.5's layout (power-7) summed by instance class with ``flow/review/idle_classes.tcl`` and ``scripts/review/idle_breakdown.py``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.5, idle after training, mW
   :header-rows: 1

   * - Class
     - High rate, streaming
     - High rate, held
     - Low rate, streaming
     - Low rate, held
   * - Capture registers (674, clock not gated)
     - 1.709
     - 0.905
     - 0.830
     - 0.439
   * - Logic and repair buffers, nearly all behind the capture
     - 1.650
     - 0.035
     - 0.819
     - 0.035
   * - Clock tree above the gates (81 buffers)
     - 0.795
     - 0.795
     - 0.387
     - 0.387
   * - Hold buffers behind the sample bus pins (1,441)
     - 0.564
     - 0.000
     - 0.274
     - 0.000
   * - Port buffers of the sample bus (337)
     - 0.238
     - 0.000
     - 0.115
     - 0.000
   * - Other registers on the ungated clock (260: settings, results, preset word, training port, gate enables)
     - 0.351
     - 0.351
     - 0.170
     - 0.170
   * - Clock tree below the gates, the gates, the ring and word-clock domains
     - 0.107
     - 0.107
     - 0.099
     - 0.099
   * - The rest (inputs of gated registers, other hold buffers, spares, fill)
     - 0.119
     - 0.014
     - 0.065
     - 0.014
   * - Block without the macros
     - 5.535
     - 2.208
     - 2.759
     - 1.145

The capture registers (both stages of the 336 data bits and the valid bit) take every edge whether an estimate runs or not, as releases 1.0 to 1.5 specified. With the bus streaming, their outputs also toggle the logic that reads them, which is idle otherwise. The hold buffers and the port buffers toggle with the pins. The clock tree above the gates runs at all times and reaches the nine unit gates and the 934 registers on the ungated clock, of which the capture is 674. The input nets of the sample bus themselves, from the pin to the first cell, draw under 1 uW. Leakage is 0.077 mW of each idle figure, spread over the classes.

Measures
~~~~~~~~

Two measures are taken, both in the capture (``cle_capture``).

1. The capture's clock is gated. Two integrated clock gates, ``u_icg_low`` for samples 0 to 23 of each word (bits 167:0) and ``u_icg_high`` for samples 24 to 47 and the valid bit, run the two stages only while an estimate needs the bus. Their enable is ``front_start | start_q | lock_busy | avg_busy`` of the front end, registered once (``open_q``) as the other gates' enables are, and forced on in reset. ``front_start`` is 1 for the cycle after T0 and ``start_q`` for the cycle after that. The lock's busy flag is 1 from its start through the seed search, the windows and the whole of averaging, in which it checks for loss of lock, and the averager's busy flag is 1 from the same start until its last row update has left the pipeline. The two overlap from T0 + 2 on, so the enable has no gap from the start to the averager's last word, whatever the number of failed windows.
2. The sample bus is isolated at the pins. Each of the 337 pins drives its port buffer, which the sign-off requires at every port that switches, and the buffer drives one AND2 whose other input is ``open_q``, so while the capture is shut the bus behind the AND cells holds 0. Each port buffer stands at its pin in the bottom row and its AND cell in the row above, so that the hold buffers and every other cell behind it are still while the capture is shut. The two nets ahead of each AND cell are dont_touch from global placement on, because a repair buffer there would switch with the bus. A check on the routed layout holds every pin to one port buffer and one AND cell behind it, both within 5 um of the pin.

.. list-table:: Expected saving and cost
   :header-rows: 1

   * - Measure
     - Saving idle, high / low rate, streaming
     - Timing
     - Area and cells
     - Cycles
   * - Capture clock gates
     - about 3.4 / 1.7 mW (capture registers, the logic behind them, the capture's share of the tree)
     - clock path: one ICG in place of a tree buffer, at the root
     - 2 gates, 1 register (1.2 um2)
     - none
   * - Isolation at the pins
     - about 0.56 / 0.27 mW (hold buffers); the port buffers still switch (0.24 / 0.12 mW)
     - one AND2 in the sample bus's path, which adds to hold slack and takes about 15 ps of setup slack at the slow corner, against a budget of about 700 ps
     - 337 AND2 (29.5 um2), 1 enable net of 337 loads
     - none

With both, what is left idle at high rate is the held figure less the capture's clock pins, 2.21 - 0.91 = 1.30 mW, less the part of the always-on tree that served the capture and now lies behind its gates. The tree's 0.80 mW reaches 934 registers and 9 gates, of which the capture is 674 registers, so the idle figure is expected between about 0.7 and 1.3 mW at high rate with the bus held, and between about 0.4 and 0.7 mW at low rate. With the bus streaming the port buffers add 0.24 and 0.12 mW. On the workload the capture is shut for the last 7,884 cycles of the estimate and through the fetch that follows it, 52% of the workload run's 81.6 us, and there it saves what it saves idle, 3.4 to 4.1 mW, so the workload's figure is expected about 2 mW lower at high rate.

Two further measures were weighed and are not taken. Gates on the ungated enable registers (preset word, settings copies, main cursor and fetch select, 184 registers) would save about 0.2 mW at high rate, at the cost of five more gates whose enables are combinational and arrive late at leaf level. Moving the nine unit gates to the root would shorten the always-on tree, whose share after measure 1 is judged from the first layout. The targets are met without either, so both stay out unless the first layout misses a target.

Wake-up and latency
~~~~~~~~~~~~~~~~~~~

An estimate that starts at edge T0 sets ``front_start`` at T0, ``open_q`` rises at T0 + 1 and the gates pass edge T0 + 2, at which stage 1 takes word 2 with the isolation already open. Words 0 and 1 are not taken, and the first word that the lock uses is its first seed candidate, word 4, two edges later, so the capture could open two edges later than it does before a port would show it. No cycle is added, so every case keeps its cycle count (51,597 in the workload case) and the worst case of the section Estimate stays as it was. The enable falls when the lock and the averager are both idle, and the gates pass one more edge after that. In the workload case the first edge not passed is T0 + 43,713, three edges after the averager's last word. An estimate that ends early (lock timeout, lock lost, or a rate switch that aborts it) shuts the capture the same way, two edges after the lock and the averager stop, and a new start in any of those edges opens it again at its own T0 + 2 at the latest.

.. list-table:: What wakes the block
   :header-rows: 1

   * - Event
     - Capture
     - Other gates
   * - Training start (edge T0)
     - open from edge T0 + 2 until the averager's last word
     - as in release 1.5
   * - Ring access, settings copy, result fetch
     - stays shut, since none of them reads the bus
     - the result gate opens for a fetch, as in release 1.5
   * - Rate change or clock mux switch while idle
     - stays shut; the mux stops and restarts the core clock ahead of the gates as before
     - as in release 1.5
   * - Rate switch during an estimate
     - the estimate ends with error code 3 and the capture shuts two edges after the lock and averager stop, which can be after the mux has restarted the clock; any word taken then is never read
     - as in release 1.5
   * - Core reset (``rst_n``)
     - open for the reset like every gate, so both stages and the isolation follow the pins while the core clock runs in reset, and shut after it
     - forced on, as in release 1.5
   * - Ring reset (``ring_rst_n``)
     - no change, since the capture is in the core domain
     - no change
   * - Scan (``scan_en``)
     - both gates pass the clock on SE, as every gate does, and ``open_q`` is a scan register
     - as in release 1.5

Test
~~~~

The gates take ``scan_en`` on their SE input, so scan shift clocks both stages. The AND cells lie in the functional path to stage 1, not in the scan path, and ``open_q`` is in a chain, so the test pattern generator controls the isolation like any other logic. No test mode forces the capture open. An AND cell's enable input stuck at 1 cannot be observed, because ``open_q`` at 0 also shuts the gates, so stage 1 takes no edge in capture. Such a defect leaves the function intact and costs the lane the isolation's idle saving only, and these 337 faults are untestable by scan.

Clock tree
~~~~~~~~~~

The two gates and ``open_q`` stand in the second row at the word-clock pins, beside the clock mux that is the root, placed by ``flow/cts_pre.tcl`` from this plan and fixed there, because the tree builder moves gates that are merely placed. ``open_q`` is a sink of the always-on tree like the other enable registers and is balanced with them, and it drives the two ENA pins beside it and, through a buffer tree of its own, the 337 AND cells. The tree builder then builds one subtree under each gate over its stage registers along the bottom edge, where release 1.5 had that part of the tree on the ungated clock. An ICG's clock-to-output delay is longer than a buffer's, so insertion and skew are expected within about 10 ps of release 1.5's 309 / 312 ps and 23 ps, against the limits of 350 and 80 ps in both rate modes.

Hold at the sample bus
~~~~~~~~~~~~~~~~~~~~~~

The sample bus arrives at least 250 ps after the word clock's edge at the pin, at every corner, while the capture registers' clock arrives later at the slow corner than at the fast one. In release 1.5 the first stage's clock arrives 247 to 255 ps after the pin's edge at the slow corner and 149 to 158 ps after it at the fast corner (early arrivals, func_hi), so the slow corner sets the pins' hold. There each path needs about 5 ps of delay plus the register's hold time, the 8 ps of uncertainty and the flow's 15 ps margin, while at the fast corner it has about 90 ps to spare. Release 1.5 nevertheless carries 5.28 cells a pin between pin and register, the port buffer included, with a hold slack of +43 ps at the slow corner. The AND cell adds about 10 to 15 ps to each path, and any delay that the capture's gate adds to its clock adds to the need one for one. All of the pins' hold buffers lie behind the AND cells, so they are still while the capture is shut, and they cost power only on the workload.
