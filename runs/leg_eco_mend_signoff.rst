Leg and ECO mend sign-off run
=============================

This run lays out the top again from its tree stage, and both levels' kit ECO and the fix, with the mends of the
causes that the replica mend clean sign-off run found (run record *Replica mend clean sign-off run*): the top
clock structure's legs measured on their wires and the kit ECO's diodes moved with a macro pin onto a hold
buffer's net (commit 12e6bf8), the fix's load estimate without the router's diodes (161d5ff), and the partition's
kit-ECO wires kept inside its frozen abstract (8bd0948). The RTL is RTL freeze fd546f4 with the L1C replica mend
of commit 1b023fc. All five configurations signed off with the lock judged.

The run
-------

The run is ``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5`` of commit 8bd0948, on a copy of the replica
mend clean sign-off run's build folder (a clean clone of c4e581c), with an empty home and the locked limits and
testbench beside the checkout. In that folder every stage whose inputs 8bd0948 leaves as they were, the
partition to its timing views and the top to its placement, was current by its stamp and was not run again;
the stamps compare the inputs' content. Stages that ran: the top from its tree stage to its views, both kit ECOs
and the fix. Commits after 8bd0948 change documents only.

It was started at 09:12 on a clone of 12e6bf8. The checkout was moved to 161d5ff before any stage that it
changes had begun, and at 09:34 to 8bd0948: make was stopped, and the folders of the partition's kit ECO, which
had begun on 12e6bf8, and of the fix, which the copied build held from the failed stage, were removed, so that
both ran again from their start.
The make that ran from 09:36 built the top's tree stage to its views (GDS at 09:55, views by 10:21), the
partition's kit ECO and views (by 10:04), the top's kit ECO and views (10:15 to 10:57), and signed off
``acq_channel``, ``acq_channel_eco`` and ``acq_engine`` with their own checks. At 11:15, as make began its
sign-off of ``acq_engine_eco``, it was stopped by hand, so that the two top configurations that were left could
be signed off side by side; that also stopped the fix stage, after ``FIX-ECO done``, in its final report, and
the stricter antenna check of the kit-ECO top. The rest was run by hand, each command as make runs it:

- ``signoff run -j 5 --record signoff/acq_engine_eco.toml --out build/signoff/hand_acq_engine_eco``, from
  11:03, and the same for ``acq_engine_fix`` from 11:45;
- the fix stage's last two recipe steps (final report and GDS, then the views), from 11:35;
- ``tests/antenna_strict`` on the kit-ECO and fix GDS, two threads each;
- the own checks of ``signoff-eco-engine`` and ``signoff-fix-engine`` as ``make -n`` prints them, with the
  sign-off folders above in place of ``build/signoff/acq_engine_eco`` and ``acq_engine_fix``, each line
  appending its verdict to ``build/signoff/summary.log``.

The fix stage's stamp was not written, so a later make in that folder runs the fix again.

Sign-off, with the lock judged
------------------------------

::

    SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, faults, record

::

    configuration     setup (ns)  hold (ns)  clock skew (ns)  port skew (ns)  power (mW)  cell area (um2)
    acq_channel         +0.980     +0.058        0.314            0.174          18.64        395,396
    acq_channel_eco     +1.228     +0.051        0.310            0.178          18.99        396,668
    acq_engine          +0.443     +0.066        0.269            0.138          93.49        356,882
    acq_engine_eco      +1.198     +0.051        0.292            0.159          95.13        357,704
    acq_engine_fix      +1.132     +0.051        0.297            0.161          95.14        357,704

``acq_channel`` is the same layout as in the replica mend clean sign-off run, and gave the same figures. The
extra bench of ``acq_engine`` and ``acq_engine_fix``, with case ``expansion_end``, passed (17 of 17 items).

The top's clock
---------------

At the tree stage the top's registers were matched between 4.017 and 4.291 ns on the placement estimate (3.838
to 4.402 ns in the replica mend clean sign-off run). The Legendre clock gate's input moved once, to the band
root's net, estimated at 2.677 ns and padded to 2.801 ns for a target of 2.792 ns; the second pass padded it to
3.173 ns for 3.169 ns and moved it no more. Sign-off's clock skew fell from 0.700 to 0.269 ns, and port skew from
0.431 to 0.138 ns. Flat timing over the hierarchy: setup +0.637 ns and hold +0.058 ns, every boundary register
within 0.302 ns of the flat mean (the farthest ``u_results/u_combiner/l5_i[10]``); after the kit ECO +1.210 ns,
+0.051 ns and 0.262 ns.

