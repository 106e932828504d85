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
