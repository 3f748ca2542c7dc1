Fourth clean sign-off run
=========================

This record covers the top's designed ``clk_core`` structure, the correction of the partition's timing views at
its input checks, and the fourth ``make signoff`` from a clean checkout (commit 8857f98), which also ran
``signoff run --release`` on every configuration. Every figure names the run that gave it.

Why the top's clock was redesigned
----------------------------------

Release 1.0 built the top's tree with the stock tree builder and moved groups of registers afterwards. Its trunk
reached the east of the band through one leg across the L5 partition's corner and the ring SRAM. In the third
clean run the top's ``clk_core`` registers spread over 2.05 ns at the slow corner (sign-off's clock skew figure),
86 of 985 boundary registers lay more than 0.5 ns before the flat mean, 1,336 hold cells (21,800 um\ :sup:`2`,
6.09% of the cell area) made up for the skew, and the worst setup path carried six delay cells. The tree-stage
report (``tests/clock_structure``) on that run's ``4_cts.odb`` already shows it:

.. code-block:: text

   Corner slow, mode func         count     mean      min      max   spread
   top registers                   2328    3.836    3.115    5.035    1.919
   Boundary registers: 967, 68 over 0.5 ns from the flat mean 3.873 ns (68 early, 0 late)
     -0.758    3.115  u_command_decoder/cfg_data[26]$_DFFE_PN0P_

The structure and its matching are described in the specification, section *Top clock structure*.

Trials on the third clean run's placement
-----------------------------------------

Each trial ran the clock-tree stage alone on the third clean run's ``3_place.odb`` (variants ``cs1`` to ``cs7``
of a work folder), and was judged on the tree-stage report at the slow corner before any routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top registers, slow (ns)
     - What it showed
   * - cs1
     - trunk, band tree with eight taps, spine tap, partition branches; gates left on the taps
     - 3.55 to 4.94
     - the three gated trees came 1.0 to 1.3 ns after the taps, since each gate drove one tree across up to
       2 mm of the band (the results pipeline gate alone spread its registers over 0.56 ns)
   * - cs3
     - gated clocks on column taps of their own; gate inputs moved to early nodes; partition latency 1.93 ns
     - 3.78 to 4.12 (0.34)
     - the SRAM step then hung two ring SRAM clock pins straight on a gate's output and made that gate's
       registers 0.3 to 0.4 ns late
   * - cs4
     - SRAM clock pins on legs of their own
     - 3.72 to 4.12 (0.41)
     - routed as a trial: see below
   * - cs5
     - sixteen band taps in place of eight
     - 0.39, as with eight
     - no gain, since the spread comes from level imbalance inside the builder's local trees; dropped
   * - cs6
     - muxes' test-mode registers timed in test mode
     - 0.39
     - a 1 mm leg built after the tree to the sample mux came out 0.38 ns slower once placed than the session
       had measured it, so the sample registers stayed 0.3 ns late in test mode
   * - cs7
     - test inputs on legs from the trunk built before the tree
     - 3.79 to 4.13 (0.33); test mode 0.36
     - the muxes' registers lead the mean in test mode (sample 3.78, AXI 3.83 and 3.87 ns against 3.93 ns)

The routed trial of cs4 (flow to GDS on the old partition views, then ``signoff run --only
slack,clocks,electrical,power``) passed ``slack`` (setup +0.671 ns, hold +0.064 ns) and ``clocks``, with a clock
skew figure of 0.495 ns and 89.9 mW in all (11.7 mW of clock), and flat timing passed there (every boundary
register within 0.21 ns of the flat mean). It failed ``electrical`` on one builder root with 16 loads below the AXI
mux's column tap, which is why the matching now splits such buffers first (commit ed21690), and on two slews in
``u_results``, which the top's ECO rounds repair and which that trial had not run. Its hold cells were 467
(7,626 um\ :sup:`2`, 2.22%). The routed trial of cs7 (same steps, no ECO rounds) passed ``electrical``, ``slack``
(setup +0.608 ns, hold +0.083 ns), ``clocks`` (clock skew figure 0.407 ns, port skew 0.215 ns) and ``power``
(90.1 mW in all, 11.8 mW of clock).

