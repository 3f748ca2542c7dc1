Runs
====

One row for each run that decided something. Setup figures are at the slow corner and hold at the worst corner,
with the derates and uncertainty of the specification. Rows up to the top on the partition views were read in
OpenROAD with the level's ``func`` SDC; the sign-off rows are the command's own figures over every mode and
corner. Area is standard-cell area without macros and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - first synthesis, four and two multipliers
     - 61b94a8
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 325,000 and 291,000
     - ``first_synthesis.rst``
   * - partition at two multipliers
     - f195f8b
     - partition
     - GDS
     - +1.49 ns
     - 0
     - +0.015 ns
     - 0
     - 0
     - 382,400
     - ``acq_channel_flow.rst``
   * - mutants on the top-level bench
     - f195f8b, c4438db
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - top on the partition views
     - c4438db
     - top
     - global route
     - +1.33 ns (placement)
     - 0
     - -0.23 ns (before the tree)
     - 0
     - 
     - 
     - ``acq_engine_place.rst``
   * - partition from an empty build folder, sign-off
     - 553ec98
     - partition
     - GDS, SIGNOFF PASS
     - +1.098 ns
     - 0
     - +0.028 ns
     - 0
     - 0
     - 386,489
     - ``acq_channel_signoff.rst``
   * - top, stock clock tree
     - de624d3
     - top
     - global route
     - 
     - 
     - -2.16 ns (flow's repair)
     - 0
     - 
     - 
     - ``acq_engine_routed.rst``, run 1
   * - top, obstruction-aware tree, first sign-off without DRC
     - de624d3
     - top
     - GDS
     - +0.614 ns
     - 0
     - -0.126 ns
     - 0
     - 0
     - 343,675
     - ``acq_engine_routed.rst``, run 2
   * - top, repair with the sign-off SDCs
     - work tree before fe8ecee
     - top
     - GDS
     - 
     - 0
     - -0.127 ns
     - 0
     - 0
     - 
     - ``acq_engine_routed.rst``, run 3
   * - top, port registers to the mean, full sign-off
     - fe8ecee
     - top
     - GDS, SIGNOFF FAIL (3 checks)
     - +0.479 ns
     - 0
     - -0.083 ns
     - 0
     - 0
     - 356,149
     - ``first_full_pass.rst``
   * - ECO on the routed top, two trials
     - f176202
     - top
     - GDS copy
     - +0.500 ns
     - 0
     - -0.008 ns
     - 
     - 0
     - 358,730
     - ``acq_engine_routed.rst``, ECO
   * - top after the ECO on the routed database, full sign-off
     - 7a28c8a
     - top
     - GDS, SIGNOFF OPEN (slack, clocks, goals)
     - +0.478 ns
     - 0
     - -0.014 ns
     - 0
     - 0
     - 358,698
     - ``first_full_pass.rst``
   * - top, new test clock taps and report branch, timing sign-off only
     - 82c4bf2
     - top
     - GDS (variant ``clk``), no ECO
     - -0.324 ns
     - 
     - -0.066 ns
     - 0
     - 0
     - 
     - ``top_closure.rst``
   * - top rebuilt, repair faults fixed, ECO by corner and mode, full sign-off
     - 78ff403
     - top
     - GDS, SIGNOFF OPEN (electrical)
     - +0.105 ns
     - 0
     - +0.032 ns
     - 0
     - 0
     - 357,644
     - ``top_closure.rst``
   * - partition after the kit ECO, full sign-off
     - eb33213
     - partition
     - GDS, SIGNOFF PASS
     - +1.383 ns
     - 0
     - +0.039 ns
     - 
     - 0
     - 388,004
     - ``kit_eco.rst``
   * - top after the kit ECO, full sign-off
     - eb33213
     - top
     - GDS, SIGNOFF PASS
     - +1.450 ns
     - 0
     - +0.021 ns
     - 
     - 0
     - 354,002
     - ``kit_eco.rst``
   * - floorplan-time global route of the top
     - 735e3e9
     - top
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``design_review.rst`` rows 12 and 13
   * - IR drop, flow estimate against sign-off
     - 735e3e9
     - partition
     - analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ir_drop.rst``
   * - clean ``make signoff``, frozen partition (sign-off PASS)
     - e81bbcc
     - partition
     - sign-off
     - +1.098 ns
     - 0
     - +0.028 ns
     - 0
     - 0
     - 386,489
     - ``clean_signoff.rst``
   * - clean ``make signoff``, frozen top (sign-off FAIL on hold)
     - e81bbcc
     - top
     - sign-off
     - +0.305 ns
     - 0
     - -0.061 ns
     - 0
     - 0
     - 356,849
     - ``clean_signoff.rst``
   * - clean ``make signoff``, top after the kit ECO (sign-off PASS)
     - e81bbcc
     - top
     - sign-off
     - +0.959 ns
     - 0
     - +0.036 ns
     - 0
     - 0
     - 357,970
     - ``clean_signoff.rst``
   * - top tree with partition-path branches on both sides (work build, stopped)
     - 64d7670
     - top
     - global route repair
     - -3.6 ns
     - 
     - 
     - 0
     - 
     - 
     - ``second_clean_signoff.rst``
   * - second clean ``make signoff``, frozen top (sign-off OPEN on setup)
     - 33b04ba
     - top
     - sign-off
     - -0.309 ns
     - -0.386 ns
     - +0.039 ns
     - 0
     - 0
     - 357,750
     - ``second_clean_signoff.rst``
   * - second clean ``make signoff``, top after the kit ECO (sign-off FAIL on hold)
     - 33b04ba
     - top
     - sign-off
     - +1.249 ns
     - 0
     - -0.058 ns
     - 0
     - 0
     - 359,170
     - ``second_clean_signoff.rst``
   * - ECO with a second slow and a last fast round, on that run's routed top (timing only)
     - 55b06cd
     - top
     - sign-off timing
     - +0.283 ns
     - 0
     - +0.039 ns
     - 
     - 
     - 
     - ``second_clean_signoff.rst``
   * - top rerun with the added ECO rounds, stamped copy of the second clean run's build (not clean)
     - 6d268e9
     - top
     - sign-off (frozen: DRC killed for memory; ECO: stopped after slack)
     - frozen +0.283 ns
     - 0
     - frozen +0.039 ns, ECO -0.109 ns
     - 0
     - 
     - 
     - ``second_clean_signoff.rst``
   * - top's kit ECO with the hold read again on the extraction, in the rerun's build (not clean, 4 threads)
     - af0e004
     - top
     - sign-off timing
     - +1.212 ns
     - 0
     - +0.036 ns
     - 
     - 
     - 
     - ``third_clean_signoff.rst``
   * - third clean ``make signoff``, partition frozen and after the kit ECO (both PASS, release PASS)
     - af0e004
     - partition
     - sign-off
     - +1.098 ns, ECO +1.290 ns
     - 0
     - +0.028 ns, ECO +0.050 ns
     - 0
     - 0
     - 386,489 and 387,873
     - ``third_clean_signoff.rst``
   * - third clean ``make signoff``, frozen top (sign-off PASS, release PASS)
     - af0e004
     - top
     - sign-off
     - +0.283 ns
     - 0
     - +0.039 ns
     - 0
     - 0
     - 357,760
     - ``third_clean_signoff.rst``
   * - third clean ``make signoff``, top after the kit ECO (sign-off PASS, release PASS)
     - af0e004
     - top
     - sign-off
     - +1.201 ns
     - 0
     - +0.040 ns
     - 0
     - 0
     - 359,923
     - ``third_clean_signoff.rst``
   * - partition kit ECO with pin buffers outside the macros, in the rerun's build (not clean, 4 threads)
     - 60debe5
     - partition
     - sign-off timing, routing and DRC
     - +1.378 ns
     - 0
     - +0.043 ns
     - 
     - 0
     - 
     - ``third_clean_signoff.rst``
   * - clock structure trials cs1 to cs7 on the third clean run's placement, tree stage
     - c869228 to 8857f98
     - top
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fourth_clean_signoff.rst``
   * - clock structure trial cs7, routed, sign-off slack, clocks, electrical and power only
     - 8857f98
     - top
     - route
     - +0.608 ns
     - 0
     - +0.083 ns
     - 0
     - 
     - 
     - ``fourth_clean_signoff.rst``
   * - fourth clean ``make signoff``, partition (sign-off PASS, release PASS; ECO sign-off PASS, release PASS)
     - 8857f98
     - partition
     - sign-off
     - +1.098 ns, ECO +1.378 ns
     - 0
     - +0.028 ns, ECO +0.043 ns
     - 0
     - 0
     - 386,489 and 388,064
     - ``fourth_clean_signoff.rst``
   * - fourth clean ``make signoff``, frozen top (sign-off PASS)
     - 8857f98
     - top
     - sign-off
     - +0.451 ns
     - 0
     - +0.060 ns
     - 0
     - 0
     - 344,966
     - ``fourth_clean_signoff.rst``
   * - view agreement trials va1 to va7 on the fourth clean run's top, partition variant ``pb``
     - 61d51ae to 63a407a
     - both
     - sign-off databases
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fifth_clean_signoff.rst``
   * - column-tap trials ``tap`` and ``tap2`` on the fourth clean run's placement, tree stage
     - 277950a
     - top
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fifth_clean_signoff.rst``
   * - fifth clean start, stopped (partition sign-off FAIL, electrical: SRAM input slew 0.614 ns)
     - 4f0aecf
     - partition
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fifth_clean_signoff.rst``
   * - fifth clean ``make signoff``, partition (sign-off PASS, release PASS; ECO sign-off PASS, release PASS)
     - 1fdc323
     - partition
     - sign-off
     - +0.959 ns, ECO +1.252 ns
     - 0
     - +0.076 ns, ECO +0.050 ns
     - 0
     - 0
     - 386,569 and 388,236
     - ``fifth_clean_signoff.rst``
   * - fifth clean ``make signoff``, frozen top (sign-off PASS)
     - 1fdc323
     - top
     - sign-off
     - +0.688 ns
     - 0
     - +0.060 ns
     - 0
     - 0
     - 342,642
     - ``fifth_clean_signoff.rst``
   * - fifth clean ``make signoff``, top after the kit ECO (sign-off PASS)
     - 1fdc323
     - top
     - sign-off
     - +1.499 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 342,680
     - ``fifth_clean_signoff.rst``
   * - sixth clean ``make signoff``, partition (sign-off PASS, release PASS; ECO sign-off PASS, release PASS)
     - a76a064
     - partition
     - sign-off
     - +0.959 ns, ECO +1.252 ns
     - 0
     - +0.076 ns, ECO +0.050 ns
     - 0
     - 0
     - 386,569 and 388,236
     - ``sixth_clean_signoff.rst``
   * - sixth clean ``make signoff``, frozen top (sign-off PASS; view agreement FAIL, 16.2 ps)
     - a76a064
     - top
     - sign-off
     - +0.688 ns
     - 0
     - +0.061 ns
     - 0
     - 0
     - 341,234
     - ``sixth_clean_signoff.rst``
   * - sixth clean ``make signoff``, top after the kit ECO (sign-off PASS; view agreement PASS, 6.4 ps)
     - a76a064
     - top
     - sign-off
     - +1.538 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 340,559
     - ``sixth_clean_signoff.rst``
   * - seventh clean ``make signoff``, partition (release 1.1; sign-off PASS, release PASS; ECO sign-off PASS, release PASS)
     - d64202a
     - partition
     - sign-off
     - +0.959 ns, ECO +1.252 ns
     - 0
     - +0.076 ns, ECO +0.050 ns
     - 0
     - 0
     - 386,569 and 388,236
     - ``seventh_clean_signoff.rst``
   * - seventh clean ``make signoff``, frozen top (release 1.1; sign-off PASS, release PASS; view agreement PASS, 7.7 ps)
     - d64202a
     - top
     - sign-off
     - +0.688 ns
     - 0
     - +0.061 ns
     - 0
     - 0
     - 341,234
     - ``seventh_clean_signoff.rst``
   * - seventh clean ``make signoff``, top after the kit ECO (release 1.1; sign-off PASS, release PASS; view agreement PASS, 6.5 ps)
     - d64202a
     - top
     - sign-off
     - +1.538 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 340,559
     - ``seventh_clean_signoff.rst``
   * - revision 1.2 staged build, partition with 16 spare groups (sign-off PASS; ECO sign-off PASS)
     - 5ab53e7
     - partition
     - sign-off
     - +1.238 ns, ECO +1.389 ns
     - 0
     - +0.083 ns, ECO +0.047 ns
     - 0
     - 0
     - 391,818 and 393,574
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, second, frozen top with 48 spare groups (sign-off FAIL, hold -0.021 ns from scan_en)
     - fcf89c9
     - top
     - sign-off
     - +0.427 ns
     - 0
     - -0.021 ns
     - 0
     - 0
     - 363,052
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, second, fix on its kit-ECO top (sign-off PASS)
     - a445d5a
     - top
     - sign-off
     - +1.097 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 363,580
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, third, frozen top with 48 spare groups (sign-off PASS)
     - 48bb9b9
     - top
     - sign-off
     - +0.444 ns
     - 0
     - +0.051 ns
     - 0
     - 0
     - 363,061
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, fourth, frozen top without flops below the band (sign-off PASS, spread 0.514 ns)
     - a7006f2
     - top
     - sign-off
     - +0.490 ns
     - 0
     - +0.055 ns
     - 0
     - 0
     - 356,608
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, fifth, frozen top with the clock structure held in place (sign-off PASS, spread 0.538 ns)
     - 0b0cf6c
     - top
     - sign-off
     - +1.173 ns
     - 0
     - +0.072 ns
     - 0
     - 0
     - 357,698
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, sixth, frozen top with the test clock muxes matched in the ECO (sign-off PASS, spread 0.434 ns)
     - cc2cffd
     - top
     - sign-off
     - +1.173 ns
     - 0
     - +0.072 ns
     - 0
     - 0
     - 357,713
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, sixth, kit-ECO top (sign-off PASS, spread 0.474 ns)
     - cc2cffd
     - top
     - sign-off
     - +1.333 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 356,002
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 staged build, sixth, fix on its kit-ECO top (sign-off PASS, 35 spares)
     - b84dfb0
     - top
     - sign-off
     - +1.333 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 356,002
     - ``revision_1_2_staged_build.rst``
   * - revision 1.2 clean ``make signoff``, partition (release 1.2; sign-off PASS, release PASS)
     - 6e249ef
     - partition
     - sign-off
     - +1.238 ns
     - 0
     - +0.083 ns
     - 0
     - 0
     - 391,818
     - ``revision_1_2_clean_signoff.rst``
   * - revision 1.2 clean ``make signoff``, partition after the kit ECO (release 1.2; sign-off PASS, release PASS)
     - 6e249ef
     - partition
     - sign-off
     - +1.389 ns
     - 0
     - +0.047 ns
     - 0
     - 0
     - 393,574
     - ``revision_1_2_clean_signoff.rst``
   * - revision 1.2 clean ``make signoff``, frozen top (release 1.2; sign-off PASS, release PASS; spread 0.434 ns, hold cells 2.93%, view agreement 8.3 ps)
     - 6e249ef
     - top
     - sign-off
     - +1.173 ns
     - 0
     - +0.072 ns
     - 0
     - 0
     - 357,713
     - ``revision_1_2_clean_signoff.rst``
   * - revision 1.2 clean ``make signoff``, top after the kit ECO (release 1.2; sign-off PASS, release PASS; view agreement 8.0 ps)
     - 6e249ef
     - top
     - sign-off
     - +1.333 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 356,002
     - ``revision_1_2_clean_signoff.rst``
   * - revision 1.2 clean ``make signoff``, fix on the kit-ECO top (release 1.2; sign-off PASS, release PASS; view agreement 8.0 ps; 35 spares)
     - 6e249ef
     - top
     - sign-off
     - +1.333 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 356,002
     - ``revision_1_2_clean_signoff.rst``
   * - mended RTL build, frozen top (sign-off PASS; spread 0.623 ns, missed; spare reach missed; hold cells 2.50%; view agreement 6.3 ps)
     - 02b7976
     - top
     - sign-off
     - +0.792 ns
     - 0
     - +0.062 ns
     - 0
     - 0
     - 354,126
     - ``mended_rtl_build.rst``
   * - mended RTL build, top after the kit ECO (sign-off PASS; view agreement 7.7 ps)
     - 02b7976
     - top
     - sign-off
     - +1.493 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 354,534
     - ``mended_rtl_build.rst``
   * - mended RTL build, fix on the kit-ECO top (sign-off PASS after the fix stage's fanout correction; 44 spares)
     - 695feac
     - top
     - sign-off
     - +1.493 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 354,534
     - ``mended_rtl_build.rst``
   * - mended RTL clean ``make signoff``, frozen top (sign-off PASS; spread 0.403 ns; spare reach 226 um; hold cells 2.11%; view agreement 6.0 ps; top views missed at the scan ports)
     - 3130e5c
     - top
     - sign-off
     - +0.877 ns
     - 0
     - +0.015 ns
     - 0
     - 0
     - 352,531
     - ``mended_rtl_clean_signoff.rst``
   * - mended RTL clean ``make signoff``, top after the kit ECO (sign-off PASS; view agreement 8.0 ps)
     - 3130e5c
     - top
     - sign-off
     - +1.469 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 354,684
     - ``mended_rtl_clean_signoff.rst``
   * - mended RTL clean ``make signoff``, fix on the kit-ECO top (sign-off FAIL, electrical: a spare flop at 322.5 fF against 300 fF; fix report passed, 36 spares)
     - 3130e5c
     - top
     - sign-off
     - +1.469 ns
     - 0
     - +0.047 ns
     - 0
     - 0
     - 354,684
     - ``mended_rtl_clean_signoff.rst``
   * - mended RTL, fix stage again on the clean run's build folder, twice (stopped: one antenna violation left after the spare diodes)
     - 355e6a9, 1c77a03
     - top
     - fix stage
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mended_rtl_clean_signoff.rst``
   * - mended RTL, mended fix stage on a copy of the clean run's build folder, twice (stage passed both times; at fb6d6de sign-off PASS without the lock, 34 spares, 3 diodes)
     - 2373f79, fb6d6de
     - top
     - sign-off
     - +1.469 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 354,684
     - ``fix_mend_clean_signoff.rst``
   * - fix mend clean ``make signoff``, frozen top (sign-off PASS; figures equal to the clean run of 3130e5c)
     - fb6d6de
     - top
     - sign-off
     - +0.877 ns
     - 0
     - +0.015 ns
     - 0
     - 0
     - 352,531
     - ``fix_mend_clean_signoff.rst``
   * - fix mend clean ``make signoff``, top after the kit ECO (sign-off PASS)
     - fb6d6de
     - top
     - sign-off
     - +1.469 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 354,684
     - ``fix_mend_clean_signoff.rst``
   * - fix mend clean ``make signoff``, fix on the kit-ECO top (sign-off PASS, every level signed off; 34 spares, 3 diodes; top views missed at the scan ports)
     - fb6d6de
     - top
     - sign-off
     - +1.469 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 354,684
     - ``fix_mend_clean_signoff.rst``
   * - antenna diodes before global routing, clean ``make signoff`` (stopped in the partition's detailed route: 137 of 329 diodes over 20 um from their gate, the hold repair having come between)
     - a6717c8
     - partition
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``antenna_diodes_run.rst``
   * - antenna diodes after the repairs, clean ``make signoff``, partition (sign-off PASS; 97 diodes at port gates, 232 at SRAM inputs)
     - b4f3f12
     - partition
     - sign-off
     - +1.269 ns
     - 0
     - +0.078 ns
     - 0
     - 0
     - 393,614
     - ``antenna_diodes_run.rst``
   * - antenna diodes after the repairs, clean ``make signoff``, partition after the kit ECO (sign-off PASS)
     - b4f3f12
     - partition
     - sign-off
     - +1.372 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 395,387
     - ``antenna_diodes_run.rst``
   * - antenna diodes after the repairs, clean ``make signoff``, frozen top (sign-off PASS; stricter antenna check failed on one gate, 386 against 220, and after the kit ECO on the same net at 224; the kit-ECO and fix sign-off not ended at the session's end)
     - b4f3f12
     - top
     - sign-off
     - +0.729 ns
     - 0
     - +0.040 ns
     - 0
     - 0
     - 356,343
     - ``antenna_diodes_run.rst``
   * - diodes over their gates, clean ``make signoff`` with the L1C replica mend, partition (sign-off PASS; diode join failed on 2 of 329 gates; the kit ECO stopped in its final report)
     - 21a6caa
     - partition
     - sign-off
     - +0.980 ns
     - 0
     - +0.058 ns
     - 0
     - 0
     - 395,400
     - ``diodes_over_gates_run.rst``
   * - diodes over their gates, clean ``make signoff`` with the L1C replica mend, frozen top (stricter antenna check passed, worst 201; diode join failed on 5 of 776 gates)
     - 21a6caa
     - top
     - sign-off by hand, record failed
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - ``diodes_over_gates_run.rst``
   * - replica mend, clean ``make signoff`` of c4e581c, partition (sign-off PASS; diode join failed on 2 of 329 gates)
     - c4e581c
     - partition
     - sign-off
     - +0.980 ns
     - 0
     - +0.058 ns
     - 0
     - 0
     - 395,396
     - ``replica_mend_clean_signoff.rst``
   * - replica mend, clean ``make signoff`` of c4e581c, partition after the kit ECO (sign-off PASS; diode join failed: 2 joined higher, 15 SRAM pins without a diode)
     - c4e581c
     - partition
     - kit ECO sign-off
     - +1.173 ns
     - 0
     - +0.051 ns
     - 0
     - 0
     - 396,637
     - ``replica_mend_clean_signoff.rst``
   * - replica mend, clean ``make signoff`` of c4e581c, frozen top (sign-off PASS; clock skew 0.700 ns against the 0.5 ns aimed at; stricter antenna check passed, worst 201)
     - c4e581c
     - top
     - sign-off
     - +0.383 ns
     - 0
     - +0.065 ns
     - 0
     - 0
     - 357,729
     - ``replica_mend_clean_signoff.rst``
   * - replica mend, clean ``make signoff`` of c4e581c, top after the kit ECO (sign-off FAIL on macros, the partition's abstract 0.145 um wider; stricter antenna check passed, no shape; the fix stopped before its layout)
     - c4e581c
     - top
     - kit ECO sign-off
     - +1.071 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 358,406
     - ``replica_mend_clean_signoff.rst``
   * - leg and ECO mend, ``make signoff`` of 8bd0948 on the replica mend run's build, partition (sign-off PASS, the same layout as that run's)
     - 8bd0948
     - partition
     - sign-off
     - +0.980 ns
     - 0
     - +0.058 ns
     - 0
     - 0
     - 395,396
     - ``leg_eco_mend_signoff.rst``
   * - leg and ECO mend, partition after the kit ECO (sign-off PASS; abstract as frozen; no SRAM pin without its diode)
     - 8bd0948
     - partition
     - kit ECO sign-off
     - +1.228 ns
     - 0
     - +0.051 ns
     - 0
     - 0
     - 396,668
     - ``leg_eco_mend_signoff.rst``
   * - leg and ECO mend, frozen top (sign-off PASS; clock skew 0.269 ns; stricter antenna check passed, worst 200)
     - 8bd0948
     - top
     - sign-off
     - +0.443 ns
     - 0
     - +0.066 ns
     - 0
     - 0
     - 356,882
     - ``leg_eco_mend_signoff.rst``
   * - leg and ECO mend, top after the kit ECO (sign-off PASS by hand; stricter antenna check passed, worst 200)
     - 8bd0948
     - top
     - kit ECO sign-off
     - +1.198 ns
     - 0
     - +0.051 ns
     - 0
     - 0
     - 357,704
     - ``leg_eco_mend_signoff.rst``
   * - leg and ECO mend, revision 1.2 in metal on the kit-ECO top (sign-off PASS by hand; 33 spares, 76 nets rerouted; stricter antenna check passed, worst 200)
     - 8bd0948
     - top
     - fix sign-off
     - +1.132 ns
     - 0
     - +0.051 ns
     - 0
     - 0
     - 357,704
     - ``leg_eco_mend_signoff.rst``
