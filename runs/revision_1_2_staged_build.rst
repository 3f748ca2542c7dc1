Revision 1.2 staged build
=========================

The first build of both levels with their spare groups to GDS, the kit ECO with spares, and the metal-only fix of
revision 1.2 (interface specification, section *Revision 1.2: CLIPPED*) on a routed top. It ran stage by stage,
with ``FLOW_THREADS=8`` throughout, beside the seventh clean sign-off run on the same machine. It is not a clean
run: the build folder was carried from stage to stage and from one checkout to the next, and the partition's
results were built once and reused (below). Each fault it found was fixed at its cause and the build went on from
the stage that the fix changed. The third build missed two of the top's targets, the spread of its registers and
its hold cells; the fourth to sixth builds are the attempts that traced and fixed that, each rebuilding the top from
the stage that its fix changed.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Checkout
     - What it made
   * - first
     - 5ab53e7
     - The partition to its views, and its sign-off. The top stopped at the layout check of its placement
       (``spare_reach``), and a continuation stopped at the tree stage.
   * - second
     - e581db3, then fcf89c9
     - The top from synthesis to its views with the partition of the first build, the kit ECO at both levels, and
       sign-off of ``acq_channel_eco`` and ``acq_engine``. The frozen top failed sign-off on hold. Its kit-ECO
       database took the first runs of the fix stage, and ``acq_engine_fix`` was signed off on it.
   * - third
     - 48bb9b9 to 1a9edc6
     - The top again from global routing, then the kit ECO, the fix and the sign-off runs of every configuration
       but the partition's, which it took from the first and second builds.
   * - fourth
     - a7006f2
     - The top from synthesis with no flops in the groups below the band, on the first build's partition, then the
       kit ECO, the fix and sign-off of the three top configurations.
   * - fifth
     - 0b0cf6c
     - The top from the tree stage with the clock structure held in place, and its frozen sign-off.
   * - sixth
     - cc2cffd, then b84dfb0 for the fix report
     - The top from its final stage with the test clock muxes matched in the ECO, then the kit ECO, the fix and
       sign-off of the three top configurations.

The partition's placement with spares is the same in every checkout: rebuilt at e581db3, its ``3_place.odb``
had the SHA-1 of the first build's (e4315e3), since ``SPARE_COVER_FREE``, the one change to the script that
places the groups, is set for the top only. Its later stages were therefore taken as built (``make adopt-stamps``
for ``acq_channel``), and at commit 1a9edc6 ``make -n engine-fix`` in the third build's checkout runs no stage.

Faults found, and their fixes
-----------------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Fault
     - Fix
   * - top, layout check at placement
     - ``spare_reach`` failed: 6 buffers that the placement repair put down the south channel lay 247 to 324 um
       from every group, since global placement left no cell there for the groups to serve
     - e581db3: at the top every free footprint counts as a cell too (``SPARE_COVER_FREE``), at its reach less
       15 um
   * - top, tree stage
     - ``clock_structure.tcl`` stopped on a spare ``sg13g2_mux2_1``, whose output is open (invalid command name
       ``NULL``)
     - fcf89c9: a mux2 with an open output is no clock mux
   * - frozen top, sign-off
     - ``FAIL slack``: hold in shift mode at the fast corner, -0.021 ns from ``scan_en`` to
       ``spare_05_flop_1/SCE``, 3 endpoints. The flow's shift-mode hold repair left every scan enable input to the
       func mode, which holds ``scan_en`` by case analysis and times none of them; the spare flops stand on late
       leaves of the tree
     - 48bb9b9: the shift-mode hold repair takes the scan enable inputs
   * - frozen top, layout check
     - ``spares`` failed: the antenna repair had put diodes on three spare flops' chain wires
     - 48bb9b9: a spare flop's chain wire may carry the antenna repair's diodes
   * - fix stage
     - synthesis of the patched RTL found no top module: the source list was taken when make read ``fix.mk``,
       before ``apply.sh`` had written the sources; then the list held newlines
     - 1375f48 and b13af6f: the list is made in the recipe and joined by spaces
   * - fix stage, second build
     - ``FIX-ECO FAIL 4 antenna violations left after the jumpers``
     - a445d5a: a net that the jumpers leave gets spare diodes beside its loads. On the second build's kit-ECO
       database the fix then used 7 diodes, and ended with no violation
   * - layout check of the fix
     - The used spares were read by the last name after ``on`` in the counts, which for a diode line is its net,
       and an unused diode's pin was never checked
     - f4df677; with the diode lines taken out of the counts the check fails on the 7 diodes

