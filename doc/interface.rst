Pangolin-TSP interface
======================

This note specifies what is seen at the ports and registers of Pangolin-TSP and of its two hardened partitions. It is the reference for the testbench and the Python model. Sizes that depend on ``LIMIT_PAIRS`` (the number of limit pairs per analyzer, a constant of ``pangolin_pkg``) are written with ``LP``. Cycles are core clock (``clk``) cycles unless stated otherwise.

Conventions
-----------

- Samples are 12-bit offset binary codes. Every arithmetic unit works on the signed value ``v = code - 2048``. Limits compare codes, which orders the same way.
- Converter ``c`` (0 to 3), phase ``p`` (0 to 7): the sample is ``smp_data[96c + 12p +: 12]``, its over-range bit is ``smp_ovr[8c + p]``, and phase 0 is the oldest sample of the cycle.
- A cycle in which ``smp_valid[c]`` is low is a gap for converter ``c``. No analyzer unit of that converter accumulates, compares, advances its phase or sample index, or writes its map in a gap.
- A register field marked W1C is cleared by writing 1 to it. A command field reads as 0. Reserved bits read as 0 and ignore writes.
- "Takes effect in cycle t" means the new state is seen by the logic from cycle t on.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1041.667 ps at base, 1000 ps after the ECO
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, half the core frequency, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``smp_data``
     - in
     - 384
     - ``clk``
     - samples, eight per converter per cycle
   * - ``smp_ovr``
     - in
     - 32
     - ``clk``
     - over-range bit of each sample
   * - ``smp_valid``
     - in
     - 4
     - ``clk``
     - one per converter, no backpressure
   * - ``stim_in``
     - in
     - 512
     - ``clk``
     - stimulus bus from the waveform generator
   * - ``stim_out``
     - out
     - 512
     - ``clk``
     - ``stim_in`` delayed by exactly two cycles
   * - ``s_axi_*``
     - 
     - 120
     - ``aclk``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data (AW, W, B, AR, R channels, ``awprot`` and ``arprot`` accepted and ignored)
   * - ``tb_trig``
     - out
     - 1
     - ``clk``
     - trigger pulse to the timebase
   * - ``tb_evt``
     - out
     - 4
     - ``clk``
     - per converter, the OR of its events enabled in ``EVT_OUT_MASK``
   * - ``tb_irq``
     - out
     - 1
     - ``clk``
     - interrupt, level, high while any enabled capture interrupt is pending
   * - ``xtrig_in``
     - in
     - 1
     - ``clk``
     - cross-trigger from the other copy on the chip
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode, selects the reset pins in place of the synchronized resets
   * - ``scan_in``
     - in
     - 24
     - 
     - chain inputs: 0 to 15 the analyzers (four each, ``u_analyzer_k`` on ``4k`` to ``4k+3``), 16 to 19 the capture, 20 to 23 the top (23 on ``aclk``)
   * - ``scan_out``
     - out
     - 24
     - 
     - chain outputs, numbered as ``scan_in``

All inputs are registered once at the top's edge and all outputs leave from a register in the top's edge strips, except the clocks, the resets and the scan ports.

Integration requirement on the clocks. ``clk`` and ``aclk`` come from one source. At the block's pins the rising edge of ``aclk`` must lie within 20 ps of a rising edge of ``clk``, either way. The constraints add these 20 ps to the setup and hold uncertainty of every path between the two clocks.

