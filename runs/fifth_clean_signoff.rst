Fifth clean sign-off run
========================

This record covers the partition's timing views at the boundary, the flat timing that they are compared with,
the top's column taps at the band SRAMs, and the fifth ``make signoff`` from a clean checkout, which also ran
``signoff run --release`` on every configuration. Every figure names the run that gave it.

Where the fourth clean run left the views
-----------------------------------------

The fourth clean run (commit 8857f98, run record *Fourth clean sign-off run*) signed off all four configurations,
but ``tests/view_agreement`` failed: on the 20 worst boundary paths of each check the top's timing on the
partition's views differed from flat timing by more than the 10 ps bar (frozen databases, largest difference):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Largest difference
     - Paths over 10 ps
   * - ``func`` slow setup
     - 196.8 ps
     - 17 of 21
   * - ``func`` slow hold
     - 51.2 ps
     - 20 of 20
   * - ``func`` fast hold
     - 22.8 ps
     - 20 of 21
   * - ``shift`` slow setup
     - 1,849.7 ps
     - 21 of 21

Each class, term by term
------------------------

``tests/view_agreement/run.sh --trace ROWS`` writes chosen boundary paths from both models as the timer's report
and ``terms.py`` splits them into their terms. On the views the partition's part is the view's own arc or check;
the row *partition's part* sets the flat terms against it. The tables below are that tool on the fourth clean
run's sign-off databases and views (``tests/view_agreement/run.sh --channel``, ``--engine`` and ``--views`` of
that run), with the flat parasitics and reference registers as corrected below, so that each row shows the
view's own error. Times in ns.

Slow-corner hold out of a partition (class: 51 ps pessimistic):

