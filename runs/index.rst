Runs
====

One row per level and stage that a recorded run reached. Slack is at SS for setup and FF for hold, in the func mode, with 5% derates, ideal clocks before the tree and no parasitics before routing. From r06 on, slack and area are sign-off's, on extracted parasitics and propagated clocks. Area is the standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - r01
     - c13fd8f
     - analyzer, LIMIT_PAIRS 4
     - synthesis
     -
     -
     -
     -
     -
     - 5,489
     -
   * - r01
     - 85dfff5
     - analyzer
     - synthesis
     -
     -
     -
     -
     -
     - 5,289
     -
   * - r02
     - 85dfff5
     - analyzer
     - placement
     - +57.0
     - 0
     - -20.6
     - 0
     - not routed
     - 5,619
     - 48.0%
   * - r02
     - 85dfff5
     - capture
     - placement
     - +156.2
     - 0
     - -11.4
     - 0
     - not routed
     - 11,773
     - 49.6%
   * - r03
     - d18f92b
     - analyzer
     - placement
     - +57.0
     - 0
     - -20.6
     - 0
     - not routed
     - 5,635
     - 48.1%
   * - r03
     - d18f92b
     - capture
     - placement
     - +153.7
     - 0
     - -11.9
     - 0
     - not routed
     - 11,786
     - 49.7%
   * - r03
     - d18f92b
     - pangolin
     - placement
     - +183.0
     - 0
     - +0.3
     - 0
     - not routed
     - 75,136 (partitions included)
     -
   * - r06
     - 26ee102
     - analyzer
     - GDS, whole sign-off
     - +28.3
     - 0
     - +3.3
     - 0
     - 0
     - 5,864 (4,074 cells, 1,790 SRAM)
     - 50.4%
   * - r06
     - 26ee102
     - capture
     - GDS, whole sign-off
     - -35.2
     - -752.8
     - -1.8
     - 0
     - 0
     - 12,109 (2,980 cells, 9,129 SRAM)
     - 51.5%
   * - r07
     - b016ffd
     - pangolin
     - GDS, whole sign-off
     - -58.7
     - -381.9
     - -52.9
     - 0
     - 308 (two rules)
     - 75,368 (2,207 top cells, 73,161 partitions)
     - 76.3% (partitions included)
   * - r08
     - c72a70b
     - analyzer
     - GDS, whole sign-off, SIGNOFF PASS
     - +38.3
     - 0
     - +11.3
     - 0
     - 0
     - 6,029 (4,239 cells, 1,790 SRAM)
     - 54.3%
   * - r08
     - 7b13915
     - capture
     - GDS, whole sign-off, SIGNOFF PASS
     - +36.9
     - 0
     - +10.1
     - 0
     - 0
     - 12,388 (3,259 cells, 9,129 SRAM)
     - 53.2%
   * - r12
     - 01abd7f
     - pangolin
     - GDS, whole sign-off
     - -12.9
     - -15.7
     - -28.0
     - 0
     - 0 judged
     - 72,846 (2,122 top cells, 70,724 partitions)
     -
   * - r13
     - 44a3746
     - analyzer
     - GDS, whole sign-off, SIGNOFF PASS
     - +17.0
     - 0
     - +10.9
     - 0
     - 0
     - 6,049 (4,259 cells, 1,790 SRAM)
     - 54.5%
   * - r13
     - 44a3746
     - capture
     - GDS, whole sign-off (closing round not finished)
     - -23.6
     - see record
     - +9.3
     - 0
     - 0
     - 12,394 (3,265 cells, 9,129 SRAM)
     - 53.3%
   * - r13
     - ebd1457
     - pangolin
     - GDS after two closing rounds, whole sign-off
     - -19.2
     - -48.2
     - +7.4
     - 0
     - 2,001 (M4.W.3, partitions' SRAM supply vias)
     - 72,961 (2,237 top cells, 70,724 partitions)
     -
   * - r14
     - 9063330
     - analyzer
     - GDS, whole sign-off, SIGNOFF PASS
     - +17.0
     - 0
     - +10.9
     - 0
     - 0
     - 6,049 (4,259 cells, 1,790 SRAM)
     - 54.5%
   * - r14
     - 9063330
     - capture
     - GDS after its closing round, whole sign-off, SIGNOFF PASS
     - +1.7
     - 0
     - +10.1
     - 0
     - 0
     - see record
     - 53.3%
   * - r15
     - a79b3ad
     - analyzer
     - GDS from an empty build, whole sign-off, SIGNOFF PASS
     - +17.0
     - 0
     - +10.9
     - 0
     - 0
     - 6,049 (4,259 cells, 1,790 SRAM)
     -
   * - r15
     - a79b3ad
     - capture
     - tree stage from an empty build: stopped at the buffer limit (RSZ-0060)
     -
     -
     -
     -
     -
     -
     -
   * - r15
     - 0815af4
     - capture
     - chains by leaf, hold margin 20 ps: detailed route stopped at 46 violations
     -
     -
     -
     - 0
     - 46 (routing)
     -
     -
   * - r16
     - 0815af4
     - analyzer, 1.0 GHz ECO
     - round on r15's GDS, whole sign-off at 1.0 ns, SIGNOFF PASS
     - +4.7
     - 0
     - +10.9
     - 0
     - 0
     - 6,049 (4,259 cells, 1,790 SRAM)
     -
   * - r17
     - dc40576
     - capture
     - density 0.45, small gated clocks by their gates: routed (0 violations), closing round stopped (a repeater per register)
     - +20.4
     - 0
     -
     - 0
     - 0
     -
     -
   * - r17
     - ef77003
     - capture
     - one buffer below each small gate; no rows in the SRAMs' supply-free band: final, before the closing round
     - +14.5
     - 0
     -
     - 0
     - 0
     -
     -
   * - r17
     - c61ae7c
     - capture
     - closing round (62 ps clock slew threshold), whole sign-off: SIGNOFF FAIL on port register skew (59.0 ps)
     - +22.0
     - 0
     - +6.9
     - 0
     - 0
     - 24,164 (2,946 cells, 9,129 SRAM)
     - 51.90%
   * - r17
     - aab458b
     - capture
     - closing round with the clock step's clones, whole sign-off: SIGNOFF PASS
     - +20.4
     - 0
     - +8.5
     - 0
     - 0
     - 24,164 (2,944 cells, 9,129 SRAM)
     - 51.90%
   * - r18
     - 46c1fbb
     - capture, 1.0 GHz ECO
     - round on r17's base (16 cells resized), whole sign-off at 1.0 ns: SIGNOFF PASS
     - +12.2
     - 0
     - +7.8
     - 0
     - 0
     - 24,164 (2,944 cells, 9,129 SRAM)
     - 51.90%
   * - r18
     - 6fcac92
     - pangolin
     - GDS after two closing rounds, sign-off stopped after its first failures (slew on 2 pins, hold at SS)
     -
     -
     - -8.6 (SS)
     - 0
     - not run
     -
     -
   * - r18
     - 6fcac92
     - pangolin
     - GDS after one closing round, whole sign-off: SIGNOFF PASS
     - +48.7
     - 0
     - +1.8
     - 0
     - 0 (194 of 968 windows)
     - 72,983 (2,259 top cells, 70,724 partitions)
     -
   * - r19
     - 06fb355
     - analyzer
     - clean checkout, make signoff, release run: SIGNOFF PASS
     - +17.0
     - 0
     - +10.9
     - 0
     - 0
     - 6,049 (4,259 cells, 1,790 SRAM)
     - 54.51%
   * - r19
     - 06fb355
     - capture
     - clean checkout, make signoff with its closing round, release run: SIGNOFF PASS
     - +20.4
     - 0
     - +8.5
     - 0
     - 0
     - 24,164 (2,944 cells, 9,129 SRAM)
     - 51.90%
   * - r19
     - 06fb355
     - pangolin
     - clean checkout, make signoff with one closing round, release run: SIGNOFF PASS
     - +48.7
     - 0
     - +1.8
     - 0
     - 0 (194 of 968 windows)
     - 72,983 (2,259 top cells, 70,724 partitions)
     - 
   * - r19
     - 06fb355
     - analyzer, 1.0 GHz ECO
     - clean checkout, round on this run's base (7 cells resized), release run at 1.0 ns: SIGNOFF PASS
     - +4.7
     - 0
     - +10.9
     - 0
     - 0
     - 6,049 (4,259 cells, 1,790 SRAM)
     - 54.51%
   * - r19
     - 06fb355
     - capture, 1.0 GHz ECO
     - clean checkout, round on this run's base (16 cells resized), release run at 1.0 ns: SIGNOFF PASS
     - +12.2
     - 0
     - +7.8
     - 0
     - 0
     - 24,164 (2,944 cells, 9,129 SRAM)
     - 51.90%
   * - r19
     - 06fb355
     - pangolin, 1.0 GHz ECO
     - clean checkout, round on this run's base (no change), release run at 1.0 ns: SIGNOFF PASS
     - +8.7
     - 0
     - +1.8
     - 0
     - 0 (194 of 968 windows)
     - 72,983 (2,259 top cells, 70,724 partitions)
     - 
   * - r20
     - 145e1bd
     - analyzer
     - rebuilt with the clock prune: SIGNOFF PASS
     - +20.6
     - 0
     - +9.7
     - 0
     - 0
     - 6,091 (4,301 cells, 1,790 SRAM)
     - 54.50%
   * - r20
     - 145e1bd
     - analyzer, 1.0 GHz
     - ECO round that keeps its wires (24 swaps, 0 nets routed): SIGNOFF PASS
     - +16.2
     - 0
     - +9.7
     - 0
     - 0
     - 6,091
     - 54.50%
   * - r20
     - 145e1bd
     - capture
     - rebuilt with the clock prune, closing round routed whole: SIGNOFF PASS
     - +32.2
     - 0
     - +7.3
     - 0
     - 0
     - 12,180 (3,051 cells, 9,129 SRAM)
     - 51.86%
   * - r20
     - 145e1bd
     - capture, 1.0 GHz
     - ECO round that keeps its wires (4 swaps, 0 nets routed): SIGNOFF PASS
     - +16.0
     - 0
     - +7.3
     - 0
     - 0
     - 12,180
     - 51.86%
   * - r20
     - a4170f1
     - pangolin
     - fourth closing round (own taps kept at or before the mean): SIGNOFF FAIL on one port register's skew (59.6 ps against 52.1 ps)
     - +46.8
     - 0
     - +0.1
     - 0
     - 0
     - 95,848 (2,230 own cells)
     -
   * - r20
     - a4170f1
     - pangolin, flat
     - flat timing across the levels, port budgets from the top's reference register
     - +20.6
     - 0
     - func +0.1, shift -9.8
     -
     -
     -
     -
   * - r21
     - ba41db8
     - pangolin
     - sign-off after two closing rounds (fails: 3 partition pins over 60 ps, 15 clock pins at TT, record)
     - +8.4
     - 0
     - +10.3
     - 0
     - 0
     - 95,848 (2,358 own cells)
     -
   * - r21
     - ba41db8
     - pangolin, flat
     - flat timing across the levels after the top's second closing round, models over a slew range
     - -5.3
     - -5.3
     - func +6.9, shift +6.9 (+14.3 at SS)
     -
     -
     -
     -

   * - r23
     - 68c1558
     - analyzer
     - rebuilt with the window repair, shift constraints of 96b4c2e: SIGNOFF OPEN (clock pin slew at TT, 3 pins at 64.3 ps)
     - +28.9
     - 0
     - +10.5
     - 0
     - 0
     - 6,034 (4,244 cells, 1,790 SRAM)
     - 54.37%
   * - r23
     - 68c1558
     - analyzer, 1.0 GHz
     - ECO round that keeps its wires (2 swaps, 0 nets routed): SIGNOFF OPEN (the base's clock pin slew, VDD drop 0.821%)
     - +4.9
     - 0
     - +10.5
     - 0
     - 0
     - 6,034
     - 54.37%
   * - r23
     - 68c1558
     - capture
     - rebuilt, one closing round, shift constraints of 96b4c2e: SIGNOFF PASS
     - +32.2
     - 0
     - +7.3
     - 0
     - 0
     - 12,066 (2,936 cells, 9,129 SRAM)
     - 51.86%
   * - r23
     - 68c1558
     - capture, 1.0 GHz
     - ECO round that keeps its wires (4 swaps, 0 nets routed): SIGNOFF PASS
     - +16.0
     - 0
     - +7.3
     - 0
     - 0
     - 12,066
     - 51.86%
   * - r23
     - 68c1558
     - pangolin
     - flow's final database, second closing round stopped (RSZ-0074): SIGNOFF OPEN with its pending rows (setup, hold, partition pin slew, port skew, record)
     - -67.5
     - -540.9
     - -11.7
     - 0
     - 0
     - 95,848 (2,413 own cells)
     -
   * - r23
     - 68c1558
     - pangolin, flat
     - flat timing of the same database, every register clocked in shift
     - -86.9
     - -566.5
     - func -11.7, shift -11.7
     -
     -
     -
     -
   * - r24
     - 08de978
     - analyzer
     - r23's routed database and one closing round with the capture's clock step (a copy of the tone leaf's driver): SIGNOFF PASS
     - +28.5
     - 0
     - +10.8
     - 0
     - 0
     - 6,034 (4,244 cells, 1,790 SRAM)
     - 54.37%
   * - r24
     - 08de978
     - analyzer, 1.0 GHz
     - ECO round that keeps its wires (2 swaps, 0 nets routed): SIGNOFF OPEN (VDD drop 0.821%)
     - +4.5
     - 0
     - +10.8
     - 0
     - 0
     - 6,034
     - 54.37%
   * - r24
     - 08de978
     - pangolin
     - r23's flow database, two closing rounds on r24's analyzer views, no setup check from scan_in in func: SIGNOFF PASS, recorded
     - +7.5
     - 0
     - +10.4
     - 0
     - 0
     - 95,848 (2,469 own cells)
     -
   * - r24
     - 08de978
     - pangolin, 1.0 GHz
     - ECO round routed whole (51 swaps): SIGNOFF OPEN (levels: analyzer_eco), recorded
     - +13.4
     - 0
     - +10.4
     - 0
     - 0
     - 95,848
     -
   * - r24
     - 08de978
     - pangolin, flat
     - flat timing of the base, both modes, three corners
     - -10.0
     - -10.0
     - func +7.5 (FF), shift +7.5 (FF)
     -
     -
     -
     -
   * - r24
     - 08de978
     - pangolin, flat, 1.0 GHz
     - flat timing of the 1.0 GHz revision
     - -3.8
     - -3.8
     - func +7.5 (FF), shift +7.5 (FF)
     -
     -
     -
     -
   * - r25
     - 7c85f2d
     - analyzer, 1.0 GHz
     - ECO round with clksram_1 moved two rows onto its own VDD rail (2 swaps, 2 nets routed): SIGNOFF PASS, recorded
     - +4.7
     - 0
     - +10.7
     - 0
     - 0
     - 6,034
     - 54.37%
   * - r25
     - 7c85f2d
     - pangolin
     - r24's closing rounds and ten threshold swaps (flow/pangolin/trim.tcl): SIGNOFF PASS
     - +7.5
     - 0
     - +10.4
     - 0
     - 0
     - 95,848 (2,469 own cells)
     -
   * - r25
     - 7c85f2d
     - pangolin, 1.0 GHz
     - ECO round routed whole (50 swaps): SIGNOFF PASS
     - +13.4
     - 0
     - +10.4
     - 0
     - 0
     - 95,848
     -
   * - r25
     - 7c85f2d
     - pangolin, flat
     - flat timing of the base, both modes, three corners
     - +7.5
     - 0
     - func +7.5 (FF), shift +7.5 (FF)
     -
     -
     -
     -
   * - r25
     - 7c85f2d
     - pangolin, flat, 1.0 GHz
     - flat timing of the 1.0 GHz revision
     - +2.9
     - 0
     - func +7.5 (FF), shift +7.5 (FF)
     -
     -
     -
     -

RTL freeze
----------

The RTL is frozen at commit 963a448, the last commit that changed ``rtl/``. The first routed runs (r06, r07) called for no RTL change: their misses are in the clock trees, hold repair, buffering and outlines. A later RTL change needs a reason from a report, a review or a failing test, and is recorded here. r23 changed ``rtl/`` at 68c1558 for two faults that failing tests showed: the AXI slave carried out a transfer whose valids fell before its readies rose (``aresetn`` while the valids wait), and the analyzer's window counter left out the sample of the ``sync_start`` cycle, so a window whose last sample met ``sync_start`` gave no result (``runs/r23_handshake_window_shift.rst``).

Records
-------

- r01_first_synthesis.rst: cell counts of every level and the choice of ``LIMIT_PAIRS``.
- r02_partitions_placed.rst: both partitions placed at 1041.667 ps from a clean checkout.
- r03_top_placed.rst: the partitions' views, the supply and scan-enable fixes, and the top placed on them.
- r04_bench_and_mutants.rst: the testbench's figures, the faults it found, and the mutation check at every level.
- r05_clock_trees.rst: the partitions' clock trees, the clock-gate and SRAM balancing, and the hold buffers that remain.
- r06_partitions_routed.rst: both partitions routed to GDS and signed off whole, with the capture's pin move and the fill fix.
- r07_top_routed.rst: the top routed on the partitions' final views, the spine and delay balancing of the partitions, flat timing, and the grid faults found by its first IR and DRC runs.
- r08_partitions_closure.rst: both partitions at their outline goals, the analyzer's four builds and the capture's tree trials, the budget re-split, and both signed off.
- r09_top_clock.rst: the top's buffered spine, its taps by region and the balancing after the tree.
- r10_top_grid.rst: the grid's via stacks and DRC fixes, and how sign-off charges a partition's current to the top.
- r11_mutant_proofs.rst: formal proofs of the three surviving mutants.
- r12_top_closure.rst: the top on the signed-off partitions, its sign-off, flat timing and the clock check across the levels.
- r13_pins_grid_closing.rst: the drop's cause and the wider partition pins with the top's centred M8 pairs, both partitions rebuilt, the closing rounds of the capture and the top, and their sign-off.
- r14_closure.rst: the SRAM supply vias, the capture's scan-enable tree, surplus hold buffers, the top's strips; both partitions rebuilt and signed off.
- r15_clean_signoff.rst: make signoff from a clean checkout, the flow's makefile under make -j, and the capture's scan chains taken leaf by leaf after the tree.
- r16_eco_partitions.rst: the paths at 1.0 ns on the base databases and the partitions' 1.0 GHz rounds.
- r17_capture_density_band.rst: the capture's placement density, its small gated clocks, the SRAMs' supply-free band and its closing round's clock step.
- r18_top_on_closed_capture.rst: the capture's 1.0 GHz round, and the top on r17's closed capture with repeaters on its scan links.
- r19_release.rst: the top's 1.0 GHz round, the hand-off of both revisions, and make signoff from a clean checkout with every sign-off run a release run.
- r20_handoff_readback.rst: the clock prune, ECO rounds that keep their wires and the attempts to route only the changed nets of a closing round, one port budget reference, the hand-off read back, the partitions rebuilt and three closing rounds of the top.
- r21_slew_range_models.rst: the late south tap brought back, the shift reference, models over a slew range, the top's second closing round and hold buffers at the loads, and the models' missing derates.
- r22_derated_models.rst: the models' derates folded into their setup and hold values, the top rebuilt on them (flat timing passes on the base), the leaves with far registers and the hold cells in the top's electrical repair, the top's 1.0 GHz round routed whole.
- r23_handshake_window_shift.rst: the AXI handshake at ``aresetn``, ``sync_start`` at a window's last sample and shift constraints that clock every register; every level laid out again, the top's second closing round stopped.
- r24_closing_rounds_scan_inputs.rst: the top's closing rounds to their end on r23's databases with surplus hold buffers kept as BUFx2, the analyzer's own closing round, no setup check from ``scan_in`` in the functional mode; analyzer and top signed off, the flat and hand-off misses read.
- r25_clock_rail_threshold_trim.rst: the analyzer's SRAM clock buffer moved onto its own VDD rail in the 1.0 GHz round, and ten threshold swaps after the top's closing rounds for flat timing and the hand-off hold; every level signed off in both revisions.
- r26_rtl_checks.rst: ``make formal`` and ``make xcheck`` on the RTL of 68c1558.
- r27_reset_at_window_end.rst: a core reset swept across a window end in the bench's ``reset_core`` run, the bench's mutant probes and ``make function`` with them.
