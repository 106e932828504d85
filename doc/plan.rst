Pangolin-TSP plan
=================

Pangolin-TSP measures the sample streams of four converters under test, watches them for faults and keeps a pre/post-trigger record of all four. We build it in ASAP7 as three levels. Four instances of one hardened analyzer each take one converter, one hardened capture holds the trigger sequencer, the ring and the event log, and the top distributes the samples, carries the AXI4-Lite slave and the ring readout, and passes the 512-bit stimulus bus through. The base revision signs off at 960 MHz (SS, 0.63 V, 100 C), and a timing ECO on its database takes it to 1.0 GHz.

What is seen at the ports and registers is specified in the Pangolin-TSP interface and is not repeated here. Figures from a run name its record (r01 to r04). Figures that no run has measured yet are estimates, and they are collected at the end.

Hierarchy and names
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells, synthesized (r01)
     - plan estimate
     - memories
   * - ``analyzer``
     - ``analyzer``
     - ``u_analyzer_0`` to ``u_analyzer_3``
     - 25,996
     - 24,000
     - one ``coef_ram``, one ``code_map_ram``
   * - ``capture``
     - ``capture``
     - ``u_capture``
     - 15,664
     - 18,000
     - six ``ring_ram``, one ``log_ram``
   * - ``pangolin`` (top)
     - ``pangolin``
     -
     - 6,395
     - 11,000
     - none

The level names are used for the RTL modules, the sign-off configurations and the flow folders alike. The analyzer is hardened once and its abstract is placed four times, all in orientation R0. ``LIMIT_PAIRS`` is a constant of ``pangolin_pkg`` (planned 4, accepted 2 to 8), and no instance overrides it. The first synthesis set it to 2 (r01), which brings the analyzer nearest its 24,000-cell estimate. At 4 the analyzer comes out at 27,676 cells.

The flat design holds 4 x 25,996 + 15,664 + 6,395 = 126,043 synthesized cells, of which 48,055 are unique (r01). The plan expected about 125,000 and 53,000.

Kit cells that the RTL uses directly sit behind wrappers: ``clock_gate`` (an ``ICGx1_ASAP7_75t_R`` with test enable), ``sync_cell`` (two-stage synchronizer) and ``reset_sync`` (synchronizer with the ``scan_mode`` bypass). The memories have one wrapper each, listed under Memories.

Pipelines
---------

We register every partition input at the partition's edge and drive every output from a register, so a boundary path is a wire and buffers. Cycles are counted from a sample at the west pins in cycle 0. The top registers the pins, so its west register holds the sample in cycle 1.

Analyzer
~~~~~~~~

Stages are named from the analyzer's input register A0, which holds the sample in cycle 2.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - A0
     - 2
     - input register (samples, over-range bits, valid, ``sync_start``)
   * - A1
     - 3
     - second differences for all eight phases, limit compares, first squarer and Booth partial-product stage
   * - A2
     - 4
     - glitch magnitude against ``GLITCH_THR``, limit reduction over the eight samples
   * - A3
     - 5
     - ``evt_glitch``, ``evt_limit``, ``evt_ovr`` registered at the output, 8-way min and max done
   * - A4
     - 6
     - end of the statistics and correlator adder trees
   * - A5
     - 7
     - 48-bit accumulators, each as two 24-bit halves with the low half's carry registered into the high half
   * - A6 to A9
     - 8 to 11
     - result as high half plus pending carry, right shift by ``TONE_SHIFT``, saturation to 24 bits, padding registers
   * - A10
     - 12
     - ``tone_i``, ``tone_q``, ``tone_valid`` at the output

The stages in cycles 2, 5 and 12 are fixed by the interface. The split of the arithmetic between them is the RTL's, and padding registers fill the stages that the arithmetic does not need.

- The glitch detector carries phases 6 and 7 of the previous valid cycle into the next cycle's second differences.
- The correlator uses sixteen 12x8 multipliers (I and Q for eight phases) with radix-4 Booth partial products. It reads ``coef_ram`` through a two-word prefetch that follows the sample index.
- The window result is taken one cycle after the window ends as the high half plus the pending carry while the high half restarts at zero, so back-to-back windows lose nothing and no 48-bit carry chain lies in one cycle.
- The longest window is 255 periods of 128 cycles, 261,120 samples (under 2^18). A square is at most 2^22, so the sum of squares stays under 2^40 and the 48-bit accumulators keep 8 bits spare at full scale.
- The code map takes one sample per valid cycle in rotating phase and writes its bit with a one-hot mask, so no read-modify-write is needed.

