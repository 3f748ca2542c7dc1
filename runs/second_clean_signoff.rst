Second clean sign-off run
=========================

This record covers the hold fixes that went in after the first clean run (*Clean sign-off run*), an attempt at
the spread of the top's partition-path registers that was built to global route and then taken back, and the
second ``make signoff`` from a clean checkout. Every figure in it names the run that gave it.

Changes ahead of the run
------------------------

Shift-mode hold at the sample FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean run missed hold by 0.061 ns at the fast corner in ``shift`` mode on five paths from
``u_sample_path/u_fifo/memory`` to ``sample_data``. In test mode the ``clk_fe`` registers take ``clk_core``
through the test clock mux, tapped ``TEST_CLOCK_LEAD`` (0.15 ns) ahead of the core mean, and the capturing core
register lay late; in ``func`` mode the path is asynchronous, so no repair saw it. The shift-mode hold repair was
held to SCD pins and synchroniser first stages (``flow/scripts/shift_hold_scope.tcl``). It now also repairs the
D pins of core registers that a register behind either test clock mux launches into. The script finds those
registers by walking each mux's output through the tree's buffers, inverters and clock gates. On the tree-stage
database of the build at commit 64d7670 it found 382 test-clocked registers and 119 core D pins in their
fan-out, and left 9,628 functional data pins to the ``func`` mode's repair.

Slow-corner hold at an SRAM data pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean run missed hold by 0.011 ns at the slow corner at ``u_sample_path/u_ring_l5/u_macro/A_DIN[19]``:
the SRAM's hold time there is 0.85 ns at an input slew of 0.24 ns, and the repair after global route had met it
before routing. The ECO's slow round (``flow/scripts/eco_repair.tcl``) now repairs hold after setup, with the
ECO's hold margin of 0.05 ns.

Attempt: partition-path registers on both sides
-----------------------------------------------

Flat timing of the first clean run put 86 of 985 boundary registers more than 0.5 ns before the flat mean, the
command decoder's configuration registers, the Legendre generator's start and offset registers and the lag
request registers. These lay 0.6 to 0.72 ns before the top registers' mean already at the tree stage (an arrival
listing of that run's tree-stage database, made in an OpenROAD session by hand), but ``boundary_clock.tcl``
moved only late registers.

Commit 64d7670 moved registers on both sides to a target of the top mean plus 0.11 ns (the flat mean lay 0.114
ns after the top mean in the first clean run), and made each trial tap of ``connect_to_tap`` undo itself with
the buffers that its long-wire repair had added. A first build without that undo showed the fault: trials left in
place had stacked 16 buffers in series on the trunk ahead of the report registers, 1.3 ns at the slow corner.

In the work build at commit 64d7670, 200 of 331 partition-path registers moved, in seven clusters. After the
tree stage, the 413 top registers of flat timing's list of boundary and port registers lay within -0.11 to +0.40 ns
of the top mean of 3.84 ns, against -0.72 to +0.47 ns on the first clean run's tree-stage database (slow corner,
placement estimate; hand-made arrival listings). The highest top register arrival
fell from 5.04 to 4.75 ns. At global route, however, the trunk leg from ``wire6850`` at (1,608, 1,712) um to
``wire6849`` at (2,103, 1,032) um, which crosses the corner of ``u_chan_l5_i`` and the ring L5 SRAM and which
took 1.05 ns in the first clean run, routed through the crowded band with a detour of about 5.6 mm of guides
(0.75 pF) and took 2.06 ns at 100 congestion iterations, 3.39 ns at the 30 of the repair sessions. The repair
after global route found 1,058 hold endpoints at the fast corner (885 in the first clean run) and added over 650
hold cells, and setup at the slow corner then read -3.6 ns. The run was stopped there.

A second trial in the same work build took taps only within 600 um where one existed. The report registers'
branch then came out 0.74 ns after its target (4.337 against 3.598 ns) and the sample mux's test input 0.97 ns
after its target, because near the east edge and near that mux the tree offers no early enough tap. It was
stopped at the tree stage.

