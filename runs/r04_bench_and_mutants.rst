r04: testbench and mutation check
=================================

The self-checking top-level testbench runs eleven runs through the sign-off command (``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants``). The partitions are tested where they stand, as ``dut.u_analyzer_0`` to ``dut.u_analyzer_3`` and ``dut.u_capture``.

Bench
-----

All eleven runs pass on commit 85dfff5 at every level, in 31 to 35 s including the Verilator build. The workload run prints the figures that the locked goals read::

    figures: bench_samples_per_cycle=8 bench_ring_bits_per_cycle=384
             bench_event_latency_cycles=9 bench_stim_latency_cycles=2

The first build under the sign-off command failed, although the same bench built and passed with our own Verilator command::

    error run: make exited with 2: Vbench___024root__4.cpp:1591:79: error:
    '__Vfork_1__sync' was not declared in this scope

The sign-off build splits large functions (``--output-split-cfuncs 1000``), and Verilator then declares a fork-join's sync variable in one piece and uses it in another. The five parallel sections now use fork-join_none with a done flag, which needs no sync variable.

Faults found by the bench
-------------------------

- A forced trigger returned the sequencer to stage 0. The specification leaves the stage and its count as they are. Fixed in ``capture_sequencer``.
- ``sync_start`` did not clear the analyzer's latest result set, so a snap after a restart and before the first window end returned a window from before the restart. Fixed in ``window_control`` and ``window_results``, with the clear carried down the latch pipeline so that a window that closed just before the start is dropped too.
- A write of ``arm`` together with ``force_trigger`` was recorded by the model and dropped by the RTL. The specification now states the RTL's behaviour (the ring writes its first row in the cycle after arming), and the model follows.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - first run (commit 7e0739e)
     - now (commit 85dfff5)
     - survivors now
   * - pangolin
     - pass, 7 survivors
     - pass
     - 1
   * - analyzer
     - pass, 3 survivors
     - pass, 29 of 30 and 19 of 20
     - 2
   * - capture
     - fail, 25 of 30 (bar 26)
     - pass, 30 of 30 and 20 of 20 (commit a4b84d8)
     - 0

Each survivor of the first runs got a check: the coefficient write-through on every analyzer, every bit of the min/max tree, control outputs low in every cycle of a reset, ring re-arming, writes in the first ``aclk`` cycle after each reset, window restarts past 256 valid cycles, exact tone magnitudes around 2^16 boundaries with negative I and Q and a ``TONE_HI`` with bit 24 set, a stage match count past 2^13, and writes to ``MAP`` words. Each was seen to fail with its mutant applied by hand to a copy of the RTL.

Survivors that remain, with the reason we believe no test at the ports can show them. These rest on reading the RTL, not on a proof:

- pangolin 90, ``analyzer_registers.sv:297``, address bit 9 stuck at 1 in the COEF read decode. Its only effect is a second ``reg_ack`` two cycles after the first, which the bridge ignores, and no next transaction can reach the analyzer within that time.
- analyzer 30, ``code_map.sv:47``, bit 3 of the clear's row counter inverted. The clear then visits the 64 rows in another order, and the specification leaves reads during a clear free.
- analyzer 91, ``split_accumulator.sv:60``, the reset term of the high half's clock-gate enable removed. The high half then keeps its value through a reset, but no window result is taken before ``sync_start``, which discards the sums.

The capture's last two survivors (bit 3 of the latest gap's ring row, and the readout window's edge compare with fewer than 512 rows written) needed rows counted from arming, which the model's cases mask because they depend on the register-write timing. The ring run now puts every converter's latest gap in a ring row with bit 3 set, and triggers early with ``POST_ROWS`` at 3 so that the rows-written count ``N`` stays below 512, moving the arm-to-trigger distance until ``N`` is 5, 6 or 7 modulo 8, and reads the offsets at the window's old edge. Both mutants then fail the ring run.
