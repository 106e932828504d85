r25: the analyzer's SRAM clock buffer on a rail of its own at 1.0 GHz, threshold swaps at the top for flat timing and the hand-off hold
======================================================================================================================================

r24 signed off every level but the analyzer's 1.0 GHz revision, which missed the VDD drop limit and so left the 1.0 GHz top open through its levels check. Two of our own checks also failed: flat timing on one scan chain end, and the hand-off read-back's hold at one stimulus input. r25 mends all three on r24's databases. The base analyzer and capture are r24's and r23's, unchanged. The top's base keeps r24's two closing rounds and gets a new last stage of ten threshold swaps. The 1.0 GHz rounds of the analyzer and the top were run again.

The analyzer's 1.0 GHz drop
---------------------------

Sign-off's drop map of r24 put the worst VDD point at ``clksram_0`` (5.75 mV, 0.821%). The voltage stays within 0.02 mV of that along the rail from x = 83.3 um to the row's end at 85.1 um, across the M5 strap at x = 84 um. So the loss lies in the via stack from that strap down to the M1 rail, not along the rail. Both SRAM clock buffers of the code map's register file draw through that one stack. ``clksram_0`` stands in row 387 (MX) and ``clksram_1`` in row 386 (R0), and the two rows share the VDD rail at y = 105.57 um. Each buffer takes about 14.5 uW at 1.0 GHz.

The analyzer's 1.0 GHz round now moves ``clksram_1`` two rows down, into row 384. That row has the same orientation, and its VDD rail and via stack (y = 105.03 um) serve no other clock driver. The step is ``flow/analyzer/eco_clock.tcl``, which the round sources as its clock step. It takes the nearest free sites and stops if it finds none:

::

   eco_clock: clksram_1 moved from (82.782, 105.300) to (82.620, 104.760) um
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   eco: 1 start instances moved or reshaped, 2 nets to route
   eco: routing pass 0, 211 violations
   eco: routing pass 3, 0 violations
   eco: 2 nets routed, 180 untouched nets whose wires changed

The requirements keep the clock tree's structure in the ECO and count moved instances in its 3%. The move keeps every tree cell, net and sink, so ``signoff/analyzer_eco.toml`` lists ``clksram_1`` under ``[frozen]`` ``except``, with its reason. ``eco/count.tcl`` now lets a tree cell named in ``ECO_CLOCK_MOVES`` take another place but never another master. It passes with ``clksram_1`` named, and without the name it fails as it must:

::

   count analyzer: base 30857 instances, added 0, removed 0, resized 2, moved 1, touched 3 (0.01% against 3.00%)
   PASS eco changes of analyzer
   (ECO_CLOCK_MOVES empty)
   change clock: tree cell clksram_1 was changed or moved
   FAIL eco changes of analyzer: 1 findings

.. list-table::
   :header-rows: 1

   * - analyzer, 1.0 GHz
     - r24
     - r25
   * - VDD drop
     - 0.821% (5.75 mV at ``clksram_0``)
     - 0.714% (5.00 mV at the code map macro; ``clksram_0`` 2.93 mV)
   * - VSS drop
     - 0.706%
     - 0.706%
   * - setup / hold WNS
     - +4.5 / +10.8 ps
     - +4.7 / +10.7 ps
   * - instances touched (sign-off)
     - 0.0068%
     - 0.0102%
   * - verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS, recorded

The first run of r25 failed only on ``record`` (``eco_touched_pct``: 0.0102 against the recorded 0.0068), so the run was repeated with ``--record``.

The top's last stage
--------------------

Both misses lie where the top's session reads a partition through its timing model. Each was timed flat on a copy of the top's netlist with candidate cells renamed to another threshold flavour, using the same SPEF. The sta sessions loaded the design through ``flow/checks/load.tcl``, as ``make flat-timing`` does. The probe script itself is not kept:

