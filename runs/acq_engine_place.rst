Top level through global route
==============================

The top ran with ``flow/acq_engine/config.mk`` on the partition's views (LEF and one Liberty per corner, each
written in a session of its own) from the partition run of the same flow folder, which was made at four
multipliers. The partition's pins and outline do not depend on the parameter, so the top's floorplan, placement
and routing hold for two as well. Its timing arcs do, and the views are rebuilt with the next partition run.

Placed timing, read in OpenROAD with ``constraints/acq_engine_func.sdc`` at the slow corner with ideal clocks and
placement parasitics, partitions by their slow view:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack
     - Worst endpoint
   * - ``clk_core``
     - +1.33 ns
     - ``u_sample_path/u_reader/l1c_captured[19]``, ring SRAM read into its capture register
   * - ``clk_axi``
     - +5.62 ns
     - ``u_axi_slave/axi_rdata[13]``

TNS is 0. Hold before the tree is -0.23 ns at the fast corner, which the tree's hold repair is there for. The worst
paths are the SRAM reads, as planned: the 2P 1024x32 access of 7.4 ns leaves about 1.3 ns, before the SRAM clock
pins are moved earlier on the tree.

The global route of the placed top (the check that the plan asks for on the spine, the channel and the pin gaps)
ended with no overflow on any layer::

    Metal2  111532  39250  35.19%  0 / 0 / 0
    Metal3  193838  58405  30.13%  0 / 0 / 0
    Metal4  276531  50585  18.29%  0 / 0 / 0
    Metal5  423732  61412  14.49%  0 / 0 / 0
    TopMetal1 72798  1697   2.33%  0 / 0 / 0

An earlier global route of the same top stopped with an overflow of 21 (2 horizontal, 4 vertical at the worst
edge) and wrote ``5_1_grt-failed.odb``; the congestion map of that run was not committed. The global route at
floorplan time, before placement, has not been run. Not read yet: the top's own cell count from the flow, its
layout picture, the clock tree and the shift mode.
