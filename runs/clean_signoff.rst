Clean sign-off run
==================

This record covers the changes that went in ahead of the first ``make signoff`` from a clean checkout, the
faults that the clean runs found in the make files, and the run itself. Every figure in it names the run that
gave it.

Changes ahead of the run
------------------------

Timing views
~~~~~~~~~~~~

The flow's view writer read the final SDC, which drives every input with ``sg13g2_buf_4``, and one nominal SPEF
for all three corners. ``write_timing_model`` counts the clock port's driving cell into every arc, and the fast
view was timed on wires 12% heavier than sign-off's fast extraction. ``flow/views.mk`` now writes each corner's
view in a session of its own, on that corner's extraction (``tests/scaled_rc/extract.tcl``, capacitance times
1.12, 1.0 and 0.88 as sign-off extracts), from the final SDC without its ``set_driving_cell`` lines. The frozen
and the ECO views of both levels come from the same macro. On the frozen partition (``make channel-views`` in the
build of commit 943de57, against the views of the first full pass):

.. list-table::
   :header-rows: 1

   * - Arc of ``acq_channel``
     - fast, before
     - fast, after
     - slow, before
     - slow, after
   * - ``clk_core`` to ``nrg_data[0]``, range (ns)
     - 1.149 to 1.683
     - 1.058 to 1.591
     - 2.527 to 3.833
     - 2.332 to 3.639
   * - ``clk_core`` to ``nrg_data[23]``, range (ns)
     - 1.184 to 1.725
     - 1.089 to 1.628
     - 2.627 to 3.947
     - 2.442 to 3.764

The old fast view gave clock-to-output 0.09 ns late. That hid from the top's repair the hold misses that flat
timing of the ECO databases found on 13 partition outputs into ``u_results/u_combiner`` (-0.032 ns).

Partition-path registers
~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the frozen databases put 46 of 987 boundary and port registers more than 0.5 ns after the flat
mean at the slow corner. The list (``boundary_registers.txt``, written by flat timing since commit f4f2692) holds
the combiner registers of all four partitions' energy outputs and the request, scheduler and command registers
beside ``u_chan_l5_q``. On the tree-stage database of the same build, the 46 registers that lay more than 0.25 ns
after the top's ``clk_core`` mean were the same 46, so the cause was visible before routing.
``flow/scripts/boundary_clock.tcl`` (specification, section *Partition-path registers*) gives them branches of
their own at the mean. Run by itself on that tree-stage database it made 3 clusters, and left the latest
partition-path register 0.07 ns after the mean. The earliest stayed 0.43 ns before it.

Top global route
~~~~~~~~~~~~~~~~

With the new views and branches, the top's global route at the stock 30 congestion iterations ended with one
Metal3 overflow (capacity 23, usage 24) at (2,376, 1,030) um, beside ``u_results/u_peaks``. At 100 iterations it
ended with none, for 0.4% more wire (1,988,467 against 1,981,058 um). ``GLOBAL_ROUTE_ARGS`` of the top now asks
for 100.

Slew behind a delay cell
~~~~~~~~~~~~~~~~~~~~~~~~

The frozen top of the last build missed slew at ``u_sample_path/u_ring_l5/u_macro/A_ADDR[2]`` (0.621 against
0.595 ns) behind the hold delay cell ``hold7079``, which the ECO's load repair could not upsize. The ECO now puts
an ``sg13g2_buf_4`` after a driver that has no stronger drive. One slow-corner round on that database, with the
sign-off SPEF, inserted it and routed with no violation left.

Faults found by the clean runs
------------------------------

Four clean runs stopped before the one recorded below:

- at commit f4f2692, stopped at once, to give each sign-off run its own core count and ``--record``;
- at commit 0218e90, the top's global route overflowed (above);
- at commit 06241a9 with five flow threads, stopped and started again at eight, the count of the first full
  pass, so that the partition would be the one signed off then. The partition is the same at eight threads: its
  DEF, built again in the stamped build folder, equals the sign-off's copy of the first pass, names' escapes
  aside, and the clean run's partition figures and worst paths equal the first pass's;
