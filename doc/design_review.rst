Design review
=============

The plan was read against the requirements by reviewers who had no part in it, and each fault below came with a
case that fails. A second reading of the plan added rows 17 to 21, row 22 was found while the specification was
written, and row 23 after the first release. The plan was fixed as the table says. A test or run named in the last column is one
of the top-level testbench's runs (by its plusargs), a unit bench under ``tests/unit``, or a flow run recorded in
``runs/``. Where a row says *open*, the cover is not in place yet and the row is also listed in
``signoff/pending``.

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

