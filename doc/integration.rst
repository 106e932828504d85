Pangolin-TSP integration notes
==============================

Pangolin-TSP is delivered as one hard block for the converter test instrument chip, which carries two copies of it. Each copy takes the sample streams of four converters from the JESD204C transport block on its west edge, passes the waveform generator's stimulus bus from north to south, is configured over AXI4-Lite on its north edge, and drives the timebase from its east edge. The die is 223.776 x 449.280 um in ASAP7 (its outline is fixed at RTL freeze), with signal routing up to M7 and power on M8 and M9. Ports, registers and behaviour are specified in the Pangolin-TSP interface, and the floorplan and clocking in the Pangolin-TSP plan.

Pins
----

The budgets are the delays outside the block that its constraints assume, counted from the clock edge. They are fixed as shares of the period, so they scale with the clock of each revision.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - width
     - position
     - clock
     - outside, at 960 MHz
     - outside, at 1.0 GHz
   * - west
     - ``smp_data``, ``smp_ovr``, ``smp_valid``
     - 420
     - converter order from north to south, converters 0 and 1 beside the north row of analyzers
     - ``clk``
     - input 416.7 ps
     - input 400 ps
   * - north
     - ``stim_in``
     - 512
     - centred on the die, on every other free M7 track
     - ``clk``
     - input 468.8 ps
     - input 450 ps
   * - north
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - 4
     - on M5 over the vertical channel, under the ``stim_in`` pins
     -
     - clocks, asynchronous resets
     - clocks, asynchronous resets
   * - north
     - ``s_axi_*``
     - 120
     - east half
     - ``aclk``
     - 937.5 ps each way
     - 900 ps each way
   * - south
     - ``stim_out``
     - 512
     - centre, under the ``stim_in`` tracks
     - ``clk``
     - output 468.8 ps
     - output 450 ps
   * - east
     - ``tb_trig``, ``tb_evt``, ``tb_irq``
     - 6
     - south part, beside the capture
     - ``clk``
     - output 520.8 ps
     - output 500 ps
   * - east
     - ``xtrig_in``
     - 1
     - beside ``tb_trig``
     - ``clk``
     - input 572.9 ps
     - input 550 ps
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 50
     - beside the partition that holds each chain, with the enables in channel 1
     - ``clk``, ``aclk``
     - 2000 ps in scan shift
     - 2000 ps in scan shift

