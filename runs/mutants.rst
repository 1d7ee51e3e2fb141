Mutants
=======

The mutation check of the sign-off draws 30 mutants over all modules and 20 more in the control logic, and runs the testbench on each. Eight survived the whole run signoff-3 (run folder full3). This record gives the testbench's runs as they now stand, the analysis of each survivor against the interface specification and the RTL, and the verdicts of the mutation check on the final testbench (run folder tb-mutants, `signoff run signoff/gabbro_cle.toml --only lock,design,bench,mutants --out build/signoff/tb-mutants -j 4`).

Testbench runs
--------------

The sign-off allows 12 runs. A run takes a list of tests (``+test=lowrate,ratechange``), and each test starts by resetting both domains, exactly as it does at time 0, so every earlier test still runs with its own checks. The both_resets test runs five times, once from each start state, because Verilator sets the start state once per run. The workload run is unchanged and prints the estimate's cycle count.

.. list-table::
   :header-rows: 1

   * - Run
     - Start state
     - Simulated
     - Wall time
   * - test=workload
     - zeros
     - 82 us
     - 0.59 s
   * - test=lowrate,ratechange
     - zeros
     - 202 us
     - 1.26 s
   * - test=core_reset,ring_reset
     - zeros
     - 122 us
     - 0.78 s
   * - test=gaps_ready,lock
     - zeros
     - 102 us
     - 0.64 s
   * - test=cases
     - zeros
     - 211 us
     - 1.32 s
   * - test=wrap,ring
     - zeros
     - 107 us
     - 0.67 s
   * - test=abort_end,fetch_switch
     - zeros
     - 376 us
     - 2.04 s
   * - test=both_resets, seed 9
     - random
     - 126 us
     - 0.74 s
   * - test=both_resets, seed 10
     - random
     - 126 us
     - 0.77 s
   * - test=both_resets, seed 13
     - random
     - 126 us
     - 0.80 s
   * - test=both_resets
     - all ones
     - 126 us
     - 0.73 s
   * - test=both_resets
     - zeros
     - 126 us
     - 0.74 s

The figures are from the bench run tb-bench (`signoff run signoff/gabbro_cle.toml --only lock,design,bench --out build/signoff/tb-bench -j 4`), in which every run printed BENCH PASS and the twelve runs took 11.1 s of wall time together, within the bench's limit of 40 s. A random start state is set with ``+verilator+rand+reset+2 +verilator+seed+N``, all ones with ``+verilator+rand+reset+1`` and zeros with ``+verilator+rand+reset+0``. Each test has a watchdog of 250 us of simulated time (500 us for cases, both_resets and abort_end), armed as the test starts.

The seeds were chosen because the multiply-accumulate's overlap assertion fired before reset from them. With the assertion as it stood before its fix, in a scratch copy of the RTL, both_resets fails at time 0 from seeds 9, 10 and 13 and from all ones (``Assertion failed in gabbro_cle_tb.dut.u_back.u_fit.u_mac``) and passes from seed 7 and from zeros. With the RTL as committed all five runs pass.

Directed tests
--------------

abort_end ends an estimate of the precursor case at low rate with a rate switch at every edge from 12 edges before its preset would be offered to 2 edges after, with preset_ready at 0. Each estimate must end with error code 3 and no transfer, a preset that is offered must carry the model's word at low rate (the low-rate CTLE thresholds applied to the case's fitted loss), and the results window must hold either the previous preset word or the new one, the new one wherever a preset was offered. A complete estimate at high rate then must match the model in every result. The run prints where the window changed:

.. code-block:: text

   note: train_error 6 edges after the rate change at low rate
   note: train_error at T0 + 8594 + n; the results changed from n = -2, a preset was offered from n = 1