Spare groups as the flow placed them
------------------------------------

From the layout checks of the first and third builds:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Area
     - Farthest cell
     - Utilisation at placement
   * - ``acq_channel``
     - 16 (at least 13)
     - 3,892 um\ :sup:`2`
     - 239 um against 240 (``u_replica/weil_fifo[3]``)
     - 52.5% (51.9% without spares)
   * - ``acq_engine``
     - 48 (at least 8)
     - 11,677 um\ :sup:`2`
     - 181 um against 200, in the spine (``u_command_decoder/_405_``); no cell beyond reach
     - 47.3% (45.4% without spares)

The script put 48 top groups on the global placement and reported 24 cells with no free footprint within reach,
all over SRAMs, which the legaliser then moved out; on the legal placement none is beyond reach.

Sign-off of the staged build
----------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Build
     - Sign-off
     - Own checks
   * - ``acq_channel``
     - first
     - ``SIGNOFF PASS acq_channel: 29 passed``
     - layout, scan shift and scaled RC pass
   * - ``acq_channel_eco``
     - second
     - ``SIGNOFF PASS acq_channel_eco: 30 passed``
     - layout, scan shift and ECO counts pass
   * - ``acq_engine``
     - third
     - ``SIGNOFF PASS acq_engine: 30 passed``
     - layout, scan shift, flat timing (+0.619 ns, +0.054 ns), view agreement (7.9 ps), floorplan global route,
       ECO timing, clock structure and scaled RC pass
   * - ``acq_engine_eco``
     - third
     - ``SIGNOFF PASS acq_engine_eco: 31 passed``: setup +1.298 ns, hold +0.049 ns
     - layout, scan shift, flat timing (+1.339 ns, +0.043 ns), view agreement (7.8 ps) and ECO counts pass
   * - ``acq_engine_fix``
     - third
     - ``SIGNOFF PASS acq_engine_fix: 31 passed``: setup +1.193 ns, hold +0.049 ns, 95.7 mW; ``frozen`` 5 of 5,
       equivalence against the patched RTL's synthesis 6 of 6, LVS 13 of 13, DRC 3 of 3
     - layout (31 spares used), fix counts, scan shift, the patched unit benches, reset X-check and latency on
       the patched RTL, the fix report and flat timing (+1.339 ns, +0.043 ns) and view agreement (7.8 ps) pass

On the second build's kit-ECO database (whose frozen top failed hold, above), the fix was signed off as well:
``SIGNOFF PASS acq_engine_fix: 31 passed``, with ``frozen`` (base layers, ports, pins, outline and clock tree kept)
5 of 5, equivalence against the patched RTL's synthesis 6 of 6, LVS 13 of 13 and DRC 3 of 3: setup +1.097 ns,
hold +0.045 ns, 95.7 mW.

The metal-only fix on the third build
-------------------------------------

``engine-fix`` on the third build's kit-ECO top mapped the new registers' cones onto 25 spare gates, 4 spare
flops and 2 spare buffers in 16 groups, rerouted 76 nets, and the jumpers left no antenna violation. From the
fix log:

::

    FIX-ECO reset of spare_31_flop_0 from net5453, 56 um away
    FIX-ECO reset of spare_36_flop_0 from u_results/u_report/net5470, 54 um away
    FIX-ECO port rpt_data[32] from spare_36_flop_0 through spare_36_buf
    FIX-ECO u_results/u_report/final_valid had 9 loads, 3 of them now behind spare_14_buf
    FIX-ECO done spares_used=31 nets_rerouted=76 antenna_violations=0

``tests/fix_report/run.sh`` on sign-off's layouts of the fix and of the kit ECO (excerpt):

::

    instances 98428 before, 98428 after
    changes added 0
    changes removed 0
    changes placed 0
    changes resized 0
    changes rewired_spares 31
    changes ties_detached 1
    changes rewired_other 0
    other tie detached u_results/u_report/_1920__16 from rpt_data[32]
    port rpt_data[32] driven by spare_36_buf (sg13g2_buf_2) on rpt_data[32], was u_results/u_report/_1920__16 (sg13g2_tielo) on rpt_data[32]
    used 31 spares

Through the used spares, the worst setup at the slow corner in func mode is +1.884 ns, from ``rpt_ready`` into
the new ``rpt_data[32]`` register (a port budget), and +4.807 ns between registers (``record_valid`` into the
new ``final_record[32]``). The worst hold at the fast corner is +0.185 ns in func mode and +0.202 ns in shift
mode, from the new register to ``rpt_data[32]``. The longest new net is the dwell clip flag's Q, 932 um to four
loads; of the existing nets that the fix loads, ``record_valid`` (877 um) and ``last_block_held`` (856 um) are the
longest, and none drives more than 7 loads. The report's first run on this build counted 61 spares as used,
since it took an unused flop's chain wire through the chain's buffers as a use; it counts inputs only since, and
the count then equals the fix's 31.

