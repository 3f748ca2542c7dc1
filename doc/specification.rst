Nkhotakota-ACQ specification
============================

The engine searches the code phase of one L1C/L5 satellite hypothesis at a time. It captures a snapshot of both
bands, and four identical partitions correlate 1,024-sample windows of their band against a 512-sample replica by
FFT, giving 512 lags a pass. Each partition adds its lags coherently over the passes of a block under two sign
hypotheses. The top keeps the four partitions in lockstep, maps L1C lags onto L5 lags, adds the four energies
into a 512-lag surface, tracks the two highest sums and sends peaks and the surface out on a 64-bit report
stream. Software controls it over AXI4-Lite.

The ports and registers, and what happens when requests meet, are given in the interface specification. This
document gives the function, the arithmetic to the bit, the schedule and the physical plan. The bit-exact model
in ``model/acq_model`` follows it and writes the expected values that the testbench checks.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cells limit
   * - top
     - ``acq_engine``
     - one
     - 14,000 of its own
     - 28,000
   * - partition
     - ``acq_channel``
     - ``u_chan_l1c_data``, ``u_chan_l1c_pilot``, ``u_chan_l5_i``, ``u_chan_l5_q``
     - 16,000 each
     - 32,000

The partition is hardened once and placed four times. Its mode is a configuration register, so every instance
has the same RTL and netlist. The partition index used by the registers is 0 for ``u_chan_l1c_data``, 1 for
``u_chan_l1c_pilot``, 2 for ``u_chan_l5_i`` and 3 for ``u_chan_l5_q``. The L1C sample bus feeds partitions 0 and
1, the L5 bus partitions 2 and 3.

The shared constants live in ``rtl/acq_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``MULTIPLIERS``
     - 2
     - real multipliers of the butterfly (2 to 4 accepted by the requirements)
   * - ``BUTTERFLY_CYCLES``
     - 2
     - cycles of a multiplied butterfly, 4 / ``MULTIPLIERS``
   * - ``SMP_START``
     - 10,820
     - cycle of the first sample-bus word after ``pass_start``, 5,700 + 5,120 (``BUTTERFLY_CYCLES`` - 1)
   * - ``SMP_WORD_CYCLES``
     - 4
     - cycles between sample-bus words, 2 ``BUTTERFLY_CYCLES``
   * - ``LEG_LATENCY``
     - 16
     - cycles from ``leg_req`` to the first Legendre pair
   * - ``NRG_START``
     - 64
     - cycle of the first energy request of a readout after its start
   * - ``NRG_LATENCY``
     - 10
     - cycles from an energy request to the energy at the partition's pins
   * - ``TOP_LATENCY``
     - 9
     - cycles from the partitions' energy register to ``rpt_data``

Cycle numbers in this document count core cycles, with cycle 0 the cycle in which ``pass_start`` is 1 at the
partition's pins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Reset
   * - ``clk_core``
     - 9.775 ns (102.3 MHz)
     - partitions, FIFO read side, decimator, rings, scheduler, combiner, surface, report
     - ``rst_core_n``
   * - ``clk_axi``
     - 19.55 ns
     - AXI4-Lite slave and register file
     - ``rst_axi_n``, and ``rst_core_n`` for the core's readiness
   * - ``clk_fe``
     - 48.876 ns (20.46 MHz)
     - sample input registers and the FIFO write side
     - ``rst_fe_n`` and ``rst_core_n``

``clk_axi`` is divided by two from the core clock by the chip's clock controller and arrives on its own port
with its rising edges on rising core edges. Paths between the two are timed as synchronous with a single core
cycle. Because the core cannot tell which of its edges is also an AXI edge, no one-cycle strobe crosses between
the two. Commands cross as a four-phase level handshake (request up, acknowledge up, request down, acknowledge
down), and the core's status and result registers are read directly. ``clk_fe`` is asynchronous to both. Its
only crossing is the Gray-pointer FIFO of eight entries.

Every reset asserts asynchronously and is released through a two-flop synchroniser on each clock whose logic it
clears. ``rst_core_n`` is released on ``clk_core`` by the top's ``u_core_reset_sync``, whose output resets every
core unit of the top (the FIFO read side, decimator, ring writers and reader, Legendre server, command decoder,
scheduler and results), and by each partition's own synchroniser. The synchronisers may release a cycle apart,
so the scheduler drives no partition input for four cycles after its own release. The AXI side takes
``rst_core_n`` through ``u_core_axi_reset_sync`` on ``clk_axi``, whose output refuses every
core-side access from the reset's assertion. ``rst_axi_n`` is released by ``u_axi_reset_sync`` and resets the
slave, the register file and the command request. The FIFO write side takes both raw resets, ANDed into its own
synchroniser on ``clk_fe``, so raw sample 0 follows the later release. The core side never takes ``rst_fe_n``
asynchronously. A synchronised copy of it flushes the read pointer, the decimator and both ring writers in one
core cycle, so the two rings stay aligned to the sample. What each reset does to the other domains, and its
minimum length, is in the interface specification.

The ``func`` mode runs the three clocks as above. In the ``shift`` mode (scan at 20 MHz, 50 ns) ``test_mode`` is
1 and a test clock mux in front of the AXI and sample domains selects ``clk_core``, so every flop runs on one
clock and no lockup latch is needed. The reset synchronisers are bypassed by ``test_mode``. ``scan_en`` is left
free in the timing of this mode, so both shift and capture paths are checked for setup and hold on the shared
clock.

Sample path
-----------

Samples are 8 bits, a 4-bit two's complement I in bits [3:0] and Q in bits [7:4]. The input registers sample
``fe_l1c_i``, ``fe_l1c_q``, ``fe_l5_i`` and ``fe_l5_q`` on every rising ``clk_fe`` edge once the write side is out
of reset. Raw sample index *n* counts from the first sample written after the last reset of either domain,
which the interface specification gives under Resets.

L1C is decimated by 10. Sample *m* of the decimated stream sums raw samples 10\ *m* to 10\ *m* + 9 for I and Q
separately (a range of -80 to 70), shifts the sum right arithmetically by two and saturates it to -8 to 7. L5
keeps the raw samples.

Each band writes a ring of 4,096 samples, four samples a 32-bit word with the oldest in bits [7:0]. L1C
completes a word every 40 raw samples, and the L5 ring completes one at the same instant. We call the raw index
after such a word's last sample, a multiple of 40, a word end. A capture restarts both rings at word 0 at the
first word end that the core sees after it carries out the capture, and unfreezes them if they are frozen.
Rings that hold no completed word (after power-up, a core reset, an ``rst_fe_n`` release or a restart, before
the first word completes) are kept as they are. The rings then freeze when the L1C ring holds 4,096 samples,
40,960 raw samples after their start, and each holds its last 4,096 samples, the oldest at the write address.
``SNAPSHOT_END`` gives the raw index after the snapshot's last sample, counted from the last reset.

.. list-table::
   :header-rows: 1

   * - Rings when the core carries out the capture
     - SNAPSHOT_END
   * - no word completed since power-up, a core reset or an ``rst_fe_n`` release, not frozen (within the first 40
       raw samples)
     - 40,960
   * - no word completed since a restart at word end *R*
     - *R* + 40,960
   * - filling with words completed, capturing, or frozen
     - *B* + 40,960, with *B* the first word end that the core sees after the capture