Capture
~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 2
     - input register holds the samples and ``smp_valid``, and the ring writes that row while armed
   * - 6
     - input register holds the analyzers' events (the event cycle), the timestamp is taken, the log entry is formed
   * - 7
     - stage match register, ``tb_evt`` leaves the capture
   * - 8
     - trigger register (the capture's ``tb_trig`` output)
   * - 13
     - input register holds ``tone_i``, ``tone_q`` and ``tone_valid``
   * - 14 + c
     - shared squarer pair starts on converter c, 0 first
   * - 18 + c
     - tone flag of converter c judged (its event cycle)

The row that the ring writes in a cycle holds the input register's samples, which were at the pins two cycles earlier. The trigger row is the row written in the cycle in which the stage match decides to fire (cycle 7), which holds the samples of cycle 5. Since ``tb_trig`` is at the pin in cycle 9, the trigger row holds the samples at the pins four cycles before ``tb_trig``, and the sample that caused the trigger is in row ``TRIG_ROW - 5``. An ``xtrig_in`` edge at the pin in cycle 0 is in the top's east input register in cycle 1 and in the capture's input register in cycle 2, which is its event cycle.

- The timestamp counter is one 48-bit incrementer with no split carry (about 330 ps at SS, an estimate), because a stamp can be taken in any cycle. At 1.0 GHz it wraps after 2^48 ns, about 78 hours.
- The tone check uses one pair of 24x24 squarers in turn for the four converters. A window lasts at least 128 cycles, so the pair serves at most four results per 128 cycles.
- Ring row r (0 to 511) is in bank r[8] at address r[7:0].
- The log writes at most one 64-bit entry per cycle, and a register read of it waits for a cycle without a write.

Top
~~~

- West input registers and the fan-out of each converter's 104 bits to its analyzer and of the 384 sample bits and ``smp_valid`` to the capture.
- AXI4-Lite slave on ``aclk`` and the bridge to the register bus on ``clk``, which is broadcast to the five partitions with one request line each.
- Readout row buffer, which fetches one 384-bit ring row over ``ring_rd_*`` and serves it as twelve words.
- Stimulus pass-through, 512 bits in two register stages on ``clk`` with no reset, no enable and no clock gate, so it is exactly two cycles from pin to pin in every state.
- Reset synchronizers, the ``sync_start`` pulse register and the east output registers, which drive ``tb_trig`` in cycle 9 and ``tb_evt`` in cycle 8.

Event latency
~~~~~~~~~~~~~

A glitch or limit event reaches the ``tb_trig`` pin in 9 cycles (top west register, A0, A1, A2, A3, capture input register, stage match, trigger register, east register). The workload run measures exactly that (r04). The requirement is 12, so 3 cycles are spare. We keep them for closure before RTL freeze, for example a register stage on a long boundary wire or one more stage in the glitch magnitude. Any such change moves the latency table of the Pangolin-TSP interface and the testbench with it. After RTL freeze the ECO may not add registers, so the spare cycles can no longer be spent.

Throughput
----------

Every unit takes a full cycle's samples in every cycle, so the block runs at eight samples per converter per cycle with no stall (7.68 GS/s at 960 MHz and 8 GS/s at 1.0 GHz).

- The correlator uses 8 coefficient entries per cycle and a table word holds 16, so the table is read at most every other cycle, which leaves every other cycle free for row writes.
- The code map macro is 1R1W and takes one masked write per cycle.
- The ring writes 384 bits per cycle while armed, one row across the three macros of one bank. Two banks of 256 rows give 512 rows, or 4,096 samples per converter.
- The workload run of the testbench measures samples per cycle, ring bits per cycle, the event latency and the stimulus latency, and these are goals of the top's sign-off. It reports 8 samples per converter per cycle, 384 ring bits per cycle, an event latency of 9 cycles and a stimulus latency of 2 (r04).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - wrapper
     - IR figure
   * - tone coefficients, 1,024 x (8-bit I, 8-bit Q)
     - ``fakeram7_64x256`` (1RW, no write mask)
     - 4
     - 33.25 x 46.80
     - ``coef_ram``
     - 4 mW
   * - missing-code map, 4,096 x 1 bit
     - ``fakeregfile_64x64`` (1R1W, write mask)
     - 4
     - 8.36 x 28.00
     - ``code_map_ram``
     - 2 mW
   * - pre/post-trigger ring
     - ``fakeram_256x128`` (1RW)
     - 6
     - 16.72 x 84.00
     - ``ring_ram``
     - 6 mW
   * - event log
     - ``fakeram_256x64`` (1RW)
     - 1
     - 16.72 x 42.00
     - ``log_ram``
     - 4 mW

The macros total 4 x 6 + 36 + 4 = 64 mW at their IR figures.

- Every macro has only a typical Liberty view, so it is timed with a 10% derate at every corner. Its access time of 218 ps becomes about 240 ps and its 50 ps setup becomes 55 ps. Every timing and power figure that rests on these views is an estimate.
- Every signal pin of these macros is on M4 along one edge (the west edge in R0). Each macro is placed with that edge toward the logic that it serves.
- The kit ships no usable simulation model for ``fakeram7_64x256`` or ``fakeregfile_64x64``, so the testbench uses behavioural models of our own for all four macros.
- ``coef_ram`` collects the eight 32-bit words of a row in a 256-bit staging register and writes the whole row in the first cycle in which the correlator does not read, because the macro has no write mask.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period at base
     - period after the ECO
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``func``
     - 1041.667 ps
     - 1000 ps
     - 3% of the period (31.25 ps, then 30 ps)
     - 8 ps
   * - ``aclk``
     - ``func``
     - 2083.333 ps
     - 2000 ps
     - 3% of the period (62.5 ps, then 60 ps)
     - 8 ps
   * - between ``clk`` and ``aclk``
     - ``func``
     - one ``clk`` period
     - one ``clk`` period
     - 3% of the ``clk`` period plus 20 ps (51.25 ps, then 50 ps)
     - 8 + 20 = 28 ps
   * - ``clk`` and ``aclk``
     - ``shift``
     - 5000 ps
     - 5000 ps
     - 150 ps
     - 8 ps

- The SDC clocks take the port names. ``aclk`` runs at half the frequency of ``clk`` with rising edges aligned, and it comes from the same source outside the block.
- We time the two clocks as synchronous, with no clock groups and no synchronizers between them, and the top's sign-off configuration lists them as related clocks. A crossing path gets one ``clk`` period, because every other ``clk`` edge has an ``aclk`` edge on it.
- The integration requirement allows the two clocks 20 ps of skew at the pins either way. We add those 20 ps to the setup and hold uncertainty between the two clocks, which gives the figures in the table.
- At the top, a BUFx24 root under the ``clk`` pin drives a buffered spine down the vertical channel, with one BUFx24 repeater at each level: the north band, channel 1, channel 2 and the south band. At each level the spine feeds only buffers beside it. Each register group of the level has a tap of its own at its centroid (the band or channel, the west strip, the east strip and the vertical channel beside the level), and a west or east tap is fed by a BUFx12 beside the spine, so the spine carries no long stub. Each partition's ``clk`` pin has a BUFx12 at the level of the channel or band that it faces, fed from the level above, which saves the partition one repeater (``flow/pangolin/clock_distribution.tcl``, r09).
- The tree builder builds the trees below the taps and the gates only. After the tree, ``flow/pangolin/post_cts.tcl`` balances each gate within its own tap's tree, then puts delay buffers ahead of every tap and every partition branch until all reach the latest one's mean arrival, a partition counting at its pin's arrival plus its view's late insertion delay. Gates still more than 12 ps late move up their tap's delay chain, and leaf registers more than 15 ps early get delay buffers of their own. The capture, with the deepest tree (423 ps at SS), sets the target: about 650 ps. Flat timing and our clock check judge the result across the levels.
- Delay buffers ahead of the ``aclk`` tree bring its registers to the same mean arrival, so crossing paths see only the mismatch of the two trees and the pin skew.
- Inside each partition, the tree builder puts every clock gate on one level of the tree whatever the size of its branch, which left gated registers up to 100 ps from the free ones in the first capture tree. After the tree, each clock gate is moved to the tree net whose arrival, plus the delay of its own branch, best meets the registers' mean arrival.
- The SRAM clock pins are taken off the tree builder and each gets a buffer of its own beside the macro, which joins the tree 100 ps ahead of the registers' mean. The macros need 50 ps of hold at their inputs at every corner, and the earlier clock gives most of it without hold buffers. Their read paths lose the same 100 ps.

Resets
------

Both resets are asserted asynchronously at the pins. Each passes a two-stage synchronizer in its own domain. The core reset then reaches the partitions through two distribution stages, one in the top and the partition's own input register. Every flop with a reset uses it synchronously, because the ASAP7 scan flops have no asynchronous reset. In ``scan_mode`` the pins drive the resets directly. The behaviour during and after each reset is specified in the Pangolin-TSP interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length at the pin
     - made up of
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 2 synchronizer + 2 distribution + 8 capture control pipeline + 4 spare
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - 2 synchronizer + 1 AXI state and outputs + 2 handshake with the core side + 3 spare

- From a random power-up state the synchronizer and distribution flops can hold a released value, and they carry no reset of their own. The pin must therefore be low for 4 cycles before every partition sees the reset asserted. The capture's control pipeline, the longest that must clear while the reset is held, then needs 8 more.
- The 4 spare cycles also cover the one cycle by which the synchronizer can shorten an asynchronous pulse. The AXI side sees at least 7 ``aclk`` edges of a core reset, enough to refuse new transfers and to answer a transaction in flight with SLVERR.
- ``aresetn`` clears only the AXI side of the bridge. Its 8 ``aclk`` cycles cover the synchronizer from a random state, one cycle for the AXI state and output registers, and the request and acknowledge of a core-side transaction in flight, which the bridge's transaction tag then ignores.
- 16 ``clk`` cycles and 8 ``aclk`` cycles are the same time, so a reset of both needs that one length.

Scan
----

- Full scan with muxed scan flops. ASAP7 ``SDFH`` flops have a ``QN`` output only, so every flop inverts the chain. A chain of odd length returns its input inverted, and the scan shift simulation and the tester must use each chain's length parity.
- Each partition has 4 chains and the top has 4 of its own, 24 in all. The assignment of ``scan_in`` and ``scan_out`` bits is given in the Pangolin-TSP interface, section Top ports. The top's ``aclk`` flops are on chain 23 alone, so that no shift path crosses between the two clock trees.
- Chains are stitched by location after global placement, before the pins are placed, so the pin placer puts the scan ports beside the chain ends. Each chain takes one band of the flops from west to east, and runs down its west half and back up its east half. In the RTL the partitions' ``scan_out`` is tied to 0 and ``scan_in`` is unused.
- At the top, the partitions' chains run from the east-edge ports through the port buffers to the partitions' north-edge pins, and the top's own chains are drawn by nearest neighbour from their ``scan_in`` pins and end wherever their band ends. Every scan link longer than 60 um gets ``BUFx4`` repeaters at most 60 um apart along an L path that avoids the partitions where it can (``flow/pangolin/scan_stitch.tcl``): placement's repair drove such two-pin nets from one buffer at the driver, and a 380 um ``scan_out`` net reached 1,312 ps of slew after routing in a trial (runs/r17). At 60 um a ``BUFx4`` stage stays far inside the 320 ps slew limit on the kit's wire figures.
- Shift runs at 5 ns (200 MHz) with ``scan_en`` high. ``scan_mode`` stays high for the whole test and selects the reset pins in place of the synchronized resets.
- The analyzer's chains hold 948, 949, 949 and 949 flops and the capture's 921, 921, 921 and 922 (r02). In the partitions one load therefore takes 949 shift cycles, about 4.7 us. The top's own four chains are not stitched yet, and its 2,923 flops (r01) decide whether a top chain becomes the longest.
- The platform's default don't-use list holds ``SDF*`` and ``ICG*``. Our flow takes them off it, because scan insertion and the clock gates need them.

Clock gating
------------

Clock gates are ``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``, with ``scan_en`` as the test enable of every gate, so every flop shifts in ``shift``. We gate every register group that has an enable: accumulators, window result and held readout registers, configuration registers, the coefficient staging register, ring write registers and log entry registers. The stimulus stages, the reset synchronizers and the timestamp counter are never gated. The gating checks are timed with the rest at every corner.

Floorplan
---------

The die is 218.592 um wide and 438.480 um tall (1:2.006). Data flows from west to east and from north to south. Partitions use M1 to M5, the top routes to M7, and M8 and M9 carry only power. Coordinates below are from the south-west corner of the die and are rounded to 0.01 um.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - north band
     - 8.21 to 213.30
     - 405.54 to 438.48
     - AXI slave and bridge, register bus root, reset synchronizers, clock entry
   * - ``u_analyzer_0``, ``u_analyzer_1``
     - 8.21 to 104.87, 116.64 to 213.30
     - 285.12 to 405.54
     - converters 0 and 1
   * - channel 1
     - 8.21 to 213.30
     - 273.78 to 285.12
     - stimulus stage 1, register bus to the south row
   * - ``u_analyzer_2``, ``u_analyzer_3``
     - 8.21 to 104.87, 116.64 to 213.30
     - 153.36 to 273.78
     - converters 2 and 3
   * - vertical channel
     - 104.87 to 116.64
     - 153.36 to 405.54
     - clock trunk and register bus
   * - channel 2
     - 8.21 to 213.30
     - 142.29 to 153.36
     - stimulus stage 2, events and tone results to the capture
   * - ``u_capture``
     - 8.21 to 195.05
     - 12.96 to 142.29
     - ring macros along the south edge, log in the north-east corner
   * - pocket
     - 195.05 to 213.30
     - 12.96 to 142.29
     - trigger and interrupt path from the capture to the east strip
   * - south band
     - 8.21 to 213.30
     - 0 to 12.96
     - readout row buffer next to ``ring_rd_*``, ``stim_out`` port buffers
   * - west strip
     - 0 to 8.21
     - 0 to 438.48
     - west input registers beside their analyzers, the capture's copy in the outer 3 um beside the capture
   * - east strip
     - 213.30 to 218.59
     - 0 to 438.48
     - east output and input registers, scan port buffers

All five partitions stand in R0, with their origins (south-west corners) at the following points.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
   * - ``u_analyzer_0``
     - (8.208, 285.120)
   * - ``u_analyzer_1``
     - (116.640, 285.120)
   * - ``u_analyzer_2``
     - (8.208, 153.360)
   * - ``u_analyzer_3``
     - (116.640, 153.360)
   * - ``u_capture``
     - (8.208, 12.960)

The capture is narrower than the analyzer pair, which leaves a pocket of 18.3 x 129.3 um east of it. The capture keeps its width, which the ring row sets, so the pocket holds the trigger path to the east strip.

Partition outlines
~~~~~~~~~~~~~~~~~~

The utilization targets (53% for the analyzer and 52% for the capture, cells and macros over the core) apply to the routed partitions, and our own utilization check measures them there. The outlines are therefore sized from the synthesized netlist (r01) once its flops are swapped for scan flops, plus five hold buffers per SRAM input and 10% for the clock tree and repair. The cell area is the synthesized area less the macros' Liberty area, and the macros count at their LEF footprint. A muxed scan flop (``SDFHx1``) is 0.073 um2 larger than the plain flop, and a hold buffer (``BUFx2``) is 0.073 um2.

.. list-table::
   :header-rows: 1

   * - item
     - analyzer (um2)
     - capture (um2)
   * - synthesized area, macros included (r01)
     - 5,289
     - 11,144
   * - macros at their Liberty area
     - 1,517 + 229 = 1,747
     - 6 x 1,376 + 688 = 8,944
   * - synthesized cells
     - 3,542
     - 2,200
   * - scan flops
     - 3,795 x 0.073 = 277
     - 3,685 x 0.073 = 269
   * - SRAM hold buffers
     - 406 inputs x 5 x 0.073 = 148
     - 902 inputs x 5 x 0.073 = 329
   * - tap cells
     - 45
     - 115
   * - clock tree and repair, 10%
     - 401
     - 291
   * - cells at routing
     - 4,413
     - 3,204
   * - macros at their LEF footprint
     - 1,556 + 234 = 1,790
     - 6 x 1,404 + 702 = 9,129
   * - cells and macros
     - 6,203
     - 12,333
   * - core at the target
     - 6,203 / 0.53 = 11,704
     - 12,333 / 0.52 = 23,717
   * - core as built
     - 97.254 x 120.420 = 11,711 (53.0%)
     - 184.680 x 128.520 = 23,735 (52.0%)
   * - die, with a 1.08 um margin
     - 99.414 x 122.580
     - 186.840 x 130.680
   * - placed utilization, projected routed (r02)
     - 48.0%, 52.6%
     - 49.6%, 52.2%

The macro inputs counted are the data, address and control pins without clocks (264 and 142 per analyzer, 138 per ring macro and 74 for the log). The projection is our check script's, from the placed figure.

The first routed partitions (r06) held 5,907 um2 (analyzer) and 12,226 um2 (capture) of cells and macros, at 50.4% and 51.5%. At RTL freeze the outlines were set from that content at the targets, as the locked die-area goals give (r08): 96.660 x 120.420 um for the analyzer (11,640 um2, core 11,176 um2) and 186.840 x 129.330 um for the capture (24,164 um2, core 23,486 um2). The closure added hold and clock delay buffers, and the routed partitions are at 54.3% and 53.2%, inside the 2-point band. With the SRAM clocks 100 ps early the SRAM inputs took fewer hold buffers than the five assumed above, so the placement check now projects three.

- Analyzer. The outline keeps the first run's aspect of 0.80. Samples enter on the west edge, the register bus, clock, reset and scan on the north edge, and events and tone results leave on the south edge. The clock pin is at the middle of the north edge, where the top's trunk passes all four instances alike. ``coef_ram`` stands against the east edge at 40% of the core height beside the correlator, and ``code_map_ram`` 8 um above it, nearer the register bus. Together they take 46.8 + 8 + 28.0 = 82.8 um of the 118.3 um core height, with their pin edges facing west into the logic.
- Capture. The six ring macros stand in one row on the south edge, east of a 12 um column that holds the sample input registers. The two banks of each slice face each other across a 20 um channel (10 um for each macro), which holds the slice's write data, read multiplexer and hold buffers, and neighbouring slices stand back to back. The column, the 160.3 um row and 12 um east of it set the width, and the area sets the height. The log stands in the north-east corner with its pins facing west, towards the sequencer. Samples enter on the west edge, and events, tone results, the register bus, clock, reset and scan on the north edge, west of the log. ``tb_*`` and ``xtrig_in`` are on the east edge below the log. Each slice's ``ring_rd_data`` leaves on the south edge under its channel, and the read port's control pins sit under the middle channel.

Die and channels
~~~~~~~~~~~~~~~~

- Width. West strip 8.208 + two analyzers 2 x 96.660 + vertical channel 11.772 + east strip 5.292 = 218.592 um.
- Height. South band 12.960 + capture 129.330 + channel 2 11.070 + two analyzers 2 x 120.420 + channel 1 11.340 + north band 32.940 = 438.480 um.
- The partition origins sit on a grid of 0.432 um in x and 2.16 um in y, which keeps their M1 to M5 pins on the top's tracks and their rows on the top's rows. The strips and the south band are rounded up to that grid from their minimum widths (8 um west, 5 um east, 12 um south), and the channels are rounded down from 12 um, the most that the requirements allow.
- The height is twice the width, rounded up to the row grid, and the north band takes what the stack leaves. The 1:2 outline makes it 32.94 um tall, where its logic needs 12 um. The 21 um beyond that are the price of the 1:2 outline, about 4,300 um2 of the die, and hold the clock root, the aclk tree and the north tap's registers with room to spare.
- The partitions take 4 x 11,640 + 24,164 = 70,724 um2 of the 95,848 um2 die, within the goal of 96,500 um2. The remaining 25,124 um2 hold the top's own cells (6,395 synthesized, r01, against the plan's first estimate of 11,000), the buses and the edge registers.

