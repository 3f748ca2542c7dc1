Nkhotakota-ACQ interface specification
======================================

This document gives what is seen at the ports and registers of ``acq_engine`` and of its partition
``acq_channel``, fully enough to verify the block from it. The function behind the ports is in the
specification. Cycle counts are core cycles unless a clock is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - 
     - south
     - core clock (9.775 ns) and its reset, active low
   * - ``clk_axi``, ``rst_axi_n``
     - in
     - 1, 1
     - 
     - north
     - AXI clock (19.55 ns, rising edges on rising ``clk_core`` edges) and its reset
   * - ``clk_fe``, ``rst_fe_n``
     - in
     - 1, 1
     - 
     - west
     - sample clock (48.876 ns, asynchronous) and its reset
   * - ``fe_l1c_i``, ``fe_l1c_q``, ``fe_l5_i``, ``fe_l5_q``
     - in
     - 4 each
     - ``clk_fe``
     - west
     - two's complement samples of the two bands, input delay 18 ns
   * - ``axi_*``
     - 
     - 
     - ``clk_axi``
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data, delays 8.8 ns (list below)
   * - ``rpt_data``
     - out
     - 64
     - ``clk_core``
     - east
     - report word, output delay 4.9 ns
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - report word valid
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - report sink ready, input delay 4.9 ns
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - 
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - 
     - south
     - chains 0 to 3 the top's, 4\ *i* + 4 to 4\ *i* + 7 partition *i*'s

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``. The protection inputs are not used.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. It accepts a write once both address and data have arrived, and a
read once its address has arrived. If a read address and a write are presented in the same cycle, the read is
done first, so it returns the value before the write. Address bits [1:0] are ignored. A write to a plain register
writes only the bytes whose strobe is set. A command (CONTROL, STATUS_CLEAR, LEG_DATA and the partition
registers) takes the whole word. Unmapped addresses read 0 and ignore writes, both with OKAY. Writes to read-only
registers are ignored and answered OKAY, or SLVERR for a core register while the core is in reset (section
Resets gives when the AXI side sees that).

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x41435131
   * - 0x004
     - CONTROL
     - command
     - [0] CAPTURE, [1] DWELL. With both set the capture is done first. Reads return 0.
   * - 0x008
     - STATUS
     - RO
     - [0] SNAPSHOT_VALID, [1] CAPTURE_BUSY, [2] DWELL_BUSY, [3] READOUT_BUSY, [4] DWELL_QUEUED,
       [8] LOCKSTEP_ERROR, [9] SATURATED, [10] CONFIG_ERROR, [11] COMMAND_REFUSED. Bits 8 to 11 are sticky.
       CAPTURE_BUSY is 1 from an accepted CAPTURE, while it waits behind dwells too, until its snapshot freezes.
       DWELL_BUSY is 1 while a dwell has passes to run. READOUT_BUSY is 1 from the end of a block's last pass
       until its last sum is written, a held final readout included. DWELL_QUEUED is 1 while an accepted dwell
       has not started, so it can be 1 with DWELL_BUSY 0.
   * - 0x00C
     - STATUS_CLEAR
     - command
     - a 1 clears the sticky bit of the same position in STATUS. Reads return 0.
   * - 0x010
     - DWELL_CONFIG
     - RW
     - [3:0] PASSES, [7:4] BLOCK, [12:8] SHIFT
   * - 0x014
     - COMBINE
     - RW
     - [8:0] J0, [19:16] R
   * - 0x018
     - HOLD_CYCLES
     - RO
     - core cycles that final readouts waited for the report stream, saturating
   * - 0x01C
     - SNAPSHOT_END
     - RO
     - raw sample index after the last sample of the current snapshot
   * - 0x020
     - PEAK_VALUE
     - RO
     - peak sum of the last finished dwell
   * - 0x024
     - PEAK_LAG
     - RO
     - [8:0] its lag, [23:16] the dwell number
   * - 0x028
     - SECOND_VALUE
     - RO
     - second-highest sum
   * - 0x02C
     - SECOND_LAG
     - RO
     - [8:0] its lag
   * - 0x030
     - LEG_ADDR
     - RW
     - [9:0] Legendre word for the next LEG_DATA write, incremented by each LEG_DATA write answered OKAY
   * - 0x034
     - LEG_DATA
     - command
     - [15:0] Legendre word. Bit *t* mod 16 of word *t* div 16 is L(*t*). Reads return 0.
   * - 0x038
     - DWELL_COUNT
     - RO
     - dwells finished since the core reset
   * - 0x100 + 0x20\ *i* + 4\ *a*
     - partition *i*, register *a*
     - command
     - written to partition *i*'s register *a* (below); reads return 0