A capture carried out at raw index 51,076 on filling rings gives 92,040, and one at raw index 2 after an
``rst_fe_n`` release on frozen rings gives 41,000. An ``rst_fe_n`` release during a capture starts the rings again
at raw index 0, so that capture ends at 40,960. A snapshot that ends at *E* holds L1C samples (*E* - 40,960)/10 to
*E*/10 - 1 of the decimated stream and L5 raw samples *E* - 4,096 to *E* - 1. So a CAPTURE that the core carries
out before the first word completes after power-up, a core reset or an ``rst_fe_n`` release on rings that are not
frozen takes 40,960 raw samples, 204,800 core cycles, and gives L1C samples 0 to 4,095 and L5 raw samples 36,864
to 40,959.

Sample *s* of a snapshot counts from its oldest sample. Pass *p* of a dwell (*p* = 0 to 6) reads samples
512\ *p* to 512\ *p* + 1023, so a dwell holds at most seven passes.

The first FFT stage pairs samples *n* and *n* + 512, so each bus word carries two such pairs. Word *w* of a pass
(*w* = 0 to 255, *n* = 2\ *w*) holds sample 512\ *p* + *n* in bits [7:0], 512\ *p* + *n* + 512 in [15:8],
512\ *p* + *n* + 1 in [23:16] and 512\ *p* + *n* + 513 in [31:24]. It is on the bus with ``smp_valid`` in cycle
``SMP_START`` + ``SMP_WORD_CYCLES`` *w*, so in cycle 10,820 + 4\ *w*. Both buses carry word *w* in the same cycle, and neither has a pipeline register between
the top's bus register and the partitions.

Partition function
------------------

Replica
~~~~~~~

The replica of pass *p* is 512 real samples of +1024 or -1024 followed by 512 zeros. A chip bit of 0 gives
+1024. The chip of pass *p* at sample *n* is chip (*c*\ :sub:`p` + *n* div 2) mod 10,230, with
*c*\ :sub:`p` = (*c*\ :sub:`0` + 256\ *p*) mod 10,230 and *c*\ :sub:`0` the CODE_CHIP register. So the replica
moves on by 256 chips a pass, with the window, and a lag means the same code phase in every pass.

In the L5 modes the chip is the I5 or Q5 code of IS-GPS-705, section 3.2.1, from the 13-stage registers XA
(x\ :sup:`13` + x\ :sup:`12` + x\ :sup:`10` + x\ :sup:`9` + 1) and XB (x\ :sup:`13` + x\ :sup:`12` + x\ :sup:`8`
+ x\ :sup:`7` + x\ :sup:`6` + x\ :sup:`4` + x\ :sup:`3` + x + 1). The chip is the exclusive OR of both registers'
stage 13. XA returns to all ones after chips 8,189 and 10,229, and XB to the PRN's initial state after chip
10,229. Software gives the states at *c*\ :sub:`0` and the initial XB state, and the partition carries the states
from pass to pass. Both samples of an L5 chip carry the chip.

In the L1C modes the chip is the primary code of IS-GPS-800, section 3.2.2. With Weil index *w* and insertion
index *ins*, chip *i* is the expansion bit E[*i* - *ins* + 1] of 0, 1, 1, 0, 1, 0, 0 for *ins* - 1 <= *i* <=
*ins* + 5, and otherwise the Weil bit L(*t*) xor L((*t* + *w*) mod 10,223), with *t* = *i* below the expansion
and *t* = *i* - 7 above it. L is the Legendre sequence held by the top. The first sample of a chip carries the
chip and the second sample its negation, which is the BOC(1,1) subcarrier at two samples a chip. The BOC(6,1)
chips of the pilot are not resolved at 2.046 Msps and are taken as BOC(1,1).

The L1C partition asks the top for the Weil pairs of its pass in cycle 2, giving the Weil index of the first chip
at or after *c*\ :sub:`p` that is not an expansion chip. With an insertion index of 10,224 the expansion takes the
code's last seven chips, so a pass that begins on one of them asks for Weil index 0, that of chip 0 of the next
period. The top reduces the index it is given and the Weil index mod 10,223 before use. The top then streams one
pair every two cycles and does not pause for expansion chips, so the partition buffers the stream in a 16-entry
FIFO.

Carrier NCO
~~~~~~~~~~~

The DOPPLER register is a signed carrier step per L1C sample, 2\ :sup:`32` to a cycle. L1C partitions step by it.
L5 has 115/154 of the carrier frequency at ten times the sample rate, so the L5 partitions step by
(DOPPLER x 320,728,077) >> 32. They compute it once a dwell by a sequential multiply. Passes overlap by 512
samples, so pass *p* starts at phase 512\ *p*\ *f*. The partition keeps the phase reached at sample 512 as the
start of the next pass, and a second accumulator runs 512 samples ahead for the upper sample of each pair.

For a sample with phase φ, the carrier index is φ[31:27] (32 steps a cycle), with *c* = floor(15 cos(2π x/32) +
0.5) and *s* = floor(15 sin(2π x/32) + 0.5). The wiped sample is y\ :sub:`I` = x\ :sub:`I` *c* + x\ :sub:`Q` *s*,
y\ :sub:`Q` = x\ :sub:`Q` *c* - x\ :sub:`I` *s*, at most 240 in magnitude.

Transform arithmetic
~~~~~~~~~~~~~~~~~~~~

Values are 16-bit two's complement pairs, I in bits [15:0] and Q in bits [31:16]. sat16 clips to -32,768 to
32,767, ``>>>`` is an arithmetic shift, and rnd(*x*, *k*) = (*x* + 2\ :sup:`k-1`) >>> *k*.

The twiddles come from a quarter-wave table Qt[*i*] = floor(32,767 cos(2π *i*/1024) + 0.5), *i* = 0 to 256. For
*e* = 0 to 511, C[*e*] is Qt[*e*] up to 256 and -Qt[512 - *e*] above, and S[*e*] is Qt[256 - *e*] up to 256 and
Qt[*e* - 256] above. A twiddle with *e* = 0 is taken as exactly one.

The forward transform is decimation in frequency in natural order. Stage *s* (1 to 10) has span
*h* = 512 >> (*s* - 1). Butterfly *j* (0 to 511, in that order) pairs position *a*, which is *j* with a 0 inserted
at bit log2 *h*, with *b* = *a* + *h*, and uses *e* = (*a* mod *h*) << (*s* - 1). With *d* = A - B,

- y\ :sub:`a` = sat16((A + B) >>> *k*),
- y\ :sub:`b` = sat16(rnd(*d* W, 15 + *k*)), with Re = d\ :sub:`I` C + d\ :sub:`Q` S and Im = d\ :sub:`Q` C -
  d\ :sub:`I` S, or sat16(*d* >>> *k*) for *e* = 0,

where *k* is 1 in stages 1, 3, 5, 7 and 9 and 0 otherwise. Output position *k* holds bin bitrev(*k*).

The replica's stage 10 runs at half rate and writes each position's value conjugated, as (R\ :sub:`I`,
sat16(-R\ :sub:`Q`)), to the replica spectrum at the same address.

The signal's stage 10 is fused with the product and the first inverse stage. For pair *m* (positions 2\ *m* and
2\ *m* + 1), u = sat16(A + B) and v = sat16(A - B), each is multiplied by the stored conjugate spectrum and
rounded, P = sat16(rnd(x R\ :sup:`*`, 10)), and the first inverse stage writes sat16((P\ :sub:`u` + P\ :sub:`v`)
>>> 1) and sat16((P\ :sub:`u` - P\ :sub:`v`) >>> 1). The two products take four cycles a pair.