Latencies at the pins
---------------------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``stim_in`` to ``stim_out``
     - exactly 2, in every state, reset included
   * - sample at the west pins to ``tb_trig``, one-stage sequence with a match count of 1 on a glitch or limit source
     - 9
   * - sample at the west pins to ``tb_evt[c]``
     - 8
   * - ``xtrig_in`` to ``tb_trig``, one-stage sequence on ``xtrig_in``
     - 5
   * - cause to its ``IRQ_STATUS`` bit (the trigger register, the ring's last row, the event cycle of the 256th log entry)
     - 1
   * - ``IRQ_STATUS`` and ``IRQ_ENABLE`` to ``tb_irq`` at the pin (a trigger raises ``tb_irq`` two cycles after ``tb_trig``)
     - 2

The event latency is counted as follows: top input register (1), analyzer input register A0 (2), A1 (3), A2 (4), analyzer event register A3 (5), capture input register (6), stage match (7), trigger register (8), east output register (9). ``tb_trig`` is high in cycle 9 when the sample is at the pins in cycle 0. The requirement is at most 12.

Resets
------

Both resets are asserted asynchronously at the pins and released synchronously. Each passes a two-stage synchronizer in its own clock domain, and the core reset is then distributed through two more register stages to every partition. Every flip-flop that has a reset uses it synchronously. In ``scan_mode`` the pins drive the resets directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length at the pin
     - what it resets
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - every core-domain register that has a reset: partitions, register bus, bridge core side, readout buffer, east outputs. ``aclk`` keeps running and the AXI side keeps its state.
   * - ``aresetn`` alone
     - 8 ``aclk`` cycles
     - the AXI side of the bridge only. The core keeps running with its configuration.
   * - both
     - the longer of the two
     - everything above

The minimum lengths cover the synchronizer (2 cycles), the distribution stages (2 cycles), the longest control pipeline that must clear (the capture's, 8 cycles) and a margin, and on the AXI side the synchronizer and the handshake with the core side.

Behaviour during and after each reset:

- ``rst_n`` alone. While the core is in reset the AXI slave accepts no transfer: ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low. A transaction that was accepted and has not yet responded completes with SLVERR, and a write in it may or may not have taken effect. Samples and ``xtrig_in`` are ignored. ``tb_trig``, ``tb_evt`` and ``tb_irq`` are low. After reset every register holds its reset value. The contents of the coefficient tables and the code maps are kept. The ring and the event log keep their contents, but the counts that make them readable are reset, so reads of them return SLVERR until the ring is armed and written, or the log written, again.
- ``aresetn`` alone. The AXI outputs go idle (``bvalid`` and ``rvalid`` low, readies low) while the reset lasts. A register transaction already issued to the core completes there, with its write taking effect, but gives no AXI response. After the reset the slave accepts the next transfer, which waits until that earlier transaction has finished. The core keeps its configuration and keeps running.
- After either reset ends, an AXI transfer presented in the first ``aclk`` cycle is accepted and served normally. Its ready may come some cycles after the valid, as AXI allows.

``stim_out`` carries no reset and is exactly two cycles behind ``stim_in`` throughout.

AXI4-Lite slave
---------------

- One transaction is in progress at a time. A write is accepted when ``awvalid`` and ``wvalid`` are both high: ``awready`` and ``wready`` are then high together for one cycle. A read is accepted by ``arready`` for one cycle. No further transfer is accepted until the response has been taken (``bvalid`` with ``bready``, or ``rvalid`` with ``rready``).
- A write and a read presented in the same ``aclk`` cycle are served write first. The read then returns the value after the write.
- Address bits [1:0] are ignored. Each register is 32 bits wide.
- A write with ``wstrb`` other than 4'hF writes nothing and responds SLVERR, also to a read-only register, and DECERR outside every region.
- Responses: OKAY (0), SLVERR (2) for an address inside a region that maps no register, for the error cases listed with each register, and for a transaction cut short by a core reset, DECERR (3) for an address outside every region. Read data is 0 with SLVERR and DECERR.
- Writes to a read-only register are ignored and respond OKAY. This includes ``LOG[i]``, whose SLVERR rule applies to reads only.

Address regions:

.. list-table::
   :header-rows: 1

   * - byte address
     - region
   * - 0x0000 to 0x0FFF
     - top
   * - 0x1000 to 0x1FFF
     - ``u_analyzer_0`` (converter 0)
   * - 0x2000 to 0x2FFF
     - ``u_analyzer_1``
   * - 0x3000 to 0x3FFF
     - ``u_analyzer_2``
   * - 0x4000 to 0x4FFF
     - ``u_analyzer_3``
   * - 0x5000 to 0x5FFF
     - ``u_capture``
   * - 0x6000 to 0xFFFF
     - none (DECERR)

Register bus
------------

The bridge turns each AXI transaction into one transaction on the core-side register bus. It is broadcast to all five partitions, and each partition has its own request line.

.. list-table::
   :header-rows: 1

   * - signal
     - dir at partition
     - meaning
   * - ``reg_req``
     - in
     - one-cycle request pulse
   * - ``reg_addr[9:0]``
     - in
     - word address inside the partition's 4 KB region (byte address bits 11:2), valid with ``reg_req``
   * - ``reg_we``
     - in
     - 1 for a write, valid with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - write data, valid with ``reg_req``
   * - ``reg_ack``
     - out
     - one-cycle acknowledge
   * - ``reg_err``
     - out
     - with ``reg_ack``: the access is an error (SLVERR)
   * - ``reg_rdata[31:0]``
     - out
     - with ``reg_ack``: read data, 0 on writes and errors

The bus carries one transaction at a time. A partition samples the request into its input register, and raises ``reg_ack`` from an output register. Counted from the cycle in which ``reg_req`` is high at its input, every partition acknowledges within 8 cycles, except a capture log entry read, which waits for a cycle without a log write and so acknowledges within 8 + 256 cycles. A partition in reset never acknowledges; the bridge then completes the AXI side with SLVERR as described under Resets.

Top registers (0x0000)
----------------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50414E47
     - constant
   * - 0x004
     - ``CONFIG``
     - RO
     - 
     - [3:0] ``LIMIT_PAIRS``
   * - 0x008
     - ``SYNC_START``
     - WO
     - 
     - [0] write 1: one ``sync_start`` pulse, seen by all four analyzers in the same cycle
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - [31:0]
   * - 0x010
     - ``READOUT_ROW``
     - RW
     - 0
     - [9:0] row offset from the trigger row, two's complement (-512 to 511)
   * - 0x014
     - ``READOUT_STATUS``
     - RO
     - 0
     - [0] buffer holds the row of ``READOUT_ROW``, [1] the last fetch failed
   * - 0x100 to 0x12C
     - ``READOUT_DATA[w]``
     - RO
     - 
     - word ``w`` (0 to 11) of the selected ring row: row bits [32w +: 32]

Readout. The row buffer holds one 384-bit ring row. A read of ``READOUT_DATA[w]`` when the buffer does not hold the row that ``READOUT_ROW`` selects fetches that row from the capture first. When the capture refuses the row (see Ring), that read and every later read of the same row return SLVERR, and ``READOUT_STATUS[1]`` is set until the next fetch. A refused row is not fetched again until the buffer is emptied. Any write with all four strobes to ``READOUT_ROW`` or into the capture's region, at an unmapped offset too, empties the buffer, so that a row of an earlier capture is never served.

Analyzer registers (0x1000 + 0x1000 c)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x414E00LP
     - [31:16] 0x414E, [3:0] ``LIMIT_PAIRS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``, [1] ``map_en``
   * - 0x008
     - ``CMD``
     - WO
     - 
     - [0] ``snap``, [1] ``map_clear``
   * - 0x00C
     - ``STATUS``
     - mixed
     - 0
     - [0] glitch seen (W1C), [1] over-range seen (W1C), [2] map clear busy (RO), [3] window active (RO), [15:8] limit pair ``k`` seen, bit ``8+k`` (W1C)
   * - 0x010
     - ``WINDOW``
     - RW
     - 1
     - [7:0] window length in tone periods of 128 cycles (0 acts as 1)
   * - 0x014
     - ``TONE_SHIFT``
     - RW
     - 0
     - [4:0] right shift of the I and Q sums for ``tone_i`` and ``tone_q`` (above 24 acts as 24)
   * - 0x018
     - ``GLITCH_THR``
     - RW
     - 0x1FFF
     - [12:0] threshold on the magnitude of the second difference
   * - 0x040 + 4k
     - ``LIMIT[k]``
     - RW
     - 0x0FFF0000
     - [11:0] low bound, [27:16] high bound, for pair ``k`` < LP
   * - 0x080
     - ``RES_SEQ``
     - RO
     - 0
     - held set: [15:0] window number since ``sync_start`` (first window 0), [31] a window had ended when ``snap`` was given
   * - 0x084, 0x088
     - ``RES_SUM``
     - RO
     - 0
     - held set: sum of ``v``, 48-bit two's complement, low word then [47:32] sign-extended
   * - 0x08C, 0x090
     - ``RES_SUMSQ``
     - RO
     - 0
     - held set: sum of ``v*v``, 48-bit unsigned, low word then [47:32]
   * - 0x094
     - ``RES_MIN``
     - RO
     - 0
     - held set: least ``v`` of the window, sign-extended
   * - 0x098
     - ``RES_MAX``
     - RO
     - 0
     - held set: largest ``v`` of the window, sign-extended
   * - 0x09C, 0x0A0
     - ``RES_I``
     - RO
     - 0
     - held set: I sum, 48-bit two's complement, as ``RES_SUM``
   * - 0x0A4, 0x0A8
     - ``RES_Q``
     - RO
     - 0
     - held set: Q sum, 48-bit two's complement, as ``RES_SUM``
   * - 0x400 to 0x5FC
     - ``MAP``
     - RO
     - 
     - code map: word ``2r + h`` holds bits [32h +: 32] of row ``r``; bit ``b`` of row ``r`` is code ``64r + b``
   * - 0x800 to 0xFFC
     - ``COEF``
     - RW
     - 
     - coefficient table: word ``8r + k`` holds entries ``16r + 2k`` in [15:0] and ``16r + 2k + 1`` in [31:16]

Offsets not listed, and ``LIMIT[k]`` for ``k`` at or above LP, respond SLVERR.

Window. ``sync_start`` starts the window counter at 0 when ``CTRL.run`` is 1, resets the window number, the phase counter and the sample index, and discards the sums in progress. The window is then active until ``run`` is written 0, which ends it one cycle after the write takes effect. So when one ``CTRL`` write clears both ``run`` and ``map_en``, the map stops taking samples one cycle before the window stops counting them. A window ended by writing ``run`` 0 gives no result set and no ``tone_valid``, and writing ``run`` 1 starts no window, since only ``sync_start`` starts one. While active, every valid cycle advances the counter. The valid cycle in which ``sync_start`` takes effect still belongs to the window in progress, and the new window starts with the next valid cycle. A window is ``128 * WINDOW`` valid cycles long, and the next window starts in the cycle after the last one, so no sample is lost between windows. The window length and ``TONE_SHIFT`` are copied into working registers at each window start, so a write applies to the first window that starts after the write has been acknowledged. A write that takes effect in the cycle a window closes therefore applies one window later. When ``sync_start`` arrives with ``run`` at 0, it resets the counters and leaves the window inactive.

Window results. At each window end the analyzer latches a complete result set: the window number, sum, sum of squares, minimum, maximum, I and Q. ``CMD.snap`` copies the latest complete set into the held readout registers (offsets 0x080 to 0x0A8) in one cycle, and they keep it until the next ``snap``. Software therefore gives ``snap`` and then reads the words of one window in any order. A ``snap`` in the cycle in which a new set is latched copies the previous set. ``RES_SEQ`` tells which window the held set belongs to. ``sync_start`` clears the latest set, so a ``snap`` before the first window end holds zeros with ``RES_SEQ[31]`` low. A core reset clears it too, together with a window end that is still on its way to it or to ``tone_valid`` when the reset reaches the analyzer, so a ``snap`` after a core reset and before the next window end also holds zeros with ``RES_SEQ[31]`` low.

Statistics. Over the window, the sum and sum of squares of ``v`` and its least and largest value, over every sample of every valid cycle.

Tone correlator. Sample ``p`` of the ``n``-th valid cycle of the window (``n`` from 0) has the index ``s = 8 (n mod 128) + p``. Its coefficient entry ``e[s]`` holds the I coefficient in bits [7:0] and the Q coefficient in bits [15:8], both signed. The I sum is the sum of ``v * ci[s]`` and the Q sum the sum of ``v * cq[s]`` over the window. At each window end the analyzer drives ``tone_i = sat24(I >>> TONE_SHIFT)`` and ``tone_q = sat24(Q >>> TONE_SHIFT)`` with ``tone_valid`` high for one cycle, where ``sat24`` saturates to the 24-bit signed range. When the window's last sample is at the west pins in cycle 0, ``tone_valid`` is high at the analyzer's output in cycle 12. The four analyzers, started by one ``sync_start`` and given the same valid pattern, raise it in the same cycle.

Coefficient table writes. The table macro has no write mask, so a row is written whole. Register writes to the words of one row are collected in a staging register. When all eight words of a row have been written, in any order and with no write to another row between, the row is written to the table in the first cycle in which the correlator does not read it. A write to a word of another row before the eighth word discards the partial row and starts collecting the new one. Writing a word twice keeps the second value, and writes to other registers leave the staging register alone. A core reset drops a partly staged row. A read of ``COEF`` returns the table contents, which include every row completed before the read was issued, never the staging register. A row written while a window is active takes effect at the correlator's next read of that row, so the window in progress can mix old and new coefficients of that row; the first window that starts after the write has been acknowledged uses only the new ones.

Events. In every valid cycle, registered at A3:

- ``evt_glitch``: for some phase, ``|v[n] - 2 v[n-1] + v[n-2]| > GLITCH_THR``, where ``n`` runs over the sample sequence of valid cycles and phases 0 and 1 take ``v[n-1]`` and ``v[n-2]`` from phases 7 and 6 of the previous valid cycle. A phase whose two predecessors have not both arrived since reset is not judged. The carried samples survive gaps and ``sync_start``; only reset clears them.
- ``evt_limit[k]``: some sample's code is below the low bound or above the high bound of pair ``k``.
- ``evt_ovr``: some over-range bit is high.

Each event also sets its sticky bit in ``STATUS``. Events are low in gap cycles.

Missing-code map. The map has 4,096 bits, one per code. In every valid cycle with ``CTRL.map_en`` high and no clear running, the sample of phase ``q`` sets the bit of its code, where ``q`` is the count of valid cycles since reset or ``sync_start``, modulo 8. So over any eight consecutive valid cycles each phase is sampled once. The phase count advances in every valid cycle, whatever ``map_en`` is and whether a clear runs. ``CMD.map_clear`` writes zeros to the 64 rows in 64 cycles, during which ``STATUS[2]`` is high and no update is made. A ``map_clear`` while a clear runs is ignored. A core reset ends a clear that is still running: the rows cleared before the reset stay zero and the others keep their bits, and which rows have been cleared by then is free, so software gives ``map_clear`` again after such a reset before it relies on the map. A ``MAP`` read during a clear or concurrent with an update of the same row may or may not show that clear or update; the order is free.

Capture registers (0x5000)
--------------------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43410000
     - [31:16] 0x4341
   * - 0x008
     - ``CMD``
     - WO
     - 
     - [0] ``arm``, [1] ``disarm``, [2] ``force_trigger``, [3] ``snap``, [4] ``log_clear``, [5] ``seq_restart``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] armed, [1] trigger row recorded, [2] ring stopped after its post-trigger rows, [3] log full, [5:4] current stage, [6] holdoff active, [7] timestamp load pending, [24:16] log entry count
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] trigger fired, [1] ring stopped, [2] log full
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``; ``tb_irq`` is the OR of both ANDed
   * - 0x018
     - ``POST_ROWS``
     - RW
     - 256
     - [8:0] rows written after the trigger row before the ring stops
   * - 0x01C
     - ``HOLDOFF``
     - RW
     - 0
     - [31:0] cycles after a trigger during which no trigger fires
   * - 0x020
     - ``SEQ_CTRL``
     - RW
     - 0
     - [0] sequencer enable, [5:4] last stage (0 to 3)
   * - 0x030 + 16k
     - ``STAGE_MASK0[k]``
     - RW
     - 0
     - stage ``k`` sources of converters 0 ([15:0]) and 1 ([31:16])
   * - 0x034 + 16k
     - ``STAGE_MASK1[k]``
     - RW
     - 0
     - converters 2 ([15:0]) and 3 ([31:16])
   * - 0x038 + 16k
     - ``STAGE_CFG[k]``
     - RW
     - 0x00010000
     - [0] ``xtrig_in`` is a source, [31:16] match count (0 acts as 1)
   * - 0x080 + 8k, 0x084 + 8k
     - ``STAGE_TS[k]``
     - RO, held
     - 0
     - timestamp of stage ``k``'s last completion, low word then [47:32]
   * - 0x0A0, 0x0A4
     - ``TS``
     - RO, held
     - 0
     - timestamp counter at ``snap``, low word then [47:32]
   * - 0x0A8, 0x0AC
     - ``TS_PRESET``
     - RW
     - 0
     - preset value, low word then [47:32] in [15:0]
   * - 0x0B0
     - ``TS_LOAD``
     - WO
     - 
     - [1:0] 1: load now, 2: load at the next trigger, 3: load at the next rising edge of ``xtrig_in``, 0: cancel a pending load
   * - 0x0C0 + 16c
     - ``TONE_LO[c]``
     - RW
     - 0
     - [31:0] low bound on the magnitude's bits [47:16]
   * - 0x0C4 + 16c
     - ``TONE_HI[c]``
     - RW
     - 0xFFFFFFFF
     - [31:0] high bound
   * - 0x0C8 + 16c
     - ``TONE_MAG[c]``
     - RO
     - 0
     - bits [47:16] of the last magnitude of converter ``c``
   * - 0x100
     - ``TRIG_ROW``
     - RO, held
     - 0
     - [8:0] ring row written in the trigger cycle
   * - 0x104
     - ``ROWS_WRITTEN``
     - RO, held
     - 0
     - [9:0] rows written since arming, saturating at 512
   * - 0x110 + 8c
     - ``GAP_FIRST[c]``
     - RO, held
     - 0
     - [31] a gap of converter ``c`` occurred since arming, [8:0] ring row of the first
   * - 0x114 + 8c
     - ``GAP_LAST[c]``
     - RO, held
     - 0
     - [8:0] ring row of the latest gap, [25:16] rows written after it, saturating at 512
   * - 0x180
     - ``LOG_MASK``
     - RW
     - 0
     - [16:0] sources that write log entries
   * - 0x184
     - ``LOG_COUNT``
     - RO
     - 0
     - [8:0] entries written since reset or ``log_clear`` (0 to 256)
   * - 0x188
     - ``EVT_OUT_MASK``
     - RW
     - 0
     - [15:0] groups that drive ``tb_evt``, laid out as ``LOG_MASK`` bits 15 to 0
   * - 0x800 + 8i, 0x804 + 8i
     - ``LOG[i]``
     - RO
     - 
     - entry ``i`` (0 to 255): bits [31:0], then [63:32]