- at commit 06241a9 with eight threads, the kit ECO called ORFS without ``-j1``. Under ``make -j3 signoff`` its
  final report and GDS merge ran side by side, and the merge found no DEF. Fixed at commit e81bbcc.

The run
-------

``make -j3 signoff FLOW_THREADS=8`` from a clean clone of commit e81bbcc, with an empty build folder and an
environment of ``PATH``, ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME`` only, started at 16:54 and ended at
19:57, after 182 minutes (``real 182m37s``); ``make`` exited with status 2, because the summary holds failures. Its summary:

.. code-block:: text

   SIGNOFF PASS acq_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record  acq_channel
   PASS  layout acq_channel
   PASS  scan shift acq_channel
   PASS  scaled RC acq_channel
   SIGNOFF PASS acq_channel_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record  acq_channel_eco
   PASS  layout acq_channel_eco
   PASS  scan shift acq_channel_eco
   PASS  ECO counts acq_channel
   SIGNOFF FAIL acq_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, faults, record  acq_engine
   PASS  layout acq_engine
   PASS  floorplan global route acq_engine
   PASS  ECO timing acq_engine func slow
   PASS  ECO timing acq_engine shift fast
   PASS  scan shift acq_engine
   FAIL  flat timing
   PASS  scaled RC acq_engine
   PASS  reset X-check
   PASS  latency
   SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: lock, rebuilt, faults, record  acq_engine_eco
   PASS  layout acq_engine_eco
   PASS  scan shift acq_engine_eco
   FAIL  flat timing eco
   PASS  ECO counts acq_engine

Figures by class
----------------

"Before" is the last build of the stamped build folder (``runs/top_closure.rst``, ``runs/kit_eco.rst``); "after"
is the clean run.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - ``acq_channel``, frozen and ECO
     - PASS 28, PASS 30
     - PASS 28, PASS 29; the same database and figures (setup +1.098 and +1.383 ns, hold +0.028 and +0.039 ns)
   * - ``acq_engine`` setup, slow corner
     - +0.105 ns
     - +0.305 ns
   * - ``acq_engine`` hold, worst mode and corner
     - +0.032 ns
     - -0.061 ns, shift mode at the fast corner (5 endpoints); -0.011 ns at the slow corner (1 endpoint)
   * - ``acq_engine`` slew
     - 0.621 ns against 0.595 ns at one SRAM pin
     - passes
   * - ``acq_engine`` port skew, func, slow
     - 0.397 ns
     - 0.344 ns
   * - ``acq_engine`` IR drop, power
     - 0.26%, 91.7 mW
     - 0.31%, 92.4 mW
   * - ``acq_engine`` hold cells (``tests/hold_cells``)
     - 1,424
     - 1,266 (20,657 um\ :sup:`2`, 5.79% of cell area): skew inside a unit 551, between units 400, output ports
       78, SRAM inputs 75, test clock mux 74, input ports 53, partition pins 35
   * - ``acq_engine_eco``
     - PASS 31
     - PASS 30: setup +0.959 ns, hold +0.036 ns, 94.2 mW, IR 0.34%; 0 banned cells left of 4,452, other changes 253 (1.26%), hold cells 4.33% of cell area
   * - Flat timing, func hold
     - frozen +0.039 ns; ECO -0.032 ns on 13 partition outputs
     - frozen +0.022 ns; ECO -0.025 ns on 9 endpoints (5 in shift mode), ``u_command_decoder/cfg_data[11]`` into ``u_chan_l1c_data/cfg_data_q[11]``: the early ``cfg_data`` registers, which the views pass
   * - Flat timing, shift hold
     - frozen +0.025 ns
     - frozen -0.061 ns (the same endpoints as sign-off)
   * - Flat timing, boundary registers over 0.5 ns from the flat mean (slow)
     - 46 of 987, all late, up to 0.763 ns
     - 86 of 985, all early, up to 0.850 ns (``u_command_decoder/cfg_data[23]`` at 2.981 ns, mean 3.830 ns)
   * - Setup with Metal2 to Metal5 capacitance +12%
     - top +0.018 ns
     - top +0.027 ns

