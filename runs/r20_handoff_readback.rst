r20: rounds that keep their wires, clock trees without loadless buffers, one port reference, the hand-off read back
====================================================================================================================

This record covers one rebuild of every level from the RTL of 963a448 on a new machine, with four changes to the flow: the clock steps remove the buffers that a moved sink leaves without load, the ECO rounds keep every signed-off wire whose net kept its pins, flat timing counts the top's port budgets from the same register as the top's sign-off, and each revision's hand-off folder is read back. Thread counts are the pinned ones (partitions six, top eight, closing rounds twelve, ECO rounds four). The partitions' figures come from commits 145e1bd to 36eaadd, which change nothing that they read after their layout.

Clock buffers without load
--------------------------

The clock steps move clock gates and SRAM clock buffers to the tree net whose arrival suits them best (``balance_clock_sinks``), and the top's moves a late gate up its tap's delay chain. A move takes the sink off its old net, and where the sink was that net's only load, the buffers that fed it stayed behind with nothing to drive. On the CTS databases of the old flow the analyzer had three such leaf buffers (``clkbuf_leaf_3_clk`` to ``clkbuf_leaf_5_clk``), the capture four of the tree builder's delay buffers (``u_registers/delaybuf_4_clk``, ``_7_``, ``_16_`` and ``delaybuf_8_clk``), and r19's top two (``clkbuf_1_1__f_clk_tap_south`` and a delay buffer ahead of the readout buffer's slice-0 gate).

Fix: ``clock_prune`` in ``flow/common/balance_clock.tcl`` removes a vacated net's driver and walks up the chain while each net above is left without load. It runs once each balancing pass has ended, since the pass's candidate list may still name a net that it would remove. The CTS logs of this build:

::

   analyzer   [INFO FLW-0907] Clock tree: 1 buffers without load removed.   (three times)
   capture    13 buffers removed in all, in chains of 1 to 5
   top        [INFO FLW-0907] Clock tree: 1 buffers without load removed.

Our clock check now fails on a buffer, inverter, hold buffer or gate that a clock reaches and whose output drives no pin. The tree builder's dummy loads (``clkload*``, output left open by design) are counted apart. ``make clocks-bad`` gives the check the analyzer's final netlist with ``clkbuf_leaf_0_clk`` driving a net of its own:

::

   analyzer typical clock cells 1069, dummy loads 372, without load 1: clkbuf_leaf_0_clk
   analyzer typical: 1 clock cells drive no load, first clkbuf_leaf_0_clk
   PASS the clock check fails on a clock buffer without load

The first version judged clock cells by OpenSTA's ``is_clock``, which holds only at register clock pins, and saw the 32 clock gates alone. A cell is now on a clock network when a clock reaches its input. On the final databases:

::

   analyzer slow    clock cells 1101, dummy loads 377, without load 0
   capture slow     clock cells 1162, dummy loads 328, without load 0

Rounds that route only what changed
-----------------------------------

Until r19 every ECO and closing round removed every signal wire once one net changed and routed the whole block again. The first trial of an incremental route (r06) had stopped with DRT-1231. Three attempts in this build:

1. The changed nets lose their wires and the router's own schedule routes them (a trial version of ``eco/eco.tcl``, not committed). The analyzer's 1.0 GHz round (24 threshold swaps, 64 nets) stopped in the router's third pass, and the capture's closing round (351 nets) in its first:

   ::

      [ERROR DRT-1231] Pin u_results.latched_square\[8\]$_DFF_P_/D does not have access point
      [ERROR DRT-1231] Pin u_registers/g_stage\[0\].u_mask_high.q\[18\]$_SDFF_PP0_/SE does not have access point

   The first pin's net (``square_total[8]``) and cell were untouched and no edited cell stood near it. Its access point was in the database before the route, and ``pin_access`` gives every pin of the edited database one, with or without the wires. The router's first three passes rip up no net that came routed, yet a worker still takes in such a net's pins and keeps only the access points inside its own box, and it stops when none is left (``FlexDRWorker::initNet_term_helper``).
2. The routes are stepped by hand (``detailed_route -single_step_dr``, ``drt::step_dr``): one pass that routes only the nets without wires, then passes that rip up only what a violation touches, with the router's own costs. On the analyzer's edited database this converged (386, 84, 3, 0 violations in four passes) and moved 316 untouched nets. The capture's closing round stopped in the first pass on the same scan-enable pin as above. That pin spans the SDFHx1 on M2 (1.0 um), its access point lies at the cell's west end, and its net had been rebuffered by the round's electrical repair.
3. Access points computed again before the incremental global route, as the flow's own global route does: the capture's closing round stopped on the same pin.

What stays: every round takes the signal wires off their nets once the global router has read them (taken off before, they left it a whole capture to route, which it finished congested, GRT-0116), and gives each wire back where its net kept its pins. A threshold swap keeps the footprint and the pins, so the 1.0 GHz rounds, all swaps, route nothing. A round that must route uses the stepped passes of attempt 2. The closing rounds route the whole block again once any net changes (``ECO_FULL_ROUTE=1`` in ``flow/flow.mk``); this stays open in ``signoff/pending`` (row ``close-route``).