Pins and layers
~~~~~~~~~~~~~~~

- West edge. The sample pins are on M4 at a pitch of 0.48 um, in converter order from north to south. Each converter's 105 pins stand in one half of its analyzer's height, converters 0 and 1 beside the north row of analyzers and converters 2 and 3 beside the south row.
- North edge. ``stim_in`` is centred on the die on M7 and takes about 36 um either side of the middle. ``rst_n``, ``clk``, ``aclk`` and ``aresetn`` are on M5 over the vertical channel, 2 um apart and under the stimulus pins. ``s_axi_*`` is on M5 in the east half, clear of the stimulus pins.
- South edge. ``stim_out`` is on the same M7 tracks as ``stim_in``.
- East edge. ``tb_trig``, ``tb_evt``, ``tb_irq`` and ``xtrig_in`` are on M4 at a pitch of 1.44 um, from 6 um above the capture's middle downwards. ``scan_en`` and ``scan_mode`` are in channel 1, because they feed every partition. Each chain's ``scan_in`` and ``scan_out`` sit together beside the partition that holds the chain (chains 0 to 7 by the north row, 8 to 15 by the south row, and the capture's and the top's own above the timebase pins).
- The stimulus wires use every other free M7 track, and a track under a supply via stack is skipped. The 512 wires would span 512 x 2 x 0.064 = 65.5 um on a clear grid, and the skipped tracks widen that to about 72 um.
- The samples for ``u_analyzer_1`` and ``u_analyzer_3`` cross the west analyzers on M6, where the top has no straps over the partitions. The stimulus bus runs on M7, so the two buses cross at right angles and share no channel. The capture's copy of the samples (388 wires) runs south from the pins to its registers in the west strip beside the capture. We expect it on M7 over the west analyzers, where every other track needs 388 x 0.128 = 50 um, which fits in the about 76 um west of the stimulus span.