Offsets not listed respond SLVERR. A read of ``LOG[i]`` with ``i`` at or above ``LOG_COUNT`` responds SLVERR.

Held registers. ``CMD.snap`` copies the timestamp counter, the stage timestamps, ``TRIG_ROW``, ``ROWS_WRITTEN`` and the gap registers into the registers marked "held" in one cycle, and they keep those values until the next ``snap``. A ``snap`` given with other commands in one ``CMD`` write copies the values from before them. So a 48-bit value is never read half before and half after a change.

Sources. Each converter has a 16-bit source field in the stage masks: [0] glitch, [1] over-range, [2] tone flag, [8+j] limit pair ``j``. The other bits of the field (3 to 7, and ``8+j`` for ``j`` at or above LP) are reserved. ``xtrig_in`` is the 65th source. The log and ``tb_evt`` use 17 groups: bit ``4c`` glitch of converter ``c``, ``4c+1`` any limit pair of ``c``, ``4c+2`` over-range of ``c``, ``4c+3`` tone flag of ``c``, and bit 16 ``xtrig_in``.

Event timing. The capture registers the analyzers' events, tone results and ``xtrig_in`` in its input register. The glitch, limit and over-range sources and ``xtrig_in`` are judged in the cycle in which they are in that register (the event cycle). A tone flag is judged in the cycle in which the magnitude check produces it.

