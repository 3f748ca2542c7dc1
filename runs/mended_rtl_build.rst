Mended RTL build
================

This build lays out the design again with four functional faults of release 1.2 mended in the RTL, and with the
top's timing views corrected as the partition's are. It ran stage by stage in one build folder on a new machine,
with ``FLOW_THREADS=8``, from commit ea277dd to commit 02b7976. The partition's stages were built at ea277dd and
d28a5a8 and kept, the top's from synthesis at 42db59d, and the sign-off runs and own checks came from one
``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` at 02b7976, started at 14:48. No release run was made.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test, before and after the mend
   * - COMBINE R of 10 to 15 took the wrong L1C lags (specification, section *Combiner and surface*)
     - ``acq_readout_request`` loaded the remainder with R, and it steps the lag only on reaching 9
     - R of 10 or more loads R - 10 and the first lag J0 + 1
     - ``tests/unit/results`` (``acq_readout_request_tb.sv``), every R at five values of J0: ``wrong L1C lags at R
       10 11 12 13 14 15`` before, none after; J0 = 243 and R = 12 give lags 244, 245 and 246 from L5 lags 0, 8
       and 18
   * - A CAPTURE did not restart rings that were filling or capturing (specification, section *Sample path*)
     - ``acq_ring_writer`` restarted only frozen rings, and ``acq_scheduler`` issued a capture only while none ran
     - a capture marks a restart at the next word end unless the rings hold no completed word; the scheduler
       issues a capture while one runs
     - ``tests/unit/sample_path``: a capture at raw index 51,076 gave SNAPSHOT_END 51,080 with 512 of 512 bus
       words wrong before, 92,040 and none wrong after; a second capture at 29,157 gave 40,960 before and 70,120
       after. ``tests/unit/control`` (``+test=capture``): the second ``capture_start`` came 3,002 cycles after the
       first before, 334 after
   * - Raw sample 0 could be the sample at the fourth ``clk_fe`` edge after a core reset (interface
       specification, section *Resets*)
     - the FIFO's write side took the synchronised core reset, two core cycles late
     - the write side takes the raw ``rst_core_n`` with ``rst_fe_n``
     - ``tests/unit/sample_path``: 15 releases 7 to 15 ns before a ``clk_fe`` edge at three core phases, 11 of 15
       with 512 of 512 bus words wrong before, all right after
   * - A core-register read made as a core reset began answered OKAY (interface specification, section
       *Resets*)
     - the register file refused core-side accesses only once the core's armed level had crossed two
       synchroniser stages
     - a reset synchroniser of the top on ``clk_axi`` (``u_core_axi_reset_sync``), asserted by ``rst_core_n`` at
       once, gives the register file ``core_running``
     - ``tests/unit/control`` (``+test=reset_edge``): 18 reads with ``rst_core_n`` falling 1 to 18 ns before the
       handshake edge, at both ``clk_axi`` phases, answered OKAY before and SLVERR after

The bench cases now issue the capture as the first command after reset, ahead of the set-up, since only a capture
before the rings complete their first word gives the snapshot from raw sample 0 that the model computes.

What the build met on the way
-----------------------------

- **The synchroniser's first place.** The first mend of the fourth fault put the synchroniser inside
  ``acq_command_request``. The equivalence proof of mutant 90 reads that module with ``acq_bit_sync`` alone and
  stopped at elaboration (``unknown module 'acq_reset_sync'``), so ``make mutant-proofs`` failed in a CI run. The
  synchroniser moved to the top (commit fd546f4), and both proofs pass again.
- **A register in the channel.** Global placement of the mended RTL put ``u_results/u_combiner/l1c_sum[10]`` one
  row into the south channel's mouth, at (1582.0, 1003.3) um with the band's bottom at 1005.5 um, next to the L1C
  pilot's pin gap. The clock structure has no tap below the band and stopped with FLW-0967. A soft blockage over
  everything below the band, made ahead of global placement (``flow/scripts/below_band.tcl``), keeps global
  placement out; made in the floorplan script it stopped macro placement (MPL-0065).
- **Scan paths from ``clk_core`` into ``clk_fe``.** With the write side's reset taken from the ports, no
  functional path runs from ``clk_core`` to ``clk_fe``, and sign-off's early run on the synthesised top failed the
  two SDC exceptions between them as matching no path. Without them the repair after global routing read -9.77 ns
  on the flow SDC and -5.35 ns on the ``func`` SDC, at the scan input of
  ``u_sample_path/u_fifo/u_write_reset/second_stage``: the scan chains run from ``clk_core`` registers into
  ``clk_fe`` ones, and a scan input keeps its checks with ``scan_en`` at 0. The exceptions are back with that
  reason, and ``make early`` judges the top on its placed database, whose chains are stitched (all four groups
  pass, 11 exceptions).
- **The partition kept.** Its synthesis reads every RTL file, so the stamps of its stages follow the top's RTL.
  Synthesised again at fd546f4, in a scratch variant, it gave the same netlist, database and SDC by SHA-1
  (``1_2_yosys.v`` 4e6d8faf, ``1_synth.odb`` 17c92191) as the build at ea277dd, and its stages were stamped on
  that (``flow/stamp.py drop`` and ``adopt`` for the level, base and kit-ECO).
- **A fanout of 9 after the fix.** The first fix on this build's top gave ``readout_start`` one new load. Its
  driver already had 8, so ``fix_eco.tcl`` moved the new load behind a spare buffer, and the driver then drove
  the 8 old loads and the buffer: sign-off of ``acq_engine_fix`` failed ``electrical`` on
  ``u_scheduler/readout_start$_DFF_PN0_/Q``, fanout 9 against 8, in every mode and corner (13 of 19 items).
  The buffer now counts as a load, and where the old loads alone fill the limit, those nearest the buffer join
  the new ones behind it (``readout_start had 9 loads, 2 of them now behind spare_00_buf``). The make was stopped
  after that run; the fix stage ran again with ``make engine-fix``, and its sign-off run and own checks were
  run by hand with the Makefile's commands.

Sign-off
--------

Sign-off runs, each on the lock:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow
     - Hold
   * - ``acq_channel``
     - ``SIGNOFF PASS acq_channel: 29 passed``
     - +1.238 ns
     - +0.083 ns
   * - ``acq_channel_eco``
     - ``SIGNOFF PASS acq_channel_eco: 30 passed``
     - +1.389 ns
     - +0.047 ns
   * - ``acq_engine``
     - ``SIGNOFF PASS acq_engine: 30 passed``
     - +0.792 ns
     - +0.062 ns
   * - ``acq_engine_eco``
     - ``SIGNOFF PASS acq_engine_eco: 31 passed``
     - +1.493 ns
     - +0.050 ns
   * - ``acq_engine_fix``
     - ``SIGNOFF PASS acq_engine_fix: 31 passed``
     - +1.493 ns
     - +0.048 ns

The frozen top's figures against release 1.2's (run record *Revision 1.2 clean sign-off run*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This build
   * - setup, slow corner
     - +1.173 ns
     - +0.792 ns
   * - hold
     - +0.072 ns
     - +0.062 ns
   * - registers' spread, ``clk_core``, slow (sign-off's clock skew)
     - 0.434 ns
     - 0.623 ns, against at most 0.5
   * - port skew
     - 0.29 ns
     - 0.37 ns
   * - hold cells
     - 2.93%
     - 2.50% (543 cells, 8,867 of 354,126 um²)
   * - spare groups
     - 48, 3 without flops, farthest cell 182 um
     - 44, none without flops, 19 cells beyond reach, farthest 1,081 um
   * - cell area, wire
     - 357,713 um², 1,495,616 um
     - 354,126 um², 1,507,798 um
   * - power, of it clock
     - 92.8 mW, 12.0 mW
     - 92.7 mW, 11.9 mW
   * - flat timing, ``func``
     - +1.178 ns and +0.049 ns, boundary registers within 0.18 ns
     - +0.915 ns and +0.062 ns, within 0.46 ns

The layout check's failing item::

    FAIL  spare_reach    19 cells beyond reach of a spare group, worst scan_out_buffer_3, 1081 um against 240
    PASS  spares         44 groups of at least 8, 0 without flops, 10705 um2, 0 cells used by a fix

The spread's ends, from sign-off's ``func`` run at the slow corner: the latest registers are the Legendre stream
registers of ``g_stream[0]`` behind the server's clock gate (``fetch_address0[7]`` at 4.501 ns), the earliest
``u_sample_path/u_legendre/request[0]`` (3.878 ns) and the FIFO's read side (3.939 ns), against a mean of 4.147
ns. Why the gated branch came late here was not traced.

``tests/top_views`` on the frozen top, by hand after the make with ``--jobs 3``, against the sign-off run's
parasitics::

    FAIL func slow_1p08V_125C setup: 15 of 226 port paths differ by more than 10 ps, the largest by 82.4 ps
    FAIL func slow_1p08V_125C hold: 52 of 220 port paths differ by more than 10 ps, the largest by 49.3 ps
    FAIL shift slow_1p08V_125C setup: 13 of 224 port paths differ by more than 10 ps, the largest by 77.3 ps
    FAIL shift slow_1p08V_125C hold: 12 of 221 port paths differ by more than 10 ps, the largest by 49.3 ps

By port: ``rst_core_n`` setup 82.4 ps, ``scan_in`` setup 54.3 ps and hold 49.3 ps, the AXI outputs' hold
12.1 ps, every other port path within 5.3 ps. The same check on the uncorrected views (the writer's own, on an
earlier database of this build) failed by 4,255 ps on the reset's setup and up to 347 ps on input hold, with
237 shift paths timed in one model only.

Own checks of the make, in ``build/signoff/summary.log`` (the fix's lines from the second run): 27 pass, and
these fail::

    FAIL  layout acq_engine
    FAIL  layout acq_engine_eco
    FAIL  layout acq_engine_fix
    FAIL  top views fix
    FAIL  fix report acq_engine

The three layout checks fail on ``spare_reach`` alone. The fix report fails on the one old load that the fanout
correction moved behind a spare buffer::

    FIX-REPORT other rewired u_scheduler/_0706_: sg13g2_nor2_1 ... A readout_start ... -> A fix_31_branch ...
    FAIL 1 changes to instances other than the used spares

``tests/top_views`` on the fix set fails as on the others (largest 78.0 ps on setup, 71.7 ps on hold).
``make handoff`` wrote the three view sets from this build folder.

Not run or not checked
----------------------

- The registers' spread (0.623 ns against 0.5), spare reach (19 cells), the fix report and the top's views at
  three port groups are missed, as above. Taking the blockage below the band off after global placement, so that the spare groups
  below the band come back, was not run.
- The stricter antenna deck, the hold cells by cause and the release runs were not run on this build.
- The partition's stages were kept from the start of the build (above); its sign-off runs are this build's.