Stimulus bus
~~~~~~~~~~~~

Stage 1 sits in channel 1 and stage 2 in channel 2. Our script runs after the power grid, so it can choose the tracks clear of the via stacks. It places each bit's two flops right under its M7 track, in the rows nearest the channel's middle, and fixes them there before global placement. A flop may slide along its row by up to half its width less two sites. A row of the 72 um span holds about 53 flops of 1.35 um, so 512 flops need 10 rows, about 2.7 um of the channel.

The segments are set by the channel middles, 279.45 um for stage 1 and 147.83 um for stage 2. Pin to stage 1 is 438.48 - 279.45 = 159.0 um, stage 1 to stage 2 is 279.45 - 147.83 = 131.6 um, and stage 2 to the pin is 147.8 um. With the kit's M7 figures (12.5 ohm/um, 0.147 fF/um) the longest segment has 2.0 kohm and 23 fF, and its wire delay, 0.38 RC, is about 18 ps. A ``BUFx4`` driving that load at SS adds about 75 ps. The estimate is about 95 ps per segment, against 573 ps that the block keeps at the pins at base and a full cycle between the stages.

Boundary paths and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between two partitions, or between a partition and the top, starts at a register and ends at a register. The partitions' constraints split its period as follows, counted from the mean clock arrival at the registers:

