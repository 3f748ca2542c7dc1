Runs
====

One row for each run that decided something. Setup figures are at the slow corner, hold at the fast corner, with
the derates and uncertainty of the specification, read in OpenROAD with the level's ``func`` SDC (not yet the
sign-off extraction). Area is standard-cell area without macros and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - first synthesis, four and two multipliers
     - 61b94a8
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 325,000 and 291,000
     - ``first_synthesis.rst``
   * - partition at two multipliers
     - f195f8b
     - partition
     - GDS
     - +1.49 ns
     - 0
     - +0.015 ns
     - 0
     - 0
     - 382,400
     - ``acq_channel_flow.rst``
   * - mutants on the top-level bench
     - f195f8b, c4438db
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - top on the partition views
     - c4438db
     - top
     - global route
     - +1.33 ns (placement)
     - 0
     - -0.23 ns (before the tree)
     - 0
     - 
     - 
     - ``acq_engine_place.rst``
