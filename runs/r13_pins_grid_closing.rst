r13: wide partition supply pins, the top's grid at the pins' middle, and the top's closing round
================================================================================================

r12 left the top open on four sign-off checks: the static drop (8.5% on VDD and 9.5% on VSS against 1.7%), hold at FF (-28.0 ps), port register skew (69.6 ps against 52.1) and slew on the stimulus bus (62 pins). This record covers the cause of the drop and its fix at both levels, a closing round on the routed top, and the runs that judge them.

Drop: cause
-----------

Sign-off's drop step gives a hardened partition's whole current to one node tied to the middle of every M5 rectangle of its supply pins (r10). The partitions' pins were 0.12 um M5 straps (3.86 ohm/um at the kit's 0.463 ohm a square) running the partition's whole height, and the top's via stacks landed on them at M8 pairs that were spread evenly over each row, away from the pins' middle. The capture's 90 mA therefore ran along thin M5 from each pin's middle to the nearest stack.

Every figure below is an OpenROAD estimate (``analyze_power_grid``) on a floorplan database of the top, with sign-off's layer and via resistances, sign-off's feed points (``signoff/pangolin_power.toml``) and the partitions' r12 power (21.2 mW per analyzer, 63.2 mW for the capture; the top's own cells left out). On r12's grid it gives 8.47% and 9.41%, against sign-off's 8.47% and 9.45%, so the method tracks sign-off there. The worst node is the capture's in every case.

.. list-table::
   :header-rows: 1

   * - partition pins
     - top grid over the partitions
     - VDD
     - VSS
   * - 0.12 um (r12)
     - r12: M8 pairs every 25 um (ring row) and 50 um, off the pins' middle
     - 8.47%
     - 9.41%
   * - 0.456 um
     - r12
     - 4.33%
     - 5.02%
   * - 0.12 um
     - a pair centred on the pins' middle, others every 25 um (capture) and 40 um (analyzers)
     - 3.60%
     - 3.92%
   * - 0.12 um
     - a pair centred on the pins' middle, others every 12.5 um (capture) and 20 um (analyzers)
     - 3.18%
     - 3.31%
   * - 0.456 um
     - centred pair, 25 and 40 um
     - 1.59%
     - 1.79%
   * - 0.456 um
     - centred pair, 12.5 and 20 um
     - 1.23%
     - 1.42%
   * - 0.408 um (committed)
     - centred pair, 12.5 and 20 um (committed ``flow/pangolin/pdn.tcl``)
     - 1.22%
     - 1.40%

With 0.456 um pins and the centred pairs at 25 and 40 um, setting a group of resistances to nearly zero showed where the capture's 12.5 mV on VSS came from: M5 at zero left 2.0 mV, M8, M9 and V8 at zero 4.5 mV, V5 to V7 at zero 10.9 mV, M6 and M7 at zero 12.4 mV. The pins' own M5 and the sideways path on M8 to the bump columns dominate; denser M8 pairs cut the second.

No grid at the top alone reaches 1.7% with 0.12 um pins (3.2% and 3.3% at best above), so the partitions' straps are widened. M5 may be at most 480 nm wide in the kit's deck, and pdngen takes widths of 24 nm plus steps of 96 nm, which makes 0.408 um the widest. The rails' stacks onto the straps keep at most three cuts a row (``-max_columns 3``), as with the 0.12 um straps.

Drop: fix
---------