The inverse transform is decimation in time from bit-reversed order. Stage *t* (1 to 10) has span *h* = 1 << (*t*
- 1), pairs *a* (*j* with a 0 inserted at bit *t* - 1) with *b* = *a* + *h*, and uses *e* = (*a* mod *h*) << (10 -
*t*). The product p = B W\ :sup:`*` is rounded per component, Re = rnd(B\ :sub:`I` C - B\ :sub:`Q` S, 15) and Im
= rnd(B\ :sub:`Q` C + B\ :sub:`I` S, 15), and y\ :sub:`a` = sat16((A + p) >>> *k*), y\ :sub:`b` = sat16((A - p)
>>> *k*) with the same *k* schedule. Stage 10 computes only y\ :sub:`a` for *a* = 0 to 511, which is lag *a*.
Positions 512 to 1023 would hold the circular wrap of the zero-padded replica and are not needed.

The scaling keeps the worst case inside 16 bits. A full-scale wiped input of 240 grows by at most 1,024 over ten
stages and is divided by 32, giving 7,680. The replica of 512 samples of 1,024 gives at most 16,384. The product
is divided by 2\ :sup:`10`, so a noise bin of about 30 against a replica bin of about 724 gives a product of about
21, and the inverse transform, again divided by 32, leaves the noise near that level while a signal adds up
coherently.

Accumulator and energy
~~~~~~~~~~~~~~~~~~~~~~

The accumulator holds two 64-bit words a lag at address {lag, sel}: the sums S\ :sub:`a` (sel 0) of the passes
before the block's boundary and S\ :sub:`b` (sel 1) of the passes from it on, with I in bits [31:0] and Q in
[63:32]. With *q* the pass index within the block and *B* the BOUNDARY register, a pass adds to S\ :sub:`a` for *q*
< *B* and to S\ :sub:`b` otherwise. Each lag takes two cycles:

- *q* = 0 writes its own word with the lag value and the other word with zero, without reading,
- *q* = *B* > 0 writes S\ :sub:`b` without reading,
- any other pass reads its own word and writes back the sum.

The two hypotheses are S\ :sub:`a` + S\ :sub:`b` and S\ :sub:`a` - S\ :sub:`b` (secondary-code chip on the pilots,
data bit on the data channels). For a request with shift *sh*, u = (S\ :sub:`a` + S\ :sub:`b`) >>> *sh* and v =
(S\ :sub:`a` - S\ :sub:`b`) >>> *sh* are saturated per component to 16 bits, and the energy is the larger of u\
:sub:`I`\ :sup:`2` + u\ :sub:`Q`\ :sup:`2` and v\ :sub:`I`\ :sup:`2` + v\ :sub:`Q`\ :sup:`2`, at most 2\ :sup:`31`.
A pass is 25 us of L5 but 250 us of L1C, so software sets each partition's boundary to put all four at the same
transmit time.

Pass schedule
~~~~~~~~~~~~~

A pass runs a fixed schedule from ``pass_start``, the same in every mode, so the four partitions stay in lockstep.
The complex multiplier has two real multipliers, so a multiplied butterfly takes two cycles, and the two work
banks serve at most two reads and two writes a cycle. Position *x* lives in bank parity(*x*) at word *x*\ [8:0],
so the two points of a butterfly, which differ in one bit, are always in different banks. The first replica stage
needs no multiplier, because its input is a real +1024 or -1024 and the product is the twiddle shifted by ten
bits, so it runs at one butterfly a cycle.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - replica stage 1, fed by the replica generator with the upper half zero
     - 512
   * - replica stages 2 to 9
     - 8,192
   * - replica stage 10, one pair every four cycles into the replica spectrum
     - 2,048
   * - wait for the sample bus (``SMP_START`` = 10,820)
     - up to the bus
   * - signal stages 1 to 9 (stage 1 fed by the bus through the NCO)
     - 9,216
   * - signal stage 10, product and inverse stage 1, fused, four cycles a pair
     - 2,048
   * - inverse stages 2 to 9
     - 8,192
   * - inverse stage 10, one lag every two cycles into the accumulator
     - 1,024
   * - total, with fill and drain (``pass_done``)
     - 31,315

The throughput goal of the requirements, 16,600 cycles a pass, holds for four multipliers, where the same schedule
runs every butterfly in one cycle and ends at cycle 16,466. The requirements give about 32,000 cycles a pass for
two.

Stages follow each other without a bubble. In stage *s* + 1 of either transform, butterfly *j* needs points that
stage *s* wrote at butterfly *j* + 2\ :sup:`9-s` at the latest, so a point is written at least 256 butterflies
before it is read, which is far more than the butterfly's pipeline. After the last lag is written, the partition
raises ``pass_done``, and the top starts the next pass two cycles later.

Energy readout
~~~~~~~~~~~~~~

Energy is read on request. A request with a lag and a shift at the partition's pins in cycle *T* gives the
energy at its pins in cycle *T* + 10. Requests come at most every other cycle, and only while the accumulator is
not being written. The top reads a block out during the next pass, from cycle ``NRG_START`` = 64 to 1,088, which
lies in the replica phase.

Top function
------------

Scheduler
~~~~~~~~~

A dwell runs PASSES passes (1 to 7) on the current snapshot, in coherent blocks of BLOCK passes (1 to 7, the last
block may be shorter). The first pass of the dwell loads each partition's configuration, and the first pass of a
block restarts its coherent sums. After a block's last pass, the block's 512 lags are read out during the next
pass of the dwell, during the first pass of the next dwell if one is queued, or else in a readout window with no
pass. Each readout uses the settings latched with its block (J0, R, shift, plane, first and last block, dwell
number, block index), because the readout of a dwell's last block overlaps the next dwell. The scheduler checks
that the four ``pass_done`` pulses come in one cycle and sets a sticky error otherwise.

Combiner and surface
~~~~~~~~~~~~~~~~~~~~

One L1C lag is ten L5 lags. For L5 lag *k* the combiner asks the L5 partitions for lag *k* and both L1C
partitions for lag *j* = (J0 + (*k* + R) div 10) mod 512, in the same cycle and with the same shift, once every
two cycles. The rule holds for every R from 0 to 15, the whole of COMBINE[19:16]. With J0 = 243 and R = 12, for
example, L5 lags 0 to 7 take L1C lag 244, lags 8 to 17 lag 245 and lags 18 to 27 lag 246. The four energies add
to a 34-bit sum *E*.

The surface SRAM holds two planes of 512 32-bit sums. The first block of a dwell writes min(*E*, 2\ :sup:`32` -
1) without reading, which also covers the unknown contents after power-up. Later blocks read, add, saturate and
write, one access a cycle. A clipped sum sets the sticky SATURATED flag. At the end of a dwell's final readout
the accumulating plane becomes the readout plane, and its 512 sums are sent on the report stream in cycles when
the surface is not in use.

Peaks restart at the start of each block's readout. At a restart the peak and second are empty, so the block's
first sum becomes the peak and the next the second, even at zero. For each sum written, in lag order, a sum above
the peak moves the peak to second place and becomes the peak, and a sum above only the second becomes the second.
Equal sums do not move. Every change gives a peak-update record. After the last block of a dwell the final peak
record carries the top two of the dwell's final sums, and the same values go to the PEAK registers.