The kit ECO with spares
-----------------------

``eco/eco_counts.py``:

- partition: ``ECO-COUNTS PASS level=acq_channel banned_left=0 ... other_changes=1 ... change_share=0.00%
  ... spares_frozen=240 spare_changes=0``
- top: ``ECO-COUNTS PASS level=acq_engine banned_left=0 ... other_changes=50 added=49 removed=0 resized=1 moved=0
  ... change_share=0.24% ... hold_share=1.71% ... spares_frozen=720 spare_changes=0``

No spare changed at either level, and no banned cell is left.

The frozen design with spares against the sixth clean run
---------------------------------------------------------

Sign-off figures (``report.json`` of each run) and the layout checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, sixth
     - Partition, spares
     - Top, sixth
     - Top, spares
   * - Setup, slow corner
     - +0.959 ns
     - +1.238 ns
     - +0.688 ns
     - +0.444 ns
   * - Hold
     - +0.076 ns
     - +0.083 ns
     - +0.061 ns
     - +0.051 ns
   * - Clock skew, port skew
     - 0.314, 0.193 ns
     - 0.326, 0.202 ns
     - 0.284, 0.151 ns
     - 0.710, 0.401 ns
   * - Hold cells
     - 1.88%
     - 1.98%
     - 2.60%
     - 3.50%
   * - Power, of it clock
     - 17.7, 6.7 mW
     - 18.3, 7.2 mW
     - 88.9, 11.0 mW
     - 94.0, 13.2 mW
   * - Cell area
     - 386,569 um\ :sup:`2`
     - 391,818 um\ :sup:`2` (+1.4%)
     - 341,234 um\ :sup:`2`
     - 363,061 um\ :sup:`2` (+6.4%)
   * - Wire length
     - 937,911 um
     - 954,614 um (+1.8%)
     - 1,428,370 um
     - 1,523,980 um (+6.7%)
   * - Utilisation at placement
     - 51.9%
     - 52.5%
     - 45.4%
     - 47.3%
   * - Static IR drop
     - 0.07%
     - 0.08%
     - 0.14%
     - 0.18%