Causes of the misses
--------------------

**Shift-mode hold at the FIFO.** In shift mode the ``clk_fe`` registers of ``u_sample_path/u_fifo`` run on
``clk_core`` through the test clock mux, whose test input is tapped 0.15 ns ahead of the core mean
(``TEST_CLOCK_LEAD``). The FIFO memory then launches at 1.454 ns and ``sample_data`` captures at 1.885 ns at the
fast corner (sign-off's report), 0.43 ns apart. In ``func`` mode the two are asynchronous and no repair sees the
path; in ``shift`` mode the hold repair is held to SCD pins and synchroniser first stages
(``flow/scripts/shift_hold_scope.tcl``), since an open scope had put delay cells into functional paths. The scope
should take in the D pins that a test-clocked register launches into a core register. Not done.

**Slow-corner hold at an SRAM data pin.** ``u_sample_path/u_ring_l5/u_macro/A_DIN[19]`` misses hold by 0.011 ns at
the slow corner in both modes. The SRAM clock leads by 1.0 ns (``SRAM_CLOCK_LEAD``), and no ECO round repairs hold
at the slow corner: the slow round repairs setup and loads only. Not done.

**Spread of the top's tree.** The partition-path branches brought the late registers to the mean at the tree
stage, and the late side of flat timing is now within 0.5 ns. The early side was -0.43 ns at the tree stage and
came out -0.85 ns once routed. The top's ``clk_core`` registers spread over 1.91 ns at the slow corner, against
0.32 ns inside a partition (flat timing of the clean run). One cause was measured on the tree-stage database of
the stamped build, whose top equals the clean run's through the repair after global route (same repair logs):
clock legs of 1,050 to 1,175 um that the long-wire repair left unbuffered, such as ``wire6850`` at (1,608,
1,712) um to ``wire6849`` at (2,103, 1,032) um, whose global-route estimate is 1.05 ns at the slow corner. That
leg crosses the ring L5 SRAM (1,700 to 2,386 um by 1,054 to 1,439 um). Whether the legaliser moved the repair's
buffers off the SRAM was not traced. The picture ``runs/acq_engine_clock_tree.png`` (the flow's final report
image of the clean run) shows the clock wires over the band's SRAMs. This leg is also the 1.1 ns
"ring clock stage" that the last build's records left unexplained.

Stricter antenna deck
---------------------

``tests/antenna_strict/run.sh`` ran on the partition's frozen GDS (the clean run's, equal to the first pass's):
``ANTENNA-STRICT PASS``, nothing flagged. On the ECO top of the last build it failed, as a check should on a bad
input: 28 of 58 flagged shapes over a ratio of 220, the worst 1,278 on Metal3. These gates lie inside
``u_chan_l5_i`` and ``u_chan_l1c_data``, on partition input nets: their diodes beside the partition join the net
above Metal3, which the kit's deck, and so sign-off, counts at every level. On the clean run's frozen top:
``ANTENNA-STRICT FAIL``, 90 shapes flagged, 68 over a ratio of 220, the worst 2,455 (Metal3 and up) at
(2,971, 1,483) um, inside ``u_chan_l5_i`` near its south-east corner, on a partition input net. Run by hand, not by
``make signoff``. The repair, diodes joined on Metal2 beside the partition's inputs, is not done.

Hand-off
--------

``make handoff`` in the clean run's checkout, after the run, wrote ``build/handoff/frozen/`` and
``build/handoff/eco/`` with both levels, and exited with status 0. The frozen top's views are those of a
database that does not sign off.

Open
----

- The frozen top's hold misses and flat timing, above, stand in ``signoff/pending``.
- Release 1.0: ``signoff run --release`` passed on ``acq_channel`` (``SIGNOFF PASS acq_channel: 29 passed``)  and on ``acq_channel_eco`` (``SIGNOFF PASS acq_channel_eco: 30 passed``); ``acq_engine_eco`` signs off in the clean run, but was not run with ``--release`` in this session; the top does not sign off, so no release was made.
