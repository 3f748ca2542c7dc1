Partition through routing at two multipliers
============================================

The partition ran from synthesis to GDS with ``flow/acq_channel/config.mk`` on 8 threads, from the tree of commit
f195f8b (``MULTIPLIERS`` = 2), in 835 s. The aim was to see whether the floorplan, the grid and the scan hooks
hold at full size, and how far placed timing is from the period, before the RTL is frozen.

Timing was read afterwards in OpenROAD with ``constraints/acq_channel_func.sdc``, the slow corner (1.08 V,
125 C) for setup and the fast corner for hold, 5% derates and 0.3 ns setup uncertainty. At placement the clocks
are ideal and the wires estimated; after routing the clock is propagated and the flow's SPEF is read. This is
not the sign-off extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Setup TNS
     - Hold WS (fast)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
   * - placement
     - +1.47 ns
     - 0
     - -0.22 ns (before the tree)
     - 
     - 
     - 
   * - global route (flow's own report)
     - +0.60 ns
     - 0
     - repaired, 51 buffers
     - 0
     - 
     - 
   * - routed
     - +1.49 ns
     - 0
     - +0.015 ns
     - 0
     - 0
     - 382,400 (no macros, no fill)

The worst setup endpoints at placement are the accumulator's SRAM read into its capture register
(``u_accumulator/read_data[33]``, arrival 7.67 ns, +1.47 ns) and the second multiplier stage
(``u_fft/u_butterfly/u_multiplier/g_two.right_low[23]``, +1.48 ns). In the ``shift`` mode, with ``test_mode``
held and ``scan_en`` free, the routed partition has +2.20 ns of setup (a recovery check in the NCO) and +0.015 ns
of hold at the fast corner, on the input ports' zero minimum delay.

The router's lines::

    [INFO GRT-0096] Final congestion report: Total 521059 128797 24.72% 0 / 0 / 0
    [INFO FLW-0009] Clock clk_core slack 0.602
    [INFO DRT-0199]   Number of violations = 0.

The floorplan check (``flow/check_floorplan.tcl``) passed all 13 items on the placed database: 51.9% of the
671,258 um\ :sup:`2` left free by the macros and halos, four chains of 630 flops, ports in the south-east gap, all
four macros with their pins towards the logic. The clock tree and hold repair added 225 buffers after the tree
and 51 at global route. Metal2 and Metal3 carry half of their tracks, Metal4 and Metal5 about a tenth, so the
partition has room to spare and its timing is set by logic depth, not by wires.

Not yet looked at: the sign-off extraction and timing of this database, antenna repair (one
antenna fault was left after routing), the grid's static drop, DRC and LVS with the kit's decks, and the
hold-buffer share of the area.
