Layout runs
===========

One row for each run of the design's flow that decided something. Slack is at the slow corner in ns; at placement the
clocks are ideal and hold is not yet repaired. Utilization is as the plan defines it (placed standard cells without
fill over the core less the keep-out and the macros with 10 um halos). Each run that decided something has a record
beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router DRC
     - cell area, utilization
   * - r0
     - ``f28360c``, first full netlist (134,907 cells)
     - placement; global route after the clock tree failed
     - +0.110
     - 0
     - -0.57
     - 75,299 (26,444 gcell edges with no free track)
     - not reached
     - 2.152 mm2, 59.3%
   * - b1
     - ``2544e2b`` RTL, flow of ``f28360c`` (146,197 cells)
     - placement, trial global route
     - +0.065
     - 0
     - -0.507
     - 28% of gcells over capacity, 26,501 edges short
     - not reached
     - 2.348 mm2, 64.8%

Records: ``b1_placement.rst``. The first run's cause (the SRAM data buses against the channels' tracks) is the same as
b1's and is described there. ``layout.png`` is the placement of b1.