Each round writes ``eco_nets.rpt`` (instances added, resized or moved, nets routed, untouched nets whose wires changed), and ``make eco-endpoints-LEVEL`` and ``make close-endpoints-LEVEL`` compare every endpoint outside the fan-out of the round's edited instances before and after, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - round
     - edited instances
     - nets routed
     - untouched nets with new wires
     - untouched endpoints
     - largest change on them
   * - analyzer, 1.0 GHz
     - 24 swaps
     - 0
     - 0
     - 10,228 of 11,882
     - 0.00 ps
   * - capture, 1.0 GHz
     - 4 swaps
     - 0
     - 0
     - 10,132 of 12,387
     - 0.00 ps
   * - capture, closing round
     - 175
     - 20,997 (whole block)
     - every wire
     - 8,310 of 12,387
     - 25.2 ps at SS (setup of ``u_registers/u_held_timestamps.q[184]``, 455.0 to 429.8 ps)

The partitions
--------------

Both partitions were built again (the clock prune changes their trees). Sign-off, each run with ``--record``:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup WNS
     - hold WNS
     - ECO changes
   * - analyzer
     - SIGNOFF PASS
     - +20.6 ps
     - +9.7 ps
     -
   * - analyzer_eco (1.0 ns)
     - SIGNOFF PASS
     - +16.2 ps
     - +9.7 ps
     - 24 resized (0.08%)
   * - capture
     - SIGNOFF PASS
     - +32.2 ps
     - +7.3 ps
     -
   * - capture_eco (1.0 ns)
     - SIGNOFF PASS
     - +16.0 ps
     - +7.3 ps
     - 4 resized (0.02%)

The analyzer's base missed 1.0 ns by 21.1 ps on 32 endpoints (r19's by 24.7 ps on 31) and its round took 24 swaps where r16's took 7. Our clock check passes on the analyzer and fails on the capture at SS with 71.0 ps of register skew (383.5 to 454.6 ps) against 60 ps, the best figure of that row so far (r08: 72.9 ps).

The top's closing round
-----------------------

The top was built again on the new partitions (commit 145e1bd; flow final setup -6.8 ps and hold -14.7 ps on 40 endpoints before its closing round, on extracted parasitics). Its round was run four times, each on the same flow database:

