Static IR drop of the partition: flow estimate and sign-off
===========================================================

The flow's final report of the signed-off partition prints a static drop of 9.64% on VDD and 7.89% on VSS, at
the energy unit near the partition's pins. Sign-off of the same routed database gives 0.069% and 0.072%, against a
share of 2.0%. Both analyses were repeated in OpenROAD on ``6_final.odb`` of the partition (the database that the
partition's sign-off judged, same checksum) to find what each one feeds the solver, and then read the grid
itself.

The two analyses
----------------

.. list-table::
   :header-rows: 1

   * - 
     - Flow, ``analyze_power_grid`` in the final report
     - Sign-off, ``ir`` check
   * - Sources
     - the net's block pins: the 21 TopMetal1 pin shapes of each net
     - the same 21 TopMetal1 pin shapes, named as sources
   * - Currents
     - vectorless: the timer's default input activity, propagated through the logic, slow corner (1.08 V
       libraries, 125 C), clocks propagated, the flow's own extraction; 141 mW
     - the workload run of the testbench (``case=workload``, 8.47 ms on ``clk_core`` at 9.775 ns), typical
       corner, extracted parasitics; 17.8 mW, set per instance
   * - Grid resistance
     - the platform's layer RC (``setRC.tcl``), which the solver takes in place of the technology LEF's:
       Metal1 1.367 ohm/sq, Metal2 to Metal5 0.51 to 0.13 ohm/sq, Via1 to Via4 2 ohm, TopVia1 0.4 ohm
     - the kit's: Metal1 0.135 ohm/sq, Metal2 to Metal5 0.103 ohm/sq, Via1 to Via4 20 ohm, TopVia1 4 ohm,
       TopMetal1 0.021 ohm/sq
   * - Grid
     - the routed database's supply wires and vias
     - the same
   * - VDD
     - 9.64%, 116 mV, at ``u_energy/_4784_`` (1435.7, 408.7 um)
     - 0.069%, 0.83 mV, at ``delaybuf_36_clk_core`` (546.0, 522.1 um)
   * - VSS
     - 7.89%, 94.6 mV, in the same place
     - 0.072%, 0.86 mV, at ``delaybuf_37_clk_core`` (522.5, 525.0 um)

Both figures were reproduced exactly on VDD: the flow's with its libraries, SDC, SPEF and layer RC loaded and
the default sources, and sign-off's from its own solver script with the workload powers and sources that it wrote
(in the sign-off run folder of the partition, ``ir/VDD.tcl``). Then one input at a time was swapped:

.. list-table:: VDD drop, one input changed at a time
   :header-rows: 1

   * - Currents
     - Platform layer RC
     - Kit resistances
   * - vectorless, 141 mW
     - 9.64% (116 mV) at ``u_energy``
     - 3.45% (41.4 mV) at ``u_energy``
   * - workload, 17.8 mW
     - 0.17% (2.04 mV) in ``u_fft/u_butterfly``
     - 0.069% (0.83 mV) at a clock buffer in the band's centre

With the workload currents and the platform's layer RC, the flow's sources and sign-off's gave the same 2.04 mV,
so the sources play no part.

Cause
-----

Most of the difference is the activity. The timer's default activity grows as it passes through the squarers of
``u_energy``, whose adder trees are mostly exclusive ORs. It reaches 4.6e10 transitions a second at the D pin of
``u_energy/energy[18]``, 220 times the transitions of that flop's clock pin. The flow therefore gives each of the
energy register's flops about 1 mW and ``u_energy`` 55.6 mW of the 141 mW. Its 200 hungriest cells take 36.9 mW,
and nine in ten of them lie within 90 um of the worst node. On the workload the whole unit takes 0.075 mW. A flat factor of eight in total power would not move
the hot spot, but this concentration does.

The rest is the resistance. ``setRC.tcl`` gives Metal1 8.55e-3 kohm/um for a 0.16 um wire, which the database holds
as 1.367 ohm/sq, ten times the kit's sheet resistance, while its vias are ten times lower than the kit's. The cells
hang on 0.44 um Metal1 rails, and current runs up to 37.8 um along a rail to the next via stack, so the rails
set the drop. Sign-off puts the kit's values back before it solves.

The flow's figure is therefore no measure of the grid, and the flow was not changed. Sign-off's figure is the one
that counts, and it leaves the partition a factor of 29 under its share.

The grid
--------

The supply wires of the routed database were read in OpenROAD and the vias on each strap counted.

.. list-table::
   :header-rows: 1

   * - Shapes
     - VDD
     - VSS
   * - Metal1 rails
     - 200
     - 202
   * - TopMetal1 straps (the pins)
     - 21
     - 21
   * - Metal1 to TopMetal1 via stacks
     - 1,353
     - 1,326
   * - Metal5 straps over the SRAMs, Via4 to the macros' Metal4 pins
     - 1,928 vias (36 to 68 a strap, 8 on one strap)
     - 2,072 vias (36 to 68 a strap)
   * - Metal5 straps over the logic, Via4 on them
     - 0 on 18 straps (20, 4 or 2 TopVia1 each)
     - 0 on 14 straps (20 or 4 TopVia1 each)

Over the SRAMs the Metal5 straps do join the grid below. Every one of the 528 Metal4 supply pin shapes of the four
SRAMs (``VDD!``, ``VDDARRAY!`` and ``VSS!``) has at least one Via4 to a strap of its net, and each strap joins
TopMetal1 as well. The VDD strap with only eight vias on each work bank lies at y = 786.07 um, in the 6 um gap
between the short ``VDD!`` pins at the bank's pin edge and the start of ``VDDARRAY!``, so it crosses only the
eight full-height ``VDD!`` pins, and the straps on either side cross the rest.

The Metal5 straps over the logic join only TopMetal1. They run parallel to the Metal1 rails, and the power grid
script adds them in a second pass for that reason, so no rail reaches them. In sign-off's solution the largest
current in any Metal5 segment of the logic band is 1e-16 A, while the band's via stacks carry up to 40 uA each.
They cost Metal5 tracks and carry no current, which is a waste but no weakness: the cells are fed through the
stacks at every TopMetal1 crossing, every 75.6 um along each rail, and the drop stays at 0.07%. Metal4 straps
across the band, with via stacks at the rails and Via4 to these straps, would put them to use. There is no need for
that at 0.07% against 2.0%.

Not checked
-----------

Only VDD was repeated with inputs swapped. VSS was read from the two reports. The top's own analysis (0.24%
against its 1.0% share) was not repeated. Current density against the technology LEF's limits was not judged,
here or by sign-off. The vectorless case with the kit's resistances is the only estimate of a worst case, and the
timer's activity there is far above any that the logic can reach.
