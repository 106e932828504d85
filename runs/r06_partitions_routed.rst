r06: both partitions routed and signed off whole
=================================================

Both partitions were built from their placement to GDS at seven threads each, their views written from the final databases one corner a session, and ``signoff run`` run whole on each at eight. The trees are those of r05. The databases are from commit aa9e63e with the fill list of commit 26ee102, and the sign-off runs from commit 26ee102.

Faults found on the way
-----------------------

- The capture's first global route passed (0 overflow), but the incremental route after repair stopped with ``GRT-0232 Routing congestion too high``. The 787 overflowed cells of the report lay in the 12 um west column and over the first ring macro, below y = 50 um. The ring macros block every horizontal layer up to M4, so each sample net entering the west edge beside them, and its register's output, had to climb the column to pass above the ring row. The sample pins now stand on the west edge above the ring row (``flow/capture/io_place.tcl``), and the capture was placed again. Global route then used 17.7% of the resources with no overflow.
- Both partitions stopped at fill with ``DPL-0050 No fillers found for SLVTN``, because repair had used SLVT cells. The fill list now holds the fill and decap cells of all three flavours.

Detailed routing ended with no violation on either partition (analyzer 6,812, 815, 433, then 0 over its iterations; capture 6,630, 1,061, 688, 70, 30, then 0).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - analyzer
     - capture
   * - setup WNS, func, SS
     - +28.3 ps
     - -35.2 ps (68 endpoints)
   * - hold WNS, FF
     - +3.3 ps
     - -1.8 ps (4 endpoints)
   * - clock latency (mean register arrival, SS)
     - 246 ps
     - 370 ps
   * - clock skew / port register skew, SS
     - 37.5 ps / 13.1 ps
     - 105.9 ps / 65.7 ps (limit 52.1)
   * - clock pin slew, TT
     - 58.0 ps
     - 130.8 ps on 5 pins (limit 60)
   * - data slew over the Liberty limit at SS
     - 12 pins, worst 346.6 ps (limit 320)
     - 1 pin, 328.6 ps
   * - utilization (cells, taps and macros over the core)
     - 50.4% (limit 53%)
     - 51.5% (limit 52%)
   * - power, workload at TT
     - 21.2 mW (14.0 mW in the macros)
     - 62.9 mW (59.0 mW in the macros)
   * - static IR drop
     - 0.71% (limit 0.8%)
     - 0.79% (limit 0.8%)
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - gate-level runs, equivalence, crossings
     - pass
     - pass

Verdicts: both SIGNOFF FAIL, because the pending list still named every check as not run. With the list brought to the runs, the analyzer's only misses are the slew of 12 data pins and the missing run record, and the capture's the setup and hold misses above, the port register skew, the clock pin slew and one data pin's slew.

::

   fail setup/func/SS: -0.035247 ns (at least 0), tone_q[39] to u_tone/g_hold[1].u_hold.q[39]$_DFF_P_/D; 68 of 8320 endpoints miss
   fail port_skew/func/SS/clk: 0.065696 ns (at most 0.052084), smp_data_q[137]$_DFF_P_/CLK at 0.436, mean 0.3703
   fail slew/func/TT: 130.83 ps (at most 60), u_ring.u_write_data.q[263]$_DFF_P_/CLK; 5 of 3685 pins over
   fail slew/func/SS: 12 pins over; worst u_correlator/place1943/A 0.3466 ns (at most 0.32)

The capture's setup misses are on ``tone_*`` inputs into the tone hold registers. On the worst, hold repair left two HB4xp67 delay cells ahead of the input buffer (271 ps at SS), which the input's 35% of the period inside the partition cannot carry. The register's clock arrives at 361 ps, next to the mean. The IR figures are estimates, since the SRAMs' power is only what their Liberty states. Both IR drops are within their 0.8% shares, the capture by 0.01 points with the ring row at the edge of its share as the plan review's R6 case expected.

Our own scripts on these databases are reported with the top's in r07.

.. image:: img/analyzer_routed.png

.. image:: img/capture_routed.png