- A port that faces a top register gives the outside 50% of the period and keeps 50% inside. The outside share covers the top's flop (about 60 ps), up to 250 um of repeated M6 and M7 wire (about 250 ps) and the mismatch of the two trees (30 ps).
- An analyzer-to-capture port (``evt_*``, ``tone_*``) is split 35% inside the analyzer, 25% for the top's wire across channels 1 and 2, and 40% inside the capture. The analyzer's outputs give the outside 65% and the capture's inputs give it 60%. The first split gave each partition 35% and the wire 30%, but the capture's tone inputs carry two hold cells each (about 240 ps at SS), and their setup missed by 7.7 ps in the capture's second routed run (r08), while the longest wire across the channels is estimated at 90 ps with its driver (table below). Flat timing checks the whole path.
- In ``shift`` every port is held to 40% of 5 ns.

At base a partition keeps 520.8 ps on a port toward the top, the analyzer keeps 364.6 ps and the capture 416.7 ps on an analyzer-to-capture port, and the top's wire across the channels gets 260.4 ps. The partitions' port budgets are not part of the locked limits, and the flow may re-split them from the top's paths.

.. list-table::
   :header-rows: 1

   * - long wire
     - length (um)
     - layer
     - estimate at SS
   * - stimulus segment, longest
     - 159
     - M7
     - 19 ps wire, about 95 ps with its driver
   * - west register to ``u_analyzer_1`` and ``u_analyzer_3``
     - 115
     - M6
     - 10 ps wire, about 85 ps with its driver
   * - events and tone results, ``u_analyzer_0`` to the capture
     - 146
     - M7
     - 15 ps wire, about 90 ps with its driver
   * - west pins of converter 0 to the capture's copy
     - 394
     - M7
     - 109 ps unrepeated, about 205 ps with one repeater
   * - register bus, north band to the capture
     - 268 down the vertical channel and up to 105 in channel 2
     - M7
     - 97 ps unrepeated, about 200 ps with one repeater

