Third clean sign-off run
========================

This record covers the trace and repair of the kit ECO's hold miss at the top, the release target, and the third
``make signoff`` from a clean checkout, which also ran ``signoff run --release`` on every configuration. Every
figure in it names the run that gave it.

The kit ECO's hold miss at the top
----------------------------------

Trace
~~~~~

The rerun at commit 6d268e9 (record *Second clean sign-off run*, section *Rerun of the top with the added ECO
rounds*) left the top after the kit ECO 0.097 ns short of hold at the fast corner at
``u_results/u_peaks/peak_value[15]`` (SCD), which ``u_results/request_delay[9]`` drives directly. Its logs, read
round by round:

- Round 5 (fast corner, ``func``) began at -0.097 ns at that pin, the same figure as sign-off's (-0.0971 ns), so
  the round's timing and sign-off's agreed at its start.
- The hold repair then reported 8 endpoints, inserted one buffer, and ended at +0.050 ns, with the worst endpoint
  elsewhere. The round's database differs from its input by two hold buffers, on ``cfg_data[0]`` and on
  ``u_register_file``'s ``dwell_command``; the net ``u_results/request_delay[9]`` kept its pins (an instance and
  net listing of both databases, made in OpenROAD by hand).

A probe session ran the round's script on the round's own inputs (the database of round 4 and the extraction of
round 5) with a report of that path after each repair, and stopped before legalisation:

.. list-table::
   :header-rows: 1

   * - After
     - Net capacitance, ``request_delay[9]``
     - Wire delay to SCD
     - Slack
   * - reading the extraction
     - 0.1035 pF
     - 0.0325 ns
     - -0.0971 ns
   * - ``repair_design`` and the setup repair
     - 0.1035 pF
     - 0.0325 ns
     - -0.0971 ns
   * - the hold repair
     - 0.2369 pF
     - 0.2234 ns
     - +0.2147 ns

The hold repair had tried the net, taken its change back, and kept an estimate from placement in place of the
extracted wire: 2.3 times the capacitance, so that the endpoint read as met. The round's closing report and every
later round's repair were misled the same way, and the next round's extraction showed the miss again. The same
cause fits the miss of the second clean run at ``u_results/u_peaks/second_value[26]``, which was not probed.

Repair
~~~~~~

Commit 3aea0aa: after the hold repair each round of ``flow/scripts/kit_eco.tcl`` reads the extraction again, so
that every net that the SPEF holds gets its extracted wires back, and each endpoint still under the hold margin
(0.05 ns) gets a buffer at its pin (``sg13g2_buf_2``, the smallest legal buffer). There is one buffer an endpoint a
pass, for up to six passes, with the extraction read again before each pass. An endpoint with less than 0.3 ns of
setup slack at the round's corner, or a port, is left and printed. On the probe's inputs six passes placed 14
buffers, 5 of them in series at ``peak_value[15]``, and left the worst endpoint at +0.083 ns on the extraction
(not routed).

Trial on the rerun's build
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make engine-kit-eco-run FLOW_THREADS=4`` at commit af0e004 ran the top's kit ECO again in the rerun's build
folder, on the partition's ECO views of that build, which the repair had not touched. This is not a clean run,
and its thread count differs from the clean run's.

.. list-table::
   :header-rows: 1

   * - Round
     - Hold at its start, on the extraction
     - Buffers of the hold repair
     - Buffers at pins
   * - 1, slow, ``func``
     - +0.02 ns, before the 1,283 delay cells were removed
     - 27
     - 312, six passes
   * - 2, fast, ``func``
     - -0.53 ns
     - 177
     - 24
   * - 3, fast, ``shift``
     - -0.14 ns
     - 95
     - 0
   * - 4, slow, ``shift``
     - +0.02 ns
     - 2
     - 0
   * - 5, fast, ``func``
     - +0.05 ns
     - 1
     - 0

The counts passed: 0 banned cells left of 4,523, 319 other changes (1.58%), hold cells 4.01% of the cell area.
``signoff run signoff/acq_engine_eco.toml --only slack,clocks,electrical`` then passed all three: setup +1.212 ns
at the slow corner, hold +0.036 ns (slow corner, ``shift`` mode) and +0.050 ns at the fast corner.

The release target
------------------