The partition pays little: the groups are 1.0% of its cell area, and its placement moved enough for its setup to
come out better. The top pays more. Its 48 groups are 11,677 um\ :sup:`2`, but its cell area grew by 21,827
um\ :sup:`2` and its wire by 95,000 um. 8 of the groups stand outside the band, in the south channel and the
spine, where the clock structure has no tap: the spare flops that missed hold in the second build stand in the
south channel (``spare_05_flop_1`` at y = 23 um, ``spare_25`` at 344 um, the band's edge being at 1,015 um), and
in flat timing of the second build ``spare_05_flop_1`` is the latest register at the slow corner in shift mode,
0.509 ns after the mean. The top's clock skew of 0.710 ns misses the specification's 0.5 ns, and its hold cells,
3.50% of its cell area, the 3% that the specification sets for the top. By cause (``tests/hold_cells``), the
top's hold cells grew from 543 to 778: clock skew inside a unit from 70 to 192, clock skew between units from 98
to 144, the test clock mux from 89 to 128 and output ports from none to 43, while input ports, ``scan_en`` among
them, went from 77 to 74. The hold cells add 3,837 um\ :sup:`2`; how the rest of the added area and wire divides
between the clock tree and the other repairs was not measured. Both misses are listed in
``signoff/pending``.

``runs/acq_engine_spares_clock_slow.png`` is the flow's own picture of the third build's top clock tree at the
slow corner after the tree stage (``cts_slow_clk_core_layout`` of the ORFS reports), copied unchanged. It shows a branch of ``clk_core`` that runs down the south channel to its spare flops.

The top's clock with spares, traced
-----------------------------------

``tests/clock_trace/trace.py`` takes sign-off's own clock arrival at each of the top's ``clk_core`` registers (the
sink lines of its timing session at the slow corner, each midway between early and late), places each register
by the final DEF in the band, the spine, the south channel or an edge margin, and gives it against the flat mean
of the same databases (every register of the flat design, the partitions' included, from ``tests/flat_timing``).
"Boundary and port registers" are flat timing's list of registers on partition-boundary and port paths. For the
frozen tops of release 1.1 (seventh clean run) and of the third build, flat timing was run again for it, since
their folders held the last configuration's. Each cell gives count: mean (earliest to latest) in ns against the
flat mean, which was 4.005, 4.317, 4.189, 4.187 and 4.187 ns in ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 1.1
     - Third build
     - Fourth build
     - Fifth build
     - Sixth build
   * - all of the top's
     - 2328: +0.071 (-0.061 to +0.185)
     - 2424: +0.165 (-0.180 to +0.522)
     - 2418: +0.077 (-0.078 to +0.249)
     - 2418: +0.003 (-0.115 to +0.273)
     - 2418: +0.003 (-0.115 to +0.273)
   * - boundary and port registers
     - 415: +0.074 (-0.037 to +0.174)
     - 415: +0.165 (-0.170 to +0.454)
     - 415: +0.054 (-0.046 to +0.218)
     - 415: -0.022 (-0.105 to +0.138)
     - 415: -0.022 (-0.105 to +0.138)
   * - functional, band
     - 2281: +0.072 (-0.061 to +0.185)
     - 2232: +0.171 (-0.180 to +0.489)
     - 2232: +0.077 (-0.078 to +0.249)
     - 2232: +0.003 (-0.115 to +0.273)
     - 2232: +0.003 (-0.115 to +0.273)
   * - functional, spine
     - 47: +0.016 (+0.009 to +0.022)
     - 96: +0.085 (+0.069 to +0.105)
     - 96: +0.053 (+0.037 to +0.075)
     - 96: -0.021 (-0.041 to +0.005)
     - 96: -0.021 (-0.041 to +0.005)
   * - spare flops, band
     - none
     - 80: +0.070 (-0.150 to +0.180)
     - 80: +0.088 (-0.020 to +0.245)
     - 80: +0.007 (-0.097 to +0.173)
     - 80: +0.007 (-0.097 to +0.173)
   * - spare flops, south channel
     - none
     - 6: +0.396 (+0.365 to +0.522)
     - none
     - none
     - none
   * - spare flops, spine
     - none
     - 10: +0.138 (+0.071 to +0.202)
     - 10: +0.105 (+0.039 to +0.185)
     - 10: +0.028 (-0.037 to +0.096)
     - 10: +0.028 (-0.037 to +0.096)
   * - u_command_decoder
     - 105: +0.061 (+0.009 to +0.113)
     - 105: +0.055 (-0.147 to +0.210)
     - 105: +0.090 (-0.006 to +0.142)
     - 105: +0.002 (-0.087 to +0.046)
     - 105: +0.002 (-0.087 to +0.046)
   * - u_core_reset_sync
     - 2: +0.058 (+0.057 to +0.059)
     - 2: +0.094 (+0.053 to +0.136)
     - 2: +0.073 (+0.072 to +0.073)
     - 2: -0.015 (-0.015 to -0.014)
     - 2: -0.015 (-0.015 to -0.014)
   * - u_results
     - 116: +0.064 (+0.044 to +0.134)
     - 116: +0.056 (-0.144 to +0.189)
     - 116: +0.085 (-0.023 to +0.126)
     - 116: -0.000 (-0.108 to +0.030)
     - 116: -0.000 (-0.108 to +0.030)
   * - u_results/u_combiner
     - 228: +0.044 (-0.033 to +0.099)
     - 228: +0.255 (+0.210 to +0.374)
     - 228: +0.011 (-0.046 to +0.078)
     - 228: -0.050 (-0.093 to -0.002)
     - 228: -0.050 (-0.093 to -0.002)
   * - u_results/u_peaks
     - 131: +0.101 (+0.040 to +0.185)
     - 131: +0.108 (+0.052 to +0.162)
     - 131: +0.049 (-0.006 to +0.115)
     - 131: -0.030 (-0.087 to +0.037)
     - 131: -0.030 (-0.087 to +0.037)
   * - u_results/u_plane_reader
     - 166: +0.090 (+0.070 to +0.115)
     - 166: +0.090 (+0.041 to +0.122)
     - 166: +0.012 (-0.020 to +0.112)
     - 166: -0.066 (-0.097 to +0.032)
     - 166: -0.066 (-0.097 to +0.032)
   * - u_results/u_report
     - 190: +0.092 (+0.079 to +0.115)
     - 190: +0.089 (+0.073 to +0.119)
     - 190: -0.008 (-0.024 to +0.024)
     - 190: -0.087 (-0.105 to -0.059)
     - 190: -0.087 (-0.105 to -0.059)
   * - u_results/u_request
     - 36: +0.092 (+0.058 to +0.117)
     - 36: +0.062 (-0.162 to +0.134)
     - 36: +0.042 (-0.013 to +0.097)
     - 36: -0.044 (-0.093 to +0.006)
     - 36: -0.044 (-0.093 to +0.006)
   * - u_results/u_surface
     - 137: +0.056 (-0.002 to +0.121)
     - 137: +0.179 (-0.001 to +0.344)
     - 137: +0.037 (-0.044 to +0.115)
     - 137: -0.034 (-0.089 to +0.037)
     - 137: -0.034 (-0.089 to +0.037)
   * - u_sample_path/u_decimator
     - 48: -0.024 (-0.046 to +0.093)
     - 48: -0.006 (-0.135 to +0.112)
     - 48: +0.136 (-0.017 to +0.249)
     - 48: +0.070 (-0.112 to +0.272)
     - 48: +0.070 (-0.112 to +0.272)
   * - u_sample_path/u_fifo
     - 34: +0.005 (-0.036 to +0.088)
     - 34: -0.022 (-0.039 to -0.011)
     - 34: +0.117 (+0.109 to +0.123)
     - 34: +0.046 (+0.033 to +0.054)
     - 34: +0.046 (+0.033 to +0.054)
   * - u_sample_path/u_legendre
     - 406: +0.066 (-0.042 to +0.171)
     - 406: +0.321 (-0.180 to +0.489)
     - 406: +0.124 (-0.078 to +0.209)
     - 406: +0.072 (-0.115 to +0.165)
     - 406: +0.072 (-0.115 to +0.165)
   * - u_sample_path/u_reader
     - 259: +0.110 (+0.044 to +0.184)
     - 259: +0.376 (+0.307 to +0.454)
     - 259: +0.149 (+0.090 to +0.220)
     - 259: +0.066 (+0.012 to +0.138)
     - 259: +0.066 (+0.012 to +0.138)
   * - u_sample_path/u_writer
     - 248: +0.067 (-0.061 to +0.094)
     - 248: +0.053 (-0.147 to +0.190)
     - 248: +0.103 (-0.024 to +0.249)
     - 248: +0.018 (-0.115 to +0.273)
     - 248: +0.018 (-0.115 to +0.273)
   * - u_scheduler
     - 222: +0.065 (+0.015 to +0.117)
     - 222: +0.034 (-0.162 to +0.198)
     - 222: +0.078 (-0.007 to +0.103)
     - 222: -0.009 (-0.086 to +0.012)
     - 222: -0.009 (-0.086 to +0.012)

In ``shift`` mode every register of the top takes ``clk_core``, the AXI and sample registers through the test
clock muxes, which the structure pads to lead the core registers' mean by 0.1 ns; sign-off's clock skew figure
is the larger spread of the two modes. The rows that the muxes and the band's west end change, against the flat
mean in that mode (4.003, 4.312, 4.184, 4.181 and 4.183 ns):

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 1.1
     - Third build
     - Fourth build
     - Fifth build
     - Sixth build
   * - all of the top's
     - 2710: +0.055 (-0.096 to +0.187)
     - 2806: +0.126 (-0.182 to +0.527)
     - 2800: +0.046 (-0.260 to +0.254)
     - 2800: -0.018 (-0.260 to +0.279)
     - 2800: -0.013 (-0.157 to +0.277)
   * - functional, spine
     - 249: -0.026 (-0.060 to +0.024)
     - 255: -0.073 (-0.182 to +0.110)
     - 255: -0.070 (-0.157 to +0.080)
     - 255: -0.095 (-0.155 to +0.011)
     - 255: -0.097 (-0.157 to +0.009)
   * - u_axi_slave
     - 90: -0.037 (-0.055 to -0.023)
     - 90: -0.174 (-0.182 to -0.168)
     - 90: -0.151 (-0.157 to -0.137)
     - 90: -0.148 (-0.155 to -0.137)
     - 90: -0.150 (-0.157 to -0.139)
   * - u_register_file
     - 117: -0.032 (-0.060 to -0.010)
     - 117: -0.154 (-0.176 to -0.135)
     - 117: -0.125 (-0.152 to -0.100)
     - 117: -0.132 (-0.147 to -0.118)
     - 117: -0.134 (-0.149 to -0.120)
   * - u_sample_path/u_decimator
     - 48: -0.022 (-0.044 to +0.095)
     - 48: -0.001 (-0.130 to +0.117)
     - 48: +0.141 (-0.012 to +0.254)
     - 48: +0.076 (-0.106 to +0.278)
     - 48: +0.074 (-0.108 to +0.276)
   * - u_sample_path/u_fifo
     - 188: -0.068 (-0.096 to +0.090)
     - 188: -0.113 (-0.144 to -0.006)
     - 188: -0.181 (-0.260 to +0.128)
     - 188: -0.195 (-0.260 to +0.060)
     - 188: -0.094 (-0.136 to +0.058)
   * - u_sample_path/u_writer
     - 248: +0.069 (-0.059 to +0.096)
     - 248: +0.058 (-0.142 to +0.195)
     - 248: +0.108 (-0.019 to +0.254)
     - 248: +0.024 (-0.109 to +0.279)
     - 248: +0.022 (-0.111 to +0.277)

What moved from release 1.1 to the third build:

- **The latest registers** were the spare flops of the three groups in the south channel, +0.37 to +0.53 ns,
  the lowest (``spare_05_flop_1``) at y = 12 um against the band's lower edge at 1,005 um. The clock structure has
  no tap below the band, so ``clock_structure.tcl`` gave them the band tap nearest in x: two to column 3's and four
  to column 4's (the channel lies at x = 1,580 um, between their taps at 1,395 and 1,785 um).
- **Skew inside a unit.** The tree builder spans a tap's sinks' box, so those two column trees reached from the
  band's top down to y = 13 um, 1,440 um. At the tree stage column 3's 396 registers spread over 0.70 ns
  (3.090 to 3.791 ns; release 1.1: 2.553 to 2.773 ns) and column 4's 237 over 0.42 ns, and column 4 lost its
  split at the SRAM's edge. The units on those columns spread with them: the Legendre server from -0.180 to
  +0.489 ns (release 1.1: -0.042 to +0.171 ns), and the ring reader's mean moved from +0.110 to +0.376 ns and the
  combiner's from +0.044 to +0.255 ns.
- **Every other tap** is padded to the latest ungated tap, column 3's at 3.322 ns (release 1.1: 2.702 ns), so the
  top's registers as a whole came 0.165 ns after the flat mean (release 1.1: 0.071 ns), and the structure's second
  pass ran to 4.225 ns (4.034 ns).
- **Port skew.** In ``shift`` mode every register is a port register, and the latest, ``spare_05_flop_1``, set the
  0.401 ns. In ``func`` mode the latest port register was ``spare_05_flop_0`` (0.205 ns), which drives a chain's
  ``scan_out``.
- **The test clock muxes' registers** led by more: the AXI slave's from -0.037 to -0.174 ns against the flat
  mean, while the core registers moved later.

Second attempt: no flops below the band (fourth build)
------------------------------------------------------

The top's groups below the band hold the gates only (``SPARE_NO_FLOPS``, commit 3b41771; specification, section
*Spare cells*), and ``clock_structure.tcl`` stops on any register below the band (FLW-0967; a clock gate may stand
there, commit a7006f2). Both were seen to fail on the third build's placement: the layout check with 9 faults
(``spare_05_flop_0 in a group without flops`` and 8 more), the structure on ``spare_25_flop_1`` at y = 350 um. The
top was rebuilt from synthesis at ``FLOW_THREADS=8`` in checkout a7006f2, on the partition of the first build,
whose stages were adopted: the script change acts only where ``SPARE_NO_FLOPS`` is set, which the partition does
not set, and its stamps differed from the first build's only in that script's hash. The placement check passed:
48 groups, 3 without flops, 11,273 um\ :sup:`2`, chains of 700, farthest cell 183 um against 200.

At the tree stage column 3 spread over 0.225 ns and column 4 over 0.145 ns (placement estimate), the core
registers came at 2.631 ns before padding (release 1.1: 2.667 ns), and the second pass ran to 4.022 ns. Sign-off of
the frozen top passed (30), and every own check run on it passed. The spread in ``func`` mode fell to 0.327 ns,
but in ``shift`` mode it was 0.514 ns:

- the latest registers were the decimator's and the ring writer's at the band's west end, +0.25 ns against the
  flat mean;
- the earliest were the FIFO's, which take ``clk_core`` through the sample clock mux in ``shift`` mode: at
  3.924 ns against a mean of 4.230 ns they led by 0.31 ns, and the AXI slave's by 0.20 ns, against the 0.1 ns
  matched at the tree stage.

The clock at the structure's own buffers, timed in a session of its own on sign-off's extraction (``shift`` mode,
slow corner, against release 1.1's), showed why. The trunk and the test muxes' legs had release 1.1's delays
within 0.03 ns, but the band root's input came at 2.323 ns against 1.994 ns: it had 11 pad buffers (release 1.1:
9), each 0.133 to 0.169 ns once routed, where release 1.1's first seven took 0.129 to 0.143 ns. Those pads, and
the partition root's, stand at the mouth of the south channel, where the repairs after the tree had moved them up
to 27 um apart between the tree stage and global routing (release 1.1: one pad, 2 um), and their nets carried 1.4
to 17.7 fF of wire (release 1.1: 0.6 to 3.5 fF, but for one net that also feeds a clock gate). The routed top
registers came 0.10 ns later than at the tree stage (release 1.1: 0.005 ns), while the test legs, whose pads stand
beside the muxes and did not move, kept their delay.

The kit ECO and the fix ran on this build as well, and all five configurations were signed off on it:
``acq_engine_eco`` 31 passed (16 other changes, 0.08%, no spare changed; clock skew 0.560 ns), and
``acq_engine_fix`` 31 passed, with 38 spares used, 7 of them diodes, and 79 nets rerouted. The fix report stopped
on the first spare diode that a fix had used, since a diode has no output to time through (``STA-0511`` on
``spare_14_diode/X``); commit b84dfb0 reports only a diode's net, and the report then passed. Every other own check
of the three sets passed.

Third attempt: the structure held in place (fifth build)
--------------------------------------------------------

Commit 0b0cf6c makes the structure's buffers FIRM once legal after the balance (specification, section *Top clock
structure*), so that the repairs after the tree place their cells around them. The top was rebuilt from the tree
stage in checkout 0b0cf6c. No pad of the band root or the partition root moved between the tree stage and global
routing. The frozen top passed sign-off (30) with setup +1.173 ns, hold +0.072 ns and port skew 0.296 ns, and every
own check run on it passed, but its spread was 0.538 ns:

