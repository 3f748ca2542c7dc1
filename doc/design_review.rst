Design review
=============

The plan was read against the requirements, and each fault below came with a case that fails. A second reading of
the plan added rows 17 to 21, row 22 was found while the specification was written, and row 23 after the first
release. Rows 25 to 31 came from a reading of revision 1.2 and the spare plan, and row 32 from its staged build.
Row 33 is a fault of the L1C replica mended after revision 1.2.
The plan was fixed as the table says. A test or run named in the last column is one of the top-level testbench's
runs (by its plusargs), a unit bench under ``tests/unit``, or a flow run recorded in ``runs/``. Where a row says
*open*, the cover is not in place yet and the row is also listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The capture rings never stop writing. L5 writes 3,320 samples in the time of one pass while a pass moves
       on by 512, so the second pass of a dwell reads samples that were already overwritten.
     - serious
     - Capture takes a snapshot. Both rings freeze at one sample instant and pass *p* reads snapshot samples
       512\ *p* to 512\ *p* + 1023, so a dwell has at most seven passes.
     - ``+case=snapshot_seven``: seven passes checked lag by lag, and an eight-pass request answered with SLVERR
       and CONFIG_ERROR.
   * - 2
     - One sign boundary for all partitions puts the L1C boundary at the wrong time, because a pass is 25 us of
       L5 but 250 us of L1C. A seven-pass L1C block with a bit flip at pass 4 and the boundary at 2 loses 7.4 dB.
     - serious
     - The boundary is a register of each partition.
     - ``+case=boundary``: an L1C data-bit flip and an L5 secondary-code flip at different passes.
   * - 3
     - The last block of a dwell is read out during the next dwell's first pass, after the settings and planes
       have moved on. After the last dwell it is never read.
     - serious
     - Readout settings are latched with each block. A readout window with no pass follows the last dwell.
     - ``+case=back_to_back``: dwells with different J0, R and shift, and a last dwell with no successor.
   * - 4
     - S_b is never cleared between coherent blocks, so one block's sum leaks into the next.
     - serious
     - The first pass of a block writes its own word and zero to the other word. The first pass after the
       boundary writes without reading.
     - ``+case=boundary`` with the boundary at 0, in the middle and beyond the block; the partition unit bench.
   * - 5
     - The L5 carrier is ten times too high, because the NCO steps once per sample and L5 has ten times the
       sample rate of L1C.
     - serious
     - The Doppler word is a phase step per L1C sample. The L5 partitions scale it by 23/308.
     - ``+case=doppler``: one Doppler on both bands, both peaking at the model's lag.
   * - 6
     - The surface is never cleared after power-up or reset, so the first dwell adds onto unknown contents.
     - serious
     - The first block of a dwell writes without reading.
     - The four-state reset simulation; gate-level runs of signoff from random starts.
   * - 7
     - With ``rpt_ready`` low for longer than about 14,500 cycles, the planes swap before the readout plane is
       drained.
     - serious
     - The scheduler holds the final readout of the next dwell until the readout plane has drained, and counts
       the held cycles.
     - ``+case=stall``: ``rpt_ready`` low for longer than a dwell, no plane word lost, HOLD_CYCLES read.
   * - 8
     - Energies and surface sums wrap. Four energies of 2\ :sup:`30` sum to 2\ :sup:`32`, stored as 0.
     - serious
     - The partition's energy is at most 2\ :sup:`31`, the four-way add is 34 bits and the plane sum saturates
       at 2\ :sup:`32` - 1 with a sticky flag.
     - The results unit bench (``tests/unit/results``) saturates a first and a later block. From the ports the
       largest reachable plane sum is about 11% of 2\ :sup:`32`, because the transform scaling bounds each lag,
       so ``+case=saturation`` checks only that the flag stays clear at full-scale input.
   * - 9
     - The core cannot tell which of its edges is also an AXI edge, so one-cycle strobes between the two clocks
       are lost or seen twice.
     - serious
     - Commands cross as levels held until acknowledged.
     - Bench runs with ``clk_axi`` rising on even and on odd core edges; the control unit bench.
   * - 10
     - Peaks tracked across blocks move a lag's own earlier sum into second place (peak 5 at 200, second 5 at
       100, true second 9 at 95).
     - serious
     - Peak and second peak restart at each block.
     - The results unit bench, built on that example.
   * - 11
     - ``rst_fe_n`` alone clears the FIFO's core side asynchronously, and near a core edge the two rings end up
       one sample apart.
     - minor
     - The core side flushes read pointer, decimator and ring writers together from a synchronised copy of
       ``rst_fe_n``.
     - The sample-path unit bench, with ``rst_fe_n`` asserted in mid-traffic at several core phases.
   * - 12
     - 114 AXI pins do not fit a 40 um north window on Metal2 and would fill most of the channel.
     - serious
     - An AXI spine of about 100 um between the north partitions holds the AXI slave and register file under
       the pins.
     - ``tests/fp_grt/run.sh`` routes the top's floorplan of the first full pass globally on a trial placement.
       The 116 north pins sit on alternate Metal2 and Metal4 tracks over 54 um of the 99.84 um spine, and no
       layer overflows (Metal2 uses 26.8% of its tracks, the most). The floorplan check holds pin sides.
   * - 13
     - SRAM backs faced the channel mouths and the north-west pin gap, leaving too few tracks.
     - serious
     - The band is reordered so that no SRAM faces a pin gap, the spine or the channel, and the partition pin
       gap is at the east end.
     - The same floorplan route has no overflow with the upper layers adjusted by 0.10, as the flow sets them,
       or by up to 0.40, and overflows at 0.50 (77 gcell edges). No overflow after placement either (run
       record *Top level through global route*), or on the routed top at 0.10 (run record *Top level to
       GDS*, run 2).
   * - 14
     - The first outlines needed 55 to 61% utilisation for the planned cells.
     - serious
     - Partition about 1,500 x 960 um, die about 3,160 x 2,450 um, set again from measured areas at RTL freeze.
     - Utilisation in the floorplan check on both placed levels.
   * - 15
     - A late pipeline register on the L5 bus would put L5 one cycle behind L1C.
     - minor
     - No register on either bus.
     - Placed timing of the bus paths at the top.
   * - 16
     - 0.2 ns of frozen setup margin is less than the 0.25 ns that 12% more wire capacitance costs.
     - minor
     - The frozen design closes with 0.35 ns or more, and is timed once with the scaled layer RC before freeze.
     - ``tests/scaled_rc`` times each routed database with Metal2 to Metal5 capacitance 12% higher
       (``runs/first_full_pass.rst``). In the third clean run the partition closed at +1.098 ns, but the top at
       +0.283 ns, 0.067 ns short of the 0.35 ns aimed at; with the higher capacitance it kept +0.029 ns, and after
       the kit ECO it signs off at +1.201 ns (run record *Third clean sign-off run*).
   * - 17
     - Passes overlap by 512 samples. A free-running NCO starts pass *p* at 1,024\ *p* steps and a restarted one
       at 0, so at 1 kHz of L1C Doppler four passes add as 1, j, -1, -j and cancel.
     - serious
     - Pass *p* starts at 512\ *p* steps of the dwell's phase. The partition keeps the phase that its first
       phase accumulator reaches at sample 512 as the next pass's start.
     - ``+case=doppler`` with a four-pass block at 1 kHz; the partition unit bench checks every pass's start
       phase.
   * - 18
     - The L1C replica had no BOC(1,1) subcarrier. At two samples a chip the received chip is (+c, -c), so the
       correlation at the true lag is zero.
     - serious
     - The replica negates the second sample of every L1C chip.
     - ``+case=boc``: stimulus from an independent generator of the published signal, peak at the true lag.
   * - 19
     - With toggle crossings, a reset of one domain alone leaves the two ends disagreeing, which reads as a new
       request (after 639 Legendre writes, an AXI reset alone writes zero into word 0).
     - serious
     - Commands cross as a four-phase level handshake. Each side sees the other's reset. The core ignores a
       request until it has seen the request low once after its reset, and the AXI side drops a request and
       answers SLVERR when the core enters reset.
     - ``+test=handshake_resets``: each reset alone after odd and even request counts.
   * - 20
     - Scan capture was never timed. With ``scan_en`` held at 1 in the test mode, the capture cycle between the
       muxed AXI and sample trees and the core tree has no hold check.
     - serious
     - The shift mode holds only ``test_mode`` by case analysis, so shift and capture paths are both timed on
       the shared clock.
     - Timing of the ``shift`` mode at every corner, by sign-off. The partition passes (``runs/clean_signoff.rst``).
       At the top the capture paths out of the test-clocked domains missed hold by 0.061 ns at the fast corner in
       the first clean run; the shift-mode hold repair now takes them, and in the second clean run shift-mode hold
       passes at every corner (+0.039 ns at the fast one, ``runs/second_clean_signoff.rst``), as it does in the
       third clean run, where the top signs off (+0.039 ns, and +0.040 ns after the kit ECO; run record *Third clean
       sign-off run*).
   * - 21
     - A stalled report port loses a dwell's final peak record, because the next dwell's first block update
       coalesces over it.
     - serious
     - The final peak record has its own entry that later updates cannot replace, and the readout plane counts
       as drained only once that record has been accepted.
     - ``+case=stall``; the results unit bench.
   * - 22
     - The first FFT stage pairs samples *n* and *n* + 512, but the plan's bus word carried four consecutive
       samples, so the first half of the window would have to be buffered in the partition.
     - serious
     - Each bus word carries samples *n*, *n* + 1 with *n* + 512 and *n* + 513. The ring reader reads two ring
       words for every two bus words.
     - Every bench case that checks lags against the model.
   * - 23
     - The plan leaves the top's clock to the tree builder, with the partitions' insertion delay subtracted at the
       top. The builder's trunk reached the east of the band through one long leg, so the top's registers spread
       over 2 ns and 86 of 985 boundary registers lay up to 0.83 ns before the flat mean, past the 0.5 ns that
       flat timing allows (third clean run).
     - serious
     - The top builds its own ``clk_core`` structure before the tree builder: a trunk up the channel, a band tree
       with eight column taps, a spine tap, column taps for every gated clock and matched branches to the
       partition pins, all matched after the tree by added buffers (specification, section *Top clock
       structure*).
     - ``tests/clock_structure`` at the tree stage and flat timing after routing, in the fourth clean run (run
       record *Fourth clean sign-off run*).
   * - 24
     - The plan hardens the partition and times the top on its timing views, but leaves its boundary nets to the
       flow: the partition's clock root stood 1,000 um inside its clock pin and its scan chains' ends up to
       1,500 um inside their pins, where a view holds the wire as a lumped pin load timed from a sharp edge. In
       the fourth clean run the top on the views and flat timing differed by up to 51 ps on hold and 197 ps on
       setup at the boundary, against 10 ps.
     - serious
     - The partition's clock enters through a buffer at its pin and each scan chain through buffers at its
       ``scan_in`` and ``scan_out`` pins; the views carry clock pin slew, ``test_mode`` conditions and the reset
       bound as it is counted (specification, sections *Clock tree* and *Scan*; integration notes, section
       *Views*).
     - ``tests/view_agreement`` on both database sets of the fifth clean run (run record *Fifth clean sign-off
       run*).
   * - 25
     - The metal-only fix drives ``rpt_data[32]`` from the new register and leaves the old tie cell on a net that
       still carries the port's name. A dry run of the fix on the fifth clean run's top placement with spare groups,
       written out as Verilog, drives the port twice (``.L_LO(rpt_data[32])`` on the tie and ``assign
       rpt_data[32] = fix_n10``), and the port has no output buffer. An ``sg13g2_sdfrbpq_1`` spare 203 um from the
       pin drives it directly.
     - serious
     - The fix script disconnects the tie from the port's net, keeps that net and its name, and drives it through
       a spare buffer of the group nearest the pin, so every port that a fix rewires keeps a buffer of its own.
     - Release 1.2's clean run (run record *Revision 1.2 clean sign-off run*): sign-off of ``acq_engine_fix`` passed (31), structure 7 of 7, electrical 19 of 19 and LVS 13 of
       13 among its items, and its release run passed. ``tests/fix_report`` on its layout finds ``rpt_data[32]``
       driven by ``spare_36_buf`` (``sg13g2_buf_2``) over 35 um of wire, and the tie that held it detached and
       left in place. The third staged build had given the same with 60 um (run record *Revision 1.2 staged
       build*).
   * - 26
     - Every point is said to lie within 250 um of a group, but the raster skips a footprint only when a group lies
       within the pitch in both x and y, so groups can stand nearly twice the pitch apart, and halos remove more.
       On the fifth clean run's global placements with spare groups, 214 top cells and 1,119 partition cells lie
       more than 250 um from every group, the farthest 1,037 um and 360 um away. They include registers that
       revision 1.2 reads (``last_block_held`` 280 um, ``record_valid`` 260 um). The delay figure is also low:
       4.3 ns/pF is the NAND2's rising arc, its falling arc is 6.8 ns/pF and the AOI21's rising arc 9.1 ns/pF, and
       after the kit update Metal2 to Metal5 wire is 0.194 fF/um, so 250 um costs 0.33 to 0.44 ns a wire.
     - serious
     - The reach is derived from the slowest spare arc (the OAI21's rising output, 10.6 ns/pF) with the updated
       capacitance, 240 um for 0.5 ns a wire. The groups are placed farthest first: each goes to the free
       footprint nearest the cell that is farthest from every group, until every cell is within reach.
     - The layout check's ``spare_reach`` item, which fails when a cell of the placement lies beyond reach of every
       group, passes on both levels as the flow placed them (run record *Revision 1.2 staged build*): the
       partition's 16 groups leave no cell beyond reach, the farthest 239 um against 240, and the top's 48 none,
       the worst 181 um against 200 in the spine. The top's first placement with groups failed it on 6 buffers
       that the placement repair put down the south channel, 247 to 324 um from every group; at the top every free
       footprint now counts as a cell as well (commit e581db3).
   * - 27
     - The 0.5 ns allows for one spare between a source and its load, but a fix is a chain of spares, and the fix
       script puts each gate beside the mean of its placed inputs and every register beside the mean of all the
       cut inputs. In the dry run the dwell's clip flag lands at (2,642, 1,022) um while ``readout_start`` is at
       (1,471, 1,240) um, its cone crosses four groups with a new net of 897 um (about 1.2 ns on a NAND2's falling
       arc), and existing nets grow to 708 um. The script times nothing, so this cost first shows in sign-off.
     - minor
     - Each register of a fix goes beside the mean of the signals its own cone reads, and a port's register beside
       its port. Passes then move each gate and register but a port's to the spare nearest the mean of every
       other pin on its nets while that shortens the cone's wire, and a spare whose new net would load it past
       80% of its limit drives a spare buffer (specification, section *Spare cells*). The fix log reports setup
       of every changed path at the slow corner before routing.
     - Release 1.2's clean run (run record *Revision 1.2 clean sign-off run*): sign-off of ``acq_engine_fix`` gives setup +1.333 ns and hold +0.049 ns. Through the used
       spares (``tests/fix_report``) the worst setup at the slow corner in func is +1.870 ns (``rpt_ready`` into
       the new ``rpt_data[32]`` register, a port budget) and +4.983 ns from a register; the worst hold at the
       fast corner +0.149 ns in func and +0.157 ns in shift mode, both at the ``rpt_data[32]`` port. The longest
       new net is the clip flag's, 962 um to three gate inputs and four diodes, and the longest existing nets
       that the fix loads are ``last_block_held`` (853 um) and ``record_valid`` (818 um). The third staged build
       had given +1.193 ns and +0.049 ns. In the mended RTL clean sign-off run the clip register drove three
       gates up to 803 um away, 322.5 fF against 300 fF, and sign-off's electrical check failed. In the fix mend
       clean sign-off run four passes shortened the cone's estimated wire from 11,041 to 9,849 um, the clip
       register needed no buffer, and sign-off of ``acq_engine_fix`` passed electrical (19 of 19), with setup
       +1.469 ns and hold +0.041 ns.
   * - 28
     - The count takes any gate of a group as fit for any function, and the specification puts revision 1.2 at
       about eight gates in two groups. Mapped onto the spare gates it takes 25: nine NAND2, five AOI21, five
       inverters, four NOR2 and two MUX2. A group holds one AOI21, so five groups is the least, and the dry run
       used twelve. At that mix the partition's 98 gates would need about 20 AOI21 against 13. The XOR2 is left
       out of the mapping and serves only as an inverter or buffer.
     - minor
     - The specification gives revision 1.2's mapped size and the least number of groups it needs, and lets a NAND2
       or NOR2 sit on an AOI21 or OAI21 and an inverter or buffer on an XOR2, so that a fix uses a group's cells
       more evenly.
     - Release 1.2's clean run (run record *Revision 1.2 clean sign-off run*): the fix used 35 spares in 16 groups (``fix_counts.txt``). The 25 mapped gates are 9 NAND2 (two
       of them on an AOI21), 5 AOI21, 5 inverters (one on an XOR2), 4 NOR2 (one on an OAI21) and 2 MUX2, with 4
       flops, 2 buffers and 4 diodes. The third staged build's fix had used 31 spares in 16 groups.
   * - 29
     - The fix takes a new register's reset from an existing register of the same name prefix and adds cone
       inputs to existing nets regardless of their loads. In the dry run the spare for ``rpt_data[32]`` joins a
       leaf of the core reset tree that had eight loads, so the leaf drives nine, over the kit's fanout limit of 8
       that sign-off holds, and the spare for the clip flag joins a leaf whose buffer is 1,230 um away.
       ``final_valid`` and ``update_valid`` each gain three loads.
     - serious
     - A new register's reset comes from the nearest register on the same reset net whose net has fewer than
       eight loads. A net that a fix loads past eight passes the new loads to one of its own buffers' outputs
       with room for them, or else to a spare buffer on such a copy, and moves old loads only where every copy is
       full, which the fix report counts as a change.
     - Release 1.2's clean run (run record *Revision 1.2 clean sign-off run*): sign-off's electrical check of ``acq_engine_fix`` passes (19 of 19). The two new resets come
       from leaves 55 and 51 um away, which then drive 4 and 7 loads; ``final_valid`` had 9 loads, and 3 of them
       now hang behind ``spare_14_buf``. The most loaded net that the fix joins, the clip flag's, has 8 loads,
       four of them diodes, at the kit's limit of 8 (``tests/fix_report``). The third staged build had given
       leaves 56 and 54 um away. In the mended RTL clean sign-off run the new resets come from leaves 200 and
       20 um away, ``readout_start``'s new load joins the output of a placement buffer 149 um away, and the fix
       report passes with no old load moved. In the fix mend clean sign-off run the resets come from leaves 12
       and 20 um away, and ``readout_start``'s new load joins a buffered copy 444 um away, since the passes moved
       its gate; the fix report passes with no old load moved.
   * - 30
     - Antenna repair in the fix can only add jumpers, since a diode is a new cell, and the groups hold no diode.
       When three rounds of jumpers leave a violation, the fix script still ends with ``FIX-ECO done`` and the
       fix stage passes the database on. Long new nets into one small gate input, such as the 897 um net of the
       dry run, are where this is likely.
     - minor
     - Every group now holds an ``sg13g2_antennanp`` that a fix can join to a long net in metal. The fix stage
       reads the pins in violation on every net from the checker's report, gives their nets up to three rounds
       of jumpers with their wires taken away, then joins a spare diode beside each pin still in violation, and
       fails if any violation is left.
     - The fix stage stopped on its first run on a routed top, with 4 violations left after the jumpers, and
       now joins spare diodes beside the loads of such a net (commit a445d5a): on the second staged build's
       kit-ECO top it used 7 and left none. On the third the jumpers left none. Sign-off's antenna check passes on
       both fixes. Release 1.2's clean run (run record *Revision 1.2 clean sign-off run*): the fix joined 4 spare diodes and left no violation (``FIX-ECO done spares_used=35
       nets_rerouted=79 antenna_violations=0``), and sign-off's antenna check of ``acq_engine_fix`` passes. On the
       mended RTL the fix stage stopped twice with one violation left on a net outside the fix's own, which the
       diode rounds did not look at, and the jumpers had changed nothing, since the router kept the nets' old
       wires (run record *Mended RTL clean sign-off run*). In the fix mend clean sign-off run the jumpers took 5
       nets to 2, 3 diodes 25 to 81 um from their pins left none (``FIX-ECO done spares_used=34 nets_rerouted=76
       antenna_violations=0``), and sign-off's antenna check of ``acq_engine_fix`` passes.
   * - 31
     - Every spare flop is a sink of ``clk_core``, and the fix's sign-off keeps the clock tree's sinks, so no spare
       can become a ``clk_fe`` register. In the AXI domain a ``clk_core`` register loaded while an AXI strobe is
       high loads twice, because the core cannot tell which of its edges is also an AXI edge (row 9), so a
       counter such as LEG_ADDR's increment cannot be fixed in metal.
     - minor
     - None in metal. The limit is stated, and such a fix needs a base-layer change.
     - The specification, section *Spare cells*, which states the limit.
   * - 32
     - With the spare groups in, the top's ``clk_core`` registers spread over 0.710 ns at the slow corner against
       the 0.5 ns allowed, and its hold cells took 3.50% of its cell area against 3% (third staged build of
       revision 1.2). The flops of three groups in the south channel joined the two band taps nearest in x, whose
       trees then reached 1,440 um down the channel and spread their registers over 0.70 and 0.42 ns, and every
       other tap was padded to the later.
     - serious
     - The top's groups below the band hold no flops, and the clock structure stops on any register there. Once
       legal, the structure's buffers are FIRM, so that the repairs after the tree do not move its pads apart. In
       each slow round of the ECO on the routed top, the test clock muxes' inputs get buffers until their
       registers lead the core registers' mean by ``TEST_CLOCK_LEAD`` on the routing's parasitics.
     - Run record *Revision 1.2 staged build*, sixth build: spread 0.434 ns, port skew 0.289 ns, hold cells 2.93%,
       ``spare_reach`` and ``spares`` passing, and sign-off of ``acq_engine`` passed. The fourth build (no flops
       below the band alone) gave 0.514 ns and the fifth (held in place) 0.538 ns. Release 1.2's clean run (run record *Revision 1.2 clean sign-off run*), built
       from nothing, gives the same databases and figures: spread 0.434 ns, port skew 0.289 ns, hold cells 2.93%,
       with all five configurations signed off.
   * - 33
     - With insertion index 10,224 the expansion takes the code's last seven chips, 10,223 to 10,229, and the next
       chip is chip 0 of the next period. A pass that began on one of them asked the Legendre stream for Weil
       index 10,223, so the first sequence ran one index late and about half of the pass's Weil chips were wrong.
       The stream also took a Weil index field of 10,223 or more without reducing it.
     - serious
     - The replica generator asks for Weil index 0 after an expansion that ends the code. The stream reduces its
       start index and the Weil index mod 10,223 before use.
     - ``+case=expansion_end``, a run of sign-off's extra bench: fourteen dwells in which both L1C placements
       begin a pass on each of chips 10,223 to 10,229, at pass 0 and at a later pass, the last of them with both
       Weil indices given as *w* + 10,223. With the replica generator and Legendre stream from before the mend
       the case fails at its first report word (2,413 at lag 0 against 2,816). The model with the old behaviour
       loses the peak of every such pass (data at lag 150 in dwell 0, 17 against 60,146), and that of the last
       dwell's pass 0, whose data Weil index field is 15,320. In the leg and ECO mend sign-off run, laid out
       from the mended RTL, the extra bench with this case passed in the sign-off of ``acq_engine`` (17 of 17
       items) and in that of ``acq_engine_fix``.