The partition's views at the boundary
-------------------------------------

On the third clean run's databases after the kit ECO, the top's sign-off on the partition's views passed the hold
paths from ``u_command_decoder/cfg_data`` into ``u_chan_l1c_data/cfg_data_q`` at +0.040 ns, and flat timing failed
them at -0.018 ns. One path, taken apart term by term in ``sta`` (fast corner, ``func``):

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - Top on the views
     - Flat
   * - launch clock latency
     - 1.3097
     - 1.3097
   * - data in the top
     - 0.2587
     - 0.2584
   * - data from the pin to D
     - 0.1099, inside the view's hold arc
     - 0.1150
   * - capture clock to the pin
     - 0.8014
     - 0.8092
   * - capture latency inside the partition
     - 0.8890, inside the arc
     - 0.9585
   * - slack
     - +0.0532
     - -0.0183

The view writer (``write_timing_model``) sets the SDC's derates aside and times each pin from an ideal edge, and
the top neither derates a check value nor sees the slew behind it. The missing derates give 50 ps of the 72 ps
and the ideal edges 22 ps. The clock latency range of the view and the parasitics at the pin are not the cause.
``flow/scripts/view_checks.tcl`` now times each input check of the partition's view again with the derates on,
over a grid of clock and data slews, and writes it back as a table; it checks that its underated values equal the
writer's (385 checks a corner, within 0.01 ps). The top's own views are left as written.

``tests/view_agreement`` compares the top's timing on the views with flat timing on the 20 worst boundary paths of
each check. On the third clean run's ECO databases (largest difference, paths over 10 ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Views as written
     - Views with the input checks timed again
   * - ``func`` fast hold
     - 74.3 ps, 25 of 25
     - 4.6 ps, 0 of 20
   * - ``shift`` fast hold
     - 74.4 ps, 25 of 25
     - 4.5 ps, 0 of 20
   * - ``func`` slow hold
     - 140.9 ps, 34 of 35
     - 73.0 ps, 22 of 23
   * - ``func`` slow setup
     - 509.5 ps, 21 of 22
     - 115.6 ps, 20 of 21
   * - ``shift`` slow setup
     - 2211.9 ps, 21 of 21
     - 1855.9 ps, 21 of 21

The fast-corner hold now agrees. The slow corner does not: the views' clock-to-output arcs are one table for
both early and late, which makes out-paths' hold 57 to 77 ps pessimistic, and setup from the top's ports
(``scan_in``, ``scan_en``, ``rst_core_n``) differs by up to 1.86 ns, where the port delays count from the mean
clock arrival, which the two models place differently. These are not traced further.

The clean run
-------------

Command: ``make -k -j3 signoff release FLOW_THREADS=8``, from a clean clone of commit 8857f98 with an empty build
folder and the locked limits and testbench beside the checkout, started at 14:33. Every sign-off run judged the
lock and passed it (``lock 3 of 3 items passed``). Two earlier starts at commits c869228 and ed21690 were stopped
within their first 30 minutes, to take the fanout split and the test-input legs.

Partition
~~~~~~~~~

The partition's flow is unchanged, and its sign-off figures equal the third clean run's: ``SIGNOFF PASS
acq_channel: 29 passed`` (one more than before, the lock), setup +1.098 ns, hold +0.028 ns, and the release run
``SIGNOFF PASS acq_channel: 30 passed``. Its kit ECO now places the hold buffers at SRAM pins outside the macro's
edge (commit 60debe5), and changed 2 instances beyond the replacements (0.01%, against 3.45% in the third clean
run): ``SIGNOFF PASS acq_channel_eco: 30 passed``, setup +1.378 ns, hold +0.043 ns, release ``31 passed``, hold
cells 0.39% of the cell area.

