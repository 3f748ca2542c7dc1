Replica mend clean sign-off run
===============================

This run lays out both levels from the RTL with the L1C replica mend (commit 1b023fc) and from the flow that puts
each boundary diode over its gate's pin and matches each cell's orientation to its row after the kit ECO's
legalisation (commit c4e581c), then runs the kit ECO and revision 1.2 in metal as ``make signoff`` builds them.
The frozen levels and the partition after the kit ECO signed off; the top after the kit ECO did not, and the fix
stopped before its layout. The causes, each mended in a later commit, are below.

The run
-------

Command: ``make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5``, from a clean clone of commit c4e581c with an
empty build folder and an empty home, and the locked limits and testbench beside the checkout, from 06:24 to
09:33 (189 minutes). Make exited with status 2. The partition's timing views were written by 07:06, the top's by
08:00, the partition's after the kit ECO by 07:50 and the top's after the kit ECO by 08:44. Every sign-off run
judged the lock and passed it. No release run was made.

Each stage up to the top's routing wrote the same diode counts as the diodes over their gates run of 21a6caa
(329 diodes in the partition, 89 over their gate's pin; 776 at the top, 198 over their gate's pin, 8 left to the
legaliser), and the partition's and the top's diode joins gave the same figures.

Sign-off, with the lock judged
------------------------------

::

    SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL acq_engine_eco (not signed off): 30 passed; failed: macros; not applicable: rebuilt, faults, record

``acq_engine_fix`` was not judged, since its layout was not built.

::

    configuration     setup (ns)  hold (ns)  clock skew (ns)  port skew (ns)  power (mW)  cell area (um2)
    acq_channel         +0.980     +0.058        0.314            0.174          18.64        395,396
    acq_channel_eco     +1.173     +0.051        0.308            0.176          18.98        396,637
    acq_engine          +0.383     +0.065        0.700            0.431          93.48        357,729
    acq_engine_eco      +1.071     +0.049        0.725            0.459          95.10        358,406

Own checks (``build/signoff/summary.log``): the layout checks, scan shift and scaled RC of both levels, the
partition's ECO counts, the top's floorplan-time global route, ECO timing, view agreement (frozen and after the
kit ECO), clock structure, reset X-check and latency, and the stricter antenna check on the frozen and kit-ECO
top passed. Flat timing, top views and the diode join failed at every configuration that they ran on.

The stricter antenna check (``tests/antenna_strict``)::

    GDS                       shapes  over 220  worst
    acq_engine, frozen            10         0    201
    acq_engine, kit ECO            0         0      0

What failed, and its cause
--------------------------

**The top's clock: sign-off's clock skew 0.700 ns, against the 0.5 ns aimed at.** The top's registers arrived
between 3.881 and 4.581 ns at the slow corner. The latest were the 321 registers behind the Legendre clock gate,
between 4.415 and 4.581 ns; without them the spread was 0.384 ns. In the second pass of the tree's matching
(``clock_structure_balance.tcl``), the gate's input moved to ``clock_band_1_1_2``, about 750 um from the gate,
estimated at 2.966 ns and measured at 3.074 ns. The new leg of four ``sg13g2_buf_4`` had no wires in that
measurement: it took 0.92 ns on the placement estimate and 1.02 ns on sign-off's extraction. Flat timing failed
for the same registers: 3 of 989 boundary registers more than 0.5 ns from the flat mean, the farthest
``u_sample_path/u_legendre/g_stream[1].u_stream/leg_valid`` at 0.515 ns (0.557 ns after the kit ECO, 6 of
989). Commit 12e6bf8 estimates a leg at 1.0 ns a mm and measures it, with each pad, once the placement estimate
has its new nets. A trial of the tree stage on this run's placement, with four threads, matched every tap
between 4.017 and 4.291 ns on the placement estimate (3.838 to 4.402 ns in this run), with the Legendre taps at
4.194 and 4.154 ns against a mean of 4.151 ns.

**The top after the kit ECO: macros.** ``lef/acq_channel`` found 6 differences from the LEF that the layout was
made with: the obstructions of the partition's abstract after the kit ECO reached x 1495.345 um, against
1495.2 um in the frozen abstract that the top was laid out with. The partition's kit ECO had routed
``u_energy/_2793_`` on the Metal2 track at the core's east edge, and the abstract's obstruction on each layer
covers the box of all the level's shapes. Commit 8bd0948 keeps a partition's new wires inside the box of its
shapes on entry, by thin blockages along its edges during the ECO's routing.

**Revision 1.2 in metal: the fix stopped.** Its register ``u_results/u_report/final_record[32]`` went onto
``spare_13_flop_0``, whose scan net carried two of the router's diodes beside the chain's next flop, 800 um
away. They were counted as loads to move behind the spare buffer, whose load was estimated at 577 fF against 600,
and the stage stopped (``FIX-ECO FAIL spare_13_flop_0 and spare_13_buf would drive an estimated 208 and 577
fF``). Commit 161d5ff leaves diodes on the flop's net and out of the estimate. On a copy of this run's kit-ECO
top (four threads) the buffer then took the two cone loads at an estimated 170 fF, the flop kept 208 fF against
300, and the stage finished: ``FIX-ECO done spares_used=35 nets_rerouted=75 antenna_violations=0``, after three
rounds of jumpers had left 3 nets to the spare diodes.

**Diodes after the kit ECO.** ``tests/diode_join`` found 15 SRAM input pins in the partition after the kit ECO,
and 10 at the top, with no diode on their net. Each had got a hold buffer from the kit ECO, which left the pin on a
net of its own and the diode on the net before it. Commit 12e6bf8 moves the diode nearest the pin to the pin's
new net. A trial of the partition's kit ECO from this run's frozen partition, with four threads, moved 17 diodes
with their pins and left none without one. One port gate, ``hold7590`` on ``leg_bits[0]``, was still joined one
metal above its port's wire.

::

    level               gates  joined higher  no diode  worst distance
    acq_channel           329              2         0         14.3 um
    acq_channel_eco       329              2        15         75.4 um
    acq_engine            776              5         0         47.6 um
    acq_engine_eco        776              6        10         47.6 um

**The top's views at its ports.** ``tests/top_views`` failed as in the fix mend clean sign-off run, at the ports
whose wires inside the top run far to their first cell, but by more: ``scan_in[7]`` and ``rst_core_n`` up to
83.4 ps on setup and ``scan_in[7]`` up to 79.9 ps on hold at the slow corner on the frozen top (89.2 and 84.5 ps
after the kit ECO), against 10 ps.

Not run or not checked
----------------------

- The fix's layout, its sign-off, its stricter antenna check and its own checks, since the stage stopped.
- No release run was made, and ``make handoff`` was not run.