Registers marked RO other than ID and the plain RW registers live in the core domain and are read directly. All
other registers are in the AXI domain and are reset by ``rst_axi_n``.

Commands
~~~~~~~~

A command crosses to the core as a request level that stays up until the core acknowledges it. The write
response is sent when the acknowledge rises. BRESP is SLVERR (2'b10) when the core refused the command and OKAY
otherwise. Every transaction is answered within 64 ``clk_axi`` cycles of its last handshake.

- CAPTURE makes a new snapshot. Once the core carries it out, both rings restart at word 0 at the next L1C word
  end (every 40 raw samples) that the core sees, unless they hold no completed word, and freeze when the L1C
  ring holds 4,096 samples. The specification (Sample path) gives SNAPSHOT_END for every state of the rings. A
  CAPTURE while a capture runs restarts it the same way, unless it is ordered behind a queued dwell. A capture
  while a dwell runs or is queued is carried out after the passes of those dwells, except ahead of a queued
  dwell that waits for it (DWELL, below).
- DWELL latches DWELL_CONFIG and COMBINE and starts a dwell on the snapshot, waiting for a capture in progress.
  With no snapshot and no capture the dwell is queued and waits for the next CAPTURE, which goes ahead of it.
  PASSES or BLOCK outside 1 to 7 is refused with SLVERR. A bad configuration sets CONFIG_ERROR alone, whether or
  not a dwell is queued. A dwell while one runs is queued and starts back to back. A dwell while one is already
  queued is refused with SLVERR and sets COMMAND_REFUSED. A refused CONTROL write does nothing, its capture
  included.
- LEG_DATA writes a Legendre word. The server reads the store while a pass generates an L1C replica, and writes
  go into the cycles it leaves free. A write that lands while a replica uses the same word is seen by that pass
  either before or after the write. Software loads the sequence before the first L1C dwell. The store keeps its
  contents through every reset.
- A partition register write reaches partition *i* as one ``cfg_write`` cycle and lands in a pending copy. The
  active copy is loaded at the first pass of the next dwell, so a write during a dwell changes nothing until the
  dwell ends. A write in the cycle of that load may or may not reach the dwell.

Report stream
-------------

A word moves when ``rpt_valid`` and ``rpt_ready`` are both 1. While ``rpt_valid`` is 1 and ``rpt_ready`` is 0,
``rpt_data`` and ``rpt_valid`` hold.

.. list-table::
   :header-rows: 1

   * - Bits
     - Peak update (type 01) and final peak (type 10)
     - Plane word (type 11)
   * - [63:62]
     - type
     - type
   * - [61:54]
     - dwell number, from 0 after the core reset
     - dwell number
   * - [53:51]
     - block index within the dwell. The final record carries its dwell's last block index.
     - lag [53:45]
   * - [50:42]
     - peak lag
     - 
   * - [41:33]
     - second lag
     - zero [44:32]
   * - [32]
     - zero, or CLIPPED from revision 1.2
     - 
   * - [31:0]
     - peak sum
     - plane sum

A peak-update record follows every change of the peak or the second during a block's readout. With
``rpt_ready`` high it is on ``rpt_data`` nine cycles after the energies of its lag left the partitions, so the
records of one block come at two-cycle steps of lag. While ``rpt_ready`` is low, a newer update replaces an unsent
one. The final record of a dwell follows its last block and is never replaced. A dwell's plane words follow its
final record in lag order, 0 to 511. When several words are waiting, the final record goes first, except behind a
waiting update of its own dwell, then a peak update, then a plane word.

A readout plane that has not drained when the next dwell's final readout is due holds that readout, and so the
first pass of the dwell after it, until all 512 words and the final record have been accepted. HOLD_CYCLES
counts the held cycles. With ``rpt_ready`` high a plane drains within about 1,100 cycles, outside the readout
windows.

Revision 1.2: CLIPPED
~~~~~~~~~~~~~~~~~~~~~

Revision 1.2 gives bit [32] of the peak-update and final records a meaning. Release 1.1 sends it as zero.
Revision 1.2 is made in metal only, on spare cells of the top level, and is signed off as the configuration
``acq_engine_fix``. Plane words keep bit [32] at zero, and STATUS[9] SATURATED is unchanged.

.. list-table::
   :header-rows: 1

   * - Record
     - CLIPPED, bit [32], is 1 when
   * - Peak update
     - the surface clipped any sum of the record's dwell, from its first block up to and including the sum
       whose write gave the update
   * - Final peak
     - the surface clipped any sum of the dwell, in any block

A clipped sum is one that the surface wrote as 2\ :sup:`32` - 1 because the true sum was larger. That includes
a first block's min(*E*, 2\ :sup:`32` - 1). The flag belongs to the dwell. It clears at the start of the
readout of the dwell's first block and rises at the end of the cycle in which the clipped sum is written, a cycle
before the peak registers take that sum, so the update that this sum gives already carries it. It stays set through the dwell's later blocks and through their peak restarts.

A final record takes the flag when it is loaded, after the dwell's last sum. While it waits for ``rpt_ready``
it keeps that value, and the next dwell's first block, which clears the flag and may set it again, does not
change it. An update that waits keeps the value it was made with, and one that replaces it while ``rpt_ready`` is low
brings its own. A sum of exactly 2\ :sup:`32` - 1 is not a clip.
The fixed latency of a peak update stays at nine cycles.

In the engine as built no sum clips. The transform's scaling holds a lag value to about 4,000 in magnitude,
so seven passes give a partition energy of at most 8.0e8 and a four-way sum of about 3.2e9, below
2\ :sup:`32` - 1. CLIPPED therefore reads 0 in normal operation, and the results unit testbench is where it is
seen set.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Each reset asserts at once and releases after
two edges of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Its own domain
     - What the other domains see
     - Minimum length
   * - ``rst_core_n``
     - Scheduler, partitions, rings, surface and report restart. Snapshot, queued dwell, sticky core flags,
       HOLD_CYCLES, DWELL_COUNT and the PEAK registers clear, and SNAPSHOT_END reads 0 until a capture ends.
       Partition registers clear to 0, so software writes them again. ``rpt_valid`` falls.
     - The AXI side takes ``rst_core_n`` through a reset synchroniser of its own on ``clk_axi``
       (``u_core_axi_reset_sync``), asserted asynchronously. An access's answer is taken at the
       ``clk_axi`` edge after its handshake, so every command and core-register access whose handshake is at a
       ``clk_axi`` edge after ``rst_core_n`` falls answers SLVERR (read data 0). A fall within the setup window of
       that edge can give either answer, with undefined read data. A command whose request was up when the reset
       came also answers SLVERR (it may or may not have been done). After the release the core takes no request
       until it has seen the request low. The FIFO is cleared on both sides and the next FE sample written is raw
       index 0 again.
     - 3 ``clk_fe`` cycles (147 ns), which covers 2 ``clk_axi`` cycles and 15 core cycles
   * - ``rst_axi_n``
     - Slave, register file and request level clear. A transaction in flight is dropped.
     - The core drops its acknowledge and executes nothing. A running dwell continues with the parameters it
       latched when it was accepted.
     - 2 ``clk_axi`` cycles (39.1 ns)
   * - ``rst_fe_n``
     - Input registers and the FIFO write side clear.
     - The core flushes the FIFO read side, the decimator and both ring writers in one core cycle, and raw index 0
       is the next sample written. Rings that are not frozen restart filling at word 0, and a capture in progress
       waits for them to fill again. A frozen snapshot stays valid and dwells go on.
     - 3 ``clk_fe`` cycles (147 ns)

After ``rst_axi_n`` rises, the slave takes its first transfer by the twelfth ``clk_axi`` edge and holds its
ready outputs low until then. After ``rst_core_n`` rises, core registers and commands answer SLVERR until the
AXI side's synchroniser has released, two ``clk_axi`` edges after the release at the earliest, and the core has
re-armed, at most 32 core cycles after the release (the present design takes about 21). The FIFO write side takes
both raw resets, so the first FE sample after a reset is the one on the pins at the third rising ``clk_fe`` edge
after the later of ``rst_fe_n`` and ``rst_core_n`` rises. That holds for every release phase outside the
resolution window of the write side's reset synchroniser (the setup and hold of its first stage around the
``clk_fe`` edge). Inside it the sample can be the one at the fourth edge.