Tree stage
~~~~~~~~~~

``tests/clock_structure`` on the run's ``4_cts.odb`` (``build/clock_structure/report.txt``), placement
estimate, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (ns)
     - Spread
     - Partition pins
     - Boundary registers from the flat mean
     - ``clk_axi`` against ``clk_core``
   * - slow
     - 3.929 to 4.465, mean 4.253
     - 0.536
     - 2.216 to 2.225
     - 0 of 967 over 0.5 ns, -0.214 to +0.249
     - -0.027 ns
   * - typical
     - 2.575 to 2.972, mean 2.779
     - 0.397
     - 1.508 to 1.516
     - 0 of 967 over 0.5 ns
     - -0.109 ns
   * - fast
     - 1.835 to 2.154, mean 1.973
     - 0.320
     - 1.121 to 1.128
     - 0 of 967 over 0.5 ns
     - -0.140 ns

The slow-corner spread at the tree is over 0.5 ns because one column tap (``clock_band_3_7_1``, 516 registers at
the east end) came out of the tree builder with its registers over 3.86 to 4.39 ns, where the same tap spread
0.17 ns in the trial on the earlier placement. Routed, sign-off's figure is 0.492 ns.

Before and after
~~~~~~~~~~~~~~~~

Frozen top, sign-off and own checks of the third clean run (release 1.0) and of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (af0e004)
     - This run (8857f98)
   * - clock skew, slow corner (sign-off)
     - 2.05 ns
     - 0.492 ns
   * - port skew, ``func``
     - 0.35 ns
     - 0.26 ns
   * - boundary registers over 0.5 ns from the flat mean
     - 86 of 985, up to 0.83 ns
     - 0 of 983, at most 0.30 ns
   * - flat timing, ``shift`` hold
     - -0.004 ns (``axi_rvalid``)
     - +0.060 ns
   * - setup slack, slow corner
     - +0.283 ns
     - +0.451 ns (+0.358 ns with Metal2 to Metal5 capacitance +12%)
   * - hold slack
     - +0.039 ns
     - +0.060 ns
   * - hold cells (``tests/hold_cells``)
     - 1,336, 21,800 um\ :sup:`2`, 6.09%
     - 549, 8,965 um\ :sup:`2`, 2.60%
   * - clock power, total power on the workload
     - 14.2 mW, 92.5 mW
     - 12.0 mW, 90.2 mW
   * - IR drop
     - 0.29%
     - 0.20%
   * - clock insertion delay of ``clk_core``, slow (mean)
     - 3.71 ns
     - 4.25 ns

Hold cells by cause (``tests/hold_cells``):

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.0
     - This run
   * - clock skew inside a unit
     - 550
     - 82
   * - clock skew between units
     - 405
     - 119
   * - test clock mux
     - 139
     - 112
   * - partition pins
     - 37
     - 86
   * - SRAM input
     - 74
     - 75
   * - input ports
     - 53
     - 72
   * - output ports
     - 78
     - 3

The worst setup path now starts at the input port ``rpt_ready`` (``runs/acq_engine_worst_paths.txt``), no longer
at a register behind six delay cells. The clock structure puts about 4.25 ns of insertion delay in front of the
top's registers at the slow corner, 0.54 ns more than release 1.0, because the partitions' own 1.9 ns must follow
the partition branches. Most of it is common to all the top's registers.

Flat timing on the frozen databases (``tests/flat_timing``):

.. code-block:: text

   func   slow_1p08V_125C  setup     0.544     0.000        0
   func   fast_1p32V_m40C  hold      0.060     0.000        0
   shift  slow_1p08V_125C  setup     3.500     0.000        0
   shift  fast_1p32V_m40C  hold      0.060     0.000        0
   func   slow_1p08V_125C  mean 4.166, farthest 0.303 ns off (u_results/u_report/rpt_data[39]$_DFFE_PN0P_ at 4.470), 0 of 983 over the limit of 0.500

