Mutants on the top-level bench
==============================

``signoff run signoff/acq_engine.toml --only mutants`` at commit f195f8b took 310 s and passed both bars: the
bench caught enough of the 30 mutants drawn over all modules and of the 20 drawn in control logic. Nine mutants
survived. With the better test for survivor 12 (commit 6da7837) the run at commit c4438db took 291 s and left
eight. Each needs a better test, and the design is not changed to remove any of them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Why the bench missed it
     - Better test
   * - 4
     - ``acq_clock_mux``, test clock pin inverted
     - no bench run uses ``test_mode``
     - the scan shift simulation through every chain (not written yet)
   * - 7
     - ``acq_channel_config``, a bit of the pending XA state of ``u_chan_l1c_data``
     - the L1C data partition never uses the L5 registers
     - a case that runs the partitions in swapped modes (not written yet)
   * - 12
     - ``acq_command_decoder``, block-length check held at legal
     - only an eight-pass dwell was refused
     - ``+case=snapshot_seven`` now also refuses a block of eight (commit 6da7837); caught at c4438db
   * - 29
     - ``acq_peak_tracker``, the empty-second term held at 0
     - a later sum always exceeded the zero left in the empty second
     - a block whose sums after the peak are zero; only the results unit bench can make one
   * - 90
     - ``acq_command_request``, a bit of the settle counter after a core reset
     - the SLVERR window is checked only against an upper bound of 32 cycles
     - a directed run that accesses in every cycle after the core reset
   * - 93
     - ``acq_legendre_server``, write-pending clear
     - Legendre writes are sparse, so a held pending flag is not seen
     - back-to-back Legendre writes read back through an L1C replica
   * - 102
     - ``acq_carrier_nco``, end of the L5 step multiply in ``u_chan_l1c_pilot``
     - L1C partitions do not use the scaled step
     - the swapped-mode case of survivor 7
   * - 107
     - ``acq_legendre_stream``, reset value of the fetch address
     - the address is loaded at every request
     - none found yet; a proof that no output depends on it would settle it
   * - 108
     - ``acq_legendre_server``, clock-gate enable held at 1
     - a gate held open changes only power
     - none in simulation; the power figure of the workload