.. code-block:: text

   func slow_1p08V_125C hold, out u_chan_l1c_pilot/leg_start[9] to u_sample_path/u_legendre/start_index[0][23]$_DFF_P_/D
     term                                                     views      flat  views - flat
     launch clock to the partition's clock pin               2.0740    2.1160      -42.0 ps
     clock latency inside the partition                     in view    1.8270
     data inside, to the pin (the view's arc on the views)    2.3690    0.5470
     data in the top, from the pin                           0.0010    0.0040       -3.0 ps
     capture clock latency                                   4.4800    4.4800       +0.0 ps
     check (setup or hold)                                  -0.2650   -0.2660       +1.0 ps
     partition's part, as the view holds it                  2.3690    2.3740       -5.0 ps
     slack                                                   0.2426    0.2930      -50.4 ps

The 42 ps sit in the clock's way to the partition: the tree builder put the partition's clock root 1,000 um
from its pin, and that wire (0.34 pF) lay inside the pin. The view holds it as a lumped pin load timed from a
sharp edge, so the top's leaf reaches the view's pin 42 ps sooner than it reaches the root in the chip, and the
view's arc has no clock slew in it. The fast-corner hold of the same path differs by 22.2 ps for the same reason
(-46.7 ps at the clock pin, +26.7 ps in the arc).

Setup out of a partition through a scan port (class: up to 197 ps optimistic):

.. code-block:: text

   func slow_1p08V_125C setup, out u_chan_l5_q/scan_out[3] to scan_out[19]
     launch clock to the partition's clock pin               2.3160    2.3630      -47.0 ps
     data inside, to the pin (the view's arc on the views)    4.1730    1.9090
     data in the top, from the pin                           1.2880    1.6220     -334.0 ps
     partition's part, as the view holds it                  4.1730    3.9000     +273.0 ps
     slack                                                   5.1590    5.0510     +108.0 ps

The chain's last register drove a 0.26 pF wire to the pin through one ``sg13g2_buf_2``. In the view that wire is
the pin's capacitance, lumped, so the view's arc is slower and the top's wire from the pin faster than the same
wire driven in the chip.

Setup from the raw reset port in ``shift`` mode (class: 1.85 ns optimistic):

.. code-block:: text

   shift slow_1p08V_125C setup, in u_chan_l5_i/rst_core_n from rst_core_n
     data in the top, to the partition                       2.3970    2.3980       -1.0 ps
     data from the pin to the register                      in view    2.8000
     clock latency inside the partition                     in view    1.9050
     check (setup or hold; the view's own on the views)      1.2930    0.3386
     partition's part, as the view holds it                  1.2930    3.1386    -1845.6 ps
     slack                                                   6.0850    4.2380    +1847.0 ps

Both levels bound the reset's wire with ``set_max_delay -ignore_clock_latency``, so flat timing adds no clock
latency to the register's side. The view writer took the partition's latency off the setup value all the same.
In ``func`` mode the same pin's view is 686 ps pessimistic: the flow's SDC leaves ``test_mode`` free, and the
writer gave the functional path, which reaches only the synchroniser, the test mode's path to every register.

Setup into a partition through a scan or control port (class: up to 131 ps): on the fourth run's flat timing
these differed mostly by the reference register (next section); the remaining terms were within 49 ps:

.. code-block:: text

   func slow_1p08V_125C setup, in u_chan_l5_q/scan_in[3] from scan_in[19]
     data in the top, to the partition                       7.3610    7.3750      -14.0 ps
     capture clock to the partition's clock pin              2.0950    2.1380      -43.0 ps
     partition's part, as the view holds it                 -0.3163   -0.2677      -48.6 ps
     slack                                                   4.5250    4.5060      +19.0 ps

The sessions themselves
-----------------------

Two faults lay in the comparison's flat session, not in the views:

- **Reference registers.** Port delays count from the register nearest the clock's mean arrival
  (``at_mean_arrival``). On the views that mean is the top's own registers', as at the top's sign-off; in the
  netlist it takes in the partitions' registers too, and the two sessions picked registers 88 ps apart at the slow
  corner, which moved every port path by that much, inward and outward in opposite senses. The flat session now
  takes the views session's register for each clock (``tests/view_agreement/reference.tcl``), the same clock pin
  in both layouts.
- **Nets across the pins.** Flat timing read the partition's SPEF under each instance (``read_spef -path``) and
  the top's on its own, so a net that crosses a partition pin was annotated in two halves, and the timer found
  the loads on the far side in neither: ``wire6189`` drove ``u_chan_l5_i/cfg_data[31]``'s first cell with no
  wire delay and no slew loss, where the top's half alone has 0.23 ns. ``tests/flat_timing/stitch_spef.py`` now
  writes one SPEF in which each partition port net joins the top net at its pin, its nodes renamed into that net;
  ``tests/flat_timing`` reads it too. On the fourth clean run's sign-off databases flat timing still passes with
  it (setup +0.544 ns, hold +0.060 ns, no unannotated driver with a load). Both sessions now also count
  unannotated drivers and fail over 20, as ``tests/flat_timing`` does: a trial netlist without the antenna cells
  had broken the stitched nets (next section).

Fixes at the cause
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - raw reset, ``shift`` setup
     - the view's setup value had the partition's clock latency taken off, which the bound ignores
     - the value is written as the bound counts it (``view_checks.tcl``)
   * - raw reset, ``func`` setup
     - the writer took the worst over both values of ``test_mode``
     - checks that differ between ``test_mode`` 0 and 1 are written twice under ``when`` conditions, which the
       top's case analysis selects (``VIEW_CONDITION``); only ``rst_core_n`` differs
   * - hold and setup out of the partitions
     - the clock root 1,000 um inside the pin; arcs timed from a sharp clock edge
     - a clock input buffer at the partition's pin (``clock_input_buffer.tcl``); clock-to-output arcs get a clock
       pin slew index (the late arrival's change from a sharp edge, added to the writer's load table)
   * - scan ports
     - chain ends up to 1,500 um inside the pins
     - an ``sg13g2_buf_2`` at every ``scan_in`` and ``scan_out`` pin, at both levels (``scan_stitch.tcl``)
   * - inputs driven slowly by the top
     - slew tables ended at 0.4 ns; the top drives some partition inputs with 0.96 ns, and the extrapolation read
       a delay cell's setup 67 ps long
     - tables of clock and data slew from 0 to 1.6 ns
   * - port reference, flat halves
     - the comparison's flat session
     - as above

No bound or budget moved. The views are still one Liberty file a corner, as the sign-off configuration takes.

Trials on the fourth clean run's top
------------------------------------

Each trial timed the fourth clean run's routed top against a partition and its views; the last four used a
partition rebuilt from that run's placement (``3_2_place_iop.odb``) with the clock input buffer and the scan
boundary buffers, variant ``pb`` of a work folder, its SPEF from the views' own per-corner extraction.
Largest difference (views - flat) on the 20 worst boundary paths, in ps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``func`` slow setup
     - slow hold
     - fast hold
     - ``shift`` slow setup
   * - fourth clean run
     - 
     - 196.8
     - 51.2
     - 22.8
     - 1,849.7
   * - va1
     - reference register shared; reset check without latency
     - 2,590.7
     - 51.2
     - 22.8
     - 108.6
   * - va2
     - ``test_mode`` conditions; clock slew on the output arcs
     - 42.5
     - 30.6
     - 8.5
     - 58.6
   * - va3
     - partition with the boundary buffers
     - 329.5
     - 4.7
     - 1.2
     - 332.6
   * - va5
     - stitched flat SPEF
     - 329.5
     - 2.2
     - 1.2
     - 335.2
   * - va6
     - trial netlist with the antenna cells
     - 67.3
     - 2.2
     - 1.2
     - 67.3
   * - va7
     - slew tables to 1.6 ns
     - 6.8
     - 2.2
     - 1.2
     - 5.1

va1's 2.6 ns is the functional reset, which the latency fix exposed until the ``test_mode`` conditions of va2.
va3's and va5's 330 ps came from the trial's own netlist (the flow's ``6_final.v``, which leaves out the antenna
cells): the stitched nets through those cells were broken, which is why the sessions now count unannotated
drivers. A first stitching (va4) also renamed every port node of a coupling capacitance to the net's own pin,
and read hold 128 ps apart; the stitcher now maps each port node to its own pin. With the clock input buffer the
partition's mean register latency at the slow corner is 2.026 ns, 0.123 ns more than before
(``tests/clock_structure``), so the top's ``PARTITION_CLOCK_LATENCY`` is 2.05 ns.

The east column at the tree stage
---------------------------------

In the fourth clean run one column tap, ``clock_band_3_7_1`` (516 registers at the east end of the band), came
out of the tree builder with its registers spread over 0.54 ns. Its sinks lie in the strip under the surface SRAM
and beside it, and the builder's tree spans its sinks' box: its level-4 buffer went to the SRAM's edge at
(2,700, 1,036) um, 400 um from its leaf at (3,138, 1,357) um, and long-wire repair put two more buffers
(``wire6772``, ``wire6773``) into that branch. A column tap, gated or not, now takes one leg to the middle of each
part where its sinks lie both in the strip and beside a band SRAM, with at least eight sinks in each part.

The tree builder alone, on the fourth clean run's placement and partition (``tests/clock_structure``, placement
estimates; slow / typical / fast spread of the top's registers):

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers' spread (ns)
   * - fourth clean run
     - 0.536 / 0.397 / 0.320
   * - ungated columns split (trial ``tap``)
     - 0.349 / 0.277 / 0.263
   * - gated columns split as well (trial ``tap2``)
     - 0.236 / 0.206 / 0.209

The partition's slew margin
---------------------------

A first start of this run at commit 4f0aecf built the partition with the boundary buffers, and its sign-off
failed ``electrical`` at the slow corner on two work-bank input pins: 0.6137 ns
(``u_fft/u_bank1/u_macro/B_DIN[6]``, driven by an ``sg13g2_buf_1`` 100 um away) and 0.6029 ns
(``u_fft/u_bank0/u_macro/A_ADDR[3]``) against the macros' 0.5952 ns. The fourth clean run's worst had been
0.5927 ns, 2.5 ps inside. Routed wires to those pins add up to 0.14 ns over the repair's estimate, more than the
fifth of the limit that the shared ``SLEW_MARGIN`` leaves, so the partition now leaves a third (35). That start
was stopped once the top had reached its ECO rounds; its tree stage had met the target (top registers 0.444 /
0.297 / 0.250 ns).

The clean run
-------------

Command: ``make -k -j3 signoff release FLOW_THREADS=8``, from a clean clone of commit 1fdc323 with an
empty build folder and the locked limits and testbench beside the checkout, started at
21:39. Every sign-off run judged the lock and passed it (``lock 3 of 3 items passed``).

All four sign-off runs passed: ``SIGNOFF PASS acq_channel: 29 passed``, ``SIGNOFF PASS acq_channel_eco: 30
passed``, ``SIGNOFF PASS acq_engine: 30 passed`` and ``SIGNOFF PASS acq_engine_eco: 31 passed``. Two own checks
failed, so ``make signoff`` does not exit 0: the tree-stage report (``tests/clock_structure``), on a fault of its
own input, and view agreement on the ECO databases, by 0.3 ps on one path. Both are below, with their fixes,
which this run does not include. Every release run passed: ``SIGNOFF PASS acq_channel: 30 passed``, ``SIGNOFF PASS acq_channel_eco: 31 passed``,
``SIGNOFF PASS acq_engine: 31 passed`` and ``SIGNOFF PASS acq_engine_eco: 32 passed``. make exited with status 2
at 01:17, after 218 minutes. ``make handoff`` in the same checkout then wrote both view sets (``build/handoff/frozen``
and ``build/handoff/eco``, exit 0).

Partition
~~~~~~~~~

``SIGNOFF PASS acq_channel: 29 passed``: setup +0.959 ns (+1.098 ns in the fourth clean run; the clock input
buffer and the wider slew margin), hold +0.076 ns, clock skew 0.314 ns, port skew 0.193 ns, 17.7 mW, IR drop
0.07%, worst SRAM input slew within the macros' limit (``electrical`` 19 of 19). The release run gave
``SIGNOFF PASS acq_channel: 30 passed``. After the kit ECO: ``SIGNOFF PASS acq_channel_eco: 30 passed``, setup
+1.252 ns, hold +0.050 ns, release ``31 passed``; none of the frozen partition's 4,107 banned instances is left
and no other instance changed (``ECO-COUNTS ... banned_left=0 ... other_changes=0``), hold cells 0.48% of the
cell area. The partition's mean
register latency from a sharp edge at its pin is 2.008 ns at the slow corner (``tests/clock_structure``).

Tree stage
~~~~~~~~~~

``tests/clock_structure`` on the run's ``4_cts.odb``, placement estimate, ``func`` mode, with the check as
corrected after the run (commit 34f2989, next section):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (ns)
     - Spread
     - Flat registers, spread
     - Partition latency (mean)
   * - slow
     - 3.915 to 4.176, mean 4.017
     - 0.262
     - 0.390
     - 2.008
   * - typical
     - 2.534 to 2.770, mean 2.617
     - 0.236
     - 0.249
     - 1.306
   * - fast
     - 1.763 to 1.992, mean 1.852
     - 0.229
     - 0.229
     - 0.916

Every corner meets 0.5 ns before routing, and no boundary register lies 0.5 ns from the flat mean.

Top
~~~

``SIGNOFF PASS acq_engine: 30 passed``: setup +0.688 ns at the slow corner (+0.451 ns in the fourth clean
run), hold +0.060 ns, clock skew 0.384 ns (0.492 ns), port skew 0.214 ns (0.26 ns), 89.7 mW in all with
11.7 mW of clock (90.2 and 12.0 mW), IR drop 0.16%, DRC and LVS clean. Hold cells (``tests/hold_cells``): 518
cells, 8,459 um\ :sup:`2`, 2.47% of the cell area (549, 8,965 um\ :sup:`2` and 2.60% before): 96 at SRAM inputs,
95 at partition pins, 91 for skew between units, 87 behind the test clock muxes, 79 at input ports, 65 for skew
inside a unit and 5 at output ports. The worst setup path still runs from ``rpt_ready`` to the report-data
enables (``runs/acq_engine_worst_paths.txt``); its designed fanout tree was not built in this run.

After the kit ECO: ``SIGNOFF PASS acq_engine_eco: 31 passed``, setup +1.499 ns, hold +0.045 ns, clock skew
0.442 ns (0.524 ns in the fourth clean run), port skew 0.248 ns, 91.2 mW; none of the frozen top's 3,721 banned
instances is left, and 14 other instances were added (0.07%, against 5%; hold cells 0.62% of the cell area,
``ECO-COUNTS``). Flat timing passes on the ECO databases too: setup +1.252 ns, hold +0.050 ns in ``func`` and
+0.039 ns in ``shift``.

Flat timing (``tests/flat_timing``, stitched SPEF) passes: setup +0.695 ns and hold +0.076 ns in ``func``,
+3.510 ns and +0.040 ns in ``shift``; every boundary register lies within 0.19 ns of the flat mean at the slow
corner (0 of 987 over 0.5 ns).

View agreement
~~~~~~~~~~~~~~

``tests/view_agreement``, frozen databases (the run's summary lines):

.. code-block:: text

   Worst 20 boundary paths of each model, slack in ns and difference (views - flat) in ps
     mode   corner           check   paths  largest ps  over  worst views  worst flat
     func   slow_1p08V_125C  setup      20         8.9     0       4.5385      4.5352
     func   slow_1p08V_125C  hold       20         2.0     0       0.3895      0.3895
     func   fast_1p32V_m40C  hold       20         1.3     0       0.1600      0.1602
     shift  slow_1p08V_125C  setup      21         8.8     0       4.7529      4.7491
     shift  slow_1p08V_125C  hold       20         2.0     0       0.3895      0.3895
     shift  fast_1p32V_m40C  hold       20         1.3     0       0.1600      0.1601
   PASS views agree with flat timing within 10 ps

After the kit ECO the check failed on one path by 0.3 ps:

.. code-block:: text

     mode   corner           check   paths  largest ps  over  worst views  worst flat
     func   slow_1p08V_125C  setup      20        10.3     1       4.0417      4.0378
     func   slow_1p08V_125C  hold       20         2.0     0       0.2115      0.2131
     func   fast_1p32V_m40C  hold       21         2.1     0       0.0914      0.0916
     shift  slow_1p08V_125C  setup      20        10.3     1       5.3442      5.3406
     shift  slow_1p08V_125C  hold       20         2.0     0       0.2115      0.2131
     shift  fast_1p32V_m40C  hold       21         2.1     0       0.0914      0.0916
     func   slow  setup  in      5.227    5.217    10.3 over    u_chan_l5_q/scan_in[2]  scan_in[18]
   FAIL func slow_1p08V_125C setup: 1 of 20 boundary paths differ by more than 10 ps or are missing, the largest difference 10.3 ps

Traced (``--trace``), the whole difference is in the partition's part: the view's check -0.4756 ns against
-0.4649 ns in flat timing. The top drives that pin with 1.25 ns of slew, between the tables' points at 0.8 and
1.6 ns, and the straight line between them reads the scan-in buffer's check short. Commit bd9f77a adds a point
at 1.2 ns. With this run's slow view written again by hand with it (writer and ``view_checks.tcl`` on the
run's own database and extraction, the fast and typical views as the run wrote them), the check passes on the
ECO databases, 7.5 ps at most, and on the frozen ones, 6.8 ps at most. That is a trial on this run's databases,
not a clean run.

The same paths as in *Each class, term by term*, traced on this run's databases (``--trace``; the partition's
part of each, views against flat, and the slack):

.. list-table::
   :header-rows: 1

   * - Path
     - Partition's part (ns), views / flat
     - Slack difference, before / after
   * - ``func`` fast hold, ``leg_start[9]`` out of ``u_chan_l1c_pilot``
     - 1.0991 / 1.0963
     - -22.2 / -0.9 ps
   * - ``func`` slow hold, the same
     - 2.5180 / 2.5140
     - -50.4 / -1.7 ps
   * - ``func`` slow setup, ``scan_out[3]`` of ``u_chan_l5_q``
     - 3.5980 / 3.5810
     - +108.0 / +4.0 ps
   * - ``func`` slow setup, ``scan_in[3]`` of ``u_chan_l5_q``
     - -0.6714 / -0.6671
     - +19.0 / +4.0 ps
   * - ``func`` slow setup, ``cfg_data[31]`` of ``u_chan_l5_i``
     - -0.5813 / -0.5824
     - +21.0 / +1.0 ps
   * - ``func`` slow setup, ``rst_core_n`` of ``u_chan_l5_i``
     - 0.6205 / 0.6237
     - -685.0 / +4.0 ps
   * - ``shift`` slow setup, the same
     - 3.0620 / 3.0659
     - +1,847.0 / +4.0 ps
   * - ``shift`` slow setup, ``scan_en`` of ``u_chan_l5_i``
     - 4.4100 / 4.4088
     - +20.0 / +10.0 ps

The traced slacks are good to about 1 ps (the report's four digits; 10 ps at ``scan_en``'s 15.6 ns); the
comparison itself reads them in full.

After the run
-------------

``tests/clock_structure`` failed in the run with ``CLOCK-FAIL parasitics: clock drivers without parasitics:
{u_fft\/delaybuf_23_clk_core/X}``. It read the partition's flow netlist (``6_final.v``), which leaves out the
antenna diodes; the boundary buffers put a diode on one of the partition's clock nets, and the SPEF lines of
that net were not read. The check used to let unread antenna lines pass as long as nothing else went unread.
Commit 34f2989 writes the partition's netlist from its final database with every instance and fails on any
unread line; on this run's databases it passes, with the table above.

Open
----

- One clean run at a commit with bd9f77a and 34f2989, to show view agreement on the ECO databases and the
  tree-stage check passing in the run itself (``signoff/pending``: ``view_agreement_eco``, ``clock_structure``).
- The worst setup path of the frozen top still runs from ``rpt_ready`` through a hold cell and a chain of
  buffers to the report-data enables (+0.688 ns); its designed fanout tree was not built.
- The stricter antenna deck has not been run on this run's GDS.
- The partition's views take about 5 minutes a corner (``view_checks.tcl`` times each table three times, once
  for each value of ``test_mode`` and once free), and the corners run one after the other, ahead of the top's
  synthesis.