fetch_switch writes RESULT_INDEX 0 across the start of 45 idle rate switches, moving the switch 1 ns at a time from 40 ns before the edge that takes the packet's byte 3. The fetch must complete, and the status word must be the one from before the switch or the one after it (the rate bit changed and nothing else). After each switch the status word must show the new rate.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - full3
     - Change
     - Verdict in full3
     - Test or argument
     - tb-mutants
   * - 12
     - rtl/cle_front.sv:54, u_core_reset.stage[2] stuck at 0 as the condition of 'if (rst)', in the logic of u_front.tail_front, so the front's gate has no tail
     - survived
     - equivalent, see below
     - survived
   * - 19
     - rtl/cle_select.sv:211, '!abort' stuck at 1 in the logic of u_back.u_select.preset
     - survived
     - observable, allowed by the specification (abort_end)
     - survived
   * - 20
     - rtl/cle_estimate_ctrl.sv:87, u_settings.hold (switch_sync) stuck at 0 in 'switch_sync | core_quiet', in the logic of u_results.hold
     - survived
     - observable, allowed by the specification (fetch_switch)
     - survived
   * - 26
     - rtl/cle_loss_leading_one.sv:24, position_level[1501] inverted, bit 1 of the node of power bits 40 to 47
     - survived
     - equivalent, see below
     - survived
   * - 98
     - rtl/cle_fft.sv:314, '!abort' stuck at 1 in the logic of u_back.u_fft.write_enable_q
     - survived
     - equivalent, see below
     - survived
   * - 99
     - rtl/cle_fit.sv:399, 'rst || !active_q' stuck at 0 in the logic of u_back.u_fit.stage_valid_q
     - survived
     - equivalent, see below
     - survived
   * - 103
     - rtl/cle_front.sv:80, 'tail_slice != 4'd0' stuck at 0 in the logic of u_front.u_cg_slice1.enable
     - survived
     - equivalent, see below
     - survived
   * - 111
     - rtl/cle_avg_ctrl.sv:230, 'state != IDLE' stuck at 0 in the logic of u_front.u_avg_ctrl.avg_busy
     - survived
     - equivalent, see below
     - survived

Each survivor was also simulated beside the design, both fed from the same ports, through all 13 tests of the bench from all ones. Mutants 12, 26, 98, 99, 103 and 111 gave no difference at any output. Mutants 19 and 20 differed only in abort_end and fetch_switch, in the words those tests read over the ring, and in both cases the design's and the mutant's words pass the tests' checks.

The mutation check on the final testbench drew the same 50 mutants under the same numbers and gave the same verdicts as full3:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 455 s
   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

Observable mutants
~~~~~~~~~~~~~~~~~~

Mutant 19 lets select write its preset word into the results window when the abort of a rate switch reaches it in the cycle in which it finishes. In abort_end the window then changes from n = -3 instead of n = -2, with the same outputs otherwise. The specification has the window take the preset word when select produces it, a few edges before preset_valid rises, and gives no cycle for that, so an estimate ended 3 edges before its preset would be offered may leave either word. No check that rests on the specification can tell the two apart, so the mutant stays a survivor.

Mutant 20 lets the result fetch take a request in the two edges between the core's first sight of a switch request and its quiet answer. Such a fetch completes on the old clock with the status word of that edge (the old rate, and train_busy at 1 for a running estimate), where the design drops the capture and takes the request again after the switch. In fetch_switch the mutant returns the old-rate word in some steps where the design returns the new-rate one, and completes sooner. The specification has a fetch return the word as it stood at the core edge that took it and lets a fetch met by a switch complete after it, so both are allowed, and the mutant stays a survivor.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

A gate's enable register samples the request a cycle ahead, so a gate passes the two edges that follow the last cycle of its request.

Mutant 12 removes the front's tail. After its last request every front unit is already idle: its control registers are idle, or cleared by stop, by the first of the two edges, and the band registers take the cleared SRAM requests at the second, while corr_done and the lock's error flags are one-cycle registered pulses inside front_req. The registers that then stand frozen (rotator, replica generators, mismatch counts, band data) are loaded again from go, from the capture stage or at the first row of a pass before they are read, and front_start and start_q open the gate for the edge that takes go. The slices keep their own tail. No port sequence can therefore give another output.

