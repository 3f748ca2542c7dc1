Mended RTL clean sign-off run
=============================

This run lays out the mended RTL again with three layout faults of the mended RTL build mended (run record
*Mended RTL build*), as the clean sign-off run of that design: both levels built from nothing, the kit ECO and the
metal-only fix, and every configuration put to sign-off with every own check. Four of the five configurations
signed off. The fix failed on one spare flop's load, and the fix stage mended for it stopped on an antenna
violation.

The run
-------

Command: ``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5``, from a clean clone of commit 3130e5c with an
empty build folder and an empty home, and the locked limits and testbench beside the checkout, started at 20:38.
Every sign-off run judged the lock and passed it. At that commit ``signoff/pending`` listed the mended RTL build's
misses (the registers' spread, spare reach, the fix report, the top's views and this run), all of them keys of
the project's own, which sign-off does not read. No release run was made.

A staged build of the same commit had been started in the work tree's build folder. It was stopped by mistake in
the top's hold ECO, together with a trial of the fix stage that shared its process group, and was not resumed.
Its placement and tree stage gave exactly this run's figures (46 spare groups, the top's registers at 3.790 to
4.074 ns on the placement estimate).

The registers' spread
---------------------

Sign-off's clock skew of the top's ``clk_core`` registers was 0.623 ns at the slow corner in the mended RTL build,
against 0.5 ns. ``tests/clock_trace/trace.py`` groups sign-off's own arrivals at the top's registers against the
flat mean of the same databases. Each cell gives count: mean (earliest to latest) in ns, ``func`` mode, slow
corner. Release 1.2 is the sixth staged build of the run record *Revision 1.2 staged build*.

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 1.2
     - Mended RTL build
     - This run
   * - all of the top's
     - 2418: +0.003 (-0.115 to +0.273)
     - 2417: +0.065 (-0.204 to +0.419)
     - 2413: +0.091 (-0.126 to +0.277)
   * - ``u_sample_path/u_legendre``
     - 406: +0.072 (-0.115 to +0.165)
     - 406: +0.221 (-0.204 to +0.419)
     - 406: +0.007 (-0.066 to +0.062)
   * - ``u_sample_path/u_reader``
     - 259: +0.066 (+0.012 to +0.138)
     - 259: +0.201 (+0.142 to +0.244)
     - 259: +0.186 (+0.118 to +0.233)
   * - ``u_sample_path/u_writer``
     - 248: +0.018 (-0.115 to +0.273)
     - 249: -0.013 (-0.137 to +0.174)
     - 249: +0.104 (-0.024 to +0.262)
   * - ``u_sample_path/u_fifo``
     - 34: +0.046 (+0.033 to +0.054)
     - 34: -0.113 (-0.143 to +0.006)
     - 34: -0.036 (-0.039 to -0.032)
   * - ``u_results/u_combiner``
     - 228: -0.050 (-0.093 to -0.002)
     - 228: -0.024 (-0.090 to +0.130)
     - 228: -0.078 (-0.126 to -0.044)
   * - ``u_scheduler``
     - 222: -0.009 (-0.086 to +0.012)
     - 222: -0.035 (-0.118 to +0.160)
     - 222: +0.090 (-0.010 to +0.277)
   * - spare flops, band
     - 80: +0.007 (-0.097 to +0.173)
     - 78: +0.039 (-0.130 to +0.185)
     - 74: +0.136 (-0.037 to +0.269)

The Legendre server alone spread over 0.623 ns, both ends of the top's spread. The tree stage's figures (slow
corner, placement estimate, after the balance) show where. The registers behind the server's clock gate hang on
one gated tap of 301 registers in the band's fourth column, which spread from 4.180 to 4.399 ns, and the column's
ungated tap of 445 registers, which holds ``u_legendre/request``, spread from 3.824 to 4.108 ns. No other tap
spread over more than 0.19 ns. The tree builder had put 14 of the gated tap's 38 leaf buffers more than 200 um
from the registers that they drive: those for registers near x = 1,250 um stood at x = 1,530 to 1,550 um, and
others on the strip at y = 1,030 um for registers up to y = 1,390 um. The latest register,
``g_stream[0].u_stream/leg_bits[0]``, was clocked by a leaf 285 um away, behind a long-wire repair buffer. The
ungated tap's leaves stood the same way, at x = 1,540 um.

The legaliser had not moved them (47 um at most after the tree). ``tests/clock_trace/leaf_trial.tcl`` runs the
structure and the tree builder alone on a placement and measures each leaf buffer's distance from its registers'
centre:

::

    mended RTL build's placement     leaves  over 100 um  mean     worst   after legalising
    obstruction-aware (default)         240           91  87.0 um  325.8   91 over 100 um, worst 342.5 um
    the same, soft blockage removed     240           91  87.0 um  325.8   the same
    without obstruction awareness       240            0   0.2 um    4.2   mean 3.7 um, worst 15.1 um
    this run's placement
    obstruction-aware (default)         244           95  88.7 um  326.0   95 over 100 um, worst 338.9 um
    without obstruction awareness       244            0   0.2 um    4.2   mean 3.5 um, worst 14.4 um

