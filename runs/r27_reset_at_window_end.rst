r27: a core reset at a window end, and the bench's mutant probes
================================================================

A lost reset of ``last_tag`` in ``rtl/analyzer/window_control.sv`` (line 105, ``last_tag <= '0;`` removed) passed every bench run. The tag carries a window end from A1 to A7, where it becomes ``latch``. Without its reset it keeps its bits through a core reset, and a window end that was on its way when the reset reached the analyzer then latches a result set after the reset: a ``snap`` before the next window end holds ``RES_SEQ`` 0x80000000, where the interface gives 0. No run asserted the core reset in the few cycles after a window's last sample, and the bench starts every flop at zero, so the change showed at no port.

The ``reset_core`` run now ends with ``reset_at_window_end`` (``tb/pangolin_tb.sv``): windows of 128 valid cycles on all four converters, a core reset asserted at every offset from 4 cycles before the window's last sample at the pins to 12 after it, at a random point in the cycle, and after each reset a ``snap`` of every analyzer that must hold ``RES_SEQ`` 0. A first window without a reset fixes the last sample's cycle from its tone flag on ``tb_evt[0]`` (152 cycles after the ``SYNC_START`` write is accepted) and shows that the snap reads a latched set (``RES_SEQ`` 0x80000000 on every converter). The interface states the behaviour now under window results.

All runs below are on commit 399c6f3, on an otherwise idle machine unless said.

``make bench`` (empty bench folder, Verilator build with 8 jobs, 58.6 s in all): every run passes; ``reset_core`` takes 1.24 s and 20,192 cycles (0.70 s and 11,246 cycles before), and the eleven runs take 23.9 s together. ``make bench-mutants`` and ``make bench-mutants-bad`` (2 min 46 s for both):

::

   PASS probe 0 (rtl/analyzer/window_control.sv:105 'last_tag <= '0;' -> ';', +test=reset_core +seed=9): caught: BENCH FAIL reset_core cycle 13528: core reset -1 cycles after the window's last sample: converter 0 RES_SEQ after a snap, with no window ended since the reset: 0x1080 reads 0x80000000, expected 0x00000000 (mask 0xffffffff)
   BENCH MUTANTS 1 of 1 caught
   FAIL probe 0 (rtl/analyzer/window_control.sv:105 'last_tag <= '0;' -> ';', +test=reset_core +seed=9): survives, the run passes (...)
   BENCH MUTANTS 0 of 1 caught
   bench-mutants-bad: every probe survives with no change, as it must

With ``+keep_going`` on the changed RTL, the run fails at offsets -1 to 5 on all four converters (28 checks) and passes at the other ten offsets. That matches the path: the reset reaches the analyzer's window control four register stages after the pin, and the window end sits in ``last_tag`` from 3 to 9 cycles after its last sample was at the pins.

``make function`` (sign-off's lock, design, bench, coverage and mutants on every level, ``-j 8``, 13 min 48 s, with the two probe targets running beside it for part of the time): every group passes at every level. Mutants, drawn as before:

.. list-table::
   :header-rows: 1

   * - level
     - 30 drawn over all modules
     - 20 in control logic
     - survivors
   * - analyzer
     - 29 caught, 1 survived (plus 1 equivalent and 1 set aside, redrawn)
     - 19 caught, 1 survived
     - 30 (``code_map.sv:47``), 91 (``split_accumulator.sv:60``)
   * - capture
     - 30 caught
     - 20 caught
     - none
   * - pangolin
     - 30 caught (plus 4 equivalent, redrawn)
     - 19 caught, 1 survived
     - 90 (``analyzer_registers.sv:297``)

The three survivors are the same mutants that r11 proved equivalent at the ports (``make formal``, last run in r26 on this RTL). The draw's own lost-reset mutant of the tag's block (pangolin 99, ``rst_n`` stuck at 0 as the condition of the reset branch at ``window_control.sv:102``) is caught by ``reset_core``.

Not caught by other checks, and not changed here: ``make xcheck`` passes on the changed RTL, since its four-state reset bench gives no ``snap``, so the unknown tag that the change leaves after power-up never reaches a port. No layout was built or read.
