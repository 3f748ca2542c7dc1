Sixth clean sign-off run
========================

This run confirms the two fixes that followed the fifth clean run: the tree-stage report reads a netlist written
from the partition's final database (commit 34f2989), and the partition's views have a slew point at 1.2 ns
(commit bd9f77a). Both confirmations held. One own check failed instead: view agreement on the frozen databases,
by 6.2 ps on three paths, on a fault of its own flat model that is fixed since.

The run
-------

Command: ``make -k -j3 signoff release FLOW_THREADS=8``, from a clean clone of commit a76a064 with an empty build
folder and the locked limits and testbench beside the checkout, started at 02:53. Every sign-off run judged the
lock and passed it. ``signoff/pending`` was empty at that commit.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Release
   * - ``acq_channel``
     - ``SIGNOFF PASS acq_channel: 29 passed``
     - ``SIGNOFF PASS acq_channel: 30 passed``
   * - ``acq_channel_eco``
     - ``SIGNOFF PASS acq_channel_eco: 30 passed``
     - ``SIGNOFF PASS acq_channel_eco: 31 passed``
   * - ``acq_engine``
     - ``SIGNOFF PASS acq_engine: 30 passed``
     - ``SIGNOFF PASS acq_engine: 31 passed``
   * - ``acq_engine_eco``
     - ``SIGNOFF PASS acq_engine_eco: 31 passed``
     - ``SIGNOFF PASS acq_engine_eco: 32 passed``

The sign-off part ended at 05:52 (178 minutes) and the release runs of the tops at 06:39, and make exited with
status 2 after 226 minutes. Every own check passed but one, ``FAIL  view agreement``. ``make handoff`` in the same
checkout then wrote both view sets (``build/handoff/frozen`` and ``build/handoff/eco``) and exited with status 0.

The two fixes
-------------

The tree-stage report passed on the netlist written from the final database, with no unread SPEF line. At the
tree stage, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, spread
     - Partition pins, spread
     - Partition latency
     - Boundary registers, spread
   * - slow
     - 0.316 ns (3.933 to 4.249)
     - 0.016 ns
     - 2.008 ns
     - 0.429 ns
   * - typical
     - 0.235 ns
     - 0.015 ns
     - 1.306 ns
     - 0.242 ns
   * - fast
     - 0.221 ns
     - 0.014 ns
     - 0.916 ns
     - 0.200 ns

View agreement after the kit ECO passed, where the fifth run missed by 0.3 ps:

::

    mode   corner           check   paths  largest ps  over  worst views  worst flat
    func   slow_1p08V_125C  setup      20         6.4     0       4.3007      4.2974
    func   slow_1p08V_125C  hold       20         3.0     0       0.1796      0.1810
    func   fast_1p32V_m40C  hold       21         5.1     0       0.0881      0.0889
    shift  slow_1p08V_125C  setup      20         6.4     0       5.1292      5.1258
    shift  slow_1p08V_125C  hold       20         3.0     0       0.1796      0.1810
    shift  fast_1p32V_m40C  hold       21         5.1     0       0.0881      0.0889

The miss: view agreement on the frozen databases
-------------------------------------------------

::

    mode   corner           check   paths  largest ps  over  worst views  worst flat
    func   slow_1p08V_125C  setup      20        16.2     3       4.3444      4.3425
    func   slow_1p08V_125C  hold       20         2.8     0       0.4226      0.4239
    func   fast_1p32V_m40C  hold       20         2.0     0       0.1834      0.1845
    shift  slow_1p08V_125C  setup      20         5.6     0       4.9558      4.9518
    shift  slow_1p08V_125C  hold       20         2.8     0       0.4226      0.4239
    shift  fast_1p32V_m40C  hold       20         1.9     0       0.1834      0.1845
    FAIL func slow_1p08V_125C setup: 3 of 20 boundary paths differ by more than 10 ps or are missing, the largest difference 16.2 ps

The three paths run from ``u_command_decoder/cfg_data[16]`` and ``cfg_data[30]`` into the L5 partitions'
``cfg_data`` pins, with 5.4 ns of slack. The views read them 16.2, 16.0 and 10.4 ps worse than flat timing, so the
views are pessimistic here. In the fifth run the same paths differed by 6.6 to 6.8 ps. ``tests/view_agreement
--trace`` on the two worst splits the difference as follows:

::

    term                                       views      flat  views - flat
    launch clock latency                      4.2220    4.2220       +0.0 ps
    data in the top, to the partition         2.3710    2.3510      +20.0 ps
    capture clock to the partition's pin      1.8230    1.8240       -1.0 ps
    partition's part, as the view holds it   -0.6448   -0.6407       -4.1 ps
    slack                                     5.4150    5.4310      -16.0 ps