- ``scan_out[11]`` (u_analyzer_2's chain end, -10.0 ps at SS on r24). The analyzer's ``BUFx2`` output buffer drives 18.4 fF of the top's wire into ``place11789``. The top's buffers on that tail are ``place11789`` (``BUFx3``, LVT), ``scan_repeater_94``, ``wire8218`` and ``scan_repeater_92`` (RVT). In SLVT they take the path to +63.2 ps. ``scan_out[3]`` (u_analyzer_0, +22.5 ps, the next lowest tail) gets the same treatment and reaches +117.1 ps. Hold at both ports stays at +156.9 ps or more at FF.
- ``stim_in[344]`` reaches ``stim_stage1_q[344]`` through its input buffer ``input794`` (``BUFx2``, LVT) alone. In RVT, flat hold at SS goes from +33.4 to +52.2 ps, and setup stays at +245.6 ps.

These ten swaps are ``flow/pangolin/trim.tcl``. ``flow/flow.mk`` runs it after the closing rounds on the last round's final database (``TRIM_TCL``). It then runs the flow's finishing step and the GDS merge, with a stamp of the rounds' stamp and the script's content. The rounds themselves were not run again, since their stamp is unchanged. The stage stops if any instance is missing, holds another cell than the one named, or would change its footprint or pins. Every swap keeps the footprint, so no wire changed. The top's base signs off as in r24 (setup +7.5 ps, hold +10.4 ps, IR 1.511% / 1.497%, 162.9 mW, SLVT 0.5%). Its worst paths lie elsewhere.

The top's 1.0 GHz round ran again from this base on the analyzer's new 1.0 GHz views. It started at -22.5 ps on 25 endpoints (r24: 26, ``scan_out[11]`` no longer among them), swapped 50 cells (``RSZ-0051 ... 50 VT``), 19 of them hold buffers of another footprint, and routed the whole top again (19,388 nets). In its session it ended at +10.5 ps setup and +10.4 ps hold. ``make eco-count-pangolin`` gives 50 cells (0.19%).

Our checks before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - r24
     - r25
   * - ``make flat-timing``, func SS setup
     - -10.0 ps (``scan_out[11]``), FAIL
     - +7.5 ps, PASS (every mode and corner)
   * - ``make flat-timing-eco``, func SS setup
     - -3.8 ps (``scan_out[11]``), FAIL
     - +2.9 ps, PASS (every mode and corner)
   * - ``make handoff-check-base``, slow model hold at ``stim_in[344]``
     - -0.4 ps, FAIL
     - +14.0 ps, PASS (TT +19.3, FF +21.3 ps)
   * - ``make handoff-check-eco``, the same
     - -0.4 ps, FAIL
     - +14.0 ps, PASS

Flat hold is +11.4 ps at SS and TT and +7.5 ps at FF in both modes of both revisions. Shift setup is +666.8 ps at SS on the base and +666.6 ps at 1.0 GHz. Both hand-off folders were written again (``make handoff-base``, ``make handoff-eco``), and every read-back passes: layout, chains, timing by mode and corner, and Liberty hold at every corner.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup WNS
     - hold WNS
     - IR VDD / VSS
     - power (TT)
   * - analyzer
     - SIGNOFF PASS (r24, database unchanged)
     - +28.5 ps
     - +10.8 ps
     - 0.788% / 0.686%
     - 21.3 mW
   * - analyzer_eco
     - SIGNOFF PASS, recorded
     - +4.7 ps
     - +10.7 ps
     - 0.714% / 0.706%
     - 21.9 mW
   * - capture, capture_eco
     - SIGNOFF PASS (r24's runs, databases unchanged)
     - +32.2 / +16.0 ps
     - +7.3 / +7.3 ps
     - 0.471% / 0.405%
     - 63.1 / 64.0 mW
   * - pangolin
     - SIGNOFF PASS
     - +7.5 ps
     - +10.4 ps
     - 1.511% / 1.497%
     - 162.9 mW
   * - pangolin_eco
     - SIGNOFF PASS
     - +13.4 ps
     - +10.4 ps
     - 1.574% / 1.558%
     - 167.0 mW

The top's 1.0 GHz figures are r24's to within 0.1 ps and 0.1 mW. Its first r25 run failed on power, ir, levels and record, because the analyzer's 1.0 GHz sign-off was run again with ``--record`` while the top's run read that report (``there is no file build/signoff/analyzer_eco/report.json``). Once the analyzer's run had ended, the top's run was repeated and passed. The figures of the base top and the 1.0 GHz top lie within the recorded ones, so neither was run with ``--record``.

Not run
-------

A CI dry run of 7c85f2d (``.ci/run`` on a clean clone with an empty HOME) passed in 27 minutes, next to the top's 1.0 GHz sign-off. Later commits change only the record, the README, the documents, ``signoff/pending`` and ``runs/signoff.csv``.

Release 1.0's ``make signoff`` from a clean checkout was not run on this record. ``make xcheck`` and ``make formal`` read the RTL, which did not change, and were not run. ``make scan`` was not run again, since the swaps change no cell's function. ``make clocks-pangolin`` on r25 gives r24's figures and fails as before. Register skew is 71.1 ps at SS, 67.7 ps at TT and 82.0 ps at FF, and ``aclk``'s mean is 22.9 ps before ``clk``'s at FF. ``make register-clocks`` and ``make scan-inputs`` pass on r25, and ``make scan-inputs-bad`` fails as it must.