Report stream
~~~~~~~~~~~~~

The report words, their order and their priority are given in the interface specification. Peak-update records
coalesce in one register while ``rpt_ready`` is low, so the partitions never stall. The final record has an entry
of its own. The next dwell's final readout waits until the readout plane and the final record have been sent,
and HOLD_CYCLES counts the wait. Since the wait falls between passes, a pass is never stretched.

Fixed latency
~~~~~~~~~~~~~

From a lag's energy in the partitions' output registers (cycle 0) to its peak update on ``rpt_data`` is nine
cycles with ``rpt_ready`` high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - top input register of the four energies
   * - 2
     - two pairwise sums
   * - 3
     - 34-bit sum; the surface read address was issued a cycle earlier
   * - 4
     - surface read data register
   * - 5
     - sum with the old value, saturated
   * - 6
     - surface write, compare with peak and second
   * - 7
     - peak registers
   * - 8
     - report mux
   * - 9
     - port register, ``rpt_data``

An assertion in the results RTL checks the nine cycles on every peak-update record.

Memories
--------

Every SRAM sits behind a wrapper that ties the delay select to 1, ties the BIST port off, writes all bits, and
registers nothing. The slow-corner read access is 6.6 ns (two-port 512 x 32) to 7.4 ns (two-port 1024 x 32) of the
9.775 ns period, so every read port drives a capture register at the macro's pin edge with no logic between.

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Macro
     - Count
   * - top
     - capture ring, one per band
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 2
   * - top
     - Legendre sequence (10,223 bits), loaded over AXI
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 1
   * - top
     - energy surface, two planes of 512
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1
   * - partition
     - FFT work banks
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2 each
   * - partition
     - replica spectrum
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1 each
   * - partition
     - coherent accumulator
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1 each

This gives 4 + 4 x 4 = 20 SRAMs. The read budget is 9.775 - 7.4 = 2.4 ns for the capture register's setup, the
clock tree's difference and the uncertainty of 0.3 ns at the worst macro. The SRAM clock pins are therefore
clocked 0.5 to 1.0 ns before their capture registers, paid for by the address and write inputs, which have the
setup margin.

Floorplan
---------

The top's own logic is a band across the middle of the die, between two rows of partitions, so that samples
enter at its west end and the report leaves at its east end. A spine between the two north partitions holds the
AXI slave and register file under the AXI pins, and the two south partitions are separated by a plain channel.
Macros, partitions and pins are placed by the floorplan scripts, which find them by name and master, and are
fixed before placement. Both outlines were set from the first synthesis's measured areas at RTL freeze, keeping
the aspect ratios within 5% of 1.3:1 and 1.5:1. Utilisation is the standard-cell area over the core less
macros, partitions and their halos.

::

                 north: AXI pins over the spine
    +------------------------------+-------+------------------------------+
    | NW u_chan_l1c_data (R0)      | AXI   | NE u_chan_l5_i (R0)          |
    |              pins at the east end of the south edge                 |
    +------------------------------+-------+------------------------------+
    | fe, FIFO, decim | ring L1C | Legendre | scheduler, cfg | ring L5 |  |
    |                                          surface | combiner, report |
    +-------------------------------+--+----------------------------------+
    | SW u_chan_l1c_pilot (MX)      |ch| SE u_chan_l5_q (MX)              |
    +-------------------------------+--+----------------------------------+
                 south: clk_core, scan and test pins over the channel

Partition
~~~~~~~~~

The partition is 1,500 x 960.12 um (1.56:1), with its core at x 4.80 to 1,495.20 um and y 3.78 to 956.34 um, on
the 0.48 um site grid and the 3.78 um rows. Every macro has a keep-out halo of 10 um.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Size (um)
     - Orientation
     - Lower left (um)
   * - work bank 0
     - ``u_fft/u_bank0/u_macro``
     - 685.49 x 219.77
     - R0
     - 4.80, 736.57
   * - work bank 1
     - ``u_fft/u_bank1/u_macro``
     - 685.49 x 219.77
     - R0
     - 710.40, 736.57
   * - replica spectrum
     - ``u_fft/u_spectrum/u_macro``
     - 416.64 x 336.46
     - MX
     - 4.80, 3.78
   * - accumulator
     - ``u_accumulator/u_sram/u_macro``
     - 784.48 x 336.46
     - MX
     - 441.60, 3.78

The work banks sit side by side against the north edge of the core, and the replica spectrum and accumulator
flush west against the south edge, mirrored, so that every macro's pin edge faces the logic band between the
rows. The band is 396 um tall (376 um between the halos). The accumulator lies east of the spectrum, next to the
energy ports. East of it, 269 um of the south edge are free of macros, and the partition's 165 pins sit there in
one row (x 1,266.72 to 1,424.16 um), centred between the accumulator's halo and a 40 um reserve at the east end.
The reserve keeps the pins out of the corner that the north-east placement shares with the top's edge margin. A
strip of 99 um east of the work banks holds logic too. The macros take 705,429 um\ :sup:`2` of the 1,440,180
um\ :sup:`2`, and utilisation at placement is 51.9% against the 52% planned (layout check, first full pass).

Top
~~~

The die is 3,160 x 2,450 um (1.29:1), with its core at x 9.60 to 3,150.24 um and y 11.34 to 2,438.10 um.

.. list-table::
   :header-rows: 1

   * - Partition
     - Slot
     - Orientation
     - Lower left (um)
     - Pin row (um)
   * - ``u_chan_l1c_data``
     - north-west
     - R0
     - 30.24, 1,459.08
     - x 1,296.96 to 1,454.40 at y 1,459.08
   * - ``u_chan_l5_i``
     - north-east
     - R0
     - 1,630.08, 1,459.08
     - x 2,896.80 to 3,054.24 at y 1,459.08
   * - ``u_chan_l1c_pilot``
     - south-west
     - MX
     - 60.48, 45.36
     - x 1,327.20 to 1,484.64 at y 1,005.48
   * - ``u_chan_l5_q``
     - south-east
     - MX
     - 1,600.32, 45.36
     - x 2,867.04 to 3,024.48 at y 1,005.48

The band between the rows is 453.6 um tall (y 1,005.48 to 1,459.08). The spine between the north partitions is
99.84 um wide and the channel between the south ones 39.84 um, within the 40 um allowed. The south row sits
30.24 um east of the north row, so that the channel lies under the middle of the spine. The west pair's pin rows
end 76 um short of the spine and the channel, at the band's centre, and the east pair's face the combiner.

.. list-table::
   :header-rows: 1

   * - SRAM (R0)
     - Instance
     - Size (um)
     - x (um)
   * - ring L1C
     - ``u_sample_path/u_ring_l1c/u_macro``
     - 685.49 x 385.37
     - 230.40 to 915.89
   * - Legendre store
     - ``u_sample_path/u_legendre/u_store/u_macro``
     - 236.80 x 336.46
     - 935.52 to 1,172.32
   * - ring L5
     - ``u_sample_path/u_ring_l5/u_macro``
     - 685.49 x 385.37
     - 1,700.16 to 2,385.65
   * - surface
     - ``u_results/u_surface/u_sram/u_macro``
     - 416.64 x 336.46
     - 2,405.28 to 2,821.92