The builder's obstruction-aware mode moves a buffer that it finds over a blockage to the blockage's edge. Here it
moved 91 of 240 leaves to the partitions' halo edge at x = 1,540 um and onto the strip, although no blockage of
the database covers the places that they came from. The soft blockage below the band plays no part. Without the
mode every leaf stands within 4.2 um of its registers' centre. The legaliser takes the 16 of 645 tree buffers that
land on a macro off it, and afterwards no leaf is more than 15.1 um from its registers' centre. Release 1.2's
database is not on this machine, so its leaves were not measured. Its column 3 spread over 0.225 ns at the tree
stage, which the mode may explain in part.

The mode had come in with the first routed top, whose tree the builder made over the whole band: without it the
branch points fell over the partitions and the legaliser moved them up to 800 um (run record *Top level to GDS*,
run 1). The builder now makes only the local trees below the structure's taps, whose boxes the structure keeps off
the band SRAMs, and only 16 of its buffers land on a macro. Commit c466a09 builds them without the mode
(specification, section *Top clock structure*). At the tree stage of this run the top's registers span 3.790 to
4.074 ns on the placement estimate (0.284 ns, from 0.575 ns), the Legendre gated tap 3.882 to 3.904 ns and the
column's ungated tap 3.810 to 3.941 ns. At sign-off the top's clock skew is **0.403 ns** and the Legendre server
lies within 0.07 ns of the flat mean. The latest registers now are the scheduler's and the spare flops in the band
(up to +0.277 ns), the earliest the combiner's and the surface's (-0.126 ns).

Spare reach
-----------

The soft blockage below the band, made ahead of global placement so that no register lands in the south
channel's mouth, was still in place when ``spare_cells.tcl`` placed the groups, so that the mended RTL build had
44 groups and none below the band, and 19 cells, the port and repair buffers down the channel, were beyond reach.
Commit cbd46ea removes the blockage in a hook of the top's own right after global placement
(``engine_post_global_place.tcl``), before the groups are placed. This run's top has 46 groups, 4 of them without
flops below the band, and every cell within reach:

::

    PASS  spare_reach    0 cells beyond reach of a spare group, worst u_results/u_combiner/fanout6419, 226 um against 240
    PASS  spares         46 groups of at least 8, 4 without flops, 10654 um2, 0 cells used by a fix

No register came below the band: the tree stage's check (FLW-0967) passed.

The fix report
--------------

The fix gives ``readout_start`` one new load, and its driver, ``u_scheduler/readout_start$_DFF_PN0_``, already had
8. In the mended RTL build the fix stage put the new load behind a spare buffer, and since the buffer is a load of
its own, it moved one old load, ``u_scheduler/_0706_``, behind the buffer too, which the fix report counts as a
change beyond the used spares. Three of ``readout_start``'s loads are placement buffers. Commit 3d97af7 gives the
new loads of a full net to one of its own buffers' outputs that has room for them, or else to a spare buffer on
such a copy, and moves old loads only where every copy is full (specification, section *Spare cells*). In this
run::

    FIX-ECO readout_start had 9 loads, its 1 new ones now on its buffered copy u_results/u_request/net5757, 149 um away
    FIX-ECO u_results/u_report/update_valid had 9 loads, 3 of them now behind spare_14_buf on u_results/u_report/update_valid

and no old load moved.

The fix's loads
---------------

Sign-off of ``acq_engine_fix`` in this run failed ``electrical`` at the slow corner, in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst spare_28_flop_0/Q 322.5 fF (at most 300)

``spare_28_flop_0`` holds the new clip register ``u_results/dwell_clipped``. Its three loads, the spares that took
the gates of the peak records, stood at the spares nearest to their own anchors, 405, 71 and 803 um away, and the
``sg13g2_sdfrbpq_1`` output is limited to 300 fF. The mended RTL build's fix had passed with other spares. Commit
355e6a9 estimates each used spare's new net as 1.25 times the sum of its distances to its loads at 0.194 fF/um and
5 fF a pin, and where that passes 80% of the cell's limit, a spare buffer beside the driver takes every load but
the scan chain's (specification, section *Spare cells*). The estimate for this net is 330 fF. The fix stage ran
again at 355e6a9 with ``make -o signoff-eco-engine signoff-fix-engine FLOW_THREADS=8``, on a copy of this run's
build folder, in which every stage before the fix was current by its stamp::

    FIX-ECO spare_28_flop_0 drove an estimated 330 fF against 300, its 3 loads now behind spare_28_buf (319 fF against 600)

