Pangolin-TSP design review
==========================

The plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it. Each row below is a fault that was shown with a failing case, together with the fix that the design now carries and the test or run that covers it. Bench runs are the testbench's tests, selected by ``+test=NAME``, and their results are kept with the runs.

The cases that held when they were recomputed are the coefficient read rate, the 9-cycle event latency, the shared tone squarer pair, the ring geometry, the two-cycle stimulus path, the bounded log read wait, the outline and pin counts per edge, the boundary and stimulus wire delays, and the SRAM access time with its derate.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix in the design
     - covered by
   * - R1
     - high
     - ``fakeram7_64x256`` has no write mask. Eight 32-bit register writes to one coefficient row each drive all 256 bits, so only the last word survives, and a read-modify-write needs two free slots and can lose a second write to the row.
     - ``coef_ram`` gathers the row's eight words in a 256-bit staging register and writes the whole row in the first cycle in which the correlator does not read.
     - ``coef_reload``
   * - R2
     - high
     - A log entry carried a 16-bit mask for 21 to 45 sources and was written once per edge. A step on converter 0 raises glitch and limit pair 0 in one cycle, and the 1RW macro loses one of the two entries.
     - One entry per event cycle in which any enabled group rises, with timestamp bits 46 to 0 and a 17-bit group mask. Which limit pair fired is read from the analyzer's sticky status.
     - ``log``
   * - R3
     - high
     - A timestamp with a registered carry between 24-bit halves reads the high half with a zero low half for one cycle at each low-half wrap, so a stamp taken then is 2^24 cycles early. Accumulators that close back-to-back windows meet the same carry at the high half.
     - The timestamp is one 48-bit incrementer without a split carry, and it can be preset. A window result is the high half plus the pending carry while the high half restarts at zero.
     - ``sequencer`` (stamps across 2^24 and 2^48), ``analyzer_math`` (full-scale windows across the low-half carry)
   * - R4
     - medium
     - With ``smp_valid[2]`` low for three cycles while armed, the ring writes 24 values that are not samples, and a row has no spare bit to mark them.
     - ``smp_valid`` goes to the capture. Each converter has a sticky gap flag and the rows of its gaps, cleared on arming.
     - ``ring``
   * - R5
     - medium
     - A trigger 40 cycles after arming with 128 post-trigger rows leaves about 340 readable rows from the previous capture or from power-up, returned with OKAY.
     - A rows-written count since arming, saturating at 512, is kept, and a row outside it is refused with SLVERR.
     - ``ring``
   * - R6
     - medium
     - The six ring macros draw 36 mW over 8,427 um2 (4.3 W/mm2). Scaled to 50 um feeds, the top's drop over the ring row is about 3.5% against its 1.7% share, and the 512 M7 stimulus wires also cross that row in the way of the via stacks.
     - 10 um pin channels spread the ring row to 2.7 W/mm2, the M8/M9 straps are doubled over it, the stimulus uses every other M7 track, and the feed points are at the chip's bump pitch, no coarser than 50 um.
     - Whole sign-off runs. Sign-off's map holds one node for the whole capture, fed at the middle of its M5 pins, so ``flow/pangolin/ir_ring_row.tcl`` reads the top's drop to those pin middles, and the drop inside the ring row is the capture's own. r12: 8.47% (VDD) and 9.45% (VSS), with 0.12 um pins and the top's stacks away from their middle. r13, with 0.408 um pins and an M8 pair centred on their middle: 1.10% (VDD) and 1.46% (VSS), within the top's 1.7% and at the plan's estimate of 1.1% on VDD; the capture's own drop is 0.66% against its 0.8% share. Closed for the ring row; the top's worst node is elsewhere (r13). r18, the signed-off top on r17's capture: 1.10% (VDD) and 1.45% (VSS) over the ring row, the capture's own drop 0.46% and 0.41%, and the top's worst node 1.54% and 1.55% in the north band.
   * - R7
     - medium
     - An analyzer outline sized to 53% from the synthesized cells alone reaches about 57% once scan flops and SRAM hold buffers are in, and 60 to 66% after routing.
     - Utilization is measured on the routed partition. The first outline is sized from the scan netlist plus about five hold buffers per macro input plus 10%, and it is corrected from the first routed run before RTL freeze.
     - The project's utilization check on each routed partition. The first routed partitions came out at 50.4% and 51.5% (r06), and the outlines set from them at RTL freeze give 54.3% (analyzer) and 53.2% (capture) routed, inside the 2-point band, after closure added hold and clock delay buffers (r08).

Second review of the plan
-------------------------