The four SRAMs hang from the band's north side, their tops at y 1,439.08 um (two halos below the north row) and
their pins facing down into the band. None lies under a partition's pin row, the spine or the channel: the west
pin rows, the spine and the channel fall in the 528 um between the Legendre store and ring L5, and the east pin
rows east of the surface. The logic is placed without fences, and the placer put it as planned: the FIFO and
decimator at the west end, the ring writers and readers along the band's south side under the rings, the
Legendre server east of its store, the scheduler and register file below the spine (x 1,400 to 1,640 um), the
AXI slave in the spine, and the peaks, plane reader and report at the east end (x 2,430 to 3,120 um). At
placement the top's utilisation is 45.4%, against 50 +- 5% planned, because the partitions and the ring SRAMs set
the outline and the top's own logic came out smaller than estimated.

Top signals cannot cross a partition, whose abstract blocks Metal1 to TopMetal1, so everything the top routes
lies in the band, the spine, the channel and the edge margins. The L1C bus runs about 600 um, the L5 bus about
800 um and the west partitions' energy responses about 1,600 um, each inside one cycle with repeaters. A global
route of the floorplan (``tests/fp_grt/run.sh``) checks the spine, the channel and the pin rows before
placement. It has no overflow on any layer with the upper layers adjusted by 0.10, as the flow sets them, and
still none at 0.40.

Pin rows
~~~~~~~~

Each level places its pins in rows, one interface after another, so that a bus stays together. The partition's
165 pins run on Metal2 every 0.96 um (two tracks) in the order sample bus, Legendre stream, configuration, pass
control, test, reset and clock, and energy, from west to east. At the top the west and east rows run on Metal3
every 1.26 um, centred on the band. The north row carries 116 pins (AXI with ``clk_axi`` and ``rst_axi_n``) on
alternate Metal2 and Metal4 tracks every 0.48 um, and fills 54 um of the spine's 99.84 um. The south row carries
44 pins (``clk_core``, ``rst_core_n``, test and scan) the same way and fills 21 um of the channel's 39.84 um. The
pins' positions are given in the integration notes.

Antenna diodes at the blocks' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's antenna check sees a gate inside a hardened block only through the block's LEF. The partition's
abstract carries no antenna areas, and an SRAM's LEF counts its own wire, which takes up to 41% of the rule's
ratio, so that a net that the check passes can stand over the ratio once the block's metal and gates are counted
on the layout. Each level therefore puts an ``sg13g2_antennanp`` diode on such nets after the last repair of its
global route, so that no repair buffer takes the pin onto a new net and leaves the diode behind
(``flow/scripts/boundary_antennas.tcl``):

- In the partition, beside each gate that an input port drives, since the top's wire to the port joins that
  gate and the partition's own check never sees it.
- At the top, beside each partition input pin, and beside each top gate that a partition output drives.
- At both levels, beside each SRAM input pin.

Clock nets are left to the tree, and a tie cell's net, which the flow's tie repair keeps short beside its one
load, gets none. A diode counts in the rule only from the metal that joins it to the gate. A gate's diode
therefore goes in a row above or below the gate with its pin over the gate's input pin, so that a Metal2 wire,
in that layer's own direction, joins the two: in the next row where a place is free, else within four rows.
Beside the gate in its own row, the router had joined the two across the row on Metal3, above the Metal2 on
which a port's wire reached some gates. A diode that finds no such place, and each diode of a partition or SRAM
pin, goes on the free sites nearest its gate or pin within 30 um; a diode beside a partition pin at the top
stands at least the partition's 10 um halo away. Fixed cells, hard blockages, macro halos and the gates and
diodes already placed are not free, and each diode and its gate are held while the legaliser moves the other
cells aside. The kit ECO swaps most of these gates for a cell of another width: before it legalises, it moves
each new or changed gate along its row, mirrored where that helps, until its pin lies over its diode's again,
or moves the net's spare diode over an unchanged gate (``flow/scripts/diode_align.tcl``). A hold buffer that
the kit ECO puts at a macro's input pin leaves the pin on a net of its own, so the diode of the old net nearest
the pin goes over to the pin's new net, where it stands. The metal-only fix moves no cell.

Two checks judge the diodes on the layout. ``tests/diode_join`` reads each level's routed database and, for each
gate above, finds the lowest metal at which the gate joins the source of its wire (the input port, or the net's
driver) and the lowest at which it joins a diode of its net; it fails where a diode joins higher than the
source, since the gate then sees the wire from beyond the level without the diode. ``tests/antenna_strict`` runs
the kit's antenna deck with a driver or diode counted only from the metal that joins it, on each top GDS that
sign-off judges, over the metal and gates inside the partitions and SRAMs, and fails when a gate shape stands
over a ratio of 220.

On the layout of the leg and ECO mend sign-off run (run record *Leg and ECO mend sign-off run*), 89 of the
partition's 97 port-gate diodes and 203 of the top's diodes at gates that a partition drives stand over their
gate's pin. The stricter check finds no shape over 220 on that run's frozen, kit-ECO and fix top (the worst 200
on each). The diode join check still fails at both levels, where the router
joined a diode one metal above the wire that reaches its gate (2 of the partition's 329 gates and 3 of the top's
776), and after the top's kit ECO at two pins behind buffers of the ECO's own timing repair, which the diode
move does not follow.

Power grid
----------

The partition has Metal1 rails of 0.44 um along every row and TopMetal1 straps of 2.2 um, one of each net every
75.6 um, which are its supply pins (21 of each net). A via stack joins each rail to every strap of its net that it
crosses (1,353 for VDD, 1,326 for VSS). Over the SRAMs, Metal5 straps of 1.8 um every 25.2 um for each net cross
all of the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, because ``VDD!`` covers only the 39 to 47 um
next to the pin edge. They join every one of those pins and the TopMetal1 straps above. Over the logic, Metal5
straps of 1.8 um every 52.92 um join only TopMetal1. They run parallel to the rails, which the grid generator
cannot join to them, and sign-off finds no current in them (run record *Static IR drop of the partition: flow
estimate and sign-off*).

The top has Metal1 rails wherever its own cells sit, TopMetal1 straps of 2.2 um every 75.6 um outside the
partitions, and Metal5 straps over its own SRAMs as in the partition. Its TopMetal2 straps, 4.0 um wide with VDD
and VSS every 30 um, run across the whole core, over the partitions too, and are its supply pins (42 VDD, 41
VSS). Each partition is joined by vias alone, about 325 TopVia2 arrays of each net where the top's TopMetal2
straps cross its TopMetal1 pins.

The static drop of 3% is shared as 2.0% inside a partition and 1.0% at the top, since the two add. Sign-off of
the first full pass measured 0.07% in the partition and 0.24% at the top, each fed ideally at its own pins.

Clock tree
----------

The partition builds its tree with the flow's tree builder, with clusters of at most 8 sinks (the kit's fanout
limit) and buffers every 100 um on the trunks. The clock then enters through one ``sg13g2_buf_16`` at the
``clk_core`` pin (``clock_input_buffer.tcl``), ahead of the tree's roots: the builder puts its root at the middle
of the registers, 1,000 um from the pin, and that wire, 0.34 pF, would otherwise lie inside the partition's pin,
where its timing view holds it as a lumped pin load timed from a sharp edge while the top's leaf drives it in
the chip. The buffer adds 0.12 ns to the registers' latency. Its SRAM clock pins then move up their own branch to
the tree net whose arrival lies nearest 0.75 ns before the mean arrival of the registers, so that the read access
starts early, and buffers left without loads are removed. At the tree its SRAM clock pins came to 1.56 to
1.62 ns against a mean of 2.35 ns (before the clock input buffer). After the tree the constraints are read again
with propagated clocks, so that the port budgets count from the built tree.