Timestamp. A 48-bit counter advances by one every cycle and wraps at 2^48. A core reset sets it to 0, and it counts from the capture's first cycle out of reset. ``TS_LOAD`` mode 1 loads ``TS_PRESET`` so that the counter reads it in the cycle after the write takes effect. In mode 2 the counter counts on from its old value until the cycle in which ``tb_trig`` of the next trigger is high at the pin, and reads ``TS_PRESET`` from that cycle. Mode 3 acts on the next low-to-high change of ``xtrig_in``, which the capture sees two cycles after the pin. From that edge's event cycle on, the counter reads as if it had read ``TS_PRESET`` in the pin cycle (the event cycle gets ``TS_PRESET + 2``), and in the two cycles before it keeps the old count. A new ``TS_LOAD`` write replaces a pending load. Two copies on the chip whose ``tb_trig`` and ``xtrig_in`` are joined through a path of ``d`` cycles are aligned by mode 2 in one and mode 3 in the other, with a preset larger by ``d`` in the second. A stage or log timestamp is the counter value in the event cycle, which is 6 cycles after the sample was at the west pins (2 after ``xtrig_in`` was at its pin).

Trigger sequencer. With ``SEQ_CTRL[0]`` set, stage ``k`` counts the event cycles in which any source in its masks is high. When the count reaches the stage's match count, the stage completes: its timestamp is recorded, and the sequencer moves to stage ``k + 1``, which counts from the next event cycle, or, at the last stage, fires the trigger and returns to stage 0. A match count written at or below the count that a stage has reached completes the stage at its next hit. If ``SEQ_CTRL`` is written with a last stage below the stage at which the sequencer stands, that stage fires the trigger when it completes, and the sequencer returns to stage 0. ``CMD.force_trigger`` fires the trigger directly and leaves the stage and its count as they are. The trigger is a one-cycle pulse on ``tb_trig``. After a trigger in event cycle ``e``, the holdoff covers event cycles ``e + 1`` to ``e + HOLDOFF``, with ``HOLDOFF`` read when the trigger fires. While it runs, no stage counts and no trigger fires, ``force_trigger`` included: a trigger during holdoff is ignored. ``seq_restart`` and clearing ``SEQ_CTRL[0]`` return the sequencer to stage 0 with its counts at 0, and a holdoff that runs goes on.

