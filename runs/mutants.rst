Mutants on the top-level bench
==============================

``signoff run signoff/acq_engine.toml --only mutants`` at commit f195f8b took 310 s and passed both bars: the
bench caught enough of the 30 mutants drawn over all modules and of the 20 drawn in control logic. Nine mutants
survived. With the better test for survivor 12 (commit 6da7837) the run at commit c4438db took 291 s and left
eight. Each needs a better test, and the design is not changed to remove any of them.

The same run at commit 5a440eb (261 s) still left those eight. Four of them then got better tests in the
cases, without a new bench run and without changing the RTL, and the run on the changed bench took 256 s and left
four.

For the last four, two runs and two proofs were added. The design's bench already has its twelve runs, so the runs
``+test=test_mode`` and ``+test=clock_gating`` stand as an extra bench in ``signoff/acq_engine.toml``, on the same
testbench with ``tb/acq_legendre_clock_probe.sv`` added. An extra bench counts for coverage and mutants but not at a
release. The run at commit c3952d7 with these changes took 592 s on three cores and left survivors 90 and 102, and
a proof on each one's own module shows that neither can change an output.

The run at commit 7c19fc0 took 661 s on four cores. Its RTL mends four faults (the COMBINE remainder, the capture
restart, the FIFO write side's reset and the AXI side's view of a core reset), and its cases issue the capture
first. Mutant 93 survived it as well, because the ``workload`` case's store writes no longer met a store read
once the case's AXI traffic had moved. The sample-path unit bench now catches 93 on every run (below), which
sign-off's count does not include.

The run at commit 68173ae, whose RTL also mends the L1C replica at an insertion index of 10,224 and whose extra
bench runs the case ``expansion_end``, took 928 s on four cores, with the same bars met by the design's own bench
(96.7% and 80.0%) and the same survivors.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - commit 5a440eb
     - 27 of 30 caught, 1 proved equivalent
     - 15 of 20 caught
     - 4, 7, 29, 90, 93, 102, 107, 108
   * - commit 5a440eb with the cases below
     - 29 of 30 caught, 1 proved equivalent
     - 17 of 20 caught
     - 4, 90, 102, 108
   * - commit c3952d7 with the extra bench
     - 30 of 30 caught, 1 proved equivalent
     - 18 of 20 caught
     - 90, 102 (both proved equivalent below)
   * - commit 7c19fc0 with the extra bench
     - 30 of 30 caught, 1 proved equivalent
     - 17 of 20 caught
     - 90, 93, 102
   * - commit 68173ae with the extra bench, which runs the case ``expansion_end``
     - 30 of 30 caught, 1 proved equivalent
     - 17 of 20 caught
     - 90, 93, 102

The run at commit 7c19fc0 printed (the run at 68173ae gave the same two shares and the same three survivors)::

    PASS  mutants      2 of 2 items passed, 661 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/acq_command_request.sv:73: u_command_request.settle_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 3)
            note: survivor 93 (control): rtl/acq_legendre_server.sv:72: the value after 'write_pending <= 1'b0;' stuck at 0, in the logic of u_sample_path.u_legendre.write_pending
            note: survivor 102 (control): rtl/acq_carrier_nco.sv:119: 'scale_count == SCALE_LAST_BIT' stuck at 1, in the logic of u_chan_l1c_pilot.u_nco.step

Its ``mutants.csv`` gives mutant 4 as caught by ``acq_engine_tb.test=test_mode`` and mutant 108 as caught by
``acq_engine_tb.test=clock_gating,fe_period_ns=19.7``. At a release only the design's bench counts, which catches
29 of 30 and 16 of 20, both above the bars (26 of 30 and 14 of 20).