Top clock structure
~~~~~~~~~~~~~~~~~~~

At the top, ``clk_core`` must reach about 2,300 of the top's own registers spread over a 3.1 mm band and a 1 mm
spine, and the four partition clock pins, and the partitions' registers must land at the same time as the top's.
The stock tree builder reached the east end of the band through one long leg across the L5 partition's corner and
spread the top's registers over 2 ns, so the top builds the upper levels itself (``clock_structure.tcl``, before
the tree builder) and leaves only the local trees to the builder.

.. code-block:: text

   clk_core pin (south edge, in the channel)
     trunk: sg13g2_buf_16 every 330 um up the channel to the band's south strip
       band root ── band tree, three levels of halving along the south strip
       │              ── eight column taps at 1/16, 3/16 ... 15/16 of the band
       │            └─ spine leg up the AXI spine ── spine tap
       └ partition root ── node midway between the pin pairs
                             ── equal legs to the west and east pairs
                             ── a leaf at the band's mid-height between the two pins of a pair

All nodes stand on the strip between the south partitions and the band SRAMs, which holds no macro. Every
``clk_core`` sink of the top goes to the tap of its column (the spine tap above the band). Each clock gate and
test clock mux gets a buffer at its output and a leg to a tap of its own in every column that its registers
occupy, because one gate's tree across 1.7 mm of the band spread its registers over 0.7 ns. A column whose sinks
lie both in the strip and beside a band SRAM, with at least eight in each part, gets a leg to the middle of each
part instead of one tap: the builder's tree spans its sinks' box, and in the fourth clean run the east column's
box took in the surface SRAM, its branch buffers went to the SRAM's edge 400 um from their registers, and
long-wire repair put two more buffers into that branch, which spread its 516 registers over 0.54 ns at the tree
stage. The tree builder then runs on the tap nets alone (``-clk_nets``), with clusters of at most 8 and buffers
every 100 um, and without its obstruction-aware mode. That mode put leaf buffers up to 340 um from their
registers, along the partitions' halo edges, which made the Legendre server's stream registers the top's latest
by 0.35 ns. Without it every leaf stays within 15 um of its registers' centre, and the legaliser takes the few
buffers that land on a macro off it.

After the tree (``clock_structure_balance.tcl``) the branches are matched at the slow corner on the placement
estimate, and buffers are only added, ahead of a branch, so that no trial leaves anything behind:

#. Each tap is padded to the latest tap of its kind (the ungated taps, or the taps of one gate).
#. The four partition pins are padded to the latest of them. The partitions' registers take
   ``PARTITION_CLOCK_LATENCY`` (2.05 ns) behind their pin, so the band root is padded until the ungated taps' mean
   lies that much after the pins. The figure is the mean latency of the partition's registers timed from a sharp
   edge at its pin, 2.026 ns on a partition built with the clock input buffer from the fourth clean run's
   placement (``tests/clock_structure``), with 0.027 ns for the pin's slew. The partition's sign-off figure
   counts the driving cell that its SDC puts on the clock port.
#. Each gate's input moves to the latest node of the trunk or band tree that is early enough for its registers
   to reach the taps' mean, by a leg of its own, and is then padded. The test inputs of the AXI and sample clock
   muxes hang on legs of their own from the trunk's end, built with the structure, and are padded until their
   registers, timed with ``test_mode`` at 1, lead the taps' mean by ``TEST_CLOCK_LEAD`` (0.1 ns), because in
   ``shift`` mode those registers' input budgets count from the ``clk_core`` mean. Legs built after the tree
   came out slower once placed than they were measured in the same session (0.38 ns on a 1 mm leg to the sample
   mux in a trial), so the long ones are built before it. A leg built after the tree is estimated at 0.15 ns
   and 1.0 ns a mm of its length, and it is measured, as each pad is, once the placement estimate has taken its
   new nets: a leg of four ``sg13g2_buf_4`` over 750 um took 0.92 ns on the placement estimate and read 0.60 ns
   without its wires.
#. Each SRAM clock pin gets a leg of its own from the node whose arrival lies nearest 1.0 ns
   (``SRAM_CLOCK_LEAD``) before the mean, so that the read access starts early. A pin behind a clock gate takes
   the earliest node of that gate's structure where none is early enough. At a lead of 0.75 ns in an earlier
   build the routed ring SRAM clock came 0.2 ns later than estimated and the SRAM's address hold time of
   0.59 ns at the slow corner was missed by 0.13 ns. The pins hang on their own legs because an SRAM clock pin
   loaded straight onto a gate's output net slowed that gate's registers by 0.3 to 0.4 ns.
#. A second pass pads every group to the latest of all, since each step loads its neighbours' nets. Buffers
   that a moved input leaves without loads are removed.

Pad buffers are ``sg13g2_buf_4`` (about 0.12 ns each at the slow corner), and the matching stops within half a
stage. Delay cells are not used in the clock, because the late kit update bans every delay cell.

Once legal, the structure's buffers (its nodes, legs and pads, all named ``clock_*``) are FIRM, so that the repairs
after the tree place their cells around them and the structure keeps the delays that it was matched with. In the
fourth staged build of revision 1.2 the repairs after the tree moved the band root's eleven pads at the crowded
mouth of the south channel up to 27 um apart (2 um in release 1.1), the routed top registers came 0.10 ns later
than at the tree stage (0.005 ns in release 1.1) while the test clock muxes' legs kept their delay, and in
``shift`` mode the sample clock mux's registers led the mean by 0.31 ns and the AXI mux's by 0.20 ns, against the
0.1 ns matched, which spread the top's registers over 0.514 ns (run record *Revision 1.2 staged build*).

Held in place, the structure still came later once routed than the test clock muxes' legs: in the fifth staged
build the sample mux's registers led the mean of the top's registers by 0.24 ns in ``shift`` mode, and the spread
there was 0.538 ns. The ECO
on the routed top therefore matches the muxes again (``eco_clock_lead.tcl``): in each slow round it takes the
core registers' mean on the routing's parasitics, each arrival midway between early and late as sign-off gives
it, and puts ``sg13g2_buf_4`` buffers in front of each mux's test input until its registers lead by
``TEST_CLOCK_LEAD``, within half a buffer's delay. Buffers are only added. On the sixth staged build the first slow
round added one to the sample mux, whose registers' lead on the core registers' mean fell from 0.27 to 0.13 ns on
the next extraction, and none to the AXI mux (0.15 ns); the second added none, and the top's registers spread over
0.434 ns at sign-off.

``clk_axi`` enters at the north edge with a short tree of its own and is timed as synchronous to ``clk_core``, so
buffers are added ahead of the AXI mux's functional input until its registers' mean lies within half a stage of
the ``clk_core`` mean. ``clk_fe`` is asynchronous and is left as the tree builder makes it.

The report registers' own branch, the late partition-path registers' branches and the taps chosen by trial of
earlier releases are gone: the structure brings those registers to the mean. Clock wires are cut at 400 um,
because a 1,000 um leaf reached 216 ps of clock slew at the typical corner against the 150 ps allowed.

