Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. Each finding below comes with the case that fails, and the plan was fixed before the RTL was written. A second reading of the plan added rows 18 to 22. Rows 23 to 30 come from a review of the plan's section on the derivative on 256x256 SRAMs (release 1.5), by a reviewer who had no part in it and read only the requirements and the plan, before that release's RTL was written. Rows 31 to 41 come from a review of the plan's section Idle power (release 1.6) by a reviewer who had no part in it and read only the requirements and the plan. The first form of that release's RTL had been written and simulated by then, and the fixes went into the plan, the layout's scripts, the checks and the tests. The last column names the test or run that shows the fix, and its state.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 25 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The wrap word rotated by one amount: at p = 8,170 bins 0 to 16 land in columns 31 to 47, which the wrap row lacks, and row 0 takes bins 17 to 26
     - serious
     - The wrap word is split at the wrap, and its samples from bin 0 on rotate by (c + 17) mod 48
     - Model sub-model of the row scheme at every offset 0 to 47; bench run ``wrap`` (48 periods) compares all correlations
   * - 2
     - The replica stepped a whole period per pass (170 x 48 + 31 = 8,191 bits), so every pass computed the same lags
     - serious
     - The generator steps 31 - E bits at the wrap row, so a pass ends on the engine's next lag
     - Model sub-model of the engines for E = 2 to 8; bench compares all 65 correlations
   * - 3
     - Lags 0 to 63 dropped the pre-cursors, so with pre-cursors 0.03 and 0.18 the loss at Nyquist read 11.5 dB against 14.7 dB
     - serious
     - Lags -8 to 55, with h[k] at FFT word k mod 64
     - Model case ``precursor``; bench compares the loss table
   * - 4
     - Lock needed 64 error-free words, which an unequalized eye with 10% raw errors never gives, and had no timeout
     - serious
     - Mismatch counts over 16-word windows against a threshold, reseeding, loss of lock by error rate, a timeout with error code 1
     - Bench run ``lock``: cases ``err10`` (locks), ``nopattern`` and ``constant`` (error 1), ``lostlock`` (error 2)
   * - 5
     - A select reversal during a switch re-enabled the high-rate chain while the low-rate chain rose, so clk_core was the OR of two clocks
     - serious
     - A switch completes before the select is looked at again
     - Switching simulation with reversals and rst_n at random delays of 0 to 12 ns
   * - 6
     - At low rate the core left reset on clk_hi, ran a few edges, stopped, then ran on clk_lo, and a train_start in the first cycle was sampled on an untimed path
     - serious
     - rst_n stops the clk_hi chain and runs the clk_lo chain until the release (releases 1.0 to 1.6 stop both), then the chain of the synchronized rate starts, and the core's reset releases only once the mux reports it running
     - Bench run ``core_reset`` with train_start held through the release; switching simulation
   * - 7
     - Clock gates shut while idle kept synchronous resets from landing, so a gated lock unit kept its flag and preset_valid stayed unknown
     - serious
     - Every gate but the result read pipeline's, whose registers have no reset, is forced on while the core is in reset; the core clock runs for the edges that clear the outputs (see row 21)
     - Four-state simulation after reset; bench resets in mid-estimate and with a preset waiting
   * - 8
     - u_fft_ram (28 um tall) did not fit in the 28.2 um band between the SRAM row and the notch
     - serious
     - u_fft_ram in the left arm's upper right, beside the notch's left face; macros only in R0 and MY
     - Floorplan check in CI; placement run
   * - 9
     - Output budgets counted from the pin left the training outputs about 20 ps for the route after 310 ps of launch latency
     - serious
     - Only the sample bus is referred to the pin; every other budget counts from the mean clock arrival, and outputs come straight from registers
     - Sign-off timing in every mode at both corners
   * - 10
     - A clock gate near the root, enabled from a leaf register, left about 531 ps for the enable's route and logic
     - serious
     - Each gate's enable comes from a register beside it, and a unit that spans regions gets a gate per region
     - Sign-off gating checks; placed timing at the slow corner
   * - 11
     - "Write to the other set" collided with the next period's read at the wrap
     - minor
     - The write goes to the set not read in that cycle
     - RTL assertion, run by every bench run: no set read and written in one cycle
   * - 12
     - Subtracting the sum of h added an ADC offset to every tap, shifting bin 0 by 64c
     - minor
     - Subtract the correlation at lag 4,096
     - Model case ``offset``; bench compares the correlations and the loss table
   * - 13
     - The engine count range contradicted itself, and for 3, 5, 6 and 7 engines the lags past the last wrapped onto h[0]
     - minor
     - 2 to 8 engines are legal, passes are ceil(65 / E), idle engines write nothing, and 52,000 cycles is the figure at four
     - Model sub-model for E = 2 to 8
   * - 14
     - The die was sized without its margins, so the start was 54%
     - minor
     - The die is sized with the core margin
     - Utilization over the L in the floorplan check
   * - 15
     - A stage budget of 600 ps left 20 ps for a long wire between a late and an early sink
     - minor
     - Stages designed to about 550 ps, with a register every 100 um between regions
     - Placed timing at the slow corner
   * - 16
     - The 452 ps figure lies above clk_hi's own half period of 451.765 ps, so a literal check fails before any switch
     - minor
     - Every phase that the mux creates or shortens is at least 452 ps, and clk_hi's own phases are reported apart, at 1 fs
     - Switching simulation
   * - 17
     - A rate change during an estimate mixed two rates' words into one average
     - minor
     - The rate is latched at train_start, and a change ends the estimate with error code 3
     - Bench run ``ratechange``
   * - 18
     - Two separate copies of the rate select, one per word clock, could both see the other chain off at reset release and enable both, or miss a 1 ns pulse and enable neither
     - serious
     - The select is synchronized once, into clk_lo, and one controller derives both chains' requests from that decision, including the first start after reset
     - Switching simulation: select rising at the release of rst_n, 1 ns pulses at high rate
   * - 19
     - A silent lane gave an all-zero seed, the replica stayed at zero, and lock was declared with 0 mismatches, so presets were issued from a flat response
     - serious
     - An all-zero seed is rejected and the next valid word is tried, with the timeout still running
     - Model case ``constant`` (error 1); bench run ``lock``
   * - 20
     - The pattern phase during an adc_valid gap was undefined, and pausing it put the next word 48 UI early against the replica
     - serious
     - The phase advances 48 UI every core cycle; an invalid word counts as zero samples and is left out of the mismatch counts
     - Model case ``gaps``; bench run ``gaps_ready``
   * - 21
     - preset_valid, train_busy and train_done fell with rst_n and no clock edge, so the DSP could load a mixed preset word
     - serious
     - The outputs clear on core clock edges: rst_n reaches the controller through a synchronizer, so the core clock runs on for at least two edges, and the clk_lo chain then runs until the release (releases 1.0 to 1.6 stop both chains)
     - Bench run ``core_reset`` (outputs fall on edges while a preset waits); switching simulation
   * - 22
     - A preset waiting at a rate change stayed valid across the switch and could be taken by the DSP for the wrong rate
     - serious
     - A switch request reaches the core first: the core withdraws the preset on an edge of the old clock with error code 3, and only then is the clock switched
     - Bench run ``ratechange`` (rate change with a preset waiting)
   * - 23
     - The requirements give two sets of six 256x128 SRAMs and the static drop at 6 mW per 256x128, while the derivative has three 256x256 per set and no power figure for them
     - serious
     - None in the design: the derivative is the customer's own request for the retimer's next tape-out, with its own limits, which set 12 mW per 256x256 and 2 mW for the 64x64; releases 1.0 to 1.4 keep the requirements' 13 SRAMs
     - Sign-off of release 1.5 against its own limits (lock and ir checks, runs/wide_sram.rst)
   * - 24
     - The kit's view of the 256x256 gives about 3 to 4 mW at 1,106.77 MHz, so a drop analysis that took its power from the view would check the 3% limit at a quarter of the plan's 12 mW
     - moderate
     - The plan states that the 12 mW is the specification's figure and that the sign-off's drop analysis applies it to each macro; the view is typical only
     - Sign-off ir check with the limits' macro power (runs/wide_sram.rst)
   * - 25
     - Three spare clusters in a 24 um channel leave its top corners 31 to 32 um from a spare when clusters stand on the channel's centre line
     - moderate
     - The spare plan is derived again from the derivative's rows by the same greedy cover, which places clusters until every row point is within the radius, and the routed layout is held to the 30 um bound
     - ``make wide-spare-check`` on the routed layout (worst distance in runs/wide_sram.rst)
   * - 26
     - The upper half of each macro's write data came from slice 2k + 1's registers on another clock gate than the macros', so the common clock path ended above both gates and hold at the macro inputs took the gates' imbalance
     - moderate
     - One clock gate per channel for both slices and both macros (``u_cg_pair0`` to ``u_cg_pair2``)
     - Layouts wide-1 (a gate per slice) and wide-2 (a gate per channel): hold-buffer stages on the upper write data fell from 2,066 to 1,208 (lower half 576 and 624), runs/wide_sram.rst
   * - 27
     - Slice 2k + 1's copies of the macro controls are unloaded, so 120 registers of RTL are dead and mutants in them would survive
     - moderate
     - None: the slice module is shared, and the same lines drive the macros in slices 0, 2 and 4, so a mutant there changes the macros' controls and the bench sees it; synthesis removes the unloaded copies, so no cell is spent on them
     - Sign-off mutants and coverage on the derivative's RTL
   * - 28
     - The plan's adder-level counts were wrong (four half sums need two carry-save levels, three sums two fewer than six), a level costs 75 to 100 ps rather than 40 to 60 ps, and a 16-bin slice could send out two 8-bin sums, so adder depth does not decide the arrangement
     - minor
     - The plan gives the corrected counts and the real reason: the 8-bin slice, its wrap-row columns and the final adders are release 1.4's, tested and timed
     - None needed; the derivative's setup slack at sign-off
   * - 29
     - Floorplan figures: the pair-1 channel ends 2.7 um, not 2 um, left of the notch; slices 3 to 5 stood over the notch in release 1.3; two 256x128 are 33.44 um wide, not 33.25; the plan did not say how the 51.6% start is checked against 52%
     - minor
     - The plan's figures corrected; the floorplan check holds the placed utilization to 52% within 2 points
     - ``make wide-own-checks`` (floorplan check)
   * - 30
     - The rest of the plan still describes the 256x128 organization, and the plan did not say whether a 112 Gb/s grade is built on the 256x256 macros
     - minor
     - The derivative's section says that the sections before it describe releases 1.0 to 1.4 and that no 112 Gb/s grade is built on 256x256
     - None needed
   * - 31
     - The capture's enable terms were not defined, so a gap between the lock's busy flag and the averager's at the hand-off from lock to averaging could skip an edge: one word averaged twice and the next dropped, with no error
     - moderate
     - None needed in the RTL: the lock's busy flag stays 1 through averaging, in which it checks for loss of lock, and the averager's is 1 from the same start, so the two overlap from T0 + 2. The plan now defines the terms and the rule
     - Bench: every case compares every correlation with the model, the lock cases with failed windows and lock loss among them, on the RTL and the netlists (lp-signoff-3)
   * - 32
     - The hold budget at the sample bus pins was derived at the fast corner with the slow corner's clock arrival, and the arithmetic did not give the 60 ps quoted. The slow corner sets the pins' hold, and the new gate's clock delay adds to it
     - moderate
     - The plan derives the need per corner from release 1.5's measured arrivals and names the slow corner
     - ``flow/review/sample_hold.tcl`` on both layouts, both corners, func_hi and func_lo (sample-hold-1, runs/low_power.rst)
   * - 33
     - Nothing kept the flow from putting cells on a pin's net ahead of its AND cell, where they would switch with the bus while the capture is shut
     - moderate
     - The nets ahead of each AND cell are dont_touch from global placement on (``flow/isolation.tcl``), and a check holds every pin to its port buffer and one AND cell behind it, within 5 um. A first form of the check, on layouts without port buffers, failed on the second layout, where hold repair had put a buffer ahead of the AND cell on two pins, and the check fails on release 1.5's layout, whose port buffers drive hold buffers
     - ``make lp-isolation-check`` in ``make lp-own-checks``
   * - 34
     - The section named no idle target, and its expected figures did not add up: the capture's saving left nothing for the tree's share, the residual did not follow from the held classes, and the workload saving was not derived
     - moderate
     - The section states the release's targets and derives the residual from the held classes and the workload saving from the run's shut fraction
     - Power runs on the release's layout (power-8, runs/low_power.rst)
   * - 35
     - An AND cell's enable input stuck at 1 cannot be observed by scan, since ``open_q`` at 0 also shuts the capture's gates
     - moderate
     - None in the design: such a defect costs the isolation's idle saving only and leaves the function intact. The plan's section Test says that these 337 faults are untestable, and the README lists it
     - None
   * - 36
     - The isolation is open for the whole core reset, which costs power while the clock runs in reset
     - minor
     - None: the capture's gate is forced on in reset like every gate, a reset is short and rare, and the idle targets are after training
     - None needed
   * - 37
     - One register drives both gates and 337 AND cells, and the plan did not say where its clock comes from
     - minor
     - The plan says that ``open_q`` is a balanced sink of the always-on tree and drives the ENA pins beside it and the AND cells through a buffer tree of its own
     - Clock report (``make lp-clock-report``): all sinks within the skew limit; setup and hold of every mode in the sign-off
   * - 38
     - A rate switch during an estimate was not covered: the capture can stay open into the first edges of the new clock
     - minor
     - The plan's wake-up table says so, and that no word taken then is read
     - Bench: ``ratechange`` and ``abort_end`` compare the next estimate with the model
   * - 39
     - The cycle margin was quoted for the workload case only
     - minor
     - The plan says that every case keeps its count and that the worst case of the section Estimate stands
     - Bench: the estimate's cycle count of every case
   * - 40
     - The wake-up table and the text disagreed on when the capture shuts, and the early ends of an estimate were missing
     - minor
     - The plan gives the first edge not passed and the early ends
     - Bench: ``lock``, ``abort_end`` and the idle tests
   * - 41
     - Wording: words and samples, the mux ahead of the gates, and the new gates' names (``u_icg_*``) against the units' (``u_cg_*``)
     - minor
     - Wording fixed. The names stay, because every script finds gates by their cell (ICG), and the flow finds the capture's by their own names
     - None needed
