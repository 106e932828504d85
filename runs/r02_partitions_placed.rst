r02: partitions placed at the base clock
========================================

Both partitions were built from a clean checkout of commit 85dfff5 by ``make -f flow/flow.mk LEVEL=analyzer place`` (and ``LEVEL=capture``) at four threads, and timed at SS with the func SDC (5% derates, 10% on the SRAMs, 31.25 ps setup uncertainty, ideal clocks, no parasitics) by ``make -f flow/flow.mk LEVEL=NAME timing``. A build takes 5 to 6 minutes. The same commands on an earlier build folder gave the same figures to the picosecond, so the runs repeat at four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - analyzer
     - capture
   * - synthesized cells
     - 25,996
     - 15,664
   * - placed cells (taps included)
     - 26,924
     - 20,371
   * - die (um)
     - 99.4 x 122.6
     - 186.8 x 130.7
   * - utilization placed, projected routed
     - 48.0%, 52.6% (target 53%)
     - 49.6%, 52.2% (target 52%)
   * - setup WNS / TNS at SS
     - +57.0 ps / 0
     - +156.2 ps / 0
   * - hold WNS at FF, before the tree
     - -20.6 ps (92 endpoints)
     - -11.4 ps (132 endpoints)
   * - SLVT share
     - 0.0% (1 cell)
     - 0.0%
   * - floorplan and scan check
     - 30 passed, 0 failed
     - 49 passed, 0 failed

.. image:: img/analyzer_placed.png
   :width: 45%

.. image:: img/capture_placed.png
   :width: 45%

Worst paths
-----------

The analyzer's worst path is the squarer and pair-adder stage of the statistics, from the A3 sample register to the A4 pair register, about 20 logic levels::

    Startpoint: samples_a3[24]$_DFF_P_
    Endpoint: u_statistics/low_pair_a4[1]$_DFF_P_
      929.5   data arrival time
      986.6   data required time
       57.0   slack (MET)

At 1.0 GHz this stage keeps about 15 ps before repair, so it is the first candidate for the ECO. The event outputs (+85 ps) and the correlator accumulators (+120 ps) follow. The capture's worst path is the operand select in front of the shared tone squarers (``u_tone/valid_q[0]`` to ``u_tone/u_operand.q[46]``, +156 ps).

Hold before the tree is the SRAM inputs' 50 ps requirement and the scan inputs. It is repaired after the clock tree, which is the next milestone.

What decided the settings
-------------------------

- Synthesis keeps only the units above 5,000 gates as hierarchy (r01). Fully kept modules cost 28% more area, and a flat netlist placed at +19 ps.
- SLVT is kept out of synthesis, where ABC made half of the cells SLVT. Placement repair did not need it.
- The partitions' outlines come from the synthesized scan netlist, five hold buffers per SRAM input and 10% for the tree and repair, against the routed targets. The check script projects routed utilization from the placed figure and holds it to 4 points under to 2 over the target.
- The grid is M1/M2 rails with M5 straps, which are the power pins. M4 straps over the rails blocked the rails' vias to M5 (PDN-0179), so M4 carries only the core ring.

The floorplan and scan check (``make -f flow/flow.mk LEVEL=NAME check``) was seen to fail, with exit 1, on a copy of the configuration with ``MAX_ROUTING_LAYER = M7`` and on a missing database, and it caught chains of unequal length (922 and 919 flops) before the stitching was balanced.

Not checked here: clock tree, routing, extraction, and everything that needs a routed database.
