Pangolin-TSP documents
======================

Pangolin-TSP is a four-converter sample trigger and spectral pre-processor in ASAP7, signed off at 960 MHz and taken to 1.0 GHz by a timing ECO.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Pangolin-TSP plan
     - hierarchy, pipelines, memories, clocks, resets, scan, floorplan with its sizes and margins, budgets, the 1.0 GHz ECO
   * - Pangolin-TSP interface
     - ports, registers and behaviour of the top and of both partitions, binding for the RTL and the testbench
   * - Pangolin-TSP design review
     - faults found in the plan, their fixes and the tests or runs that cover them
   * - Pangolin-TSP integration notes
     - pins and budgets, clocks, resets, scan, cross-trigger, power and hand-off views for the chip team