The buffer's net, about 1,400 um long, then broke the antenna rule at its three loads. The jumpers and two rounds
of spare diodes, six diodes on three of the fix's nets, left one violation, and the stage stopped (``FIX-ECO FAIL
1 antenna violations left after the jumpers and 6 spare diodes``). Commit 1c77a03 allows up to four rounds of
diodes, and the fix stage ran again on the same copy. It stopped in the same way, with the same six diodes: the
third and fourth rounds added none, because a round joins diodes only to the nets that the fix rerouted, so the
violation left lies on a net outside them, which the log does not name. The fix stage of the mended design
therefore has no routed database in this session, and ``acq_engine_fix`` is not signed off on it. Naming that net
(``check_antennas -verbose``) and letting the diode rounds take any violating net are the next steps.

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
   * - ``acq_engine_fix``, this run
     - ``SIGNOFF FAIL acq_engine_fix: 30 passed; failed: electrical``
     - +1.469 ns
     - +0.047 ns
     - 0.435 ns

The partition's figures equal release 1.2's, since its inputs are unchanged. The frozen top's hold slack of
+0.015 ns is on the scan path from ``u_results/u_combiner/l5_i[10]`` into ``spare_06_flop_0`` at the fast corner.
The frozen top against the mended RTL build and release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended RTL build
     - This run
   * - Clock skew, port skew
     - 0.434, 0.289 ns
     - 0.623, 0.37 ns
     - 0.403, 0.203 ns
   * - Hold cells
     - 2.93%
     - 2.50%
     - 2.11% (456 cells)
   * - Power, of it clock
     - 92.8, 12.0 mW
     - 92.7, 11.9 mW
     - 92.0, 11.2 mW
   * - Spare groups, below the band
     - 48, 3
     - 44, 0
     - 46, 4
   * - Boundary registers from the flat mean
     - 0.18 ns
     - 0.46 ns
     - 0.25 ns

Own checks
----------

Every own check of the run passed but ``tests/top_views`` on its three sets:

::

    FAIL  top views
    FAIL  top views eco
    FAIL  top views fix

Flat timing gave +0.974 and +0.015 ns on the frozen databases and +1.388 and +0.050 ns after the kit ECO, view
agreement 6.0 and 8.0 ps, the scaled-RC check +0.783 ns at the top, and the fix report of this run's fix passed:
no change beyond the used spares (36 spares, 76 nets rerouted).

The top's views
---------------

``tests/top_views/port_groups.py`` lists the ports over 10 ps on each set. On the frozen top every other port
agrees within 9.6 ps, after the kit ECO and with the fix within 7.4 ps. The AXI outputs' hold, 12 ps optimistic in
the mended RTL build, is within 7.4 ps here. Against that build, ``rst_core_n`` fell from 82 to 16 ps, whose net
inside the top fell from 0.27 to 0.09 pF, and ``scan_en`` and the scan inputs rose:

::

    set     port          setup ps  hold ps   wire inside the top (sign-off's slow extraction)
    frozen  rst_core_n       -14.9     +0.0   0.09 pF
    frozen  scan_en          -41.2    +41.0   0.18 pF
    frozen  scan_in[8]       -77.1    +72.1   0.29 pF
    eco     rst_core_n       -16.3     +0.0   0.10 pF
    eco     scan_en          -77.5    +76.7   0.28 pF
    eco     scan_in[10]      -89.8    +85.1   0.33 pF
    fix     scan_in[10]      -89.8    +85.0

The integration notes, section *Clocks*, give the chip 80 ps of margin on ``scan_en``'s hold and 90 ps on the scan
inputs' hold, and drop the 15 ps on the AXI outputs.

Antennas and hold cells
-----------------------

``tests/antenna_strict`` runs the kit's antenna deck with a diode counted only at its own metal level. On this
run's frozen top GDS it flags 40 shapes, 30 over a ratio of 220, the worst 2,511, at 4 places of 50 um, the worst
at x = 2,950 to 3,000 um and y = 1,450 to 1,500 um, beside the L5 I partition's south edge. On the mended RTL
build's frozen top it flagged 82 shapes, 48 over 220, the worst 924, at 9 places. Release 1.2's figures (102
shapes, 66 over 220, worst 1,502) were counted by hand. Sign-off's antenna check, on the kit's deck, passes. The
kit-ECO and fix GDS files were not run through it.

``tests/hold_cells`` on the frozen top: 456 cells, 7,446 um\ :sup:`2`. By cause, 125 from clock skew between
units, 106 from the test clock mux, 80 from input ports (62 of them AXI), 72 from SRAM inputs, 58 from clock skew
inside a unit and 15 from output ports.

Pictures
--------

``runs/acq_engine_routed.png`` is the flow's final report image of this run's frozen top, copied unchanged.
``runs/acq_engine_worst_paths.txt`` and ``runs/acq_engine_eco_worst_paths.txt`` are written from this run's
sign-off of ``acq_engine`` and ``acq_engine_eco`` by ``runs/path_excerpts.py``.

Not run or not checked
----------------------

- The clean run did not pass at every level: ``acq_engine_fix`` failed sign-off's ``electrical`` check. The fix
  stage with the capacitance mend stopped on one antenna violation twice, so no fix of the mended design is signed
  off, and a clean run of a commit that holds both mends is still needed.
- ``tests/top_views`` fails on every set, at the ports above, as a listed miss with the chip's margins.
- No release run was made. ``make handoff`` was not run on this build.
- The stricter antenna deck ran on the frozen top alone.