Tone magnitude check. When ``tone_valid[c]`` arrives, the magnitude ``tone_i^2 + tone_q^2`` of converter ``c`` (48 bits) is computed by one shared pair of squarers. Converter ``c`` is due ``c + 2`` cycles after its ``tone_valid`` is high at the analyzer's output, and waits while the pair serves another. In each cycle the pair takes the lowest converter that is due or waiting, and that converter's flag is judged four cycles later. Its bits [47:16] go to ``TONE_MAG[c]``, and the tone flag of ``c`` is high for one cycle when they are below ``TONE_LO[c]`` or above ``TONE_HI[c]``. With all four ``tone_valid`` at the analyzers' outputs in cycle 12 as above, the flag of converter ``c`` is judged in cycle ``18 + c``, which is its event cycle.

Ring. ``CMD.arm`` clears the rows-written count, the trigger row and the gap records, and starts the ring: from the next cycle, while armed, every cycle writes one 384-bit row of the samples in the capture's input register, laid out as ``smp_data``, whatever ``smp_valid`` is. Ring row ``r`` (0 to 511) is in bank ``r[8]`` at address ``r[7:0]``. The first trigger while armed is recorded: the trigger row holds the samples that were at the west pins four cycles before ``tb_trig`` is high at its pin. The sample that caused a sequencer trigger is therefore in row ``TRIG_ROW - 5`` (mod 512). After the trigger row, ``POST_ROWS`` more rows are written and the ring stops, with ``STATUS[0]`` low and ``STATUS[2]`` high. A ``POST_ROWS`` value written at or below the number of rows already written after the trigger row stops the ring after its next row. ``CMD.disarm`` stops the ring at once and leaves ``STATUS[2]`` as it is, low while the ring runs and high after it has stopped on its own. A ``CMD`` write with both ``arm`` and ``disarm`` arms the ring. The first row, row 0, is written in the cycle after arming, so a trigger forced by the arming write itself fires ``tb_trig`` but is not recorded. A trigger forced together with ``disarm`` is not recorded either. Other commands given in one ``CMD`` write do not affect each other. A trigger that fires before 512 rows have been written is recorded all the same; the rows before the first row written since arming are then not readable.

