Fix mend clean sign-off run
===========================

This run is the clean sign-off run of the mended RTL with the fix stage mended, after the run record *Mended RTL
clean sign-off run*, where revision 1.2 in metal failed sign-off on one spare flop's load and the fix stage that
was to mend it stopped on an antenna violation. The mend was first run on a copy of that run's build folder. In
this run all five configurations signed off with the lock judged, and every own check passed but
``tests/top_views``, the listed miss.

The fix stage's mend
--------------------

Two causes stood behind the failures.

**Gates far from their driver.** The fix script placed each register at the mean of the signals that its cone
reads and each gate at the spare nearest the pins that it joins and that were already placed. A cell's loads were
not placed yet when it was, so the clip register ``u_results/dwell_clipped``, on ``spare_28_flop_0``, drove three
gates at 405, 71 and 803 um, 322.5 fF against the 300 fF of its ``sg13g2_sdfrbpq_1`` output at the slow corner.
Commit 2373f79 adds passes after the first placement: each gate and register but a port's moves to the free spare
nearest the mean of every other pin on its nets, and a pass stands only if it shortens the cone's wire, estimated
as the distances from each net's driver to its loads. The spare buffer that commit 355e6a9 put beside an
overloaded spare now goes beside it or nearest its loads' mean, whichever leaves the lower share of either limit.

**Antenna repair on part of the nets.** The diode rounds looked only at the nets whose pins the fix changed, while
each reroute can leave a violation on another net. The rounds of jumpers did nothing at all: ``repair_antennas
-jumper_only`` changes the global routes of the nets in violation, but the router kept their old wires, so three
rounds left the same three nets. Commit 2373f79 reads the pins in violation from the checker's report
(``check_antennas -report_file``), on any net, and puts each diode beside its pin; a report that does not name
every net that the checker counts stops the stage. It was seen to stop on a report with one net line mangled, on
the partition's kit-ECO database with the antenna ratios lowered to 5 and 10 (5,101 nets, 8,284 pins), which it
otherwise read in full. Commit fb6d6de takes the wires of the nets in violation away before each round of
jumpers is routed.

Both were run with ``make -o signoff-eco-engine signoff-fix-engine`` on copies of the build folder of the clean
run of 3130e5c, in which every stage before the fix was current by its stamp:

::

    commit    cone wire (um)     clip register                    after the jumpers  diodes                   end
    1c77a03   no passes          spare_28_flop_0, spare_28_buf    3 nets             6, 1 net left            stopped
    2373f79   11,041 -> 9,849    spare_15_flop_1                  5 nets             10, up to 485 um away    41 spares, 77 nets
    fb6d6de   11,041 -> 9,849    spare_15_flop_1                  2 nets             3, 25 to 81 um away      34 spares, 76 nets

The cone's wire estimate fell by 11% in four passes, and the clip register moved to ``spare_15_flop_1`` beside its
loads, which needed no buffer. At 2373f79 the jumpers left 5 nets, three of them nets that the fix had not
changed (two SRAM address nets of the L5 ring buffer among them), and ten diodes went on them, up to 485 um from
their pins. That stage finished, and its sign-off run was stopped for the next commit. At fb6d6de the jumpers
took the violations from 5 nets to 2, ``readout_start``'s buffered copy ``u_results/net5766`` and the fix's net
``fix__18_``, and two diode rounds put 3 diodes on them and left none::

    FIX-ECO 2 nets in antenna violation after 3 rounds of jumpers
    FIX-ECO diode spare_28_diode on u_results/net5766 beside u_results/place5767/A, 61 um away
    FIX-ECO diode spare_31_diode on fix__18_ beside spare_31_nand2/B, 25 um away
    FIX-ECO diode spare_42_diode on u_results/net5766 beside u_results/place5767/A, 81 um away
    FIX-ECO done spares_used=34 nets_rerouted=76 antenna_violations=0

Sign-off of that copy's fix, without the lock beside it: ``SIGNOFF PASS acq_engine_fix: 30 passed; not
applicable: lock, rebuilt, faults, record``, setup +1.469 ns, hold +0.041 ns. Its own checks passed but
``tests/top_views``; the fix report counted no change beyond the 34 used spares.

``readout_start``'s new load joined a buffered copy 444 um away (149 um at 3130e5c), because the passes moved
its gate. That copy's net is the one that needed two diodes.

The run
-------

Command: ``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5``, from a clean clone of commit fb6d6de with an
empty build folder and an empty home, and the locked limits and testbench beside the checkout, from 03:13 to
06:51 (218 minutes). Make exited with status 2, on ``tests/top_views`` alone. Every sign-off run judged the lock
and passed it. At that commit ``signoff/pending`` listed the fix's sign-off, the top's views and the clean run,
keys of the project's own, which sign-off does not read. No release run was made.