View agreement on the frozen databases of this run, whose partition views have their input checks timed again:

.. code-block:: text

   mode   corner           check   paths  largest ps  over  worst views  worst flat
   func   slow_1p08V_125C  setup      21       196.8    17       4.5254      4.4502
   func   slow_1p08V_125C  hold       20        51.2    20       0.2426      0.2930
   func   fast_1p32V_m40C  hold       21        22.8    20       0.1269      0.1491
   shift  slow_1p08V_125C  setup      21      1849.7    21       6.0846      4.2383

It fails, as on the third clean run's databases. At the fast corner the views are now pessimistic by up to 23 ps
against flat timing, where they were 72 ps optimistic; the slow corner's causes are above.

After the kit ECO
~~~~~~~~~~~~~~~~~

The kit ECO ran on the new frozen databases with the buffers at macro pins placed outside the macro's edge
(commit 60debe5), which no clean run had covered before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_channel``
     - ``acq_engine``
   * - banned instances, frozen and left
     - 4,098 and 0
     - 3,808 and 0
   * - other changes (at most 5%)
     - 2, 0.01% (876, 3.45% in the third clean run)
     - 18, 0.09% (306, 1.51%)
   * - hold cells, share of cell area
     - 0.39%
     - 0.59%
   * - sign-off
     - ``SIGNOFF PASS acq_channel_eco: 30 passed``
     - ``SIGNOFF PASS acq_engine_eco: 31 passed``
   * - setup and hold slack
     - +1.378 ns, +0.043 ns
     - +1.352 ns, +0.041 ns
   * - clock skew, port skew
     - 0.31 ns, 0.19 ns
     - 0.524 ns, 0.30 ns
   * - power on the workload, clock part
     - 18.1 mW, 6.9 mW
     - 91.9 mW, 12.3 mW
   * - IR drop
     - 0.07%
     - 0.20%

Every other limit of the specification that sign-off judges passes on both levels, before and after the ECO.
The top's clock skew figure is 0.524 ns after the ECO against 0.492 ns before it, since the ECO's scaled wire
capacitance reaches the structure's long legs and its local trees unevenly. The 0.5 ns target applies to the
frozen top and is met there.

Flat timing on the ECO databases passes: setup +1.368 ns, hold +0.045 ns in ``func`` and +0.040 ns in ``shift``,
and every boundary register within 0.30 ns of the flat mean at the slow corner. The paths from
``u_command_decoder/cfg_data`` into ``u_chan_l1c_data`` that missed hold by 0.018 ns in the third clean run
pass. View agreement on the ECO databases fails as on the frozen ones (fast-corner hold up to 27.3 ps in
``func`` and 69.6 ps in ``shift``, slow-corner hold 61.9 ps, setup up to 1.91 ns).

Release runs and outcome
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` passed on every configuration: ``SIGNOFF PASS acq_channel: 30 passed``,
``SIGNOFF PASS acq_channel_eco: 31 passed``, ``SIGNOFF PASS acq_engine: 31 passed`` and ``SIGNOFF PASS
acq_engine_eco: 32 passed``. The run took 215 minutes, about 166 of them for the sign-off part. make exited with
status 2, on the two view-agreement lines alone, so release 1.1 is not named. ``make handoff`` was not run in
this checkout.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- View agreement within 10 ps: open, for the causes above (``signoff/pending``).
- The tree builder's level imbalance inside a dense column tap (0.54 ns at the tree in this run) is not
  corrected; the sixteen-tap trial did not help.
- The stricter antenna deck was not run on this run's GDS; its finding stands as a known weakness in the
  specification.
- The partition's boundary diodes still join their nets where the router chooses.