.. list-table::
   :header-rows: 1

   * - round
     - clock step
     - after hold repair
     - outcome
   * - 1 (r19's rules)
     - channel 1's tap from 19.4 ps early to 7.4 ps late with one buffer; every branch within half a buffer of 686.3 ps at SS
     - -8.4 ps on 21 endpoints, all stimulus stage-1 flops (257 hold buffers, RSZ-0064)
     - flat timing at FF: hold -4.8 ps (``stim_in[62]`` to ``stim_stage1_q[62]``); the west inputs +14.8 ps
   * - 2 (no branch past the mean by more than 5 ps)
     - channel 1's tap, the analyzers 2 and 3 and two more taps keep no buffer (the analyzers at 668.5 and 667.3 ps)
     - +9.5 ps, no failing endpoint
     - flat timing: setup -42.4 ps at SS (``scan_in[8]`` to ``u_analyzer_2/.../square_sum_a6[18]/SI``, the analyzer's clock 18 ps early), hold -0.4 ps in func and -8.4 ps in shift at SS (``s_axi_wvalid`` to ``u_axi_slave.request_target[0]``)
   * - 3 (rule 2 for the top's own taps only, hold repaired 20 ps past zero)
     -
     - stopped at the buffer limit (1196 hold buffers, RSZ-0060)
     - no database
   * - 4 (rule 2 for the top's own taps only, hold 10 ps past zero)
     - channel 1's tap keeps no buffer, the partitions keep theirs
     - +9.5 ps, no failing endpoint
     - see below

Round 1's flat reading at FF in func, with the new reference: the top's 2,827 clk registers average 416.2 ps, and the reference is ``capture_data_q[343]`` (0.0 ps from the mean). So the top's copy of the samples for the capture sits at the mean, not among the late registers. An input delay counted from a register's clock gets no reconvergence credit in OpenSTA (0.0 ps in the report), and none is due: the outside register that launches the data hangs on the chip's tree, not on the block's trunk.

The shift mode's references differ from the functional ones, because fewer registers are clocked in shift (2,368 on clk and 13 on aclk at the top): at SS the aclk reference lies at 636.9 ps in shift and 643.3 ps in func. The round repairs hold in the functional mode alone, which left round 2's AXI inputs 8.4 ps short in shift.

The fourth round, judged
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pangolin.toml -j 6 --record`` (commit a4170f1):

::

   SIGNOFF FAIL pangolin (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   fail port_skew/func/SS/clk: 0.059561 ns (at most 0.052084), u_readout_buffer.failed_q$_SDFFE_PN0P_/CLK at 0.7085, mean 0.649; 1 of 1842 port registers over
   figures: setup_slack_ns=0.046803 hold_slack_ns=5.7e-05 power_mw=162.69 die_area_um2=95848

Every other check passes, slack included (setup +46.8 ps, hold +0.06 ps). The 1.0 GHz round on this base changed nothing (0 nets routed, 0 instances touched), and ``signoff run signoff/pangolin_eco.toml -j 4 --record`` fails on the same register and passes every other check: ``SIGNOFF FAIL pangolin_eco (not signed off): 29 passed; failed: clocks``, setup +13.0 ps at 1.0 ns, hold +0.06 ps, 166.75 mW, 0% touched. The fourth round keeps the top's own taps at or before the mean, so the mean fell to 649.0 ps at SS while the late registers stayed. r19's top, whose round carried every branch within half a buffer of the mean, passed this check. The register's own branch was not read in this record.

Flat timing on the fourth round (``make flat-timing``), with the reference register of each corner:

::

   port reference clk slow: mean of 2827 top registers 649.0 ps, u_reg_bridge.middle_capture_rdata_q[1]/CLK at 1.4 ps off
   func  slow    setup WNS     20.6 ps   hold  WNS      0.1 ps
   func  typical setup WNS    114.5 ps   hold  WNS      4.1 ps
   func  fast    setup WNS    166.2 ps   hold  WNS      0.3 ps
   shift slow    setup WNS   2098.8 ps   hold  WNS     -9.8 ps   (stim_in[62] to stim_stage1_q[62])
   shift typical setup WNS   2348.1 ps   hold  WNS     -3.9 ps
   shift fast    setup WNS   2484.4 ps   hold  WNS     -3.3 ps

The functional mode passes at every corner. In shift, 2,368 of the top's 2,827 clk registers are clocked in flat timing and their reference lies 9.3 ps earlier at SS (639.7 ps), so the stimulus inputs, which the round left at +0.1 ps in func, miss by as much. The top's own sign-off passes hold in shift on the same database; the two sessions' shift references were not compared in this record. Flat timing of the 1.0 GHz revision was not run.

Our clock check on the whole block: 6,322 clock cells, 2,018 dummy loads, none without load; register skew 120.2 ps at SS (603.3 to 723.4 ps) against 60 ps, and aclk's mean 23.6 ps before clk's at FF against 20 ps.

The hand-off read back
----------------------

``make handoff-base`` wrote the base folder from the fourth round, with the SDC per mode and corner, and ``make handoff-check-base`` read it back (read-back scripts of commit 0a40279):

::

   PASS handoff layout analyzer / capture / pangolin
   PASS handoff chains: 24 chains, 21788 scan flops, every entry as listed
   PASS handoff timing func slow ... shift fast          (six runs)
   west   420 ports, worst smp_data[179]   hold 337.0 ps, reference 388.4 ps, margin +51.4 ps, 0 misses   (FF)
   north  581 ports, worst stim_in[62]     hold 342.1 ps, reference 388.4 ps, margin +46.3 ps, 0 misses
   east    25 ports, worst scan_in[20]     hold 333.6 ps, reference 388.4 ps, margin +54.8 ps, 0 misses, 4 exempt
   PASS handoff timing against the flat check (build/checks/flat)
   PASS handoff read-back base

Every figure of the read-back's timing equals our flat timing's (difference 0.0 ps against a tolerance of 0.1 ps): with one SDC per corner, both name the same reference register. The first read of the models' hold arcs failed on ``scan_en`` and ``scan_mode``, which the functional SDC holds at 0 and gives no input delay; a port held constant by the mode's case analysis now counts as one without a hold check. ``make handoff-check-bad``:

::

   PASS bad case lef-pin: failed as expected: analyzer: LEF pin clk M5 (50.504 120.336) (50.528 120.420): no GDS pin box there
   PASS bad case chain: failed as expected: entry 0: listed "1 949 1", traced "0 948 0"
   PASS bad case hold: failed as expected: miss s_axi_arvalid aclk hold 438.4 ps, reference 350.0 ps, margin -88.5 ps
   PASS bad case sdc-line: failed as expected: ... invalid command name "set_input_delay_budget"
   PASS bad case spef: failed as expected: func fast: no SPEF for u_analyzer_0 at build/rb_bad/spef/analyzer/analyzer.spef
   PASS every bad case failed on its fault

The 1.0 GHz hand-off was not written in this record.

What failed or went unchecked
-----------------------------

- The top of r20 fails sign-off's port register skew on one register (above), in both revisions; release 1.0's top stays the last signed-off one.
- Flat timing misses hold in shift on the stimulus inputs (-9.8 ps at SS); the 1.0 GHz revision's flat timing and hand-off were not run.
- The closing rounds still route the whole block once a net changes (``signoff/pending``, row ``close-route``).
- ``make scan``, ``make xcheck``, ``make formal``, ``power-sources`` and the check, SLVT and utilization scripts of the top were not run on r20's top.
- No ``make signoff`` from a clean checkout was run: the release run of 1.1 is still to be made.
