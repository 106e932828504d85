r05: partition clock trees
==========================

The first trees were built by the flow's tree builder with the SRAM clock pins taken off it and put back on the nearest leaf afterwards, as the kit notes advise. Arrivals below are at SS from the tree databases with placement parasitics, measured by ``flow/common/clock_report.tcl``.

First trees
-----------

The capture's gated registers arrived 395 to 513 ps after the clock edge against a mean of 400 ps for the free ones. Setup repair stopped on 878 endpoints with 322 ps of setup skew, and hold repair added 2,854 buffers:

::

   428.83 source latency u_registers/u_request.q[39]$_DFF_P_/CLK ^
  -131.00 target latency u_log.u_log_ram/u_macro/clk ^
   321.94 setup skew
   [WARNING RSZ-0062] Unable to repair all setup violations.

The tree builder takes the clock gates as sinks of one tree and builds each gate's branch below it, so a gate with 3 registers and one with 388 sit on the same level. It then adds delay buffers (six of about 30 ps in the capture) to bring the register tree to the gates' tree. The analyzer showed the same on a smaller scale: gated branches from 272 to 334 ps against 279 ps for the free registers.

The setup repair also spent its iterations on the clock gates' test enables. ``scan_en`` had half the period as input delay in the flow, and the gates' clocks are the earliest in the partition. Sign-off holds ``scan_en`` constant in each of its modes, so those paths are timed in neither.

Fixes
-----

- ``flow/common/balance_clock.tcl`` moves each clock gate, after the tree, to the tree net whose arrival, plus its own branch's delay and an estimate of the new wire's delay (0.3 ps per um past 20 um), best meets the registers' mean arrival. Two passes settle the loads.
- Each SRAM clock pin gets a BUFx4 of its own beside the macro, balanced the same way to 100 ps ahead of the registers' mean, which gives the macros' 50 ps input hold without buffers on most inputs.
- The tree builder's own delay buffers are off (``-delay_buffer_derate 0``).
- The flow's constraints give ``scan_en`` a fifth of the period as input delay.

The first version of the balancing chose nets by arrival alone and left the analyzer's tone output branch (48 registers whose gate stood far from any early net) at 422 ps against a mean of 287 ps. A sign error also put the SRAMs 100 ps late instead of early, which the capture's hold repair showed at -158 ps on the ring's write data. Both were fixed before the routed run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - analyzer, first tree
     - analyzer, balanced
     - capture, first tree
     - capture, balanced
   * - registers' mean arrival
     - 279 ps
     - 287 ps
     - 400 ps
     - 420 ps
   * - gated branches' means
     - 272 to 334 ps
     - 265 to 304 ps
     - 395 to 513 ps
     - 405 to 432 ps
   * - SRAM clock pins
     - 164 ps (coefficient RAM, on a leaf)
     - 186 to 190 ps
     - 131 ps (log, on the root net)
     - 278 to 317 ps (ring), 311 ps (log)
   * - setup after repair
     - met
     - met
     - 878 endpoints missed
     - met
   * - hold buffers
     - 186
     - 1,245 (+2.2% area)
     - 2,854
     - +2.1% area

The balanced figures are from the tree databases of commit aa9e63e. Most of the analyzer's hold buffers sit on scan inputs, where a chain stitched by location joins flops of different branches and the fast corner's clock-to-output (about 30 ps) does not cover 8 ps of uncertainty, the 10 ps repair margin and the branch mismatch. Reordering the chains by branch after the tree would remove most of them. It is not done.