The lengths are taken from the floorplan's coordinates. The wire figures use the kit's single RC set (M6 11.9 ohm/um and 0.176 fF/um), which applies at every corner. They are estimates until extraction.

The top's port budgets come from the requirements. They are stated at 1.0 GHz and scale with the period at base, so we hold them as shares of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - at 1.0 GHz
     - at base
     - kept inside at base
   * - west ``smp_*`` in
     - 40%
     - 400 ps
     - 416.7 ps
     - 625.0 ps
   * - north ``stim_in`` in
     - 45%
     - 450 ps
     - 468.8 ps
     - 572.9 ps
   * - south ``stim_out`` out
     - 45%
     - 450 ps
     - 468.8 ps
     - 572.9 ps
   * - north ``s_axi_*`` in and out
     - 45% of ``aclk``
     - 900 ps
     - 937.5 ps
     - 1145.8 ps
   * - east ``tb_*`` out
     - 50%
     - 500 ps
     - 520.8 ps
     - 520.8 ps
   * - east ``xtrig_in`` in
     - 55%
     - 550 ps
     - 572.9 ps
     - 468.8 ps
   * - every port in ``shift``
     - 40% of 5 ns
     - 2000 ps
     - 2000 ps
     - 3000 ps
   * - any other timed port in ``func``
     - 50%
     - 500 ps
     - 520.8 ps
     - 520.8 ps

