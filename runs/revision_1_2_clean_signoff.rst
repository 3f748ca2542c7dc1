Revision 1.2 clean sign-off run
===============================

This run is the confirming run of release 1.2: both levels with their spare groups, the kit ECO with spares, and
the metal-only fix of revision 1.2 on the top's kit-ECO database, built from nothing and signed off in all five
configurations. The staged builds of the run record *Revision 1.2 staged build* had signed off all five, the
sixth build the three top ones with the top's spread, port skew and hold cells within the specification's
targets, but each had adopted stages from earlier checkouts. Here every stage ran in one checkout, every
sign-off run and every own check passed, and make exited with status 0.

The run
-------

Command: ``make -k -j3 signoff release FLOW_THREADS=8``, from a clean clone of commit 6e249ef with an empty build
folder and an empty home, and the locked limits and testbench beside the checkout, started at 21:38.
``signoff/pending`` was empty at that commit. Every sign-off run judged the lock and passed it.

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
   * - ``acq_engine_fix``
     - ``SIGNOFF PASS acq_engine_fix: 31 passed``
     - ``SIGNOFF PASS acq_engine_fix: 32 passed``

The partition's frozen GDS was written at 21:48 and the top's at 23:00; the kit ECO of the top ended at 23:40 and
the fix at 23:52. The last sign-off run, ``acq_engine_fix``, ended at 01:32, and the release runs at 02:11. Make
exited with status 0 after 273 minutes (the seventh clean run, with four configurations and staged builds beside
it, took 297). Nothing else ran on the machine until 02:04, when the stricter antenna deck (below) started beside
the last release run. ``make handoff`` in the same checkout then wrote the frozen and kit-ECO view sets and stopped
on the fix's: its standalone SDC looked for the partition's Liberty under the fix variant, which holds no
partition, where the fix's flow and sign-off read the partition's ECO views. Commit 112e2dd passes the partition's
variant for the fix (``--channel-variant eco``) and besides changes one comment; ``make handoff`` of that commit,
on the same build folder, wrote the three view sets (``build/handoff/frozen``, ``build/handoff/eco`` and
``build/handoff/fix``), read each SDC back in ``sta`` with its level's clocks, and exited with status 0. It runs no
flow step, and it checks each GDS against the one that its sign-off run judged.

Own checks
----------

All 31 own checks of the run passed (``build/signoff/summary.log``):

- ``acq_channel``: layout, scan shift, scaled RC; after the kit ECO layout, scan shift and the ECO counts.
- ``acq_engine``: layout, the floorplan-time global route, ECO timing against sign-off (``func`` slow and ``shift``
  fast), scan shift, flat timing, view agreement, the tree-stage report (``tests/clock_structure``), scaled RC, the
  reset X-check and latency.
- ``acq_engine_eco``: layout, scan shift, flat timing, view agreement and the ECO counts.
- ``acq_engine_fix``: layout, scan shift, flat timing, view agreement, the fix's unit benches, the reset X-check
  and latency on the fixed RTL, the fix counts and the fix report.

The layout checks' spare items:

::

    acq_channel     PASS  spare_reach    0 cells beyond reach of a spare group, worst u_replica/weil_fifo\[3\]$_DFFE_PP_, 239 um against 240
    acq_channel     PASS  spares         16 groups of at least 13, 0 without flops, 3892 um2, 0 cells used by a fix
    acq_engine      PASS  spare_reach    0 cells beyond reach of a spare group, worst u_command_decoder/_405_, 182 um against 200
    acq_engine      PASS  spares         48 groups of at least 8, 3 without flops, 11273 um2, 0 cells used by a fix
    acq_engine_fix  PASS  spares         48 groups of at least 8, 3 without flops, 11273 um2, 35 cells used by a fix

The top's hold cells (``hold_buffers``): 642 cells, 10,484 of 357,713 um², 2.93%, against the specification's
3% for the top. The kit ECO's counts (``eco_counts.txt``): 0 banned instances left of 3,903, 3 other changes
(0.01% of 20,262 placed instances, against 5%), 0 of 711 spares changed. The fix (``fix_counts.txt``): 35 spares
used (4 ``sg13g2_sdfrbpq_1``, 27 gates, 2 of them buffers, and 4 ``sg13g2_antennanp``), 79 nets rerouted, 0
antenna violations left. The scan chains are 4 of 638 flops in each partition and 4 of 700 at the top, 8.9% apart
over all 20.

Flat timing over the hierarchy (``tests/flat_timing``, one SPEF joined across the partition pins):

.. list-table::
   :header-rows: 1

   * - Set
     - ``func`` setup, slow
     - ``func`` hold, fast
     - ``shift`` setup, slow
     - ``shift`` hold, fast
     - Boundary registers from the flat mean, ``func`` slow
   * - Frozen
     - +1.178 ns
     - +0.078 ns
     - +4.304 ns
     - +0.049 ns
     - 0.180 ns
   * - Kit ECO
     - +1.333 ns
     - +0.050 ns
     - +4.038 ns
     - +0.040 ns
     - 0.166 ns
   * - Fix
     - +1.331 ns
     - +0.050 ns
     - +4.025 ns
     - +0.040 ns
     - 0.166 ns