- ``flow/common/pdn.tcl``: the partitions' M5 straps are 0.408 um wide, 5.4 um apart per pair, as before.
- ``flow/pangolin/pdn.tcl``: over each partition row, one M8 pair is centred on the pins' middle, read from the partition's abstract (the script stops if the pins' middles differ), and the other pairs stand whole pitches from it: 12.5 um over the capture, 20 um over the analyzers. Each rail's stack then lands 1.3 um from the pins' middle. The bands and channels keep one pair each.

Partitions rebuilt
------------------

Both partitions were built again from their floorplans with the wider straps (flow of commit 44a3746), 6 threads each, side by side: about 40 minutes each to GDS. Global routing had no overflow in either (M5 use 9.9% in the analyzer, 4.9% in the capture).

- Analyzer: SIGNOFF PASS. Setup +17.0 ps (r08: +38.3), hold +10.9 ps, drop 0.63% (r08: 0.80%), utilization 54.5%. The worst setup path is the one the 1.0 GHz path reading names: ``u_window.close_shift[1]`` into ``u_tone.q_saturated_a9[*]``, whose launch clock comes 50 ps after the capture clock.
- Capture: its first sign-off run failed on four checks that r08 passed: setup -23.6 ps (29 endpoints, ``tone_i`` inputs into ``u_tone/g_hold``), slew on 65 pins at SS (the scan-enable tree, worst ``u_ring.u_read_data.u_clock_gate.u_icg/SE`` at 594 ps), clock pin slew at TT on 2 registers (``u_ring.u_write_data.q[140]`` at 88.5 ps against 60; at SS its pin saw 102.8 ps where its leaf driver gave 66.9 ps, so the wire to it was the cause), and the record. The capture therefore ends with the closing round too (below), with ``flow/capture/close_clock.tcl`` putting a BUFx4 repeater beside each register whose clock pin sees more than 70 ps at SS behind a wire, or sizing up the driver where the driver is the cause.

Closing round
-------------

``make close-LEVEL`` (``flow/flow.mk``) runs ``eco/eco.tcl`` at the base period on the level's routed, extracted database, in ``build/LEVEL/close``. In one incremental session it reads the final SPEF for every old net and estimates new ones, then:

1. ``close_clock.tcl`` of the level, if any. The top's measures each tap's registers (through the clock gates), each partition's registers (its clk pin plus its slow view's insertion delay) and aclk's registers on the extracted parasitics, and puts BUFx4 delay buffers ahead of each branch that arrives more than 15 ps before the mean of the top's registers. Late branches stay as they are.
2. ``repair_design`` with the flow's 20% slew and capacitance margins; clock gates are freed for it, since their enable pins are loads of signal nets.
3. Setup repair to +5 ps (threshold swaps, then sizing, then buffering), and hold repair to ``CLOSE_HOLD_MARGIN`` (10 ps), with at most 5% of the instances added as buffers. The clock tree's nets, buffers and gates are dont_touch here.
4. Legal placement with every unchanged cell locked, the whole block routed again on its global routes, fill, supplies, and the flow's own final report, extraction and GDS merge.

Two faults were found in trials of the round and fixed before the runs below: ``global_connect`` skipped the new clock buffers while they were still marked dont_touch (ODB-0383, 15 buffers without supplies), and ``repair_design`` stopped (RSZ-3006) on the capture's scan-enable net, whose loads include a clock gate's SE pin.