``make release`` runs ``signoff run --release`` on each configuration, each after its sign-off run and in a folder
of its own (``build/signoff/release_NAME``). The tops' release runs follow both tops' sign-off runs and each
other, so that no two DRC runs of the top overlap, and take 12 cores. ``make -k -j3 signoff release`` runs both:
``-k``, because the summary of the sign-off runs fails while flat timing fails, and make would otherwise start
no further release run.

A trial of the release bars' one difference in function checks: at a release the ``[[extra_bench]]`` of the top
(the ``test_mode`` and clock-gating runs) does not count. ``signoff run`` with a copy of the top's configuration
without that bench, ``--only coverage,mutants``, passed both (survivors 90, 102 and 108), so the design's own
bench meets the bars alone.

The run
-------

``make -k -j3 signoff release FLOW_THREADS=8`` from a clean clone of commit af0e004, with an empty build folder and
an environment of ``PATH``, ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME`` only, started at 04:08. Its sign-off part
ended after 178 minutes, and the release runs of the tops 48 minutes later (226 minutes in all). make ended with
status 2, because the ``signoff`` target's summary holds the two flat-timing failures; the ``release`` target
passed. Its summary:

.. code-block:: text

   SIGNOFF PASS acq_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record  acq_channel
   PASS  layout acq_channel
   PASS  scan shift acq_channel
   PASS  scaled RC acq_channel
   RELEASE SIGNOFF PASS acq_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults  acq_channel
   SIGNOFF PASS acq_channel_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record  acq_channel_eco
   PASS  layout acq_channel_eco
   PASS  scan shift acq_channel_eco
   PASS  ECO counts acq_channel
   RELEASE SIGNOFF PASS acq_channel_eco: 30 passed; not applicable: lock, rebuilt, levels, faults  acq_channel_eco
   SIGNOFF PASS acq_engine: 29 passed; not applicable: lock, frozen, rebuilt, faults, record  acq_engine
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
   RELEASE SIGNOFF PASS acq_engine: 30 passed; not applicable: lock, frozen, rebuilt, faults  acq_engine
   RELEASE SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: lock, rebuilt, faults  acq_engine_eco

The partition's frozen database and its timing views are those of the first two clean runs: its worst-path
excerpts came out unchanged. The frozen top went through the five ECO rounds of commit 55b06cd, as in the
rerun of the second clean run's record, and signed off with the same slack.

Figures by class
~~~~~~~~~~~~~~~~

"Before" is the second clean run (commit 33b04ba), "after" this one (commit af0e004).

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - ``acq_channel``
     - PASS 28
     - PASS 28, release PASS 29; the same database and figures
   * - ``acq_channel_eco``
     - PASS 29: setup +1.383 ns, hold +0.039 ns; other changes 2 (0.01%), hold cells 0.46% of cell area
     - PASS 29, release PASS 30: setup +1.290 ns, hold +0.050 ns; 0 banned cells left of 4,098, other changes 876
       (3.45%), 875 of them moved cells (below), hold cells 0.36% of cell area
   * - ``acq_engine`` setup, slow corner
     - -0.309 ns on 2 endpoints in ``u_results/u_plane_reader``
     - +0.283 ns (``rpt_data[9]``); +0.029 ns with Metal2 to Metal5 capacitance +12% (scaled-RC check)
   * - ``acq_engine`` hold, worst mode and corner
     - +0.039 ns
     - +0.039 ns (fast corner, ``shift`` mode)
   * - ``acq_engine`` verdict
     - OPEN on slack, 28 passed
     - PASS, 29 passed, release PASS 30; port skew 0.345 ns, IR drop 0.29%, DRC and LVS clean
   * - ``acq_engine`` hold cells (layout check)
     - 1,335, 6.09% of cell area
     - 1,336, 6.09% of cell area
   * - ``acq_engine_eco``
     - FAIL 29 on hold, -0.058 ns at ``u_results/u_peaks/second_value[26]`` (SCD); setup +1.249 ns; other changes
       260 (1.29%), hold cells 4.72%
     - PASS 30, release PASS 31: setup +1.201 ns, hold +0.040 ns (fast corner, ``shift`` mode); 0 banned cells left of 4,523, other
       changes 306 (1.51%), hold cells 1,601 ``sg13g2_buf_2``, 4.04% of cell area; port skew 0.393 ns, IR drop 0.30%
   * - Flat timing of the frozen databases
     - func setup -0.309 ns, func hold +0.038 ns, shift hold -0.0045 ns at ``axi_rvalid``; 86 of 985 boundary
       registers over 0.5 ns, the farthest 0.832 ns
     - func setup +0.328 ns, func hold +0.038 ns, shift hold -0.004 ns at ``axi_rvalid``; 86 of 985 boundary
       registers over 0.5 ns, the farthest 0.832 ns (``u_command_decoder/cfg_data[22]``)
   * - Flat timing of the ECO databases
     - hold -0.058 ns (the sign-off miss) and -0.017 ns from ``cfg_data`` into ``u_chan_l1c_data``; setup +1.152 ns;
       86 of 985 over 0.5 ns, the farthest 0.850 ns
     - hold -0.018 ns at the fast corner on 3 paths (``func``) and 6 (``shift``) from
       ``u_command_decoder/cfg_data`` into ``u_chan_l1c_data/cfg_data_q``; setup +1.096 ns; 86 of 985 over 0.5 ns,
       the farthest 0.863 ns