Ring readout. A row is read through the top's readout buffer by its offset ``o`` from the trigger row. Let ``a`` be the number of rows written after the trigger row and ``N`` the rows-written count. Row ``TRIG_ROW + o`` (mod 512) is readable when the ring is not armed, a trigger row is recorded, and ``0 <= a - o <= N - 1``. The capture refuses any other row, and the top then returns SLVERR. A ring read while armed is refused, since the macros are single-port and busy with writes.

Gap records. A converter whose ``smp_valid`` is low in a cycle in which a row is written sets its gap flag, keeps the ring row of its first such row, and keeps the ring row of its latest such row with the number of rows written after it, saturating at 512 and frozen when the ring stops. Only rows written after the latest gap are known to hold valid samples of that converter.

Event log. A group rises in an event cycle in which its level is high and was low in the previous event cycle. In an event cycle in which a group enabled in ``LOG_MASK`` rises, one 64-bit entry is written: [46:0] the timestamp's bits 46 to 0, [63:47] the enabled groups that rose. Enabling a group that is already high, or that rose while it was disabled, writes no entry. Simultaneous rising edges share one entry. The log stops when 256 entries have been written, sets ``STATUS[3]`` and raises the log-full interrupt. ``CMD.log_clear`` empties it. A read of an entry waits for a cycle in which no entry is written; entries below ``LOG_COUNT`` never change until ``log_clear``, so the result is the same whichever comes first.