A trial on r12's top (its databases and the r08 views) showed what one round does: the clock step put 15 delay buffers ahead of nine branches (the west strip's north tap from 614.3 to 691.8 ps, analyzer 0 from 640.7 to 692.9 ps, aclk from 631.5 to 681.2 ps at SS with 5% derate, against a mean of 688.8 ps), slew repair inserted 210 buffers on 275 slew violations, two threshold swaps met setup (+11.5 ps) and 269 hold buffers met hold (+8.4 ps), all on the session's parasitics. After the whole block was routed again and extracted, the flow's final report read setup -8.2 ps (into ``u_analyzer_1/clk``'s branch) and hold -17.7 ps (``u_reg_bridge.core_rdata`` to ``u_axi_slave.s_axi_rdata``, a clk-to-aclk path): routing everything again moves every wire a little. So the top takes two rounds, the second starting from the first one's extracted database.

The capture's closing round
---------------------------

``make close-capture`` on the capture of this run: the clock step put a BUFx4 repeater beside ``u_ring.u_read_data.q[213]`` (79.5 to 13.5 ps at SS) and ``u_ring.u_write_data.q[140]`` (102.8 to 14.3 ps); slew repair found 2 violations and inserted 3 buffers; threshold swaps met setup (-24.1 to +6.3 ps) and hold stayed at +10.9 ps, all on the session's parasitics. The whole capture was then routed again (4 threads). Its detailed route came down to 6 violations by the 6th iteration and stayed there; the 10th iteration ran for more than 27 minutes, and the round was stopped at that point so that the top could go on. The capture's databases of this run are therefore those of its flow without the round, and its sign-off stands as above (FAIL: setup, slew, clock pin slew, record). Why slew repair found 2 violations where sign-off counts 65 pins over on the same tree is not yet read.

Top
---

The top was built from synthesis on the partitions' views of this run (flow of commit 44a3746, 8 threads, about 45 minutes to GDS), then given two closing rounds (12 threads, about 30 minutes each). The first attempt at the round stopped in legalization (DPL-0033, fixed above), so round 1 below is the second attempt. Both rounds ran the eco.tcl of commit ebd1457 from a copy; round 1 was started by hand with the same steps as the recipe.

Round 1, in its session: the clock step found the branches within 15 ps of the mean of 645.5 ps except ``west_channel_2`` (623.6 ps) and ``channel_1`` (623.7 ps), one delay buffer each; slew repair inserted 233 buffers on 249 violations, twelve threshold swaps met setup (-65.4 to +6.8 ps), and 100 hold buffers left one endpoint at -2.8 ps (``stim_stage1_q[57]``). Round 2 started at setup -28.0 ps (sign-off read -27.8 ps on round 1) and met setup at +6.0 ps and hold at +1.7 ps in its session, with 301 nets changed.

Sign-off of round 1 (``--out build/so_pangolin_round1``, stopped in DRC when round 2 was ready):

::

   OPEN  slack       fail setup/func/SS: -0.027763 ns, smp_data[13] to capture_data_q[13]$_DFF_P_/D; 7 of 7138 endpoints miss
   OPEN  electrical  fail slew/func/SS: 7 pins over; worst _6213_/A 0.3637 ns (at most 0.32), stim_stage1_q[198]$_DFF_P_/D 0.359 ns
   OPEN  ir          fail drop/VSS: 1.9701 % (at most 1.7), 13.8 mV at place7171 (5.724, 246.78)
   clocks            port register skew within the limit (only the stale pending row failed)
   hold, routing, LVS, equivalence, gate-level simulation, power: pass; VDD drop within 1.7%

The drop at the partitions' nodes is now within the limit on both rails; the worst VSS node is a top cell in the west strip, whose only M5 pair carries the sample registers' current along M1 and M2 rails.

Sign-off of round 2 (the top's final databases of this run, ``build/signoff/pangolin``, 12 threads):

::

   OPEN  slack       fail setup/func/SS: -0.019161 ns, smp_data[13] to capture_data_q[13]$_DFF_P_/D; 5 of 7138 endpoints miss, by 0.04821 ns in all
   OPEN  electrical  fail slew/func/SS: 3 pins over; worst stim_stage1_q[337]$_DFF_P_/D 0.3441 ns (at most 0.32), stim_stage1_q[218]$_DFF_P_/D 0.3372 ns
   OPEN  ir          fail drop/VDD: 1.8373 % (at most 1.7), 12.9 mV at wire13041 (114.21, 379.35)
                     fail drop/VSS: 2.1717 % (at most 1.7), 15.2 mV at wire13040 (114.21, 379.62)
   FAIL  drc         fail rule/M4.W.3: 2001 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (178.46, 141.02) in pangolin, (178.39, 140.64), (177.98, 140.64) and 1998 more; stock blocks have none
   OPEN  levels      fail capture: build/signoff/capture/report.json says OPEN
   PASS  clocks, routing, lvs, equiv, gatesim, power, structure, crossings, sdc, constrained, exceptions, bench, coverage, mutants, goals
   SIGNOFF FAIL pangolin (not signed off): 24 passed; failed: drc; open: ir, slack, electrical, levels

- Hold passes at every corner in both modes, worst +7.4 ps (r12: -28.0 ps at FF on 147 endpoints).
- DRC: M4.W.3 is new (r12 had no marker in a judged rule). The first marker lies inside the capture at (170.26, 128.06) um of its own frame, on a ``VIA45_1_7_58_58`` array: with the 0.408 um straps, pdngen joins the SRAMs' M4 supply bars to M5 by arrays whose M4 is 0.408 x 0.096 um, and 96 nm is four times M4's 24 nm minimum, which the rule bars. The capture holds 4,272 of them and the analyzer 806 (0.12 um straps gave 0.046 um). The partitions' own runs drew 36 of 130 windows and met none of them, so the analyzer's SIGNOFF PASS stands on windows that missed these vias. The deck ran on 194 of the top's 968 windows.
- Port register skew and clock pin slew pass (r12: 69.6 ps against 52.1 ps).
- Setup: five west sample inputs miss by up to 19.2 ps. Their paths run from the pin through two hold buffers (about 105 ps each at SS) and an input buffer into a long net that slew repair split into two buffers; each round met them in its session (+6.8 and +6.0 ps), and each full reroute took back more than the margin.
- Slew: three stimulus-bus stage-1 inputs (r12: 62 pins).
- Drop: the partitions' nodes are within 1.7% on both rails (the capture's at 7.7 mV and 10.2 mV, the analyzers' at up to 7.5 mV). The worst nodes are two BUFx6f repair buffers of round 2 in the vertical channel at y = 379 um, 3.3 uW each, on the channel's single M5 pair. ``flow/pangolin/ir_ring_row.tcl`` reads 1.10% (VDD) and 1.46% (VSS) over the ring row (review finding R6; plan estimate 1.1%).
- A first sign-off of round 2 started while the capture's own run was writing its folder, and took the capture's power as 0 (``u_capture`` 0.0 W in ``ir/VDD.tcl``): its drop at the capture's node read 0.2 mV. That run was stopped and run again once the capture's run had ended; the figures above are from the second.

Own checks on the final databases of this run
---------------------------------------------

::

   make flat-timing      func slow setup WNS -22.1 ps (smp_data[13] to capture_data_q[13]); func fast hold +7.2 ps; func typical +73.3 / +12.7 ps;
                         shift slow +2111.0 ps, shift fast hold +4.2 ps, shift typical +2355.2 / +8.8 ps: FAIL (setup only)
   make clocks-pangolin  slow: registers over all levels 589.9 to 703.2 ps, skew 113.3 ps (r12: 143.5 ps); fast: aclk mean 20.9 ps before clk's (limit 20): FAIL
   make clocks-capture   slow: skew 78.2 ps against 60 ps: FAIL; fast 44.6 ps, typical 50.4 ps
   make clocks-analyzer  PASS (41.8 ps at SS)
   vt-*                  SLVT 0.2% (analyzer), 0.2% (capture), 0.3% (top): PASS
   utilization-*         54.51% and 53.26%: PASS
   check-analyzer, check-capture: PASS
   check-pangolin        FAIL: 1 of 512 stimulus bits (442) has no stage-2 flop within the tracer's six cells: after the closing rounds its stage-1 output drives a slew buffer (load_slew13172) and hold buffers before its stage-2 flop. Its placement was not read further.
   power-sources         PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - top setup WNS at SS (ps)
     - -12.9 (2 endpoints)
     - -19.2 (5)
   * - top hold WNS at FF (ps)
     - -28.0 (147)
     - met
   * - port register skew
     - 69.6 ps, fail
     - pass
   * - slew pins over the limit at SS
     - 62
     - 3
   * - top drop VDD / VSS
     - 8.47% / 9.45%
     - 1.84% / 2.17%
   * - capture node drop VDD / VSS
     - 8.47% / 9.45%
     - 1.10% / 1.46%
   * - flat setup / hold WNS (ps)
     - -17.5 / -43.4
     - -22.1 / +7.2
   * - register skew over all levels (ps)
     - 143.5
     - 113.3
   * - analyzer setup / hold / drop
     - +38.3 / +11.3 ps / 0.80%
     - +17.0 / +10.9 ps / 0.63%
   * - capture setup / hold / drop
     - +36.9 / +10.1 ps / 0.67%
     - -23.6 / +9.3 ps / 0.66%

Not done in this run
--------------------

- The fix of the M4.W.3 arrays (the SRAM grids' M4-M5 connection limited to arrays whose M4 is not an even multiple of 24 nm), a rebuild of both partitions and a whole-die DRC of each.
- The capture's closing round (its detailed route did not converge in the time left) and so the capture's and the top's sign-off.
- The west strip and vertical channel carry one M5 pair each, and the closing round's repair buffers landed there; the next grid step is a second pair in each strip, which needs the top rebuilt from its floorplan.
- The closing round routes the whole block again; routing only the changed nets would keep the session's slack, but the 1.0 GHz trial stopped on DRT-1231 that way (r06).
