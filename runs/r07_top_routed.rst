r07: the top routed on the partitions' final views
===================================================

The top was built again from its floorplan on the views that r06 wrote from the partitions' final databases, with its own scan chains stitched after global placement (chains 20 to 22 hold 942, 942 and 943 ``clk`` flops, chain 23 the 96 ``aclk`` flops), the clock spine of ``flow/pangolin/clock_spine.tcl``, routing to M7 and GDS. Three builds were needed. Each took 30 to 50 minutes to GDS at six to twelve threads, most of it in detailed routing, which ended with no violation each time.

First build: the tree builder and the partitions
------------------------------------------------

The first build hung each partition's ``clk`` pin on the tap of the band or channel that it faces and left the tree builder to balance the partitions' insertion delays. Its ``signoff run`` stopped at the netlist: the tap buffers and their nets had the same names (``clk_tap_north``), which Yosys refuses::

   ERROR: Cannot add cell `\clk_tap_channel_1' because a signal with the same name was already created

Flat timing of that build, run by ``make flat-timing`` on all three final netlists with each level's SPEF, showed what the top's own sign-off cannot see, since it times the partitions by their views:

::

   func  slow    setup WNS   -160.9 ps TNS    -3079.2 ps
   func  fast    hold  WNS    -37.8 ps TNS    -2747.3 ps
   shift fast    hold  WNS   -202.3 ps TNS    -6621.1 ps

   clock network delay (propagated)  628.9   (input budget reference, mean over all levels' registers)
   capture_data_q[327]$_DFF_P_/CLK    467.8

The tree builder had put the partitions' pins at the arrival of the top's registers, so the partitions' registers came 250 ps (analyzer) and 430 ps (capture) after the top's, and the mean arrival that the port budgets count from moved with them. The clock tree path in the partitions' views did not enter the tree builder's balance.

Fix
---

- The tap buffers are named ``clk_tap_buffer_*``, apart from their nets.
- The partitions' ``clk`` pins hang on the spine itself, and the tree builder builds only the taps' branches. After the tree, ``flow/pangolin/post_cts.tcl`` measures each tap's registers and each partition's registers (its pin's arrival plus its view's late clock tree path: 248.7 ps for the analyzer, 425.7 ps for the capture at SS) and puts BUFx4 delay buffers ahead of every tap and every partition pin until all come within 8 ps of the latest. The ``aclk`` tree gets the same.

Third build: results
--------------------

After the tree, ``post_cts.tcl`` found the taps' registers at 461 to 580 ps and the partitions' registers at 322 to 466 ps (analyzers) and 728 ps (capture), and brought every branch to 728 ps with 108 delay buffers, 22 of them ahead of ``aclk``. Hold repair after the tree added 3,497 buffers. The spine is one net about 300 um long, and the partitions' pins on it arrived 106 to 302 ps after the edge in the placement estimate. The capture, whose pin is at the far end and whose own tree is the deepest, set the target.

The whole ``signoff run`` of the top (commit b016ffd) took 26 minutes, 14 of them in DRC on 207 of the die's 1,035 windows.

.. list-table::
   :header-rows: 1

   * - figure
     - top, sign-off (partitions by their views)
     - flat timing, all three levels
   * - setup WNS, func, SS
     - -58.7 ps (11 endpoints)
     - -104.7 ps (TNS -1,811.6 ps)
   * - hold WNS, func
     - -61.6 ps at SS, -52.9 ps at FF
     - -52.9 ps at FF
   * - hold WNS, shift, FF
     - -52.9 ps
     - -52.9 ps
   * - clock latency, mean at SS
     - 690 ps (top's registers)
     - 645 ps top, 672 to 726 ps per partition
   * - register skew at SS
     - 334.5 ps; port registers 138.1 ps (limit 52.1)
     - 341.0 ps over the top's registers
   * - clock pin slew, TT
     - 126.9 ps on 15 pins (limit 60)
     -
   * - data slew over the limit, SS
     - 164 pins, worst 708.5 ps at the readout buffer's clock gates
     -
   * - static IR drop
     - VDD 9.1%, VSS 25.0% (limit 1.7%)
     -
   * - DRC
     - 260 M6.W.2, 48 V7.M7.EN.1
     -
   * - routing, LVS, equivalence, gate-level runs, power grid
     - clean
     -
   * - power, workload at TT
     - 162.5 mW (147.8 mW of it in the partitions, each by its own run)
     -
   * - cells
     - 6,395 synthesized, 15,123 placed in the top; 118,479 logic cells over all levels
     -

The flat timing figures come from ``make flat-timing`` and ``make clocks-pangolin`` on the same databases.

Diagnosis
---------

- The top's own registers spread from 498 to 839 ps. The readout buffer's clock gates have 708 ps of slew at their clock pins: the gate balancing moved them onto nets whose wire to them is long, and its estimate of 0.3 ps per um does not hold for a weak leaf driving a long wire. The same branches give the hold misses on the readout buffer's scan inputs and the clock pin slew.
- The west input registers (``west_data_q``) sit at 499 ps against a mean of 637 ps, so the port budgets of the sample inputs lose about 140 ps, which is the setup miss on ``smp_data`` into ``capture_data_q``.
- The IR drop is a grid fault. In the north band the grid has 42 via stacks from the M8 strap down to M6 and M5 for VDD and none for VSS, so the band's ground current runs along the M5 straps from channel 1. The drop map reads 158 to 175 mV on VSS all across the band and under 20 mV on VDD.
- Both DRC rules are in the top's grid: M6 straps wider than the 640 nm that the deck allows, and V7 landings on M7, which carries no strap, without enclosure on two sides.
- Flat timing first showed shift-mode hold misses of up to 277.5 ps from ``scan_en`` to the partitions' clock gates. Those came from the check itself, which gave ``scan_en`` an input delay of 0 to keep the gates' clocks timed; ``scan_en`` stays high through a shift, so the check now takes its paths out of hold. The figure above is after that correction.

These are the closure milestone's work. None of them calls for an RTL change.

Own checks on these databases
-----------------------------

- ``make scan``: all 24 chains of the top shift through (948 to 949 flops in the analyzers' chains, 921 and 922 in the capture's, 942, 942, 943 and 96 in the top's own), and the four chains of each partition alone.
- ``make xcheck``: no control output unknown after reset in 300 cycles.
- ``make utilization-analyzer``, ``utilization-capture``: 50.44% and 51.51%, within 53% and 52%.
- ``make vt-LEVEL``: SLVT 0.3% at every level.
- ``make check-LEVEL``: every item passes at the capture and the top; the analyzer fails one, its routed utilization lying more than 2 points under its 53% target.
- ``make clocks-LEVEL``: the analyzer passes (39.3 ps of skew at SS); the capture (106.8 ps) and the top (341.0 ps) fail.
- ``make flat-timing``: fails as above (shift-mode figures from the corrected check, rerun on the same databases).
- ``make power-sources``: the committed feed points equal those of the grid.

The pending list names each miss with its figure. The configuration also gained an allowance for the ten address and protection inputs that the interface ignores, and lost a crossing entry for shift mode, which sign-off does not search. Both were judged in a run of their own (``signoff run --only structure,crossings``: both pass), and then in a second whole run with ``--record``, which wrote the top's row of ``runs/signoff.csv`` and gave the same figures: 23 checks pass, and slack, clocks, electrical, IR, DRC and levels stay open on the rows of ``signoff/pending``.

.. image:: img/pangolin_routed.png