``tb_evt[c]`` is high at the pin two cycles after an event cycle in which a group of converter ``c`` enabled in ``EVT_OUT_MASK`` is high, so in cycle ``20 + c`` for a tone flag.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write in the same cycle
     - write first, then the read, which sees the write
   * - coefficient row write against the correlator's prefetch read
     - the prefetch goes first, the row is written in the next free cycle, and later prefetches of the row read the new contents
   * - log read against log write
     - the write goes first, the read waits for a free cycle; entries below the count are stable, so the data is the same either way
   * - ring read while armed
     - SLVERR
   * - map clear against map updates
     - updates are suspended for the 64 cycles of the clear
   * - map read against a clear or an update of the same row
     - the order is free
   * - configuration write in the cycle a window closes
     - window length and tone shift apply from the window after next; limits and glitch threshold apply from the next cycle
   * - ``snap`` in the cycle a window result is latched
     - the held set is the previous window's
   * - trigger during holdoff
     - ignored, and the sequencer does not count
   * - trigger before the pre-trigger rows are filled
     - recorded; rows older than the first row written since arming return SLVERR
   * - ``TS_LOAD`` mode 1 in the same cycle as a stage completion
     - the stage records the counter value before the load
   * - ``TS_LOAD`` write against a trigger
     - a write that takes effect up to the cycle after the trigger's event cycle acts before the trigger (a mode 2 request is served by that trigger, and any other mode cancels a waiting mode 2 load before it). A later write acts after the trigger.
   * - source hit against ``seq_restart`` or a write that clears ``SEQ_CTRL[0]``
     - the hit in the event cycle just before the one in which the request takes effect is not counted, since the sequencer judges each event cycle in the cycle after it. After ``seq_restart``, stage 0 counts from the event cycle in which it takes effect.
   * - write with all four strobes into the capture's region while the top's readout buffer holds a row
     - the buffer is emptied