View agreement on the frozen databases:

::

    mode   corner           check   paths  largest ps  over  worst views  worst flat
    func   slow_1p08V_125C  setup      20         8.3     0       4.2380      4.2349
    func   slow_1p08V_125C  hold       20         4.2     0       0.5333      0.5346
    func   fast_1p32V_m40C  hold       20         2.3     0       0.1211      0.1213
    shift  slow_1p08V_125C  setup      20         3.9     0       4.6414      4.6387
    shift  slow_1p08V_125C  hold       20         3.1     0       0.5333      0.5346
    shift  fast_1p32V_m40C  hold       20         2.2     0       0.1147      0.1150
    PASS views agree with flat timing within 10 ps

After the kit ECO the largest difference is 8.0 ps and after the fix 8.0 ps, against 10 ps.

This run against the sixth staged build
---------------------------------------

The final database, netlist and DEF of each level have the same SHA-1 as the sixth staged build's: the partition
frozen and after the kit ECO, and the top frozen, after the kit ECO and with the fix. The GDS files have the same
length and differ only in the dates that the library and structure records carry (2,388 bytes of the
partition's, 3,258 of the frozen top's and 3,240 of each other top's, compared record by record). The stages
that the staged builds adopted from earlier checkouts therefore give here what they gave there, and every figure of the sign-off runs is the sixth build's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (seventh clean run)
     - Sixth staged build
     - This run
     - Target
   * - Partition setup, hold
     - +0.959, +0.076 ns
     - +1.238, +0.083 ns
     - +1.238, +0.083 ns
     - not negative
   * - Top setup, hold
     - +0.688, +0.061 ns
     - +1.173, +0.072 ns
     - +1.173, +0.072 ns
     - not negative
   * - Top ``clk_core`` registers' spread, slow
     - 0.284 ns
     - 0.434 ns
     - 0.434 ns
     - at most 0.5 ns
   * - Top port skew
     - 0.151 ns
     - 0.289 ns
     - 0.289 ns
     - at most 0.5 ns
   * - Top hold cells
     - 2.60%
     - 2.93%
     - 2.93%
     - under 3%
   * - Top power, of it clock
     - 88.9, 11.0 mW
     - 92.8, 12.0 mW
     - 92.8, 12.0 mW
     -
   * - Top cell area
     - 341,234 um\ :sup:`2`
     - 357,713 um\ :sup:`2`
     - 357,713 um\ :sup:`2`
     -
   * - Top wire length
     - 1,428,369 um
     - 1,495,616 um
     - 1,495,616 um
     -
   * - Kit ECO, top setup and hold
     - +1.538, +0.049 ns
     - +1.333, +0.048 ns
     - +1.333, +0.048 ns
     - not negative
   * - Fix, setup and hold
     -
     - +1.333, +0.049 ns
     - +1.333, +0.049 ns
     - not negative
   * - View agreement, frozen, ECO, fix
     - 7.7, 6.5 ps, none
     - 8.3, 8.0, 8.0 ps
     - 8.3, 8.0, 8.0 ps
     - within 10 ps

The stricter antenna deck
-------------------------

The kit's antenna deck with a diode counted only where it joins the gate's net at the metal level judged or
below (as in the run record *Seventh clean sign-off run*) was run by hand on the three top GDS files of this run:

::

    GDS                shapes  over 220  worst  places  at partition pin rows
    frozen top            102        66  1,502      22                     12
    top after kit ECO     102        72    734      22                     12
    top with the fix      102        72    734      22                     12

The 10 places away from the pin rows lie inside the outlines of ring L1C and the Legendre store, up to 45 um from
their pin edges, as in the sixth staged build, whose frozen and fix GDS files gave the same counts. The kit-ECO and
fix GDS give the same figures: the fix's reroutes add no flagged shape. Release 1.1's frozen top had 70 shapes, 44
over 220 (worst 812), at 16 places, 8 at pin rows, and its kit-ECO top 56 shapes, 46 over 220 (worst 446).

Sign-off's own antenna check, on the kit's deck, passes on all three.

Pictures
--------

``runs/acq_engine_routed.png`` (the routed frozen top) and ``runs/acq_engine_clock_structure.png`` (its clocks)
are the flow's final report images of this run's frozen top (``final_all`` and ``final_clocks``), copied
unchanged. ``runs/acq_engine_worst_paths.txt`` and ``runs/acq_engine_eco_worst_paths.txt`` are written from this
run's sign-off of ``acq_engine`` and ``acq_engine_eco`` by ``runs/path_excerpts.py``.

Not run
-------

- The stricter antenna deck is run by hand and is not part of ``make``; its figures are those above.
- No partition picture was made again; the partition's pictures under ``runs/`` are from earlier runs.
