r23: AXI handshake at aresetn, sync_start at a window's last sample, shift constraints that clock every register
===================================================================================================================

Three faults were repaired together and every level was laid out again from synthesis: two in the RTL, one in the shift constraints. The machine's build folder was empty at the start, so r22's databases were not available for an ECO, and both RTL repairs change logic in a partition and in the top. The run used the flow of f27f991 unchanged, with the RTL of 68c1558 (``make -j3 layout``, partitions at six threads each, the top at eight, its closing rounds at twelve, the partitions' 1.0 GHz rounds at four).

The repairs
-----------

``rtl/top/axi_slave.sv`` (68c1558). The slave loads its holding registers in the cycle in which it first sees the valids and raises the readies one cycle later (DECODE). DECODE sent the request to the core without looking at the valids again, so a transfer whose valids fell before the readies rose was carried out. That happens when ``aresetn`` falls while the valids wait: the master drops them at once, and the slave sees the reset only two ``aclk`` edges later through its synchronizer. DECODE now goes back to IDLE with no request and no response when the valids are no longer high. The testbench's ``reset_axi`` run now presents a write to SCRATCH, a write to HOLDOFF and a read of ``READOUT_DATA[0]`` for one ``aclk`` cycle and then resets the master with ``aresetn``. On the RTL of f27f991 it fails on all three:

::

   BENCH FAIL axi_reset_valid cycle 102: SCRATCH after a write withdrawn by aresetn: 0x000c reads 0x0000bad0, expected 0x00001000 (mask 0xffffffff)
   BENCH FAIL axi_reset_valid cycle 172: HOLDOFF after a write withdrawn by aresetn: 0x501c reads 0x0000bad0, expected 0x00000100 (mask 0xffffffff)
   BENCH FAIL axi_reset_valid cycle 410: READOUT_STATUS after a read withdrawn by aresetn: 0x0014 reads 0x00000001, expected 0x00000000 (mask 0xffffffff)

``rtl/analyzer/window_control.sv`` (68c1558). The window counter left out the sample of the cycle in which ``sync_start`` was at A0 (``counting = window_active & sample_valid & ~sync_start``), while the missing-code map counts it with the old phase. When that sample was a window's 128th, the window never closed: no ``tone_valid``, no ``TONE_MAG``, no log entry and no sequencer count. The sample now belongs to the window in progress, and the coefficient prefetch stays masked in that cycle, where the start's fetch of row 0 takes the slot. The ``analyzer_math`` run now times a ``SYNC_START`` so that its pulse meets a window's 128th sample, its 127th and the sample after, and checks ``tb_evt[0]`` at the pin; on f27f991:

::

   BENCH FAIL analyzer_math cycle 118596: sync_start with the window's 128th sample: tb_evt[0] is 0 20 cycles after the window's 128th sample, expected 1

Both checks were first written as two runs of their own; sign-off's design check allows at most twelve bench runs (``bench/runs: 13 runs (at most 12)``), so they run at the end of ``analyzer_math`` and ``reset_axi`` (467a313). ``make function`` passes at every level with them (bench, coverage and mutants).

Shift constraints (d6b1d5d, 96b4c2e, 8710a88). The three shift SDCs held the ``scan_en`` port at 1. With the kit's ``ICGx1_ASAP7_75t_R`` model OpenSTA then passes only the inactive edge through a gate, so every gated register saw no active clock edge and was timed by nothing in shift, in sign-off and in the hand-off's shift SDCs. The SDCs now hold the scan flops' SE pins at 1 and time ``scan_en`` into the gates' SE pins as an input with the port budget. The first partition sign-offs of r23 refused the false hold path that went with it (``constrained: port_hold: 1 ports are timed against a clock for setup, with hold cut ... scan_en``), so ``scan_en`` is timed for hold like every other input (96b4c2e). The top's synthesized netlist has no scan flops yet, and CI's early run failed on the case analysis that matched no pin; the top's SDC holds the SE pins only where they exist (8710a88).

The new own check ``make register-clocks`` counts, for each level alone and for the top flat, at SS in both modes, the registers at whose clock pin the active edge arrives (the pin's ``clocks`` property names the clock even where the gate stops it, so the arrivals are read), and fails on any register without one. ``make register-clocks-bad`` appends the old hold of ``scan_en`` to the analyzer's shift SDC and must fail. On r23's final netlists:

::

   analyzer shift slow: 3797 of 3797 registers clocked
   capture shift slow: 3692 of 3692 registers clocked
   pangolin shift slow: pangolin clk 2827 registers clocked
   pangolin shift slow: pangolin aclk 96 registers clocked
   pangolin shift slow: 21803 of 21803 registers clocked
   PASS register clocks

The same netlists with the shift SDCs of f27f991: the analyzer 2,153 of 3,797, the capture 1,272 of 3,692, the block 12,265 of 21,803 (the top's own 2,368 of 2,827 on ``clk`` and 13 of 96 on ``aclk``), each a FAIL. Every level's sign-off now times the clock gates' SE pins from ``scan_en`` in shift (analyzer +2,133 ps, capture +2,112 ps at SS), and its shift hold equals its functional hold.

Partitions
----------

Both partitions were built from synthesis as in r20, the capture with its closing round. The 1.0 GHz rounds changed threshold voltages alone and routed nothing (analyzer -12.8 ps to +7.0 ps in the round's session, 2 cells; capture -9.5 ps to +15.7 ps, 4 cells; ``make eco-count-LEVEL``: 0.01% and 0.02% against 3%).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup WNS
     - hold WNS
     - IR VDD / VSS
     - power (TT)
   * - analyzer
     - SIGNOFF OPEN (clocks)
     - +28.9 ps
     - +10.5 ps
     - 0.788% / 0.686%
     - 21.3 mW
   * - analyzer_eco
     - SIGNOFF OPEN (clocks, ir)
     - +4.9 ps
     - +10.5 ps
     - 0.821% / 0.706%
     - 21.9 mW
   * - capture
     - SIGNOFF PASS
     - +32.2 ps
     - +7.3 ps
     - 0.471% / 0.405%
     - 63.1 mW
   * - capture_eco
     - SIGNOFF PASS
     - +16.0 ps
     - +7.3 ps
     - as the base
     - 64.0 mW

The analyzer's open items, from its report:

::

   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 64.285 ps (at most 60), u_tone.tone_i[1]$_SDFF_PN0_/CLK; 3 of 3795 pins over
   analyzer_eco  ir  drop/VDD: 0.82086 % (at most 0.8), 5.75 mV at clksram_0 (83.295, 105.57)

Our checks on both partitions: ``make clocks-analyzer`` passes (996 clock cells, none without load, register skew 45.8 ps at SS), ``make clocks-capture`` fails as in r20 (register skew 71.0 ps at SS against our 60 ps, 1,162 clock cells, none without load), utilization 54.37% and 51.86% and SLVT 0.2% and 0.3% pass, and ``make check-LEVEL`` passes on both final databases.

The three clock pins hang on one BUFx12 leaf (``clkbuf_2_2_0_u_tone.output_clk``, 9 loads, 18.9 fF of wire) whose other six registers see 28 to 29 ps at TT: they stand far out on its wire. The top uses a copy of the leaf buffer for such registers in its closing round; the analyzer has none, and no change was tried, since any change to the analyzer renews the views on which the top was built. The drop is at the SRAM domain's clock buffer by the north edge; the base reads 0.788% there (r20: 0.69%). Both items are in ``signoff/pending``.

Top
---

The top's flow from synthesis ended with setup -64.5 ps at SS on extracted parasitics (25 endpoints) and hold -11.7 ps. The first closing round's clock step gave two delay buffers ahead of the west-north tap and one ahead of ``aclk``; its electrical repair against the 48 ps copies of the models buffered the scan links into the partitions and took setup from -45.4 to -67.2 ps, and swaps and sizing brought it back to -57.6 ps; 35 hold buffers were taken out, hold was repaired to +10.0 ps, and the whole block was routed again (19,293 nets, 0 violations). The second round started at -54.9 ps and stopped in its electrical repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'input364/Y' and net 'net363' at grid (1995, 184965): found route to 1 pins, expected 2
   Error: eco.tcl, 252 RSZ-0074

In the flow's netlist ``net363`` joins the buffer ``input364``, itself driven by a hold buffer, to ``west_data_q[335]`` and a further hold buffer (``hold14097``); why the global route of the first round's result reaches only one of its pins was not read in this run. With no time left in the run for a third start of the rounds, the top's flow database (before the rounds) was judged as it stands, so that the shift constraints were measured on a whole block:

::

   FAIL  slack  setup/func/SS: -0.067484 ns, scan_in[3] to u_analyzer_0/scan_in[3]; 28 of 7138 endpoints miss
                hold/func/FF and hold/shift/FF: -0.011712 ns, u_readout_buffer.wdata_q[7] to ring_rd_offset[7]; 3 endpoints
                setup/shift/SS: +0.63473 ns, scan_en to u_analyzer_2/scan_en
   FAIL  electrical  slew/func/SS: 28 pins over; worst u_analyzer_2/scan_in[3] 0.2966 ns (at most 0.06)
   FAIL  clocks  port_skew/func/SS/clk: 0.064312 ns (at most 0.052084), west_data_q[12]; 141 of 1843 port registers over
   SIGNOFF FAIL pangolin (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: levels

IR 1.54% and 1.55% against 1.7%, 162.9 mW, DRC, LVS, equivalence, gate-level, bench and mutants pass. Flat timing of the same top (``make flat-timing``): func -86.9 ps setup at SS and -11.7 ps hold at FF, shift passes setup at every corner (+661.8 ps at SS) and misses hold by the same -11.7 ps at FF; in shift each corner names the same reference register as in func (at SS ``u_reg_bridge.edge_readout_rdata_q[15]``, mean of the 2,827 ``clk`` registers 654.5 ps). These misses are the ones that the closing rounds exist to repair; they stand in ``signoff/pending`` with the router's stop, and the same run repeated with those rows gave ``SIGNOFF OPEN pangolin (not signed off): 25 passed; open: slack, clocks, electrical, levels, record``.

Not run
-------

The top's closing rounds to their end, its 1.0 GHz round and sign-off, the hand-off of both revisions and their read-back (``make handoff-check-base``, ``handoff-check-eco``), flat timing of the 1.0 GHz revision, and our clock, scan and check scripts on the top. ``make function`` passed at every level on 467a313, and a CI dry run of 8710a88 from a clean clone with an empty HOME passed in 22 minutes with the machine loaded by these runs.