Minimum input and output delays are 0, so the outside gives no hold credit. Drivers are ``BUFx2_ASAP7_75t_R`` on data and ``BUFx4_ASAP7_75t_R`` on clocks, with a load of 10 fF. Every level's timing model takes setup at 60 ps of input slew and hold at 10 ps, and each of its data pins carries a 60 ps slew limit, which the level above must keep (r21; the models' values are scalars, and a model taken at one sharp slew gave a capture scan pin, driven at 86 to 116 ps, 58.7 ps more setup slack than flat timing in r20's 1.0 GHz revision). The longest inside path at a pin is the capture's copy of converter 0 (about 205 ps), well inside 625 ps.

Every budget counts from one clock reference for the whole block: at each corner, the register nearest the mean clock arrival of the top's own registers, those outside the partitions. The top's sign-off measures that mean, since it sees the partitions as macros. The hand-off SDC of each mode and corner names the register, and flat timing asks for the same one (``port_reference`` in ``flow/checks/load.tcl``). The mean over every level's registers, which flat timing took until r19, lay 12.3 ps earlier at FF, and the same west inputs then failed hold flat and passed it in sign-off. The reference's latency at each corner is given in the integration notes.

An input that arrives with a minimum delay of 0 from the reference meets hold at a register clocked d later only if its path inside is longer than d plus the register's hold time and the 8 ps uncertainty. So the top keeps its port registers' branches near the mean: the closing round's clock step takes out a delay buffer that would carry a tap more than 5 ps past the mean, gives back the clock step's own delay buffers ahead of a branch more than 15 ps after it (the south tap of r20, 64.5 ps late, carried the end flop of chain 20 past sign-off's port skew limit), and the round repairs hold 10 ps past zero at every corner. The reference register is chosen once, when a session reads its constraints, so the top runs two closing rounds: the first moves the clock branches, the second reads the constraints on the moved tree and repairs hold against the register that sign-off then takes (r21: against the first round's stale register, the stimulus inputs missed hold by 17.3 ps at SS). An endpoint that the resizer's hold repair leaves under the margin gets a hold buffer right before its data pin. After the rounds, a last stage swaps named cells between threshold flavours on the routed database (``flow/pangolin/trim.tcl``) where only the flat timing or the hand-off model shows a miss. On r25 that put ``stim_in[344]``'s input buffer in RVT, because the top's slow model asked its hold 0.4 ps past the reference's early arrival, and the top's buffers on two scan chain tails in SLVT. The top's sign-off hold WNS at each corner is the margin that it keeps. Such a path gets no clock reconvergence credit, and none is due: the outside register that launches the data hangs on the chip's tree, not on the block's trunk, so the derates on both latencies stay.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

