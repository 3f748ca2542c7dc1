Nkhotakota-ACQ integration notes
================================

``acq_engine`` goes into the chip as one hard macro of 3,160 x 2,450 um, with its four ``acq_channel``
placements inside. The chip sees only the top's pins, its supply straps and its obstruction, and times it with
the top's Liberty views. The partition's views come along for flat timing, extraction and LVS of the whole block.
What happens at the ports is in the interface specification, and the floorplan behind them in the specification.

The figures below come from the sign-off runs of the fifth clean run at commit 1fdc323 (run record *Fifth
clean sign-off run*); the partition's view ranges were read from that run's Liberty views.

Views
-----

``make handoff`` copies the views that sign-off judged into ``build/handoff/frozen/`` and
``build/handoff/eco/``, one folder a level (``acq_channel``, ``acq_engine``), and the top with revision 1.2
(interface specification, section *Revision 1.2: CLIPPED*) into ``build/handoff/fix/``. It runs no flow step, and it stops
when a file is missing or the GDS is not the one that the level's sign-off run judged.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS, with the SRAMs (and at the top the partition) merged in
   * - abstract
     - ``LEVEL.lef``
     - written from the final database
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - written from the final database, one corner a session, each on that corner's own extraction (capacitance
       scaled by 1.12 at slow and 0.88 at fast, as sign-off extracts) and from the final SDC without its driving
       cells, so that no arc counts a driver on the clock port. In the views of both levels every input check is
       a table of clock and data pin slew (0 to 1.6 ns), timed with the SDC's derates; a check that differs
       between ``test_mode`` at 0 and at 1 is written twice under ``when`` conditions, which case analysis on the
       pin selects (at the top a clock-to-output arc as well, section *Clocks*); the raw resets' checks are
       written as their bound counts them, with no clock latency taken off; and each clock-to-output arc is a
       table of clock pin slew and load
   * - netlist
     - ``LEVEL.v``
     - the final netlist, without fill and other cells that have no signal pin
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction of the routed level
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the project's SDC by mode, with the clock references written out, so that they need no script of ours
   * - ECO counts
     - ``eco_counts.txt``, in ``eco/`` only
     - banned instances left, instances replaced and other instances changed, against the frozen database
   * - fix counts
     - ``fix_counts.txt``, in ``fix/`` only
     - spare cells used by the metal-only fix, by type, the nets routed again and the antenna violations left

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAMs are the kit's
``RM_IHPSG13_*_c2_bm_bist`` macros, whose views are taken from the kit and not copied.

Pins
----

Every signal pin of the top sits on the die edge, 0.80 um deep. Rows run west to east on the north and south
edges and south to north on the west and east edges, each in the order given, buses from bit 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Count
     - Layer
     - Pitch
     - Span (um)
   * - west
     - ``clk_fe``, ``rst_fe_n``, ``fe_l1c_i``, ``fe_l1c_q``, ``fe_l5_i``, ``fe_l5_q``
     - 18
     - Metal3
     - 1.26 um
     - y 1,221.78 to 1,243.20
   * - north
     - ``clk_axi``, ``rst_axi_n``, then ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 116
     - Metal2 and Metal4 in turn
     - 0.48 um
     - x 1,553.28 to 1,607.52
   * - east
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - 66
     - Metal3
     - 1.26 um
     - y 1,191.54 to 1,273.44
   * - south
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 44
     - Metal2 and Metal4 in turn
     - 0.48 um
     - x 1,570.08 to 1,590.72

The west and east rows are centred on the band of the top's own logic, the north row on the AXI spine between the
north partitions, and the south row on the channel between the south partitions. Pins are 0.20 x 0.80 um on
Metal2 and Metal4 and 0.80 x 0.20 um on Metal3. The partition has all 165 of its pins on Metal2 at 0.96 um, x
1,266.72 to 1,424.16 um on its own south edge, which faces the band in every placement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk_core``
     - 9.775 ns
     - reference of the block
   * - ``clk_axi``
     - 19.55 ns
     - ``clk_core`` divided by two in the chip's clock controller, rising edges on rising ``clk_core`` edges at
       the pins, timed as synchronous to ``clk_core``
   * - ``clk_fe``
     - 48.876 ns
     - asynchronous to both, from the RF front end

The block is timed with ``clk_core`` and ``clk_axi`` aligned at their pins, and the means of its two trees lie
within 0.04 ns of each other at every corner (0.3 ns allowed; 0.035 ns at the slow corner, 0.002 at the typical
and 0.014 at the fast one). Skew between the two pins in the chip adds to every path between the domains. The
top's smallest hold slack in ``func`` mode is 0.060 ns (slow corner, frozen top) and 0.051 ns after the kit ECO, so that
is the most the chip's skew between the two pins may take away.

The port budgets of the interface specification count from the mean clock arrival at the block's registers, not
from the clock pin. In the stand-alone SDC each port delay therefore names a ``-reference_pin``, the register
nearest that mean at every corner. The Liberty views count every check and arc from the edge at the clock pin,
with the insertion delay inside, so chip timing on the views needs no reference pin. The table gives the
insertion delay for planning the chip's clock tree.