A second review of the plan found four more cases. Each is closed by a rule that the Pangolin-TSP interface now states.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix in the interface
     - covered by
   * - S1
     - high
     - A 48-bit result or timestamp is read 32 bits at a time. A window can close, or the counter can carry, between the two reads, so the two words belong to different windows or different counter values.
     - ``CMD.snap`` copies the latest result set of an analyzer, and the timestamps, trigger row, rows-written count and gap records of the capture, into held readout registers in one cycle. Software gives ``snap`` and then reads.
     - ``analyzer_math``, ``sequencer``
   * - S2
     - medium
     - The ``clk`` and ``aclk`` trees were balanced inside the block, but skew between the two clock pins was left out of the crossing's timing, so a crossing path could fail on the chip while passing here.
     - An integration requirement holds ``aclk`` within 20 ps of a ``clk`` rising edge at the pins, either way, and these 20 ps are added to the setup and hold uncertainty between the two clocks.
     - The constraints and the timing runs, not the testbench.
   * - S3
     - medium
     - Once the ring has wrapped, the row of the first gap holds good samples again, so the gap record points at rows that are valid and says nothing about the rows that are not.
     - The capture also keeps the latest gap's row and the number of rows written after it, saturating at 512 and frozen when the ring stops. Only rows after the latest gap are known to be valid.
     - ``ring``
   * - S4
     - medium
     - Register writes cannot align the timestamps of the two copies on the chip, because the two writes are separate transactions and land in different cycles.
     - ``TS_LOAD`` mode 2 loads a staged preset at the copy's next trigger and mode 3 at the next rising edge of ``xtrig_in``, so both copies load on one hardware edge with their fixed cycle offset.
     - ``sequencer``

Hand-off review
---------------

Reading release 1.0 as the chip team that receives it found four more faults (H1 to H4), and running flat timing on r20 found two more in the same hand-off (H5, H6). Each is closed by the flow or the hand-off and covered by a check in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix in the design
     - covered by
   * - H1
     - high
     - Flat timing counted the top's port budgets from the mean clock arrival over every level's registers, the top's sign-off from the top's own registers, 12 ps later at FF. The same west sample inputs failed hold by 9.1 ps in one and passed by 1.8 ps in the other (r18), and the hand-off named neither.
     - One reference for the block: at each corner, the register nearest the mean clock arrival of the top's own registers, as the top's sign-off measures it. The hand-off SDC of each mode and corner names it, and flat timing asks for the same register.
     - ``make flat-timing`` and ``make flat-timing-eco`` at every corner in both modes; the hand-off read-back's timing and model hold checks (r20)
   * - H2
     - medium
     - A timing ECO of 7 threshold swaps removed every signal wire of the analyzer and routed it again for 52 minutes (r19), so every endpoint had to be read again.
     - The rounds give every wire back to its net where the net kept its pins, and route the others alone. The closing rounds still route the whole block once a net changes (``signoff/pending``, row ``close-route``).
     - ``eco_nets.rpt`` and ``make eco-endpoints-LEVEL``: 0 nets routed and no untouched endpoint moved in the partitions' 1.0 GHz rounds (r20)
   * - H3
     - low
     - A clock sink moved to a better tree net left the buffers that fed only it without load: two at the top (r19), three in the analyzer and four in the capture.
     - The clock steps remove a vacated net's buffers up the chain once each balancing pass ends.
     - Our clock check fails on any clock cell without load at every level; ``make clocks-bad`` (r20)
   * - H4
     - high
     - Nothing read the hand-off folders. Their SDC counted every port budget from the ideal clock edge, 145 to 250 ps ahead of the registers' clock, because the constraints were read without the tree flag, and the top's typical model was written on the partitions' slow models.
     - The SDC is written with the tree flag, one file per mode and corner, and the top's typical model on the partitions' typical ones. Each folder is read back from itself alone.
     - ``make handoff-check-base``, ``make handoff-check-eco`` and ``make handoff-check-bad`` (r20)
   * - H5
     - high
     - The partitions' models were written behind the constraints' ``BUFx2`` driving cell alone, so each setup and hold value is a scalar taken at one sharp input slew, and the models set no slew limit at their pins. The top drove its partitions' data pins at up to 608 ps at SS (median 70 ps, r20), and flat timing of r21's first trial found ``scan_in[8]`` into analyzer 2's first chain flop 23.0 ps short at SS (a hold buffer behind the pin took 255 ps at 104 ps of input slew) where the top's own session passed the path.
     - Every model is written with 60 ps of transition on its data inputs for late paths and 10 ps for early ones, and each data pin carries ``max_transition : 60``, which the top's repair and sign-off then keep; the chip gets the same limit at the block's pins.
     - The top's sign-off slew check at the partitions' pins, ``make flat-timing`` and ``make flat-timing-eco`` (r21)
   * - H6
     - medium
     - The shift constraints measured the port reference with ``scan_en`` already held at 1, which with the kit's clock gate model stops the clock at every gate: the gated registers left the mean (2,368 of 2,827 at the top), and flat timing and the hand-off's shift SDC counted the budgets from a register 9.3 ps earlier at SS than the functional one (r20, shift hold -9.8 ps on the stimulus inputs).
     - Each level's shift constraints measure the reference before they hold ``scan_en``, so both modes name the same register.
     - ``make flat-timing`` in shift (the reference line of each log) and the hand-off's shift SDC (r21)