``tests/clock_structure`` reports the result at the tree stage for each corner: the spread of the top's
registers, the partition pins' arrival, each boundary register's offset from the flat mean (the partitions'
registers counted at their pin's arrival plus their own latency) and ``clk_axi`` against ``clk_core``. The run
record of each clean run gives its figures.

Two targets of the top bound what the structure achieves. Sign-off measures both but bounds neither, so they are
the specification's own:

* The top's ``clk_core`` registers spread over at most 0.5 ns at the slow corner (sign-off's clock skew figure,
  the latest register's arrival less the earliest's). Sign-off counts the port budgets from the tree's mean and
  allows a port register 0.5 ns from it in ``func`` mode, and flat timing (``tests/flat_timing``) allows a
  boundary register 0.5 ns from the flat mean, which the partitions' registers are balanced to reach. A spread
  within 0.5 ns keeps every register of the top within both limits wherever it stands, including a spare flop
  that a late fix turns into a port or boundary register (``rpt_data[32]`` in revision 1.2), which the fix cannot
  balance again.
* The top's hold cells stay under 3% of its cell area, within the 8% that the requirements allow each level. Of
  the top's 543 hold cells at release 1.1 (seventh clean run, ``tests/hold_cells``), 286 are set by the design:
  at the partition pins (the views' hold requirements), the SRAM inputs (whose clock leads by
  ``SRAM_CLOCK_LEAD``) and the input ports, about 1.4% of the cell area in proportion to their count. The other
  257, about 1.2%, serve paths whose requirement clock skew makes: inside a unit, between units and at the test
  clock mux. The target lets skew cause no more hold cells than the design sets, twice 1.4% rounded up, because
  those cells measure how well the structure is balanced and each costs area, power and a detour in the band's
  crowded routing.

Clock gates use ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``, one gate for each unit
enable. The Legendre server's clock is gated off while no stream is requested or running, no store read is in
flight and no LEG_DATA write waits, so it runs for at most 600 cycles of a pass and stops within 32 core cycles of
the response to a LEG_DATA write.

Scan
----

Flops are replaced by scan flops before the power grid is built and stitched by location after global
placement, four chains in each partition and four at the top, with lengths within 10%. No chain ends on a
synchroniser's first stage. Each chain enters through an ``sg13g2_buf_2`` at its ``scan_in`` pin and leaves
through one at its ``scan_out`` pin, at both levels: a partition's chain ends lie up to 1,500 um from its pins,
and that wire would otherwise lie inside the partition's pins, where the timing view lumps it. The top's
``scan_in[3:0]`` and ``scan_out[3:0]`` are its own chains, and
``scan_in[4i+7:4i+4]`` and ``scan_out[4i+7:4i+4]`` are partition *i*'s.

Spare cells
-----------

Late fixes after the design is frozen are made in metal only, on spare cells that the frozen layout already
holds. Spares are grouped, and every group contains the same cells, but for the top's groups below its band, which
hold no flops (below).

.. list-table::
   :header-rows: 1

   * - Cells
     - Names
     - Use
   * - two ``sg13g2_sdfrbpq_1``
     - ``spare_NN_flop_0``, ``spare_NN_flop_1``
     - registers with reset, on ``clk_core``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - ``spare_NN_nand2``, ``_nor2``, ``_aoi21``, ``_oai21``
     - gating and enables
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - ``spare_NN_mux2``, ``_xor2``
     - load enables and compares
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - ``spare_NN_inv``, ``_buf``
     - polarity and drive
   * - ``sg13g2_antennanp``
     - ``spare_NN_diode``
     - an antenna diode that a fix can join to a long net in metal
   * - three ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - ``spare_NN_tie_low_K``, ``spare_NN_tie_high``
     - ties, seven inputs at most to each

No spare is a cell that the kit update bans (section *Kit update by ECO*), so the ECO leaves every spare as it
is. That is why the inverter and buffer are drive 2. A group takes 243 um\ :sup:`2` of cells.

Every data input is tied low and each flop's reset is tied high, and the outputs and the diode's pin are left
open. Gates, ties and their tie nets are dont_touch from the start. The flops are sinks of ``clk_core`` at the
port before the tree is built, so that the tree builder puts them on a local leaf like any other register. A used
spare flop is then timed on the tree as built, and the tree does not change when it is used. The flops are left
free of dont_touch, because a dont_touch flop stops the tree builder, and the hold repair stopped on the scan path
into one (RSZ-3009, first build with spares). Repairs do not remove a flop, but the placement repair may size one up
(the first build did so to a chain's last flop, which drives ``scan_out``), and the kit ECO's counts fail if it
resizes one.

Scan treats a spare flop like any other. It is stitched into its chain by location, and while it is unused it
captures 0 in functional mode and shifts with the chain. A fix that uses it rewires only its D input, reset and
Q loads. Its scan input, scan enable and the chain wire from its Q stay as they are, so the chains keep their
order and length and the new register is scanned.

The top's groups below the band, in the south channel and along the south edge (``SPARE_NO_FLOPS``), hold the
gates, the diode and the low ties only, without the two flops and their high tie. The cells within their reach are
the placement repair's buffers on the long partition and port nets down the channel, which a fix can only
rebuffer, and the top's clock structure has no tap there (section *Top clock structure*). In the third staged
build of revision 1.2 the flops of the three channel groups, the lowest at the core's edge, joined the two band taps
nearest in x. The tree builder spans its sinks' box, so those two column trees reached 1,440 um down the channel,
their registers spread over 0.70 and 0.42 ns at the tree stage, every tap was padded to the later one, and the
top's registers spread over 0.710 ns at sign-off against the 0.5 ns allowed (run record *Revision 1.2 staged
build*). ``clock_structure.tcl`` stops on any register below the band (FLW-0967), and the layout check fails on a
flop in such a group. On the fourth staged build's placement the top keeps 45 groups with flops, 90 flops
against the 14 that the count needs.

Count
~~~~~

The spares are sized for a late fix of up to 0.5% of a level's registers and 0.5% of its logic cells. A group
holds two flops and eight gates, so the gates set the count.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Logic cells
     - Flops needed
     - Gates needed
     - Groups at least
   * - ``acq_channel``
     - 2,546
     - 19,533
     - 13
     - 98
     - 13
   * - ``acq_engine``
     - 2,713
     - 12,639
     - 14
     - 63
     - 8

The counts are from the fifth clean run's sign-off. The reach below usually asks for more groups than this.

Placement
~~~~~~~~~

A late net runs from its source to a spare and from the spare to its load, so every cell must lie within reach
of a group. A late path is given 1.0 ns for those two wires, 0.5 ns each. That fits in the worst setup slack that
the kit-ECO databases keep (+1.252 ns in the partition, +1.499 ns at the top, fifth clean run), and a new path
between registers has most of the 9.775 ns cycle. The slowest spare arc is the ``sg13g2_o21ai_1``'s rising
output at 10.6 ns/pF (slow corner), and a signal wire is 0.194 fF/um with the kit update's 12%, so a spare gate
drives 0.5 ns into about 240 um. The reach is therefore 240 um, Manhattan, from a cell's centre to a group's. An
``sg13g2_nand2_1`` (6.8 ns/pF falling) drives the same wire in 0.32 ns.