.. list-table:: Clock insertion delay (ns): mean arrival at the registers, and the views' range
   :header-rows: 1

   * - Level, clock
     - Slow
     - Typical
     - Fast
   * - ``acq_engine``, ``clk_core``, mean
     - 4.01
     - 2.52
     - 1.71
   * - ``acq_engine``, ``clk_axi``, mean
     - 4.04
     - 2.51
     - 1.70
   * - ``acq_engine``, ``clk_fe``, mean
     - 0.92
     - 0.59
     - 0.39
   * - ``acq_channel``, ``clk_core``, mean
     - 2.06
     - 1.34
     - 0.94
   * - ``acq_channel``, ``clk_core``, shortest and longest in its views
     - 1.29 to 2.13
     - 0.84 to 1.38
     - 0.60 to 0.97

The means are sign-off's (``func`` mode, frozen databases). After the kit ECO the top's ``clk_core`` mean is
4.06, 2.55 and 1.73 ns and the partition's 2.08, 1.35 and 0.94 ns. The partition's
range is the rise of ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_core`` in its three Liberty
views. In ``shift`` mode every clock runs at 50 ns, and ``test_mode`` switches the AXI
and sample domains onto ``clk_core``, so the tester needs only ``clk_core``.

The top's views are timed as the top's sign-off times it. Each input check is timed with the SDC's derates and
written as a table of clock and data pin slew. Each clock-to-output arc is written without derates, which the
chip applies, as a table of clock pin slew and load. The three raw resets are bounded to one core period by
``set_max_delay -ignore_clock_latency``, and their checks are written as that bound counts them, the path to
the register and its check with no clock latency taken off (``clk_core``'s is about 4 ns at the slow corner), so
the chip must bound the reset wires the same way.

Both modes are in the views. With ``test_mode`` at 0 the AXI ports are checked against ``clk_axi`` and the
sample ports against ``clk_fe``. With ``test_mode`` at 1 the test clock muxes select ``clk_core``, so those
ports are checked against it, the AXI outputs are launched by it and the resets reach every register. A check
or arc that differs between the two values is written twice under ``when`` conditions on ``test_mode``, which
case analysis on the pin selects. ``scan_en`` is left free, so its checks and those of the scan inputs cover
both shift and capture. ``test_mode`` itself has no check, since both modes hold it, and the clock tree paths
are those of ``test_mode`` at 0.

``tests/top_views`` holds the views to the top's netlist as sign-off times it, with sign-off's parasitics and
the partition's views. Both are timed under each mode's SDC at the three corners, with every port delay counted
from the edge at the clock pin as chip timing on the views counts it, and each port's worst setup and hold
slack against each clock must agree within 10 ps, the limit that ``tests/view_agreement`` sets for the
partition's views.

The views miss that limit where a port's wire inside the top runs far from the pin to its first cell. A
Liberty pin holds that wire as one capacitance, so the chip's driver meets another load and the wire another
slew than in the top's own timing. On the frozen top of the leg and ECO mend sign-off run, after its kit ECO and
with the fix, each timed with its sign-off run's parasitics, every other port path agrees within 7.1, 10.4 and
10.4 ps, and these do not:

.. list-table:: Ports where the views differ from the top's own timing by more than 10 ps
   :header-rows: 1

   * - Ports
     - Views against the netlist
     - Margin the chip must add on the views
   * - ``rst_core_n``
     - setup up to 15 ps pessimistic (slow corner)
     - none
   * - ``scan_en``
     - hold up to 41 ps optimistic (44 ps after the kit ECO, 44 ps with the fix), setup up to 48 ps
       pessimistic (slow corner)
     - 80 ps on hold
   * - ``scan_in``, into the partitions' chains
     - hold up to 49 ps optimistic (54 ps after the kit ECO, 53 ps with the fix), setup up to 59 ps
       pessimistic (slow corner)
     - 90 ps on hold

The figures hold for an ``sg13g2_buf_4`` driving each pin, as the block's SDC and sign-off assume. A weaker
driver or a long wire in the chip moves them, so the margins are the least the chip must add.

Resets
------

All three resets are active low and asynchronous. Each asserts at once and releases through a two-flop
synchroniser in its own domain, so the clocks must run while a reset is low for its minimum length to count.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_core_n``
     - 3 ``clk_fe`` cycles (147 ns), which covers 2 ``clk_axi`` and 15 ``clk_core`` cycles
     - core registers and commands answer SLVERR for at most 32 core cycles
   * - ``rst_axi_n``
     - 2 ``clk_axi`` cycles (39.1 ns)
     - the AXI slave takes its first transfer by the twelfth ``clk_axi`` edge
   * - ``rst_fe_n``
     - 3 ``clk_fe`` cycles (147 ns)
     - the first sample is the one at the third ``clk_fe`` edge after the later of ``rst_fe_n`` and
       ``rst_core_n`` rises

No order is needed. Each reset may be asserted and released alone at any time, and at power-up all three may be
held low together for 147 ns with every clock running. In ``shift`` mode ``test_mode`` bypasses the
synchronisers, and the tester holds every reset high while it shifts.

Supply
------

The top's supply pins are 42 VDD and 41 VSS straps on TopMetal2, 4.0 um wide, running west to east across the
core from x = 9.60 to 3,150.24 um, with VDD and VSS alternating every 30 um. TopMetal2 is the kit's top metal, so
the chip's grid must join these straps on TopMetal2 itself, by straps in line with them or by a ring at their
west and east ends. Below them the top has TopMetal1 straps (2.2 um every 75.6 um) outside the partitions,
Metal1 rails in the band, the spine, the channel and the margins, and Metal5 straps over its four SRAMs.

The top joins each partition from its TopMetal2 straps, which run over the partitions as well. TopVia2 arrays
join them where they cross the partition's own supply pins, 21 TopMetal1 straps of each net (2.2 um every
75.6 um). Inside, the partition feeds its Metal1 rails through via stacks at every crossing with those straps,
and its SRAMs' Metal4 pins through Metal5 straps every 25.2 um.