Every stage before the fix gave the figures of the clean run of 3130e5c to the last digit (slack, power, area,
clock and port skew, spare groups), and the fix stage wrote the same log lines as on the copy at fb6d6de.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow
     - Hold
     - Clock skew
   * - ``acq_channel``
     - ``SIGNOFF PASS acq_channel: 29 passed``
     - +1.238 ns
     - +0.083 ns
     - 0.326 ns
   * - ``acq_channel_eco``
     - ``SIGNOFF PASS acq_channel_eco: 30 passed``
     - +1.389 ns
     - +0.047 ns
     - 0.328 ns
   * - ``acq_engine``
     - ``SIGNOFF PASS acq_engine: 30 passed``
     - +0.877 ns
     - +0.015 ns
     - 0.403 ns
   * - ``acq_engine_eco``
     - ``SIGNOFF PASS acq_engine_eco: 31 passed``
     - +1.469 ns
     - +0.049 ns
     - 0.430 ns
   * - ``acq_engine_fix``
     - ``SIGNOFF PASS acq_engine_fix: 31 passed``
     - +1.469 ns
     - +0.041 ns
     - 0.449 ns

The fix's worst hold path, +0.041 ns at the fast corner in both modes, runs from
``u_scheduler/descriptor_last`` to ``u_scheduler/final_outstanding``, registers that the fix does not touch
(+0.049 ns on the kit-ECO top). Its port skew is 0.25 ns and its power 93.6 mW. ``electrical`` passed all 19
items. The top's other figures are those of the run record *Mended RTL clean sign-off run*: port skew 0.20 ns,
hold cells 2.11%, 92.0 mW, 46 spare groups with the worst cell 226 um from a group.

Own checks
----------

Every own check of the run passed but ``tests/top_views`` on its three sets:

::

    FAIL  top views
    FAIL  top views eco
    FAIL  top views fix

Flat timing gave +0.974 and +0.015 ns on the frozen databases, +1.388 and +0.050 ns after the kit ECO and +1.388
and +0.041 ns with the fix; view agreement 6.0, 8.0 and 8.1 ps. The fix report counted no change beyond the 34
used spares and the port ``rpt_data[32]``'s tie cell, which the fix disconnects (0 added, removed, placed or
resized, 0 other rewired). The scan shift of the fix's netlist passed on all 20 chains.

The top's views
---------------

``tests/top_views/port_groups.py`` gives the same ports as the clean run of 3130e5c, to the tenth of a
picosecond on the frozen and kit-ECO sets:

::

    set     port          setup ps  hold ps
    frozen  rst_core_n       -14.9     +0.0
    frozen  scan_en          -41.2    +41.0
    frozen  scan_in[8]       -77.1    +72.1
    eco     rst_core_n       -16.3     +0.0
    eco     scan_en          -77.5    +76.7
    eco     scan_in[10]      -89.8    +85.1
    fix     scan_en          -77.5    +76.7
    fix     scan_in[10]      -89.8    +85.0

Every other port agrees within 9.6 ps on the frozen top and 7.4 ps after the kit ECO and with the fix. The
integration notes' margins, 80 ps on ``scan_en``'s hold and 90 ps on the scan inputs', stand.

Antennas
--------

``tests/antenna_strict`` on this run's fix GDS flags 48 shapes, 30 of them over a ratio of 220, the worst 1,282,
at 5 places of 50 um, the worst at x = 2,950 to 3,000 um and y = 1,450 to 1,500 um, where the frozen top's worst
(2,511) lies too; the new place, at x = 2,000 to 2,050 um and y = 1,050 to 1,100 um, reaches 201. Sign-off's
antenna check, on the kit's deck, passes. The kit-ECO GDS was not run through it.

Pictures
--------

The flow's final report image of this run's frozen top is byte for byte the one in ``runs/acq_engine_routed.png``.
``runs/acq_engine_fix_worst_paths.txt`` is written from this run's sign-off of ``acq_engine_fix`` by
``runs/path_excerpts.py``; the excerpts of ``acq_engine`` and ``acq_engine_eco`` came out equal to the committed
ones.

Not run or not checked
----------------------

- ``tests/top_views`` fails on every set, at the ports above, as a listed miss with the chip's margins.
- No release run was made, and ``make handoff`` was not run on this build.
- The stricter antenna deck did not run on this run's kit-ECO GDS.
- Two of the fix's diodes sit 61 and 81 um from the pin that they protect, on ``readout_start``'s buffered copy,
  whose new load the passes moved 444 um from it. The fix stage does not weigh a buffered copy's distance in the
  cone's placement.