Caught by the new tests
-----------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Test that catches it
   * - 7
     - ``acq_channel_config``, bit 10 of the pending XA state of ``u_chan_l1c_data`` stuck at 0
     - ``+case=back_to_back``: the middle dwell runs the L1C data placement as L5 I and the pilot placement as L5 Q,
       each with a Doppler of its own (3,900 Hz and -5,100 Hz). The specification ties no mode to a placement, and
       only the L1C placements are swapped because the L5 placements have no Legendre stream. XA at chip 1,234 has
       bit 10 set.
   * - 29
     - ``acq_peak_tracker``, the empty-second term stuck at 0
     - ``+case=peaks``: both bands are zero over the pass-0 window, so block 0 sums to zero at every lag and lag 1
       must still fill the empty second place. The whole window has to be zero, because the rounding of the
       transform spreads any sample over every lag.
   * - 93
     - ``acq_legendre_server``, write-pending flag held for one cycle only
     - the sample-path unit bench (``tests/unit/sample_path``, not counted by sign-off): both streams start
       together, which gives eight store reads in a row, and one store write comes at each offset from -2 to 11
       cycles of that start, one offset a trial. A later stream reads the 14 words back. On the mutant it prints
       ``8 of 14 words lost at offsets 1 2 3 4 5 6 7 8`` and fails. The ``workload`` case, which rewrites store
       words while a stream runs, catches it only where a write happens to meet a read.
   * - 107
     - ``acq_legendre_stream``, the fetch address wrapping to word 4 instead of 0
     - ``+case=boc``: CODE_CHIP 4,700 takes the second Weil sequence of both L1C placements across the end of the
       store in pass 1. ``+case=doppler`` (CODE_CHIP 9,900) now does the same for the first sequence.
   * - 4
     - ``acq_clock_mux``, test clock pin of ``u_axi_clock_mux`` inverted
     - ``+test=test_mode``: the engine runs in test mode with ``scan_en`` low, with ``clk_core`` alone at the scan
       clock's 50 ns and ``clk_axi`` and ``clk_fe`` held still. The bench's AXI master then runs on ``clk_core``,
       reads and writes AXI and core registers, sends commands across the crossing (``test_commands_once``), and
       fails when an AXI output changes at any time other than a rising ``clk_core`` edge. With the mutant the
       slave's outputs move 25 ns after the edge, and later a read gets no response.
   * - 108
     - ``acq_legendre_server``, clock-gate enable held at 1
     - ``+test=clock_gating``: a probe bound to the ``sg13g2_slgcp_1`` cell of the server counts its gated clock.
       The clock must stand still under register traffic, after reset, between LEG_DATA writes (at most 32 core
       cycles after each response) and through a capture, and run 511 to 600 edges a pass in a dwell of two
       passes (1,054 on the RTL). With the mutant it toggles 991 times under the first register traffic.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Why no output can change
     - Proof
   * - 90
     - ``acq_command_request``, bit 1 of the settle counter after ``rst_axi_n`` inverted
     - with the bit read inverted the counter shows 2, 1, 0, 3, 6, 5, 4 and 7, so it still reaches 7 after seven
       cycles, and ``settled`` is its only reader. The bench checks that the first read after ``rst_axi_n`` alone
       is taken by ``clk_axi`` edge 12 (``+test=resets``) and sees edge 11 with and without the mutant.
     - equivalent by k-induction on the module, from reset and for any inputs
   * - 102
     - ``acq_carrier_nco``, end of the L5 step multiply in ``u_chan_l1c_pilot`` stuck at 1
     - the step is then loaded with every partial product, but the last load is the full product, in cycle 30 of
       the dwell's first pass. The step is read only by the phase load in cycle 40 and by sample-bus words from
       cycle 10,820. The swapped-mode dwell of ``+case=back_to_back`` runs this multiply and does not catch it.
     - equivalent by k-induction on the module, with the pass schedule as an assumption

Equivalence proofs
------------------

``tb/equivalence/run.sh`` patches a copy of the module with the mutant (``mutant90.patch``, ``mutant102.patch``),
puts it beside the unchanged module in a miter with shared inputs, and asks SymbiYosys for a k-induction proof
that the outputs are equal in every cycle. The miters also assert that the two copies hold the same state, apart
from the mutated register, so that depth 4 closes the induction. The work folder is ``build/equivalence``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Miter
     - Result
   * - 90
     - ``command_request_miter.sv``: both copies start in reset. The mutant's counter is asserted to hold the image
       of ours under 0, 3, 2, 1, 4, 7, 6, 5.
     - ``DONE (PASS, rc=0)``, successful proof by k-induction, under 1 s
   * - 102
     - ``carrier_nco_miter.sv``: both copies start in reset with their unreset registers equal. No sample word and
       no phase load comes in the 29 cycles of the multiply, nor a sample word in the four cycles before a dwell
       starts. The step is asserted equal whenever the multiply is idle.
     - ``DONE (PASS, rc=0)``, successful proof by k-induction, 12 s

The clock gate of the NCO is given by ``clock_gate_cell.sv``, the cell's function in a few lines, and Yosys's
``formalff -declockgate`` turns the gated registers into enabled ones. The proof of 102 rests on the pass schedule
at the partition's pins (phase load in cycle 40, sample words in cycles 10,820 to 11,840, passes at least 31,317
cycles apart), which is argued from the pass control and the scheduler and not proved at the top.

Each proof was seen to fail on a bad input, in a copy of ``tb/equivalence`` under ``build/mutant_probe``. Bit 0
of the settle counter inverted instead of bit 1 gives ``DONE (FAIL, rc=2)`` with a trace from reset. The step
loaded at count 27 instead of 28 is not proved (``DONE (UNKNOWN, rc=4)``, induction fails at depth 4), and a
bounded check of depth 40 on it finds the two steps apart after the multiply, in step 31 (``DONE (FAIL, rc=2)``,
7 minutes). Mutant 102 without the sample-word assumption gives ``DONE (FAIL, rc=2)``.

Not checked here: the mutants of the partition's own configuration, ``signoff/acq_channel.toml``, were not run.
The extra bench is not run on netlists, since gatesim takes only the design's bench.