Mutant 103 removes slice 1's tail. slice_req is 1 from avg_start to the last correlation stage, because averaging hands over to correlation without a gap and corr_busy covers the nine stages down to the accumulators, so the tail adds edges only after an abort or after the correlation. A slice stopped by an abort may keep an SRAM request in its input registers. That access takes place at the slice's first edge in the next estimate, before the estimate's first write-back. An estimate reads no row before it has written it (the written bits are cleared by go), and reads it from the set of its own last write, so the stray access is never read. The wrap row's columns are written afresh in the first period, and the lane refills long before the correlation.

Mutant 111 drops the WAIT_LOCK state from avg_busy, which only feeds front_req. The averager control waits in WAIT_LOCK from go until avg_start or stop, and over that span the lock unit is in SEARCH, WINDOW or GAP or holds lock_ok or lock_timeout_err, so lock_busy is 1. Both units take go and stop at the same edges, apart from lock_timeout_err, which the lock raises as it leaves SEARCH or GAP and which is part of lock_busy itself. front_req is therefore the same in every reachable state.

Mutant 98 sets the FFT memory's write enable in the cycle of an abort. The FFT's clock stops one edge after the abort, so the enable waits in its register and the write lands at the FFT's first edge of the next spectrum phase, or at a reset edge. The offset removal then writes all 64 words, with the read port off, before the first butterfly reads one, so the stray word is never read.

Mutant 99 leaves the fit's issue flag standing while the fit is idle. The fit's clock stops one edge after the abort, and its next edge is a reset edge or the edge that sees begin_q (or start together with abort). At that edge rst or the multiply-accumulate's flush (!active_q || begin_q) clears its valid stages, and begin_q clears the flag. The operand registers that the flag loads are written again by a loading issue before a product uses them, and pipe_busy is read only in DRAIN.

Mutant 26 inverts a position bit in the node of power bits 40 to 47, which matters only for a bin power of 2^40 or more. Every bin lies between -64 P and 63 P for P averaged periods (at most 256). F[0] is the sum of the 64 h[k], and the sum over k of R_(k+8) - R_64 is the sum over the bins of bin[b] (S_b - 64 x[b - 4,096]), where S_b is the sum of the 64 replica bits x[b - k]. Because the PRBS13 correlates to -1 off its peak, these weights sum to 0 and their magnitudes to 64 x 8,192, so the sum is at most 127 x 32 x 8,192 x P in magnitude. With the truncation of the 64 shifts, abs(F[0]) is at most 1,040,448 and P[0] at most 1.0825 x 10^12, below 2^40 = 1.0995 x 10^12 (F[0] has no imaginary part). For the other bins the weight of R_64 cancels, and the Cauchy-Schwarz inequality over the 8,191 bins gives abs(F[f]) of at most 512 P + 64, a power below 2^35.

Failed and unchecked
--------------------

None of the eight survivors is caught. Two are observable at the ports in a way that the specification allows, and six are argued to be equivalent. The arguments were made by hand from the RTL, and the paired simulation covers only the stimulus of the bench's tests. No formal proof was run for them, and the sign-off's own proof left all eight undecided.

abort_end sweeps one case at low rate, where the rate change reaches the core a fixed number of edges later. At high rate the switch request is sampled on clk_lo, and such a sweep would not reach every edge. fetch_switch uses idle switches only, so the status words it compares differ only in the rate bit.

Both new tests were seen to fail on a bad input, each on a scratch copy of the RTL. With ``~switch_answer`` removed from preset_load in cle_estimate_ctrl, so that a preset is loaded while the core answers a switch, abort_end fails and every other test passes:

.. code-block:: text

   BENCH FAIL abort_end: preset_valid is 1 while train_busy is 0 (at 265500.167 ns)
   BENCH FAIL 1000 checks failed in abort_end

With the core's rate bit updated only in reset (``core_quiet`` removed from the condition of rate_core), fetch_switch fails:

.. code-block:: text

   BENCH FAIL fetch_switch: status word 0x018a, expected 0x0102 (mask 0xfff7) after precursor (at 13104.980 ns)
   BENCH FAIL 23 checks failed in fetch_switch