- The exact pin positions are those of the top's LEF.
- Minimum input and output delays are 0, so the chip gets no hold credit from the block's ports.
- In the functional mode, with ``scan_en`` at 0, the block checks hold from ``scan_in`` but not setup: every path from a ``scan_in`` port ends at the SI pin of a scan flop whose SE pin is then at 0, so no register stores its value (``make scan-inputs`` reads every such endpoint on the flat final netlists). The chains' setup is checked in scan shift.
- The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each data input and a ``BUFx4_ASAP7_75t_R`` driving each clock, and with 10 fF on each output. The chip's drivers must be at least that strong and its loads no larger.
- The Liberty models' setup values hold for input slews up to 60 ps and their hold values for slews down to 10 ps at every corner: each model is written with 60 ps of transition on every data input for its late paths and 10 ps for its early ones, and each data pin carries ``max_transition : 60`` (``VIEW_MAX_SLEW`` and ``VIEW_MIN_SLEW`` in ``flow/flow.mk``). The chip must keep its data inputs' slews at the pins inside that range. The same rule holds between the top and its partitions.
- The Liberty models carry the block's OCV derates (0.95 early, 1.05 late; 0.90 and 1.10 on the SRAMs). ``write_timing_model`` leaves ``set_timing_derate`` out (a capture model written with every derate at 1.0 had the same values to the last digit, r21), so ``flow/pangolin/views.tcl`` adds to each data pin's setup and hold values, per data transition, the difference that the derates make to that pin's worst slack, with the pin's input delay counted from its clock's ideal edge so that no clock path inside the block is common with the launching one. The size of these additions was read out in r22, on a capture that has since been laid out again, and not on the delivered models: at the capture's ``scan_in[2]`` they added 31.5 ps to the slow model's setup value (fall), which is the block's internal data path (236.8 ps) and its capturing clock path (about 390 ps) at 5% each, and the largest additions were 34.0 ps (capture, slow) and 23.7 ps (analyzer, slow). The chip's own derates then apply to the models' clock-to-output arcs, as the top's do. Two characterization choices remain pessimistic for setup: the 60 ps input slew, and the ideal transition at ``clk``, which the top does not deliver at a partition's clock pin (in r22, about 22 ps at the capture's pin at SS, which clocked its registers 5.6 ps later). The second one is optimistic for hold by the same amount, which the top's 10 ps hold margin in its closing rounds covers.
- ``scan_en`` and ``scan_mode`` must be held low in functional operation.

Clocks
------

- ``clk`` is 1041.667 ps (960 MHz) in the base revision and 1000 ps (1.0 GHz) in the ECO revision.
- ``aclk`` must come from the same source as ``clk``, at half its frequency, with rising edges aligned. At the block's pins each rising edge of ``aclk`` must lie within 20 ps of a rising edge of ``clk``, either way, at every corner. The block times the paths between the two clocks as synchronous and has no synchronizers between them, so this skew requirement is what keeps those paths correct on the chip.
- The Liberty view gives the block's clock insertion delay, which the chip's tree balances against.
- In scan shift both clocks run at 5 ns (200 MHz), aligned, from the tester.

Port budgets and their clock reference
--------------------------------------

Every port budget counts from one clock reference: at each corner, the register nearest the mean clock arrival of the top's own registers (outside the partitions), which is what the top's sign-off measures. The hand-off SDC of each revision, mode and corner names that corner's reference register as the ``-reference_pin`` of every ``set_input_delay`` and ``set_output_delay``. To the chip, an input must hold its old value until the reference's clock arrival at that corner, and settle its budget's share of the period after it.

In scan shift every register is clocked, as in the functional mode: the shift SDC holds the scan flops' SE pins and times ``scan_en`` into the clock gates, so the top's 2,827 ``clk`` and 96 ``aclk`` registers all enter the mean in both modes (``make register-clocks`` fails on any register that sees no active clock edge). ``scan_en`` takes the 2,000 ps shift budget of the table above for setup and a minimum of 0 for hold, like the other test inputs.

Resets
------

- ``rst_n`` resets the core and must be low for at least 16 ``clk`` cycles. ``aresetn`` resets the AXI side and must be low for at least 8 ``aclk`` cycles. These are the same length of time.
- Both are asserted asynchronously and synchronized inside, so they can be released in any cycle. Either can be asserted alone, and the other domain keeps running. The behaviour of the AXI slave during and after each reset is given in the Pangolin-TSP interface, section Resets.
- Every flop uses its reset synchronously, so the clocks must run for the whole minimum length.
- With ``scan_mode`` high the reset pins drive the block's resets directly and are under tester control.

Scan
----

- The block has 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``, four for each analyzer, four for the capture and four for the top. Chain 23 is on ``aclk`` and the others on ``clk``. The assignment of chains is given in the Pangolin-TSP interface, section Top ports.
- Shift runs at 5 ns (200 MHz) with ``scan_en`` high. ``scan_mode`` is held high throughout test. ``scan_en`` also opens every clock gate.
- The scan flops have an inverting output only, so each chain inverts its data once per flop. The hand-off includes the chain list with each chain's length, and a chain of odd length returns its input inverted.
- The 24 chains hold 21,788 scan flops in all (the chain read-back of r24's hand-off; r25 changed no scan flop). Each level's flops are split into chains of equal count: four in each partition, and at the top three on ``clk`` and the ``aclk`` chain of 96. The chain list in the hand-off gives each chain's length and inversion, and ``make`` writes it from the final netlists. The longest chains are the analyzers', which held 948 and 949 flops in r07, the last run whose record lists every chain's length, so one load takes about 4.7 us at 5 ns.

Cross-trigger and timestamp alignment
-------------------------------------

Each copy's ``tb_trig`` can drive the other copy's ``xtrig_in``. A direct connection has 550 - 500 = 50 ps at 1.0 GHz (52 ps at base) for the chip's wire and the clock skew between the copies, because ``tb_trig`` may arrive at its pin 500 ps after the edge and ``xtrig_in`` is taken 550 ps after it. Where the chip cannot meet that, it registers the path. Let ``d`` be the number of cycles from ``tb_trig`` high at the first copy's pin to ``xtrig_in`` high at the second copy's pin, 0 for a direct connection and one more for each register stage.

The two timestamp counters are aligned on one hardware edge as follows:

1. Write ``TS_PRESET`` with a value ``P`` in the first copy and ``P + d`` in the second.
2. Write ``TS_LOAD`` = 3 in the second copy (load at the next rising edge of ``xtrig_in``).
3. Write ``TS_LOAD`` = 2 in the first copy (load at its next trigger).
4. Fire a trigger in the first copy, for example with ``CMD.force_trigger`` outside holdoff.
5. Read ``STATUS`` bit 7 in both copies. It is 0 once the load has taken place.

The first copy then reads ``P`` in the cycle in which its ``tb_trig`` is high at the pin, and the second reads ``P + d`` ``d`` cycles later, so both counters hold the same value in every cycle. Step 2 must come before any trigger of the first copy, and no other edge may reach the second copy's ``xtrig_in`` in between. The trigger of step 4 also reaches the timebase on ``tb_trig``.

Power
-----

- The block has one supply pair (``VDD``, ``VSS``) and no power domains. Its M8/M9 mesh carries the power, and its supply pins are on that mesh.
- The chip must feed the mesh at its bump pitch, no coarser than 50 um, over the whole die, with VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the die's south-west corner. That gives 36 VDD and 32 VSS bumps. The top's flow writes the feed points, and the block's static drop is checked against them.
- The block's share of the static drop is 2.5% per rail, from the feed points to the cells. The chip's drop up to the feed points is outside it.
- Inside the block the 2.5% is split between the levels: at most 0.8% inside each partition and 1.7% in the top's grid down to the partitions' supply pins and its own cells. Measured by sign-off at the workload on the delivered layout (VDD, VSS; the run that measured each figure in brackets):

  .. list-table::
     :header-rows: 1

     * - level
       - share
       - base, 960 MHz
       - ECO revision, 1.0 GHz
     * - analyzer
       - 0.8%
       - 0.79%, 0.69% (r24)
       - 0.71%, 0.71% (r25)
     * - capture
       - 0.8%
       - 0.47%, 0.41% (r23, again in r24)
       - as the base (r23, again in r24)
     * - top, down to the partitions' pins
       - 1.7%
       - 1.51%, 1.50% (r25)
       - 1.57%, 1.56% (r25)

  A partition's drop adds to the top's at its supply pins, so the worst cell of the block sees at most 0.788% + 1.511% = 2.30% of the 2.5% on VDD in the base and 0.714% + 1.574% = 2.29% in the ECO revision, less where the top's worst point is not over that partition's worst cell.
- Power at the workload, TT, from the same sign-off runs: each analyzer 21.3 mW at 960 MHz and 21.9 mW at 1.0 GHz; the capture 63.1 mW and 64.0 mW; the block in all 162.9 mW and 167.0 mW. The SRAMs' share is taken from their Liberty and is an estimate; the Pangolin-TSP plan counts 64 mW for the macros at their IR figures (section Memories).
- The highest density is over the ring row along the south edge of the capture: by the plan's estimate its six macros draw 36 mW, which the channels between them spread to about 2.7 W/mm2 over the row (the Pangolin-TSP plan, section Power grid and IR drop).

Hand-off views
--------------

Each revision is delivered with its own set of views: ``make`` writes the base revision's into ``build/handoff/base`` and ``make handoff-eco`` the ECO revision's into ``build/handoff/eco``, one folder per level (``pangolin``, ``analyzer``, ``capture``).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - full layout of each level; the top's includes both partitions
   * - LEF
     - abstract of each level (outline, pins, obstructions, supply pins)
   * - Liberty
     - timing model of each level per corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), each written in a session with that corner alone and without the clock port's driving cell
   * - netlist
     - final Verilog of every level
   * - SPEF
     - extracted parasitics of every level, one set, since the kit's extraction rules hold one RC corner; it serves all three timing corners
   * - SDC
     - constraints of each mode (``func``, ``shift``) and corner (``slow``, ``typical``, ``fast``), ``LEVEL_MODE_CORNER.sdc``, written as plain SDC on the level's final database with that corner alone loaded, so that the port budgets stand as figures with the reference register of that corner (see Port budgets); the top's also carries the SRAM derates and times the whole block flat; the ECO revision's at 1.0 GHz
   * - scan chains
     - chain list over all levels with the length and inversion of each chain
   * - ECO scripts
     - in the ECO revision only: the round's script, its recipe and its change count against the base database

The timing and power figures of the block rest on memory macros that have only a typical view, with a 10% derate, so the Liberty views are estimates in that respect.

Hand-off read-back
------------------

We read each revision's folder back as the chip team will, from the folder, the installed tools and the ASAP7 kit alone (``make handoff-check-base``, ``make handoff-check-eco``; scripts in ``flow/handoff/``, logs in ``build/rb_check/``). ``make signoff`` runs both.

- Layout. KLayout reads each level's GDS with its LEF. The GDS has one top cell with the level's name, its die box (layer 235/0) equals the LEF's SIZE and lies within the outline goal, every port shape of every LEF pin is a pin box on the same metal with a label of its name, and every pin box and label belongs to a LEF pin. The LEF's obstructions and antenna figures are not compared.
- Timing. OpenSTA loads the three netlists flat with their SPEF and the top's SDC of each mode and corner, through the same session as our flat timing (``flow/checks/flat_timing.tcl`` with ``SDC_FILE``), and gives setup and hold WNS at SS, TT and FF in both modes. The figures must equal our flat timing of the same revision within 0.1 ps of rounding plus the arrival difference of the two sessions' reference registers, which the session reads. A missing file or SPEF, a message while a SPEF or the SDC is read, an unannotated loaded driver or an item of ``check_setup`` fails the read-back. A negative slack is our flat check's verdict, not the read-back's.
- The block's Liberty models. Every input of ``pangolin_CORNER.lib`` with a hold arc to ``clk`` or ``aclk`` must meet it when its data changes at the reference register's early clock arrival of that corner with a minimum delay of 0. The report gives the margin of each port by die edge. The SDC's 8 ps hold uncertainty is left to the chip's own analysis.
- Test. The 24 chains are traced again from ``scan_out[k]`` back to ``scan_in[k]`` through the folder's netlists and compared with ``pangolin/scan_chains.txt`` entry by entry (length and inversion), with every scan flop on exactly one chain. The shift itself is simulated by ``make scan`` on the build's netlists, not here.

``make handoff-check-bad`` runs each read-back on a copy of the base folder with one fault and passes only when each fails with its own message: a LEF pin moved 0.2 um, a partition SPEF left out, two chain entries swapped, a hold arc of the fast model raised above the reference arrival, and an unknown line in an SDC. The read-back does not simulate the netlists, does not run DRC or LVS on the GDS, and does not compare the Liberty models' delay arcs with the netlists.

Revisions
---------

- The base revision closes at 960 MHz and serves the 7.68 GS/s converter parts.
- The ECO revision closes at 1.0 GHz and serves the 8 GS/s grade in the next stepping. It is made from the signed-off base database by sizing, Vt swaps and buffering. In the delivered revision the round swaps the threshold voltage of 2 cells in each analyzer (r25) and 4 in the capture (r23), in place, and of 50 cells at the top (r25), 19 of which are ``HB4xp67`` hold buffers that become ``BUFx4`` cells of the SLVT flavour. The analyzer's round also moves the code map's SRAM clock buffer ``clksram_1`` two rows down to keep its VDD drop under the limit at 1.0 GHz, so the two revisions' analyzer GDS differ at that cell and in the wires that the round's router changed: its two nets and 180 other nets (r25). The LEF abstracts of the two revisions are the same. The top's round routes the whole top again once a cell changed, so its SPEF and GDS differ from the base's outside the partitions too.
- Both revisions ship. Logic, outline, pins, macros and clock tree structure are the same in both, so the chip's floorplan and the LEF do not change between them. The Liberty, netlist, SPEF, GDS and SDC differ, and the pin budgets follow the period as in the table above.