The 20 ps lies in the top's part of the path. Along it, the views session loads the register's output net with
296.8 fF and the buffer's net behind it with 408.0 fF, where flat timing has 291.8 and 403.1 fF. Each of those
nets reaches two partition ``cfg_data`` pins. ``report_net`` in both sessions put the whole difference in the
wire: flat timing counted 4.53 fF for each partition's ``cfg_data[16]`` net, where the partition's own session
counts 6.98 fF (and its view, with the hold cell's 1.42 fF input, a pin capacitance of 8.4 fF). The 2.45 fF
missing is exactly that net's coupling capacitance. The stitched SPEF carries the coupling lines of a port net
that it joins to a top net, but the timer did not count them, while it counted those of the partition nets that
it copies whole. So the fault lies in the comparison's flat model, which read every joined port net light by its
coupling, and not in the views.

Fix (``tests/flat_timing/stitch_spef.py``, used by both flat checks): the coupling capacitances of a joined port
net are written as grounded capacitances on the net's own node, which is how the timer counts coupling. On this
run's frozen databases view agreement then passes:

::

    mode   corner           check   paths  largest ps  over  worst views  worst flat
    func   slow_1p08V_125C  setup      20         7.7     0       4.3444      4.3425
    func   slow_1p08V_125C  hold       20         2.8     0       0.4226      0.4239
    func   fast_1p32V_m40C  hold       20         2.0     0       0.1834      0.1845
    shift  slow_1p08V_125C  setup      20         6.4     0       4.9558      4.9518
    shift  slow_1p08V_125C  hold       20         2.8     0       0.4226      0.4239
    shift  fast_1p32V_m40C  hold       20         1.9     0       0.1834      0.1845
    PASS views agree with flat timing within 10 ps

The three paths now differ by 6.7, 3.2 and 5.6 ps. Flat timing with the fix still passes on this run's databases, with the same figures: setup +0.764 ns, hold
+0.076 ns, every boundary register within 0.222 ns of the flat mean. No clean run has confirmed the fix, so the release
waits for one.

This run against the fifth
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth (1fdc323)
     - Sixth (a76a064)
   * - Partition setup, hold
     - +0.959, +0.076 ns
     - +0.959, +0.076 ns
   * - Top setup, hold
     - +0.688, +0.060 ns
     - +0.688, +0.061 ns
   * - Top clock skew, port skew
     - 0.384, 0.21 ns
     - 0.284, 0.15 ns
   * - Top power, of it clock
     - 89.7, 11.7 mW
     - 88.9, 11.0 mW
   * - Top IR drop
     - 0.16%
     - 0.14%
   * - Top hold cells
     - 2.47%
     - 2.60%
   * - Flat timing, setup and hold
     - +0.695, +0.040 ns
     - +0.764, +0.076 ns
   * - Boundary registers from the flat mean, slow
     - 0.19 ns
     - 0.22 ns
   * - Tree stage, top registers, slow
     - 0.262 ns (after the fix, on the fifth run's databases)
     - 0.316 ns
   * - View agreement, frozen
     - 8.9 ps
     - 16.2 ps (fail)
   * - View agreement, after the kit ECO
     - 10.3 ps (fail)
     - 6.4 ps
   * - Kit ECO, top setup and hold
     - +1.499, +0.045 ns
     - +1.538, +0.049 ns
   * - Kit ECO, top other changes
     - 14 (0.07%)
     - 8 (0.04%)
   * - Kit ECO, top clock skew
     - 0.442 ns
     - 0.323 ns

The partition is the same build as in the fifth run, since nothing it reads changed. The top changed because the
partition's views changed, and its place and route moved with them.

Stricter antenna deck
---------------------

The kit's antenna deck, made stricter so that a diode counts only where it joins the gate's net at the metal level
judged or below, ran by hand on this run's two top GDS files (about 11 minutes each; not part of ``make
signoff``). Each flagged gate's cumulative ratio was read from the report, against the 220 that may stand:

- frozen top: ``ANTENNA-STRICT FAIL 70 shapes flagged under 101 rules, 44 over a ratio of 220``; the worst, 812 on
  Metal4 and up, at (2,981.4, 1,493.7) um, 35 um inside the south edge of ``u_chan_l5_i``; on Metal3 six shapes,
  the worst 775 at (1,443.5, 979.6) um, 26 um inside the north edge of ``u_chan_l1c_pilot``;
- top after the kit ECO: ``ANTENNA-STRICT FAIL 56 shapes flagged under 87 rules, 46 over a ratio of 220``; the
  worst 446 on Metal4 and up at (2,982.6, 1,531.6) um, inside ``u_chan_l5_i``; on Metal3 eight shapes, the worst
  247.

The markers lie on partition input nets inside the partitions' pin rows, whose diodes join above Metal3, as in the
third clean run (worst 742 then). Sign-off's own antenna check passes on both.

Open
----

- View agreement on the frozen databases failed in the run (16.2 ps against 10 ps). The fix to the flat model
  passes on the run's databases (7.7 ps), and no clean run has confirmed it yet.
- ``rpt_ready`` to the report port register is still the worst path, at +0.688 ns.