The minimum lengths cover the synchronisers of every domain that must see the reset. A reset of one domain alone
never leaves another domain waiting on a handshake and never creates or repeats a command.

Partition ports
---------------

Every input and output of ``acq_channel`` is registered inside it, except the clock, the reset and the test
ports. All are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - clock; raw core reset, synchronised inside
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test controls and the four chains
   * - ``smp_data``, ``smp_valid``
     - in
     - 32, 1
     - sample bus of the band (specification, Sample path)
   * - ``leg_req``, ``leg_start``, ``leg_offset``
     - out
     - 1, 14, 14
     - Legendre request with the first Weil index *t*\ :sub:`0` and the Weil index *w*
   * - ``leg_valid``, ``leg_bits``
     - in
     - 1, 2
     - pair *i* in cycle *R* + 16 + 2\ *i* after a request in cycle *R*: [0] = L(*t*\ :sub:`0` + *i*),
       [1] = L(*t*\ :sub:`0` + *i* + *w*), indices mod 10,223, *i* = 0 to 255
   * - ``cfg_write``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 3, 32
     - register write
   * - ``pass_start``, ``pass_dwell_first``, ``pass_block_first``
     - in
     - 1, 1, 1
     - pass start, with first-of-dwell and first-of-block flags
   * - ``pass_done``
     - out
     - 1
     - the pass's last lag is in the accumulator
   * - ``nrg_req``, ``nrg_req_lag``, ``nrg_req_shift``
     - in
     - 1, 9, 5
     - energy request
   * - ``nrg_valid``, ``nrg_data``
     - out
     - 1, 32
     - energy, exactly 10 cycles after its request

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Bits
   * - 0
     - MODE
     - [1:0] 0 L1C data, 1 L1C pilot, 2 L5 I, 3 L5 Q. Partitions 2 and 3 take only MODE 2 and 3.
   * - 1
     - DOPPLER
     - [31:0] signed carrier step per L1C sample
   * - 2
     - CODE_CHIP
     - [13:0] code chip of replica sample 0 of pass 0
   * - 3
     - BOUNDARY
     - [2:0] first pass of a block that adds to S\ :sub:`b`
   * - 4
     - L1C_CODE
     - [13:0] Weil index, [29:16] insertion index (from 1)
   * - 5
     - L5_START
     - [12:0] XA state and [28:16] XB state at CODE_CHIP. In each field bit *k* holds stage *k* + 1, so stage 13,
       the output, is bit 12.
   * - 6
     - L5_XB_INIT
     - [12:0] the PRN's XB state at chip 0, bit *k* holding stage *k* + 1

A pass starts with ``pass_start`` in cycle 0. An L1C partition raises ``leg_req`` in cycle 2. Sample-bus word *w*
arrives in cycle 10,820 + 4\ *w*. ``pass_done`` comes in cycle 31,315, the same cycle in every mode. Energy
requests come at most every other cycle and not between the last sample-bus word and ``pass_done``.