- Partitions have M1 and M2 rails and M5 straps at a pitch of 5.4 um, and the M5 straps are their supply pins. The straps are 0.408 um wide, the widest that the deck and pdngen allow: sign-off feeds a partition's whole current to the middle of each of its pins, and 0.12 um straps left 2.6 mA a pin to run along 3.86 ohm/um of M5 to the top's nearest stack (r13). M4 carries only the core ring, because M4 straps over the rails blocked the rails' vias up to M5 (r02). Over a macro the M5 straps drop onto its M4 supply bars, and the rails stop 6 um short of its pin edge to keep the pin access free of vias.
- The top has M1 and M2 rails in its own rows, M5 straps that stop at the partitions, and M6 straps across the horizontal bands and channels only, so that M6 over the partitions stays free for the samples. M7 carries no strap, which keeps it for the stimulus bus.
- The top's mesh is on M8 and M9. M9 straps alternate VDD and VSS every 25 um under the bump columns, 50 um apart for each net. M8 straps go in VDD/VSS pairs, one pair over each band and channel. Over each partition row one pair is centred on the partitions' pin middle, so that each rail's stack lands 1.3 um from the point where sign-off feeds the partition, and the other pairs stand 12.5 um apart over the capture and 20 um over the analyzers, to carry the current sideways to the bump columns. Via stacks from the M8 pairs land on the partitions' M5 pins (r13; r10 and r12 had pairs every 25 and 50 um, off the pins' middle).
- The mesh is fed at the chip's bump pitch, no coarser than 50 um, with VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um. That gives 36 VDD and 32 VSS bumps on the die, and each is given as five points 4 um apart on its M9 strap. The flow writes the feed points into ``build/pangolin/power_sources.toml``, from which the top's sign-off takes them.
- The static drop limit is 2.5% per rail. A cell inside a partition sees the top's drop down to the partition's pins plus the partition's own drop, because the levels' drops add. We share the limit out as 0.8% inside each partition and 1.7% for the top (5.6 mV and 11.9 mV at the typical corner's 0.70 V).
- The six ring macros draw 6 x 6 = 36 mW. Over their own area of 6 x 1,404 = 8,427 um2 that would be 4.3 W/mm2. The slices' 20 um channels spread the row to 160.3 x 84 = 13,465 um2, or 2.7 W/mm2.
- We double the M8 straps over the ring row, with pairs no more than 25 um apart. Scaling linearly with power density from 1.3% at 1.6 W/mm2 with 50 um feeds, the reference point of finding R6 in the Pangolin-TSP design review, the spread row would see about 2.2% in the top on a plain mesh, and the doubled straps halve that to about 1.1%, inside the top's 1.7%. This is an estimate until the first IR run.

Cell, Vt and timing budgets
---------------------------

- Cells. The sign-off setting of each level is twice its estimate (48,000 for the analyzer, 36,000 for the capture and 22,000 for the top's own cells). The sign-off tool lets the synthesized netlist hold 1.5 times that setting, buffers and ties aside (72,000, 54,000 and 33,000). The first synthesis is well inside them (r01).
- SLVT. At most 35% of cells in every partition and in the top, counted by our own script. We aim the base at 25% or less in each level, so the ECO keeps 10 points of Vt swaps in hand. SLVT is kept out of synthesis, because ABC made half of the cells SLVT when it was allowed (r01). The SLVT library is loaded from the floorplan on, so repair can use it where a path needs it. The placed share is 0.0% in both partitions (r02).
- Timing before routing. Placed timing at SS with scan flops, clock gates, 5% OCV and the uncertainty in must be within 5% of the period before routing starts. With ideal clocks the placed setup WNS is +57.0 ps in the analyzer and +156.2 ps in the capture (r02), and +183.0 ps in the top, with a hold WNS of +0.3 ps (r03). In r03 the partitions were rebuilt at +57.0 ps and +153.7 ps.
- Worst analyzer path. The statistics squarer and pair-adder stage, from A3 to A4, keeps about 15 ps at 1.0 GHz before repair (r02). It is the first candidate for the ECO.
- Logic depth. The RTL is pipelined for 1.0 GHz, because the ECO may only size, swap Vt and buffer. The base period is 4.2% longer than the final one, and that is the base's margin.

1.0 GHz ECO
-----------

The 1.0 GHz revision serves the converter vendor's 8 GS/s grade in the next stepping. It starts from the signed-off base database of each level and changes timing only.

- Logic, outlines, pins, macros and the clock tree structure stay as they are.
- The allowed changes are sizing, Vt swaps and buffering. A cell may also move within the 3% below where the clock tree's structure stays: the analyzer's round moves the code map's SRAM clock buffer ``clksram_1`` two rows down onto a VDD rail of its own, since beside its twin ``clksram_0`` the pair drew 0.821% of VDD drop at 1.0 GHz against 0.8% (r24).
- At most 3% of the instances of each level are added or moved, about 810 in the analyzer and 610 in the capture at the placed counts of 26,924 and 20,371 cells (r02). We count resized cells too and report them in the run table against base.
- The analyzer is changed once, and that one change serves all four instances.
- Each round is proved equivalent to the frozen netlist, and the ECO's sign-off configuration holds the same locked limits, a ``[frozen]`` table and a clock period of 1.0 ns.
- The partitions' port budgets may be re-split between the levels. The top's pin budgets stay at their shares of the period.
- The ECO is a script on the base database, so the base's RTL and scripts stay as they are and still rebuild it.

The paths at 1.0 ns on the base databases size each level's round before it runs (``make eco-paths-LEVEL``, r16). The analyzer's base misses by 24.7 ps on 31 endpoints, all one family: the tone saturation registers, launched by the three ``close_shift`` registers whose clock comes 50 ps after the capturing registers'. Its ports keep 64.7 ps or more at 1.0 ns, so the partitions' port budgets keep their split. The analyzer's round met 1.0 ns with 7 threshold swaps (0.02% of its instances; sign-off setup +4.7 ps, r16). The capture's base misses by 21.3 ps on two endpoints (the ring write-data clock gate's enable and one tone operand register), its ports keep 14.1 ps or more, and its round met 1.0 ns with 16 threshold swaps (0.07% of its instances; sign-off setup +12.2 ps, hold +7.8 ps, r18). The top's base, with the partitions' 1.0 GHz views, meets 1.0 ns with +8.7 ps and no failing endpoint, so its round changes nothing (sign-off setup +8.7 ps, hold +1.8 ps, drop 1.61% on both rails, r19). The partitions' port budgets therefore keep the base's split at 1.0 GHz.

Estimates and their measurements
--------------------------------

The plan's estimates that waited longest for a run, and the runs that measured them.

.. list-table::
   :header-rows: 1

   * - figure
     - plan value
     - measured
   * - routed utilization
     - 53% and 52%, projected 52.6% and 52.2% from placement (r02)
     - analyzer 54.5% (r15), capture 51.9% (r17), both within 2 points
   * - boundary and stimulus wire delays
     - 85 to 205 ps with drivers
     - not read out as figures of their own; the paths that carry them meet timing on extracted parasitics at every corner (top setup +48.7 ps at 960 MHz, r18, and +8.7 ps at 1.0 GHz, r19), and the stimulus stage-1 inputs see at most 314.5 ps of slew against 320 ps (r18)
   * - macro timing
     - 240 ps access with derate
     - stays an estimate, since the macros have only a typical view
   * - top drop over the ring row
     - about 1.1%
     - 1.10% (VDD) and 1.46% (VSS) in r13, the top's drop to the capture's pin middles; 1.10% and 1.45% in r18
   * - block power
     - 64 mW in macros, logic not yet known
     - 163.0 mW in all at 960 MHz (r18) and 167.1 mW at 1.0 GHz (r19), TT, workload; SRAM power as their Liberty states it

The other estimates of the plan are now measured:

- Cells and flops per level, and ``LIMIT_PAIRS`` (r01).
- Partition outlines and placed utilization (r02), with the outlines derived under Partition outlines.
- Chain lengths in the partitions (r02). The top's own chains follow its stitching.
- Throughput and latencies of the workload run (r04).
