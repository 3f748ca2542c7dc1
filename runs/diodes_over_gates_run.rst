Diodes over their gates run
===========================

This run lays out both levels once from the RTL with the L1C replica mend (commit 1b023fc: a pass that begins in
an expansion that ends the code asks for Weil index 0, and the Legendre stream reduces its indices mod 10,223)
and from the flow that puts each gate's boundary diode over the gate's input pin in a nearby row (specification,
section *Antenna diodes at the blocks' pins*), then takes the top through the kit ECO and revision 1.2 in metal
as ``make signoff`` builds them.

Why the diodes moved
--------------------

On the antenna diodes run's frozen top, ``tests/antenna_strict`` flagged one gate, ``hold7269`` on
``cfg_data[14]`` in ``u_chan_l1c_data``, at 386 against 220: its diode stood 37 um away and the partition's
route joined it through Metal5, while the top's wire reached the gate on Metal3. A diode counts in the rule only
from the metal that joins it to the gate.

Commit 66df92e put each diode on the free sites nearest its gate and held both while the legaliser moved the
other cells. A clean clone of commit 10bb55c (that flow, with the replica mend) was started with ``make -k -j3
signoff FLOW_THREADS=8 SIGNOFF_JOBS=5`` at 23:38 and stopped at 00:49, while its top was at the tree stage, once
its routed partition had been read. ``tests/diode_join`` (new in this run's commit) on that partition's final
database found 8 of the 329 protected gates with their diode joined above the port's wire, all of them port
gates: the port reached 7 of them on Metal2, and their diodes, abutting the gates, were joined on Metal3 (88
diodes in all were joined on Metal3, 218 on Metal2). Metal2 runs up and down on this kit and Metal3 across, so a
diode beside its gate in the same row is joined across the row on Metal3.

Commit 21a6caa puts a gate's diode in a row above or below, with its pin over the gate's pin, so that a Metal2
wire in its own direction joins them, and the kit ECO moves a swapped gate (mirrored where that helps) back over
its diode before it legalises. Two trials on a copy of the stopped run's partition, from its tree-stage database
with four threads: with the next row alone, 72 of the 97 port gates got a diode over their pin and 2 gates were
still joined above their port's wire (Metal2 joins 268); within four rows, 93 and 2 (Metal2 joins 284). On the
second trial's routed database, with every cell locked and the 64 port delay cells named ``hold71*`` swapped
for ``sg13g2_buf_2`` as the kit ECO swaps them, the alignment put 62 back over their diodes (all mirrored, since
the buffer's pin lies at its other end) and left 2, and the legaliser then moved nothing.

The run
-------

Command: ``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5``, from a clean clone of commit 21a6caa with an
empty build folder and an empty home, and the locked limits and testbench beside the checkout, started at
01:16. The partition was routed at 01:50 and its timing views written at 02:19. The top was routed at
03:25 and its GDS written at 04:03.

Diodes, from the hook's log line, and the diode join on each level's final database (``tests/diode_join``):

::

    level        diodes  over their gate's pin  held within 30 um  to the legaliser  gates  joined higher  worst
    acq_channel     329                     89                329                 0    329              2  14.3 um
    acq_engine      776                    198                768                 8    776              5  47.6 um

The partition's two are ``hold7228`` on ``pass_start`` (no free place over its pin, so its diode abuts it in
its row and is joined on Metal3, above the port's Metal2) and ``hold7185`` on ``cfg_data[6]``, whose diode
stands three rows up over its pin and was joined on Metal4, above the port's Metal3. Of the partition's diodes,
282 are joined to their gate on Metal2, 28 on Metal3, 18 on Metal4 and 1 on Metal5 (before: 218, 88, 22 and 1).
The top's five are three Legendre offset registers behind the L1C partitions' ``leg_offset`` pins, one hold cell
behind ``u_chan_l5_q/nrg_data[26]`` and the L1C pilot partition's ``nrg_req_shift[3]`` pin, joined one level
above their source.

The stricter antenna check on the frozen top's GDS (``tests/antenna_strict``, run by hand on the run's GDS as
soon as it was written, on two threads, 24 minutes)::

    ANTENNA shapes 10, over 220 0, worst 201, places 1
    ANTENNA place x 1250 to 1300 um, y 1150 to 1200 um, worst 201
    ANTENNA-PASS no shape over a ratio of 220

::

    GDS                                  shapes  over 220  worst
    acq_engine, frozen, this run             10         0    201
    acq_engine, frozen, antenna diodes run   10        10    386
    acq_engine, frozen, fix mend run         40        30  2,511

Sign-off, with the lock judged::

    SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``acq_channel`` gave setup +0.980 ns and hold +0.058 ns at 18.64 mW (+1.269 ns and +0.078 ns in the antenna
diodes run), with 20,762 cells from synthesis. Its layout checks, scan shift and scaled-RC check passed, and
its diode join failed as above. The top's sign-off, run by hand on eight threads with the lock judged but without
``--record``, passed every other item, the extra bench with ``expansion_end`` among them (17 of 17), and ended
``SIGNOFF FAIL acq_engine (not signed off): 30 passed; failed: record``: that item compares a run's main figures
with ``runs/signoff.csv``, which held the fix mend clean sign-off run's, and a run that does not record them
cannot meet it after a new layout. Its figures were not copied out of the build folder, which was lost with the
machine before they were written down.

The partition's kit ECO put 89 swapped port gates back over their diodes and moved 2 diodes in its first round
(4 gates left without a diode over their pin), but its final report stopped with PSM-0069: ``hold7629``
(``sg13g2_buf_2``) stood R0 in a flipped row, with its VDD pin on the VSS rail. So neither kit ECO nor the fix
was built in this run, and ``acq_channel_eco``, ``acq_engine_eco`` and ``acq_engine_fix`` were not signed off.
Commit c4e581c matches every cell's orientation to its row after the kit ECO's legalisation; on that round's
database it turned that one cell, and the power grid check then found every VDD and VSS shape connected. The
later three rounds of that kit ECO found 40, 30 and 30 gates without a diode over their pin and moved 12, 28
and 1 diodes, which was not looked into.

The top's sign-off in ``make`` was stopped at its start, with make's own stricter antenna check, since the same
two commands were already running by hand on the same files, and two DRC runs of the top side by side had
run out of memory before. ``make`` therefore lists ``FAIL strict antenna acq_engine`` and a top sign-off line
without a verdict, and its flat timing, which reads that sign-off's folder, failed for want of a report.

.. image:: diodes_over_gates_top.png

The routed frozen top of this run, the flow's final report image.

Not run or not checked
----------------------

- The kit ECO of either level, the fix, and their sign-off and own checks, as above.
- Of the top's own checks that read its sign-off folder, flat timing alone was run on the by-hand sign-off's
  folder: setup +0.522 ns and hold +0.058 ns in the function mode, and a failure on 3 of the 989 boundary
  registers, whose clock arrivals lay more than 0.5 ns from the flat mean (the worst 0.515 ns,
  ``u_sample_path/u_legendre/g_stream[1].u_stream/leg_valid``). View agreement and top views were not run.
- ``tests/diode_join`` fails at both levels: 2 of the partition's 329 gates and 5 of the top's 776 have their
  diode joined one metal above the wire that reaches them.
- No release run was made, and ``make handoff`` was not run.