The top's kit ECO in this run, round by round (its logs): the hold repair's buffers and the buffers at pins were
27 and 312 (slow ``func``), 184 and 29 (fast ``func``), 52 and 1 (fast ``shift``), 1 and 0 (slow ``shift``), 1 and
0 (fast ``func``); the last round began at +0.05 ns on its extraction.

Moved cells of the partition's kit ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's first round put 28 buffers at pins, all at SRAM address and data inputs, at each SRAM's origin.
One of those insertions made ``insert_buffer`` legalise the whole partition (25,078 cells, in the round's log
between the 18th and 19th buffer), before the round locked its unchanged cells, and 875 cells moved. The counts
still pass (3.45% against 5%), and so does sign-off of the ECO partition. Commit 60debe5, after this run, puts a
buffer at a macro's pin just outside the macro's nearest edge. A probe of the first round on the second clean
run's frozen partition, stopped after the buffer passes, legalised the whole partition with the old placement and
did not with the new one (28, 11 and 0 endpoints under the margin in its three passes). ``make
channel-kit-eco-run FLOW_THREADS=4`` with the new placement, in the rerun's build folder, then gave 2 other changes
(0.01%), hold cells 0.39% of cell area, and ``signoff run signoff/acq_channel_eco.toml --only
slack,clocks,electrical,routing,antenna,drc`` passed all six (setup +1.378 ns, hold +0.043 ns). This change is not
part of the run recorded here.

Hand-off
~~~~~~~~

``make handoff`` in the run's checkout, at 07:12 while the tops' release runs went on, wrote
``build/handoff/frozen/`` and ``build/handoff/eco/`` with both levels (GDS, LEF, netlist, Liberty and SPEF by
corner, SDC by mode, and the ECO's counts) and exited with status 0.

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

``tests/antenna_strict/run.sh`` ran by hand after the run, in its checkout, on both top GDS files (not part of
``make signoff``):

- frozen top: ``ANTENNA-STRICT FAIL 68 shapes flagged under 99 rules, 60 over a ratio of 220``; the worst, 742
  on Metal4 and up, at (1,319.7, 1,482.6) um, 23 um inside the north-west partition's south edge, where the
  first clean run's markers lay on partition input nets whose diodes join above Metal3; six shapes on Metal3 up to 247 at (1,036.0,
  1,143.1) um in the band;
- top after the kit ECO: ``ANTENNA-STRICT FAIL 28 shapes flagged under 59 rules, 20 over a ratio of 220``, the
  worst 247 at (1,036.0, 1,141.5) um in the band.

Which gate each marker belongs to was not traced. Sign-off's own antenna check passes at both, as the deck of
the kit counts a diode that only a higher metal joins. The repair, diodes joined low beside the partitions'
inputs, is not built.

Release 1.0
-----------

Every configuration passed its release run in this run, so release 1.0 is commit af0e004, tagged
``release-1.0``, with the views that ``make handoff`` wrote from it. Commit 60debe5 and the record commits after
it are not part of the release.

Open
----

- Flat timing of both sets of databases, above, stands in ``signoff/pending``: the spread of the boundary
  registers, whose cause is the top's trunk, the shift-mode hold of ``axi_rvalid``, and after the kit ECO the
  ``cfg_data`` hold into ``u_chan_l1c_data``.
- Strict antennas at the top: 60 shapes over a ratio of 220 on the frozen top, 20 after the kit ECO (above).
- The trial taps of the top's clock branches are not undone (a known weakness in the specification).