``spare_cells.tcl`` places the groups after global placement. A group is a stack of four rows 18 um wide, so
that it fits the top's channel. The script lists every free footprint, clear of macro halos and placement
blockages, along each row's free stretches. It then puts a group at the free footprint nearest to the cell that
is farthest from any group, against its reach, and repeats until every cell is within reach and the level has
its count. A cell with no free footprint within reach is counted and left. The top's report corner east of the
surface SRAM has a reach of 140 um, because the report logic and its ports lie there, and the spine 200 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Groups
     - Farthest cell
     - Area
   * - ``acq_channel``
     - 240 um
     - 16
     - 236 um
     - 3,890 um\ :sup:`2`, 1.0% of the cell area
   * - ``acq_engine``
     - 240 um, 140 um in the report corner, 200 um in the spine
     - 38
     - 234 um
     - 9,239 um\ :sup:`2`, 2.7% of the cell area

These figures are from the script on the fifth clean run's global placements. There, 13 of the top's cells had
no free footprint within reach, because global placement had put them over the surface SRAM, and legalisation
moves them out. The layout check fails on a missing or changed cell, an input that is not tied, an output that
drives anything but the scan chain, a spare gate or tie that is not dont_touch, and a cell of the placement that
lies beyond reach of every group.

Limits
~~~~~~

Spare flops hang on ``clk_core`` only. A fix cannot add a register on ``clk_axi``, ``clk_fe`` or a gated branch of
``clk_core`` such as the results pipeline's, since that would change the tree's sinks. A fix maps its gates onto
the group's cell types, and a mapped change uses them unevenly. Revision 1.2 mapped onto 25 gates (9 NAND2, 5
AOI21, 5 inverters, 4 NOR2 and 2 MUX2) and four flops, so it needs at least five groups for its AOI21 gates. To
spread the load, the fix may put a NAND2 or NOR2 on an AOI21 or OAI21 with one input tied, and an inverter or
buffer on an XOR2. A net that a fix would load past the kit's fanout limit of 8 passes its new loads to a buffered
copy of itself, which is the output of one of its own buffers with room for them, or else a spare buffer on a copy
with room for one more load. Old loads move behind that spare buffer only where every copy is full, and the fix
report fails on each of them as a change beyond the used spares.

The fix script places each register at the mean of the signals that its cone reads, a port's register beside its
port, and each gate at the spare nearest the pins it joins that are already placed. Passes then move each gate
and register but a port's to the free spare nearest the mean of every other pin on its nets, and a pass stands
only if it shortens the cone's wire, estimated as the distances from each net's driver to its loads. A used spare
whose new net would still load it past 80% of its Liberty capacitance limit, estimated as 1.25 times the sum of
its distances to its loads at 0.194 fF/um and 5 fF a pin, drives a spare buffer that takes every load but the
scan chain's: the free buffer nearest the spare or the one nearest its loads' mean, whichever leaves the larger
share of either limit lower. Diodes that the router put on a spare flop's scan net stay on that net where they
stand and are not counted as loads. Antennas in a metal-only fix are repaired first by jumpers, in up to three rounds,
each of which takes the wires of the nets in violation away so that the router follows the jumpers. Each pin
that is then still in violation, on any net, gets a spare diode: its own group's where the pin is a
spare's and that diode is free, else the free diode nearest to it, in up to four rounds, each followed by routing
again. The fix stage fails if any violation is left.

Kit update by ECO
-----------------

The frozen design is built with the kit as installed. ``eco/kit_update.py`` derives the changed kit from it
into ``build/kit_update``, and the ECO (``make channel-kit-eco``, then ``make engine-kit-eco``) repairs the frozen
routed databases with it. A 12% rise of the Metal2 to Metal5 capacitance costs about 3% of a wire-heavy path,
about 0.25 ns, so the frozen design aims at 0.35 ns of setup slack at the slow corner. The partition closed at
+1.098 ns; the top closed at +0.283 ns, on the output port ``rpt_data[9]``, and kept +0.029 ns with that
capacitance (run record *Third clean sign-off run*).

Banned cells are read from the installed Liberty. They are every delay cell (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``) and the smallest drive of every buffer and inverter family,
the tri-state families included (``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_ebufn_2``, ``sg13g2_einvn_2``).
Families are found by the Liberty function and the cell name. Every tool of the ECO takes the list as dont-use.

The router's layer RC is the platform's, with the capacitance of Metal2 to Metal5 and the average signal and
clock wire capacitance multiplied by 1.12. The updated extraction rules are the kit's OpenRCX rules with the
capacitance of every Metal2 to Metal5 wire multiplied by 1.12. In each table whose wire lies on Metal2 to Metal5
(over the substrate or a lower layer, under an upper layer, between two layers, and the diagonal tables), both
the coupling and the fringe column are scaled. Spacings, widths and resistance are kept. A table belongs to the
layer of its wire, so the terms between Metal2 to Metal5 and Metal1 or TopMetal1 are scaled where the wire is on
Metal2 to Metal5 (Metal2 over Metal1, Metal5 under TopMetal1) and kept where it is on Metal1, TopMetal1 or
TopMetal2. Of the 754 values changed, 58 are coupling and 696 fringe. The rules file keeps the kit's name,
because sign-off spreads rules of that name to the slow and fast corners (capacitance times 1.12 and 0.88).

A banned instance is replaced by the next legal drive of its family in place, or, for a delay cell, removed and
its hold restored by legal buffers. New cells that are joined only by nets the frozen database lacks, and that
otherwise touch only nets of one banned instance, take its place and count as its replacement: a buffer where an
inverter stood, or a chain of buffers between the driver and the loads of a removed delay cell. Every other
instance that is added, removed, resized or moved is a change, and changes may reach 5% of the frozen
database's placed instances at each level, fill, decap and tap cells left out. ``eco/eco_counts.py`` reports
the banned instances left, the replacements and the changes. Hold buffers stay under 8% of the cell area.

The ECO runs in rounds, each with one corner and one mode loaded, on the extraction of the previous round's
routing at that corner: at the partition slow and fast in func mode, fast in shift mode, then slow in func mode;
at the top slow and fast in func mode, fast and slow in shift mode, then fast in func mode. A round repairs
loads, setup and hold, legalises the new and resized cells with every other cell locked, and routes again only
the nets whose pins changed. The hold repair estimates from placement every net that it tries and takes back,
and keeps that estimate: at the top it gave one scan data net 0.237 pF against its extracted 0.103 pF, so that an
endpoint 0.097 ns short of hold read as met. Each round therefore reads the extraction again after the repair,
and every endpoint still under the hold margin of 0.05 ns gets a buffer (``sg13g2_buf_2``, the smallest legal
one) beside its pin, or just outside the nearest edge of a macro whose pin it is, one a pass for up to six
passes, with the extraction read again before each pass. An endpoint with less than 0.3 ns of setup slack at the
round's corner is left, and printed.

The top is laid out with the frozen partition's abstract, whose obstruction on each layer covers the box of all
the partition's shapes, so the partition's kit ECO keeps its new wires inside the box of the shapes that it has
on entry: thin blockages (0.01 um) lie along the inside of each edge of that box that the die does not close, on
Metal2 to Metal5, while the ECO routes, and are removed after. Its abstract after the ECO is then the frozen one,
which sign-off's macro check compares.

Sizing parameter
----------------

``MULTIPLIERS`` was set to 2 after the first synthesis, which brings the partition nearest the estimate of 16,000
cells. The flow's synthesis of the partition gave 23,102 cells at 4 and 19,563 at 2, without buffers (record
``runs/first_synthesis.rst``). The pass then takes 31,315 cycles, against 16,466 at 4, and the RTL builds and
passes its benches at both values.