Diodes and antennas
-------------------

The partition's kit ECO moved 17 diodes with the SRAM pins that got hold buffers, and left no SRAM pin without a
diode; the top's moved 5. The partition's abstract after the kit ECO is the frozen one, byte for byte.

::

    level               gates  joined higher  no diode  worst distance
    acq_channel           329              2         0         14.3 um
    acq_channel_eco       329              2         0         75.4 um
    acq_engine            776              3         0         47.2 um
    acq_engine_eco        776              4         2         49.2 um
    acq_engine_fix        776              4         2         49.2 um

After the top's kit ECO, two pins have no diode on their net: ``u_sample_path/u_ring_l1c`` SRAM pin
``B_ADDR[2]``, behind ``hold7351``, and the L1C pilot partition's ``pass_start``, behind ``fanout7286``. Those
buffers come from the ECO's ``repair_timing`` and ``repair_design``, which the diode move does not follow; it
follows only the ECO's own hold buffers at macro pins.

The stricter antenna check (``tests/antenna_strict``)::

    GDS                       shapes  over 220  worst
    acq_engine, frozen             8         0    200
    acq_engine, kit ECO            8         0    200
    acq_engine, fix                8         0    200

Own checks
----------

``build/signoff/summary.log``, make's lines and those of the commands run by hand in the same form::

    SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record  acq_channel
    PASS  layout acq_channel
    PASS  scan shift acq_channel
    PASS  scaled RC acq_channel
    FAIL  diode join acq_channel
    SIGNOFF PASS acq_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record  acq_channel_eco
    PASS  layout acq_channel_eco
    PASS  scan shift acq_channel_eco
    PASS  ECO counts acq_channel
    FAIL  diode join acq_channel_eco
    PASS  strict antenna acq_engine
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, faults, record  acq_engine
    PASS  layout acq_engine
    PASS  floorplan global route acq_engine
    PASS  ECO timing acq_engine func slow
    PASS  ECO timing acq_engine shift fast
    PASS  scan shift acq_engine
    PASS  flat timing
    PASS  view agreement
    FAIL  top views
    PASS  clock structure acq_engine
    PASS  scaled RC acq_engine
    PASS  reset X-check
    PASS  latency
    FAIL  diode join acq_engine
    SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, faults, record  acq_engine_eco
    PASS  layout acq_engine_eco
    PASS  scan shift acq_engine_eco
    PASS  flat timing eco
    PASS  view agreement eco
    FAIL  top views eco
    PASS  ECO counts acq_engine
    FAIL  diode join acq_engine_eco
    PASS  strict antenna acq_engine_eco
    PASS  strict antenna acq_engine_fix
    SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, faults, record  acq_engine_fix
    PASS  layout acq_engine_fix
    PASS  scan shift acq_engine_fix
    PASS  flat timing fix
    PASS  view agreement fix
    FAIL  top views fix
    PASS  fix unit benches
    PASS  reset X-check fix
    PASS  latency fix
    PASS  fix counts acq_engine
    PASS  fix report acq_engine
    FAIL  diode join acq_engine_fix

``tests/top_views`` fails as before at the ports whose wires inside the top run far to their first cell, against
10 ps; every other port path agrees within 7.1 ps on the frozen top and 10.4 ps after the kit ECO and with the fix:

::

    ports        check   frozen              after the kit ECO    with the fix
    scan_in      hold    up to 48.9 ps opt.  up to 53.5 ps opt.   up to 53.4 ps opt.
    scan_in      setup   up to 54.0 ps pess. up to 59.1 ps pess.  up to 59.2 ps pess.
    scan_en      hold    up to 40.9 ps opt.  up to 44.2 ps opt.   up to 44.2 ps opt.
    scan_en      setup   up to 40.8 ps pess. up to 48.0 ps pess.  up to 48.1 ps pess.
    rst_core_n   setup   up to 14.7 ps pess. up to 15.4 ps pess.  up to 15.0 ps pess.

The hold figures lie within the margins that the integration notes give the chip (90 ps on the scan inputs, 80
ps on ``scan_en``).

.. image:: acq_engine_routed.png

The routed frozen top of this run, the flow's final report image.

Not run or not checked
----------------------

- No release run was made, and ``make handoff`` was not run.
- The run is not a clean run: its partition and the top up to its placement come from the replica mend clean
  sign-off run's build, current by their stamps.