The static drop allowed is 3% a rail for the block, shared as 2.0% inside a partition and 1.0% at the top,
because the two add. Sign-off feeds each level ideally at its own pins and draws the workload's power (89.7 mW in
all at the typical corner, 17.7 mW of it in each partition).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``acq_engine``, to the partitions' pins
     - 1.0%
     - 0.16% (1.87 mV)
     - 0.13% (1.58 mV)
   * - ``acq_channel``, inside
     - 2.0%
     - 0.07% (0.81 mV)
     - 0.07% (0.82 mV)

The chip's own drop up to the top's pins comes on top of these figures. The flow's own report of the partition
prints a drop near 10%, from vectorless activity and the platform's layer resistances (run record *Static IR
drop of the partition: flow estimate and sign-off*), and is no measure of the grid.

Routing layers and keep-outs
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - Obstruction in its LEF
   * - ``acq_engine``
     - Metal2 to TopMetal1
     - Metal1, Metal5 over the SRAMs, TopMetal1, TopMetal2
     - Metal1 to TopMetal2, over the whole outline
   * - ``acq_channel``
     - Metal2 to Metal5
     - Metal1, Metal5, TopMetal1
     - Metal1 to TopMetal1, x 4.8 to 1,495.2 um and y 0 to 956.97 um, TopMetal2 free

The chip routes nothing across the block on any layer and reaches it only at the pins. Neither LEF carries
antenna areas, so the chip must protect the nets at the top's pins itself. The top does the same at its
partitions' pins, with a diode beside each partition input and beside each gate that a partition output drives,
and puts one beside each SRAM input; the partition puts one beside each gate that an input port drives and beside
each SRAM input (specification, section *Antenna diodes at the blocks' pins*). The frozen build of commit 21a6caa
placed 588 at the top's partition pins and 188 at its SRAM inputs, and 97 at the partition's port gates and 232
at its SRAM inputs. Inside the top, every SRAM and partition has a keep-out halo of 10 um, and any strip narrower than
50 um between a halo and the core's edge is kept free of cells.

Scan
----

The block has 20 scan chains and full scan (12,790 flops). A chain runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Length (flops)
   * - 0 to 3
     - the top's own logic
     - 677, 678, 677, 678
   * - 4 to 7
     - ``u_chan_l1c_data`` (partition 0)
     - 630 each
   * - 8 to 11
     - ``u_chan_l1c_pilot`` (partition 1)
     - 630 each
   * - 12 to 15
     - ``u_chan_l5_i`` (partition 2)
     - 630 each
   * - 16 to 19
     - ``u_chan_l5_q`` (partition 3)
     - 630 each

Shift and capture run with ``test_mode`` high on ``clk_core`` at up to 20 MHz, ``scan_en`` high to shift and low
to capture. Every flop is then on ``clk_core``, so no chain changes clock and none has a lockup latch. The lengths
are those of the scan shift simulation through every chain of the routed top's final netlist (first full pass),
which passed with 934 shift cycles.

Late kit update
---------------

The kit update arrives after first sign-off and is taken by ECO on the frozen databases, so outline, pins and
supply straps of both levels stay as frozen. The update bans every delay gate and the smallest drive of every
buffer and inverter family (``ebufn`` and ``einvn`` included), and raises the capacitance of Metal2 to Metal5 by
12%, both in the router's layer RC and in the extraction rules. The ECO swaps every banned instance, repairs
timing and loads, and may change at most 5% of the placed instances of a level beyond the swaps. Chip timing of
the ECO views should use extraction with the same scaled rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_channel``
     - ``acq_engine``
   * - banned instances in the frozen database
     - 4,107
     - 3,721
   * - banned instances left after the ECO
     - 0
     - 0
   * - other instances changed, share of placed instances
     - 0, 0.00%
     - 14, 0.07%
   * - setup and hold slack, worst corner
     - +1.252 ns, +0.050 ns
     - +1.499 ns, +0.045 ns
   * - clock insertion delay of ``clk_core``, slow corner (mean)
     - 2.08 ns
     - 4.06 ns

The figures are from the sign-off runs of the ECO databases and from the ECO's counts in the fifth clean run
(run record *Fifth clean sign-off run*).
