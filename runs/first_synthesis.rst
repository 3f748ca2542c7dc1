First synthesis and the sizing parameter
========================================

The partition was synthesised with the flow's settings (``flow/acq_channel/config.mk``: hierarchical synthesis,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow-corner library) at both accepted values of ``MULTIPLIERS``,
from commit 61b94a8 with only the package constant changed. Cells are counted from the flow's
``synth_stat.txt``, without the buffers that remain after synthesis. The four SRAM macros count as cells.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Cells
     - Buffers
     - Cells without buffers
     - Complex multiplier
     - Butterfly without multiplier
     - Cell area (um\ :sup:`2`, macros included)
   * - 4
     - 24,331
     - 1,229
     - 23,102
     - 8,863
     - 3,079
     - 1,030,000
   * - 2
     - 20,570
     - 1,007
     - 19,563
     - 4,665
     - 3,621
     - 996,000

The estimate in the requirements is 16,000 cells, so ``MULTIPLIERS`` was set to 2 (commit f195f8b). The rest of the
partition does not depend on the parameter: the energy unit is 3,749 cells and the carrier NCO 3,416. The energy
unit was 7,974 cells in the very first synthesis, before its two hypotheses were made to share one datapath
(commit ae1b4bd). No function was added or removed to reach a size.

With two multipliers a pass takes 31,315 cycles (bench figure ``pass_cycles`` 31,317), against 16,468 at four.
The locked goal ``bench_pass_cycles`` of 16,600 holds for four, so it stands in ``signoff/pending``.

The top's own logic was counted once with a plain Yosys script (read_slang, flattened ``synth``, ``abc`` on the
slow library, partitions as black boxes): 9,126 cells, 2,700 of them flops, against an estimate of 14,000. The
flow's count of the top follows with its first placement.
