r03: partition views and the top placed on them
===============================================

The top was first placed on views written by hand from older, larger partition outlines (a 251 x 503 um die). This run writes the partitions' views from their placed databases with ``make -f flow/flow.mk LEVEL=NAME views``, derives the top's floorplan from them, and places the top, all from commit d18f92b at four threads.

Faults found on the way
-----------------------

- The new supply check of ``flow/check_floorplan.tcl`` (every instance's supply pins on a supply net) failed on both partitions: 2,098 pins in the analyzer and 3,468 in the capture were open, on buffers that placement and repair insert after the grid's ``global_connect``. ``flow/common/post_place.tcl`` now runs ``global_connect`` after detailed placement at every level. The checks then pass (analyzer 36 of 36, capture 60 of 60, top 51 of 51).
- The top's placement stopped with RSZ-2008 on ``scan_en``: each partition's pin showed 4.5 to 4.6 pF, because the partitions' flow read ``scan_en`` under case analysis and repair leaves such a net unbuffered. The partitions now read ``flow/NAME/flow.sdc``, the functional constraints with ``scan_en`` free, as the top already did, and the pin is 3.1 fF in the new views. Sign-off still holds ``scan_en`` by case analysis in each mode.
- Each view corner is written in an openroad session of its own with only that corner's libraries, from the stage's SDC without the clock port's driving cell. ``tb_trig``'s clock-to-output reads 210, 143 and 106 ps at SS, TT and FF.

Top floorplan
-------------

``flow/pangolin/geometry.tcl`` derives the die and the partition origins from the partitions' masters. The die is 223.776 x 449.280 um (1:2.008). Channel 1 is 11.34 um, channel 2 11.88 um and the vertical channel 11.61 um. The capture is narrower than the analyzer pair, so a pocket of 23.6 x 130.7 um is left east of it, and the exact 1:2 outline makes the north band 37 um tall where about 12 um would serve its logic. A capture of the analyzer pair's width (about 210 x 116 um) would fill the pocket; we decide it with the first routed capture.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - analyzer
     - capture
     - top
   * - setup WNS / TNS at SS
     - +57.0 ps / 0
     - +153.7 ps / 0
     - +183.0 ps / 0
   * - hold WNS at FF, ideal clocks
     - -20.6 ps
     - -11.9 ps
     - +0.3 ps
   * - placed utilization (projected routed)
     - 48.1% (52.8%)
     - 49.7% (52.3%)
     - 
   * - placed cells, taps included
     - 
     - 
     - 19,707 of its own
   * - SLVT share
     - 0.0%
     - 0.0%
     - 0.0%
   * - floorplan and scan check
     - 36 passed
     - 60 passed
     - 51 passed

The top's worst path is inside the readout buffer, from its word address register to the read data register (``u_readout_buffer.addr_q[0]`` to ``reg_rdata[5]``, +183.0 ps). Paths into the partitions are timed through their views. Global routing of the top placed before the scan-enable fix reported no overflow, with 22% of M7 in use; it was not repeated on this placement. All 1,024 stimulus flops are fixed in channels 1 and 2 under their M7 tracks.

.. image:: img/pangolin_placed.png
   :width: 40%

The top's entry of the check was seen to fail on a copy of the configuration with ``MAX_ROUTING_LAYER M9`` (one failure) and on a database with ``u_analyzer_1`` moved by 4.3 um and mirrored (six failures: not fixed, outside the core, pins off track, not R0, the vertical channel 15.93 um wide, halo intrusions). The SLVT check (``flow/check_vt.tcl``) failed as it should with a limit below the measured share and on a missing database.

``signoff run signoff/pangolin.toml --early build/pangolin/placed.odb`` gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing, with the partitions' views in place.

Open
----

- The views come from placed databases, with an unbuffered clock (a 1.1 pF ``clk`` pin). They must be written again from the final databases.
- ``flow/pangolin/scan_enable.tcl`` still gives each partition's ``scan_en`` pin its own ``BUFx24``, a stopgap from before the partitions buffered the net. It can go once a run shows it is not needed.
- The top's own four scan chains are not stitched yet.
- ``geometry.tcl`` keeps the ring row's height (86 um) as a constant, since the capture's abstract does not show its macros.