- the routed top registers' mean came 0.028 ns after the tree stage's (4.190 against 4.162 ns), but the sample
  mux's registers still led them by 0.24 ns once routed;
- at the tree stage the repair of long clock wires had put one more buffer (``u_sample_path/wire6788``) on the
  leaf that feeds six of the decimator's and ring writer's registers at the west end, which came 0.09 ns later
  than in the fourth build and, at +0.28 ns against the flat mean, were the latest.

The kit ECO and the fix were not run on this build; the next attempt followed from it.

Fourth attempt: the test clock muxes matched on the routing (sixth build)
-------------------------------------------------------------------------

Commit cc2cffd adds to each slow round of the ECO on the routed top (``eco_repair.tcl``) a match of the test clock
muxes on the routing's parasitics (``eco_clock_lead.tcl``; specification, section *Top clock structure*). It was
tried first on the fifth build's routed top with sign-off's extraction, in a session of its own: with the core
registers' mean at 4.190 ns, as sign-off gives it, it added one buffer to the sample mux and none to the AXI mux.
The top was rebuilt from its final stage in checkout cc2cffd, on the fifth build's routed database; the stages
to detailed routing were adopted after a diff showed that the two commits' tree-stage scripts differ in comment
lines only. In the first slow round the script added one buffer to the sample mux (``ECO-LEAD ... lead 0.146 ns
against 0.100, 1 buffers added``) and none to the AXI mux (0.148 ns); in the second, on the next extraction, it
found leads of 0.133 and 0.147 ns and added none.