The first trial is commit 64d7670, which commit 33b04ba took back to the tree of the first clean run; the second
was a change to ``tap_net_nearest`` in ``flow/scripts/clock_taps.tcl`` (a reach of 600 um) in the work build only,
and is not kept. The cause that both trials met is the top's trunk itself: the east of the band is reached
through one leg across the L5 partition's corner and the ring SRAM, and every register that needs an earlier
clock there needs a long tap. A trunk designed for the band (an H-tree or a leg along the band's south edge) is the
next step; it was not built.

The run
-------

``make -j3 signoff FLOW_THREADS=8`` from a clean clone of commit 33b04ba, with an empty build folder and an
environment of ``PATH``, ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME`` only, started at 22:08. It was stopped by mistake at 01:09, after 181 minutes, while the own checks of the ECO top
ran; every sign-off run had ended. Its summary up to there:

.. code-block:: text

   SIGNOFF PASS acq_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record  acq_channel
   PASS  layout acq_channel
   PASS  scan shift acq_channel
   PASS  scaled RC acq_channel
   SIGNOFF PASS acq_channel_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record  acq_channel_eco
   PASS  layout acq_channel_eco
   PASS  scan shift acq_channel_eco
   PASS  ECO counts acq_channel
   SIGNOFF OPEN acq_engine (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, faults, record  acq_engine
   PASS  layout acq_engine
   PASS  floorplan global route acq_engine
   PASS  ECO timing acq_engine func slow
   PASS  ECO timing acq_engine shift fast
   PASS  scan shift acq_engine
   FAIL  flat timing
   PASS  scaled RC acq_engine
   PASS  reset X-check
   PASS  latency
   SIGNOFF FAIL acq_engine_eco (not signed off): 29 passed; failed: slack; not applicable: lock, rebuilt, faults, record  acq_engine_eco
   PASS  layout acq_engine_eco

The clean run had written the layout check of the ECO top when it was stopped. The own checks of the ECO top were
then run by hand in the same checkout and build folder, with the commands of the Makefile's ``signoff-eco-engine``
rule, at four threads:

.. code-block:: text

   PASS  layout acq_engine_eco
   PASS  scan shift acq_engine_eco
   FAIL  flat timing eco
   PASS  ECO counts acq_engine

Up to the repair after global route, the top was the same as in the first clean run: the same repair logs through
the fifth step. The shift-mode steps then repaired the new endpoints (step 6 at the fast corner: 53 endpoints, 112
hold cells, against 37 and 47 in the first run).

Figures by class
~~~~~~~~~~~~~~~~

"Before" is the first clean run (commit e81bbcc), "after" this one (commit 33b04ba).

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - ``acq_channel``, frozen and ECO
     - PASS 28, PASS 29
     - PASS 28, PASS 29; the same database and figures
   * - ``acq_engine`` hold, worst mode and corner
     - -0.061 ns, shift mode at the fast corner (5 endpoints); -0.011 ns at the slow corner
     - +0.039 ns, shift mode at the fast corner; every mode and corner passes
   * - ``acq_engine`` setup, slow corner
     - +0.305 ns
     - -0.309 ns on 2 endpoints, ``u_results/u_plane_reader/pending`` to ``read_lag[3]`` and ``read_lag[4]``
   * - ``acq_engine`` hold cells (layout check)
     - 1,266, 5.79% of cell area
     - 1,335, 6.09% of cell area
   * - ``acq_engine_eco``
     - PASS 30: setup +0.959 ns, hold +0.036 ns; other changes 1.26%
     - FAIL 29: hold -0.058 ns at the fast corner in both modes at ``u_results/u_peaks/second_value[26]`` (SCD);
       setup +1.249 ns; 0 banned cells left of 4,522, other changes 260 (1.29%), hold cells 4.72% of cell area
   * - Flat timing of the frozen databases
     - func setup +0.410 ns, func hold +0.022 ns, shift hold -0.061 ns; 86 of 985 boundary registers over 0.5 ns
     - func setup -0.309 ns (the sign-off miss), func hold +0.038 ns, shift hold -0.0045 ns at the output port
       ``axi_rvalid``; 86 of 985 boundary registers over 0.5 ns, the farthest 0.832 ns
       (``u_command_decoder/cfg_data[22]``)

   * - Flat timing of the ECO databases
     - hold -0.025 ns on 9 endpoints; 86 of 985 boundary registers over 0.5 ns
     - hold -0.058 ns (the sign-off miss) and -0.017 ns on 6 paths from ``u_command_decoder/cfg_data`` into
       ``u_chan_l1c_data``; setup +1.152 ns; 86 of 985 boundary registers over 0.5 ns, the farthest 0.850 ns

Cause of the setup miss
~~~~~~~~~~~~~~~~~~~~~~~

The path from ``u_results/u_plane_reader/pending`` to ``read_lag[3]`` carries twelve delay cells, seven of them
in series right after the launching register, 4.3 ns at the slow corner (sign-off's report). Its slack was +0.284 ns or better after the ECO's slow round (that round's
worst setup slack). The fast ``func`` round then added ``u_results/hold8413`` (``sg13g2_dlygate4sd3_1``, 0.82 ns at
the slow corner) on a net that the path shares with a short hold path, and a single-corner fast round sees no
slow-corner setup. The ECO now ends with a second slow round, whose setup repair keeps buffers, and a last fast
round (commits e5fa533 and 55b06cd).

Cause of the hold miss after the kit ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's kit ECO ran the rounds slow ``func``, fast ``func``, fast ``shift`` and slow ``shift``. The fast rounds
ended at +0.05 ns in their own timing; the last, slow round saw 8 endpoints under its margin at the slow corner
and added 12 buffers, and sign-off then found ``u_results/u_peaks/second_value[26]`` (SCD) 0.058 ns short at the
fast corner, which that round does not load. The top's kit ECO now ends with a fast ``func`` round (commit
6d268e9).

The ECO rounds tried on this run's top
--------------------------------------

The frozen top's ECO with the two added rounds (commits e5fa533 and 55b06cd) was run on a copy of this run's build
folder: ``make engine-views`` redid the final stage and the ECO from the routed database, and the first three
rounds repeated this run's logs exactly. Then ``signoff run signoff/acq_engine.toml --only
slack,clocks,electrical`` judged the result:

.. list-table::
   :header-rows: 1

   * - ECO rounds
     - Setup, slow corner
     - Hold, worst mode and corner
   * - slow, fast ``func``, fast ``shift`` (this run)
     - -0.309 ns, 2 endpoints
     - +0.039 ns
   * - and a second slow round
     - +0.283 ns
     - -0.042 ns at the fast corner in both modes, ``u_results/u_plane_reader/count[1]`` to ``in_flight[1]``, after
       the slow round's resize and pin swap
   * - and a last fast ``func`` round
     - +0.283 ns
     - +0.039 ns; ``clocks`` and ``electrical`` pass, and ``slack`` failed only on the pending row of the frozen
       top, since removed

The fifth round was run by hand with the commands of the ECO recipe; the committed recipe (commit 55b06cd) runs
the same five rounds. No other check was run on that database, and the kit ECO with its added round (commit
6d268e9) was not run in this session at the time of this record.

Rerun of the top with the added ECO rounds
------------------------------------------

``make -j3 signoff FLOW_THREADS=8`` ran at commit 6d268e9 in a copy of this run's build folder, so that make took
every stage up to the top's routing as current by its stamps and redid the top's final stage, its ECO (five
rounds), its views, the partition's kit ECO (its stamp covers ``flow/eco.mk`` whole, so the change to the top's
rounds made it run again) and the top's kit ECO (five rounds). This is not a clean run. To fit the session, the
sign-off runs of ``acq_channel`` and ``acq_channel_eco`` were stopped (their databases are this run's, which
signed off), and ``signoff run signoff/acq_engine_eco.toml`` was started by hand beside make, with an output
folder of its own.

- **Frozen top:** ``SIGNOFF FAIL acq_engine: 26 passed; failed: drc, lvs, levels``. ``slack`` passes, with every
  mode and corner met, and so do ``clocks``, ``electrical``, ``ir``, ``power``, ``routing``, ``antenna`` and the
  rest that ran to their end. The three failures come from how the rerun was run, not from the layout: the
  DRC's KLayout runs were killed by the kernel for want of memory (47 GB, with the ECO top's DRC beside them),
  and ``lvs`` and ``levels`` found no completed sign-off run of the partition, which had been stopped. None of
  the three was run again.
- **Top after the kit ECO:** ``slack`` fails: hold -0.109 ns at the slow corner, -0.102 ns at the typical and
  -0.097 ns at the fast one, in both modes, at ``u_results/u_peaks/peak_value[15]`` (SCD), which
  ``u_results/request_delay[9]`` drives with no delay cell between them. ``electrical`` and ``clocks`` pass. The ECO
  counts pass: 0 banned cells left of 4,523, other changes 247 (1.22%), hold cells 4.74% of cell area. Why no
  round repaired this endpoint was not traced. The run was stopped in its DRC after that, and the own checks of
  both top databases (flat timing among them) were not run on the rerun's results.

So the frozen top's timing closes with the five ECO rounds of commit 55b06cd on the databases that make rebuilds,
and the kit ECO of the top still misses hold, by 0.109 ns, with its added fast round. Neither is judged by a
complete sign-off run from a clean checkout.
