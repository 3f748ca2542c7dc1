Antenna diodes run
==================

This run builds the flow with antenna diodes at the pins of every hardened block, the partition included
(specification, section *Antenna diodes at the blocks' pins*), from a clean clone. Measured on the GDS with the
metal and gates inside the partitions and SRAMs, the fix mend clean sign-off run's frozen top had left three nets
over the technology LEF's ratio of 200: the L5 in-phase partition's ``cfg_data[6]`` (2,515 on Metal3) and two
ring SRAM address nets (247 on Metal4 and 238 on Metal3). The run was still going when the session ended. This
record gives what had finished.

The first placement of the diodes
---------------------------------

Commit a6717c8 put the diodes in before global routing, as the top had put its partition diodes. A clean clone of
it was started with ``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5`` and stopped during the partition's
detailed route. On its partition's global-route database, 137 of the 329 diodes lay over 20 um and 40 over 50 um
from the nearest gate or SRAM pin of their net, the worst 158.8 um from ``hold7563`` on ``cfg_data[31]``: the
repair after global routing had put hold cells before the port gates, and the diodes stayed with the old gates.
Commit b4f3f12 puts the diodes in after the last repair: the partition's through the flow's hook after global
routing, with the changed nets routed incrementally there, and the top's as the last step of its repair after
global routing (``diodes:slow:func``).

The run
-------

Command: ``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5``, from a clean clone of commit b4f3f12 with an empty
build folder and an empty home, and the locked limits and testbench beside the checkout, started at 00:21. A CI
run of commit 4b0bd79 (``.ci/run`` on a clean clone, an empty home, at nice 10) ran beside it from 01:02 to
02:12 and passed. The flow and sign-off files of b4f3f12 are those of the commit that lands this record, but for
the new target of ``make test``.

Diodes, counted by the hook's log line and measured on the global-route databases by the distance from each diode
to the nearest gate or SRAM input of its net:

::

    level        at partition pins  at port gates  at SRAM inputs  over 20 um  over 50 um  worst
    acq_channel                  0             97             232         134          36  84.1 um
    acq_engine                 588              0             188         417          50  82.8 um

The partition's worst lie beside the hold cells of its south-edge ports, where the rows over the first 50 um are
95 to 99% full between x = 1,300 and 1,420 um; the top's worst beside the L5 ring SRAM's data inputs. A top diode
beside a partition pin stands at least the 10 um halo away.

Sign-off, with the lock judged:

::

    SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

``acq_channel`` gave setup +1.269 ns and hold +0.078 ns at 18.3 mW (+1.238 and +0.083 ns in the fix mend clean
sign-off run), and ``acq_channel_eco`` +1.372 ns and +0.049 ns. Its layout checks, scan shift and scaled-RC check
passed, and after the kit ECO its layout checks, scan shift and ECO counts. ``acq_engine`` gave setup +0.729 ns
and hold +0.040 ns at 93.0 mW, with DRC, LVS, electrical (19 of 19), clocks and sign-off's own antenna check
passing (+0.877 and +0.015 ns, 92.0 mW, in the fix mend clean sign-off run). Of the top's own checks, the layout
checks, the floorplan-time global route, the ECO's timing in both sessions, scan shift and flat timing had passed
when the session ended; the others were still to run.

The stricter antenna check
--------------------------

``tests/antenna_strict`` on the layouts of this run, and on the layout that ``tests/antenna_strict/bad_input.py``
draws:

::

    GDS                        shapes  over 220  worst  places  time     memory
    acq_channel, frozen             0         0      0       0  9 min    1.8 GB
    acq_engine, frozen             10        10    386       1  22 min   2.8 GB
    acq_engine, kit ECO            10        10    224       1  22 min
    bad input                      12        12    459       1  23 s

The check in ``make signoff`` gave the same verdict on both: ``FAIL  strict antenna acq_engine`` and ``FAIL  strict
antenna acq_engine_eco``. All ten
shapes are the two gate shapes of one cell, judged at Metal3 to TopMetal2: ``hold7269``
(``sg13g2_dlygate4sd3_1``) of ``u_chan_l1c_data`` on ``cfg_data[14]``, with 20.6 summed to Metal2, 366 on Metal3
and 386 summed to Metal4. Its diode ``boundary_antenna_240`` stands 37 um east. The partition's routed wire of
that net, read from its final database, joins the diode through a Metal5 jog from above the gate, so the diode
counts only from Metal5, while the top's Metal3 wire to the partition pin reaches the gate from Metal3. No other
net of the frozen top stands over 220, the two SRAM address nets and ``cfg_data[6]`` among them. The fix mend
clean sign-off run's frozen top had 40 shapes, 30 of them over 220, the worst 2,511.

On the top after the kit ECO (its GDS copied once the kit-ECO stage had written it, and judged outside make) the
same net stands over the ratio again, the kit ECO having put ``hold7761`` (``sg13g2_buf_2``) where the banned
delay cell was, beside the same diode: 217 on Metal3 and 224 summed to Metal4.

Not run or not checked
----------------------

- Sign-off of ``acq_engine_eco`` and ``acq_engine_fix`` had not ended, and the fix GDS had not been built, when
  the session ended. The frozen top's view agreement, top views, tree-stage report, scaled RC, reset X-check and
  latency had not run, nor any own check after the kit ECO but the stricter antenna check.
- ``tests/antenna_strict`` fails on the frozen top and after the kit ECO, on the gate of ``cfg_data[14]`` above. A diode that the router joins above the
  metal that reaches its gate protects nothing there; the hook does not yet keep a diode next to its gate where
  the rows are full.
- The judgement of the GDS against the technology LEF's ratio of 200 with the macros' metal and gates was not
  run here; ``tests/antenna_strict`` judges the kit's deck against 220.
- No release run was made, and ``make handoff`` was not run.