Sign-off of the frozen top passed (30). Its spread is 0.434 ns (``func`` 0.388 ns, ``shift`` 0.434 ns), from the
west-end registers at +0.277 ns to the AXI slave's at -0.157 ns against the flat mean, within the 0.5 ns; the FIFO's
registers lead the core registers' mean by 0.10 ns. Port skew is 0.289 ns and the hold cells 2.93% of the cell area, within their
targets. The kit ECO on it left no banned instance, changed no spare and made 3 other changes (0.01%), and
``acq_engine_eco`` passed sign-off (31): setup +1.333 ns, hold +0.048 ns, spread 0.474 ns, port skew 0.296 ns,
hold cells 0.69%. The fix used 35 spares (4 registers, 27 gates and 4 diodes) and rerouted 79 nets with no antenna
violation left; it added, removed, moved and resized no instance and detached one tie, and ``acq_engine_fix``
passed sign-off (31): setup +1.333 ns, hold +0.049 ns, spread 0.473 ns. Every own check run on the three sets passed (26 items of the build's summary), view agreement
among them within 8.3, 8.0 and 8.0 ps. The tree-stage report was not run again; the fifth build's, on the same
tree stage, passed.

The stricter antenna deck (the kit's deck with a diode counted only where it joins the gate's net at the metal
level judged or below, as in the seventh clean run's record) was run by hand on the sixth build's frozen and fix
GDS files. It flagged 102 shapes on each, 66 and 72 of them over a ratio of 220 (worst 1,502 and 734), at 22
places, 12 of them at partition pin rows and 10 inside the outlines of ring L1C and the Legendre store, up to 45 um
from their pin edges; release 1.1's frozen top
had 70 shapes, 44 over 220 (worst 812), at 16 places, 8 at pin rows. Sign-off's own antenna check passes on all
three sets. The kit-ECO GDS was not run.

``runs/acq_engine_spares_clock_slow_sixth.png`` is the flow's own picture of the sixth build's top clock at the
slow corner (``cts_slow_clk_core_layout``, written by its final report stage), copied unchanged: only the trunk
runs down the south channel.

The top with spares, build by build
-----------------------------------

Frozen tops, from each sign-off's ``report.json``, and hold cells from the layout check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth clean run
     - Third build
     - Fourth build
     - Fifth build
     - Sixth build
     - Target
   * - Setup, slow corner
     - +0.688 ns
     - +0.444 ns
     - +0.490 ns
     - +1.173 ns
     - +1.173 ns
     -
   * - Hold
     - +0.061 ns
     - +0.051 ns
     - +0.055 ns
     - +0.072 ns
     - +0.072 ns
     -
   * - ``clk_core`` registers' spread (clock skew)
     - 0.284 ns
     - 0.710 ns
     - 0.514 ns
     - 0.538 ns
     - 0.434 ns
     - at most 0.5 ns
   * - Port skew
     - 0.151 ns
     - 0.401 ns
     - 0.306 ns
     - 0.296 ns
     - 0.289 ns
     - at most 0.5 ns
   * - Hold cells
     - 2.60%
     - 3.50%
     - 2.66%
     - 2.93%
     - 2.93%
     - under 3%
   * - Power, of it clock
     - 88.9, 11.0 mW
     - 94.0, 13.2 mW
     - 92.8, 12.0 mW
     - 92.8, 12.0 mW
     - 92.8, 12.0 mW
     -
   * - Cell area
     - 341,234 um\ :sup:`2`
     - 363,061 um\ :sup:`2`
     - 356,608 um\ :sup:`2`
     - 357,698 um\ :sup:`2`
     - 357,713 um\ :sup:`2`
     -
   * - Wire length
     - 1,428,369 um
     - 1,523,980 um
     - 1,489,021 um
     - 1,495,603 um
     - 1,495,616 um
     -

The sixth clean run's figures are release 1.1's (the seventh clean run's databases are identical). Against it the
sixth build pays 4.8% of cell area and 4.7% of wire for its groups, and gains 0.485 ns of setup. The hold cells of
the fourth to sixth builds sort by cause (``tests/hold_cells``) as:

.. list-table::
   :header-rows: 1

   * - Cause
     - Sixth clean run
     - Third build
     - Fourth build
     - Sixth build
   * - Partition pins
     - 119
     - 117
     - 64
     - 136
   * - Clock skew between units
     - 98
     - 144
     - 111
     - 111
   * - SRAM input
     - 90
     - 80
     - 72
     - 76
   * - Test clock mux
     - 89
     - 128
     - 134
     - 114
   * - Input ports
     - 77
     - 74
     - 70
     - 70
   * - Clock skew inside a unit
     - 70
     - 192
     - 83
     - 83
   * - Output ports
     - 0
     - 43
     - 47
     - 52
   * - All
     - 543
     - 778
     - 581
     - 642

The output ports' hold cells (``u_results/u_report`` to ``rpt_*``), none in release 1.1, stayed in every build
with spares; sign-off's worst hold to those ports is +0.147 ns in the fourth build (release 1.1: +0.166 ns without
them). Their cause was not traced.

Not run
-------

- No clean run of the five configurations: revision 1.2 is not released.
- The partition's sign-off runs were not repeated for the fourth to sixth builds, whose partition databases are
  the first build's.
- The kit ECO and the fix were not run on the fifth build, and the tree-stage report (``tests/clock_structure``)
  not on the sixth, whose tree stage is the fifth build's (it passed there).
- The reset X-check and the latency check on the frozen RTL, which the staged build does not change; they pass in
  the seventh clean run.
- ``signoff run --release`` was not run on any configuration of the staged build, and ``make handoff`` not for it.
- The stricter antenna deck was not run on the first to fifth builds' GDS files, nor on the sixth build's kit-ECO
  GDS.
- Release 1.1's layout pictures stand; none was made of the staged build.
