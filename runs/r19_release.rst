r19: the top's 1.0 GHz round, the hand-off of both revisions, and the release
=============================================================================

This record gives the top's 1.0 GHz round on r18's signed-off base, the first whole runs of the hand-off, and one ``make signoff`` from a clean checkout in one invocation that built and judged both revisions with every sign-off run a release run (``SIGNOFF_FLAGS=--release``).

The top at 1.0 GHz
------------------

Paths at 1.0 ns on r18's final netlist and SPEF, with the partitions' 1.0 GHz views (``make eco-paths-pangolin ECO_PATHS_FROM=build``, r18):

::

   pangolin period 1000.000 ps setup wns 8.74 ps tns 0.00 ps failing 0

No endpoint fails, so there is nothing to group by cause and the round's size is zero: the 41.7 ps that the shorter period takes from the base's +48.7 ps (sign-off, r18) leave +7.0 ps, and the partitions' 1.0 GHz views give their ports a little more.

The first round (``make eco-pangolin``, commit 720a2d4, four threads) changed no instance and still began to route the whole top again: the round counts a net as one to route when it has no wire, and twelve nets of the base have none because they have a single pin, the ten unread AXI address and protection inputs (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_awprot``, ``s_axi_arprot``) and the outputs of two clock buffers that drive no load (``clkbuf_1_1__f_clk_tap_south`` and one delay buffer ahead of the readout buffer's slice 0 clock gate). A full reroute moves every wire and had taken back more than its margin on earlier rounds (r13, r18), so the round was stopped in its detailed route. A net of one pin is no longer counted (commit 9e9d5ab). The two loadless clock buffers are a weakness of the top's closing clock step that this record lists and does not repair: they draw clock power and have no timing effect.

The round again (commit 9e9d5ab, four threads, 5 minutes with the finishing steps and the views):

::

   eco start: setup wns 8.7 ps, tns 0.0 ps, 0 failing endpoints, hold wns 1.8 ps, 0 failing endpoints
   eco swapped: setup wns 8.7 ps, tns 0.0 ps, 0 failing endpoints, hold wns 1.8 ps, 0 failing endpoints
   eco hold: setup wns 8.7 ps, tns 0.0 ps, 0 failing endpoints, hold wns 1.8 ps, 0 failing endpoints
   eco: 0 start instances moved or reshaped, 0 nets to route

Changes against the base (``make eco-count-pangolin``): 24,458 base instances, 0 added, 0 removed, 0 resized, 0 moved (0.00% against 3%), 576 clock nets compared with 0 pins rewired. SLVT (``make eco-vt-pangolin``): 137 of 88,878 cells, 0.2% (at most 35%).

``signoff run signoff/pangolin_eco.toml -j 4 --record`` (commit 06fb355) on that round, with the partitions' 1.0 GHz rounds of r16 and r18 and their views:

::

   SIGNOFF PASS pangolin_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
     frozen         5 of 5 items passed (ports, logic, pins, outline, clock tree against r18's base)
     setup/func/SS  +8.7 ps   u_readout_buffer.addr_q[0] to u_readout_buffer.reg_rdata[17]
     hold/func/FF   +1.8 ps   u_readout_buffer.wdata_q[6] to u_readout_buffer.ring_rd_offset[6] (shift the same)
     drop/VDD       1.61 %    (at most 1.7)
     drop/VSS       1.61 %
     slew/func/SS   0 pins over; worst stim_stage1_q[145]/D 314.5 ps (at most 320)
     power          167.1 mW at TT, workload
     goals          8 of 8, period 1.0 ns, eco_touched_pct 0

So the 1.0 GHz revision of the top is its base with the partitions' 1.0 GHz rounds inside: the ECO touches 7 analyzer cells (r16) and 16 capture cells (r18) and nothing at the top.

Hand-off
--------

``make handoff-base`` had never run whole. Its first run on the build of r15, r17 and r18 stopped at its first SDC: the mode loop's variable was escaped once too often for the ``$(call)`` in which it stands, so the shell read ``$$`` (its process number) and asked for ``constraints/analyzer_18026mode.sdc``. With that fixed (commit 06fb355), ``make handoff-base`` and ``make handoff-eco`` wrote every view of all three levels and the chain list (24 chains) into a scratch folder, and the ECO revision's SDC sets ``clk`` at 1000 ps where the base's sets 1041.667 ps.

Release bars
------------

A release run (``--release``) runs every check and allows no open item; the project's own rows in ``signoff/pending`` (clock checks, flat timing) are not sign-off items. ``signoff run signoff/analyzer.toml --release -j 6`` on r15's analyzer: SIGNOFF PASS, 29 passed, in 11 minutes, so ``make signoff SIGNOFF_FLAGS=--release`` makes every sign-off run of ``make signoff`` a release run.

make signoff from a clean checkout
----------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 06fb355 with an empty ``build/`` (a link to an empty folder), started at 02:24 UTC. About an hour in, the checkout was fast-forwarded to commit 7f10d96, whose only change is the 21 rows of ``runs/signoff.csv`` that the top's 1.0 GHz sign-off run above recorded: a new configuration's record check needs its rows (r16), and only the last sign-off run of the invocation reads them. No input of any build step changed. Two earlier starts of the same invocation were stopped within their first half hour, when the top's ECO round and the hand-off showed the two faults above.

The partitions built side by side at six threads each, the closing rounds at twelve, the top at eight and the ECO rounds at four, as the flow pins them. Stage times, from the logs' times:

.. list-table::
   :header-rows: 1

   * - level
     - flow to GDS and views
     - closing round
     - base sign-off
     - ECO round and views
     - ECO sign-off
   * - analyzer
     - 02:24 to 03:22
     - none
     - to 03:32
     - to 04:24 (whole reroute)
     - to 04:33
   * - capture
     - 02:24 to 03:33
     - to 04:13
     - to 04:21
     - to 05:31 (whole reroute)
     - to 05:40
   * - pangolin
     - 04:13 to 05:51
     - to 06:22
     - to 06:47
     - to 06:26 (no change)
     - to 07:13

Verdicts (each run a release run):

::

   SIGNOFF PASS analyzer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS analyzer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS capture_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pangolin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pangolin_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff: failed: flat-timing clocks-capture clocks-pangolin
   Elapsed (wall clock) time: 5:05:20

Every figure equals that of the level-by-level runs of r15 to r18 and of the top's 1.0 GHz run above (setup, hold and drop to the tenth of a picosecond or the hundredth of a per cent), so the record check passes on all six runs against the committed ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - drop VDD / VSS
     - power (mW)
   * - analyzer
     - +17.0 (1041.667 ps)
     - +10.9
     - 0.69% / 0.69%
     - 21.3
   * - capture
     - +20.4
     - +8.5
     - 0.46% / 0.41%
     - 63.2
   * - pangolin
     - +48.7 (42.4 over both modes' items)
     - +1.8
     - 1.54% / 1.55%
     - 163.0
   * - analyzer_eco
     - +4.7 (1000 ps)
     - +10.9
     - 0.71% / 0.71%
     - 21.9
   * - capture_eco
     - +12.2
     - +7.8
     - 0.48% / 0.42%
     - 64.1
   * - pangolin_eco
     - +8.7
     - +1.8
     - 1.61% / 1.61%
     - 167.1

The analyzer's base run gave its lock check N/A: the clone stood where the locked originals could not be found. They were then made reachable from the clone, and the five later runs compared the lock and passed it. CI compares the lock on every level.

Changes of the 1.0 GHz round against the base, per level (``make eco-count-LEVEL`` in this invocation):

.. list-table::
   :header-rows: 1

   * - level
     - base instances
     - added
     - removed
     - resized
     - moved
     - share against 3%
     - clock nets compared, pins rewired
     - SLVT after the round
   * - analyzer (serves all four instances)
     - 31,073
     - 0
     - 0
     - 7
     - 0
     - 0.02%
     - 728, 0
     - 0.2%
   * - capture
     - 23,859
     - 0
     - 0
     - 16
     - 0
     - 0.07%
     - 889, 0
     - 0.3%
   * - pangolin
     - 24,458
     - 0
     - 0
     - 0
     - 0
     - 0.00%
     - 576, 0
     - 0.2%

Each level had one round; each round is the level's 1.0 GHz revision.

Our own checks, run by the invocation after the sign-off runs:

::

   power-sources                      PASS (the committed feed points equal the top's grid)
   scan                               SCAN PASS analyzer, capture, pangolin (24 chains)
   xcheck                             XCHECK PASS
   formal                             FORMAL PASS accumulator_gate, table_read_bridge, table_read, map_clear
   flat-timing                        FAIL: func SS setup +13.7 ps, func FF hold -9.1 ps, shift FF hold -13.5 ps; TT passes in both modes
   utilization-analyzer, -capture     PASS 54.51% (53 +-2), 51.90% (52 +-2)
   vt-analyzer, -capture, -pangolin   PASS 0.2%, 0.3%, 0.2%
   clocks-analyzer                    PASS at every corner
   clocks-capture                     FAIL at SS: register skew 77.7 ps (380.9 to 458.6 ps); FF and TT pass
   clocks-pangolin                    FAIL at SS: register skew 124.8 ps (615.5 to 740.3 ps, all in the top's own registers);
                                      FAIL at FF: aclk's mean 24.8 ps before clk's; TT passes
   check-analyzer, -capture, -pangolin PASS
   eco-count-LEVEL, eco-vt-LEVEL      PASS on all three levels

The three failures are those of r17 and r18 to the tenth of a picosecond, and stand in ``signoff/pending`` with their three attempts each. The release therefore goes out with every sign-off run of both revisions passing its release bars and three of our own checks, which are stricter than sign-off's, still failing.

What this run did not do
------------------------

- The hand-off folders of both revisions were written by this invocation (``build/handoff/base``, ``build/handoff/eco``); no consumer has read them back.
- The analyzer's base run gave its lock check N/A, as above.
- The top's two loadless clock buffers stay in both revisions.
