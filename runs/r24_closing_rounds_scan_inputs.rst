r24: the top's closing rounds to their end, a closing round for the analyzer, no setup check from scan_in in the functional mode
==============================================================================================================================

r23 laid out every level again for its three repairs, but the top's second closing round stopped on a router error, and the analyzer left three clock pins over the slew limit at TT. r24 continues on r23's databases: the flow stages of every level are r23's (RTL of 68c1558, constraints of 8710a88), and only the closing rounds, the 1.0 GHz rounds and the views after them were run again, with the scripts and constraints of this record's commits (8cf7454, 56a8f76, 08de978). The top's flow stages were therefore built against r23's analyzer views and its functional SDC before the cut setup check from ``scan_in``; its closing rounds read the new analyzer views and the new SDC.

The router error of r23
-----------------------

r23's second top round stopped in its electrical repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'input364/Y' and net 'net363' at grid (1995, 184965): found route to 1 pins, expected 2

Read on the first round's result: the round takes out hold buffers that its setup repair no longer needs (``remove_buffers``) before ``global_route -start_incremental``. Taking out a buffer joins its input and output nets into one, and the joined net keeps the database guides of only one half; the incremental global route loads the guides from the database and routes only the nets that it marks as changed, so ``net363`` kept guides between y = 152.8 and 245.1 um while one of its pins stood at y = 120.8 um. The round now turns a surplus hold buffer into a ``BUFx2`` of the same threshold voltage (``replace_cell``, eco/eco.tcl, 8cf7454): the nets keep their pins. The round still counts each such buffer at 60 ps (``ECO_HOLD_BUFFER_DELAY``) when it decides how many can go, although a ``BUFx2`` keeps part of that delay. Both rounds of r24's top ran without ``RSZ-0074`` and without ``EST-0026``.

Scan inputs in the functional mode
----------------------------------

In r23's first round every path left under zero ran from a ``scan_in`` port into an analyzer's ``scan_in`` pin: the ports stand on the east edge, about 200 um from the analyzers, and each analyzer's model carries two hold buffers (226 ps) behind its ``scan_in`` pins. In the functional mode ``scan_en`` is at 0, so every scan flop stores its D input and never the value at its SI pin: a setup check from ``scan_in`` in that mode times a value that no register stores. ``constraints/pangolin_func.sdc`` now cuts the setup check from ``scan_in[*]`` (56a8f76, with its reason in the file) and keeps the hold check, and the shift mode times the chains as before. A trial of both rounds with the cut on r23's analyzer (r24a, not carried further) ended at +7.0 ps setup and +10.0 ps hold in the rounds' session, and its sign-off passed setup (+8.7 ps) and hold (+8.3 ps) but failed the crossing check: sign-off takes ``scan_in`` as an input with no clock in the functional mode, so ``signoff/pangolin.toml`` and ``signoff/pangolin_eco.toml`` now list the crossing from ``scan_in`` into the partitions' ``scan_in`` pins with that reason (08de978).

The new own check ``make scan-inputs`` (``flow/checks/scan_inputs.tcl``) reads the flat netlists of all three levels with the functional constraints and fails unless every endpoint that a ``scan_in`` port reaches is the SI pin of a scan flop whose SE pin the case analysis holds at 0; ``make scan-inputs-bad`` holds ``scan_en`` at 1 and must fail. On r24's final netlists:

::

   pangolin func slow: 24 scan_in ports reach 24 endpoints, 0 not an SI pin held by SE at 0
   PASS scan inputs pangolin func slow

and with ``scan_en`` held at 1:

::

   pangolin func slow: 24 scan_in ports reach 21 endpoints, 24 not an SI pin held by SE at 0
   pangolin func slow: scan_in[22] reaches u_reg_bridge.edge_analyzer_err_q[3]$_DFF_P_/SI, whose SE pin is at '1' in func, not 0
   PASS the scan input check fails with scan_en held at 1

The analyzer's closing round
----------------------------

The analyzer had no closing round, so the copy of a leaf buffer for its far registers, which the capture's round uses, never ran on it. Its round now takes the capture's clock step (``flow/flow.mk``, ``CLOSE_CLOCK_TCL``), at four threads so that it runs beside the capture's flow. On r23's analyzer it gave the three tone result registers their own copy of the BUFx12 leaf driver:

::

   close_clock: u_tone.tone_i\[1\]$_SDFF_PN0_/CLK from 70.8 to 12.5 ps at SS on clk_close_clone_0
   close_clock: u_tone.tone_i\[2\]$_SDFF_PN0_/CLK from 68.1 to 12.5 ps at SS on clk_close_clone_0
   close_clock: u_tone.tone_i\[3\]$_SDFF_PN0_/CLK from 70.8 to 12.5 ps at SS on clk_close_clone_0
   close_clock: 0 clock buffers resized, 1 drivers cloned, 0 moved, 0 repeaters

The electrical repair added one buffer for a slew violation, the round found no setup or hold to repair (+38.1 ps and +10.5 ps in its session) and routed the whole block again (29,505 nets, 0 violations). That round ran from a copy of ``eco/eco.tcl`` taken before 8cf7454; it found no surplus hold buffer (``eco: 0 surplus hold buffers``), so the change does not act on it, and the round's stamp was written for the current scripts. The capture's round of r23 also found none, and its stamp was written again in the same way. The analyzer's views were written again from the round's database.

Sign-off of the analyzer: the worst clock pin at TT is 39.0 ps (``u_tone.tone_q[16]``, 0 of 3,795 over 60 ps), where r23 read 64.3 ps.

The top's closing rounds
------------------------

Both rounds on r23's flow database, with the analyzer views of r24:

::

   round 1
   eco start: setup wns -45.7 ps, tns -333.1 ps, 20 failing endpoints, hold wns -11.7 ps, 3 failing endpoints
   eco: 35 surplus hold buffers
   eco clocks: setup wns -45.4 ps, tns -142.3 ps, 12 failing endpoints, hold wns -0.5 ps, 1 failing endpoints
   eco swapped: setup wns 5.1 ps, tns 0.0 ps, 0 failing endpoints, hold wns -0.5 ps, 1 failing endpoints
   eco hold: setup wns 5.1 ps, tns 0.0 ps, 0 failing endpoints, hold wns 10.0 ps, 0 failing endpoints
   eco: 48 start instances moved or reshaped, 693 nets to route
   eco: 19326 nets routed, 0 untouched nets whose wires changed
   round 2
   eco start: setup wns 8.4 ps, tns 0.0 ps, 0 failing endpoints, hold wns 9.2 ps, 0 failing endpoints
   eco: 0 surplus hold buffers
   eco hold: setup wns 8.4 ps, tns 0.0 ps, 0 failing endpoints, hold wns 10.1 ps, 0 failing endpoints
   eco: 0 start instances moved or reshaped, 123 nets to route
   eco: 19388 nets routed, 0 untouched nets whose wires changed

The first round's clock step gave back two delay buffers ahead of the south tap (746.0 to 692.7 ps) and added two ahead of the west-north tap and one each ahead of the north tap, the vertical north tap, ``aclk`` and the branches of analyzers 0 and 1. Each round's detailed route ended with 0 violations (22 and 25 minutes at twelve threads).

Sign-off
--------

Each level's sign-off ran on this record's databases with ``signoff/pending`` of 007a032 (the rows of r23 that nothing failed under any more were taken out first, since sign-off fails on such a row). The capture's databases are r23's and unchanged; its two runs were repeated with this record's configuration and gave r23's figures again.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup WNS
     - hold WNS
     - IR VDD / VSS
     - power (TT)
   * - analyzer
     - SIGNOFF PASS
     - +28.5 ps
     - +10.8 ps
     - 0.788% / 0.686%
     - 21.3 mW
   * - analyzer_eco
     - SIGNOFF OPEN (ir)
     - +4.5 ps
     - +10.8 ps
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
   * - pangolin
     - SIGNOFF PASS
     - +7.5 ps
     - +10.4 ps
     - 1.511% / 1.497%
     - 162.9 mW
   * - pangolin_eco
     - SIGNOFF OPEN (levels: analyzer_eco is open)
     - +13.4 ps
     - +10.4 ps
     - 1.573% / 1.558%
     - 167.0 mW

The top's 1.0 GHz run is open only because its analyzers are (``levels``: ``analyzer_eco`` says OPEN); every check of its own passes. Both top runs were made with ``--record``. The base run's figures replace release 1.0's in ``runs/signoff.csv`` (cell area 2,469.3 against 2,230.4 um2, setup +7.5 against +46.8 ps, 13 exceptions against 12, 74 excepted endpoints against 50: the cut setup from ``scan_in`` is the only exception added to the constraints since then, and the 24 added endpoints are as many as ``make scan-inputs`` finds behind the ``scan_in`` ports). At the top, port register skew is 24.7 ps at SS against 52.1 ps, the worst clock pin 46.0 ps at TT, and the partition pins' slews pass at every corner; the scan links that r23 left at up to 296.6 ps are buffered by the first round's electrical repair.

The analyzer's 1.0 GHz drop is where r23 left it, 0.821% against 0.8% (5.75 mV at ``clksram_0``; the base 0.788% at 960 MHz). Read on the final database: the code map's register file takes its write and read clocks through two ``BUFx4`` buffers, ``clksram_0`` and ``clksram_1``, which stand side by side at (83.1, 105.6) and (82.8, 105.3) um next to the macro's ``wclk`` and ``rclk`` pins on its west edge, so two drivers that switch a macro clock pin every cycle draw their current from one rail segment. The 1.0 GHz round keeps the base's clock tree and grid, so a repair moves one of the two in the base; it was not attempted here, since it renews the analyzer's views and the top built on them.

The 1.0 GHz rounds
------------------

Each round started from this record's base databases. The analyzer's round went from -13.1 ps (4 endpoints) to +5.3 ps in its session by threshold swaps on 2 cells and routed nothing; the capture's is r23's. The top's round went from -22.5 ps (26 endpoints) to +10.5 ps by threshold swaps (``RSZ-0051 Resized 51 instances: 0 up, 0 up match, 0 down, 51 VT``; 19 of them turn an ``HB4xp67`` hold buffer into an SLVT ``BUFx4``, a cell of another footprint, so 38 nets changed), changed 51 cells (0.19% against 3% by ``make eco-count-pangolin``; sign-off's own figure is 0.29%) and routed the whole block again (19,388 nets). ``make eco-count-LEVEL`` and ``make eco-vt-LEVEL`` pass at every level (SLVT 0.2%, 0.3% and 1.1%).

Our own checks
--------------

On this record's final databases, netlists and SPEF:

- ``make register-clocks`` passes (every register clocked in both modes) and ``make register-clocks-bad`` fails as it must (1,644 analyzer registers without a clock); ``make scan-inputs`` passes and ``make scan-inputs-bad`` fails as it must (above);
- ``make clocks-analyzer`` passes (register skew 44.1 ps at SS); ``make clocks-pangolin`` fails: register skew over all levels' 21,692 ``clk`` registers 71.1 ps at SS, 67.7 ps at TT and 82.0 ps at FF against 60 ps, and ``aclk``'s mean 22.9 ps before ``clk``'s at FF against 20 ps (5,876 clock cells, none without load; r22 gave 73.1 ps at SS);
- ``make check-analyzer``, ``make check-pangolin``, ``make vt-analyzer``, ``make vt-pangolin``, ``make utilization-analyzer`` (54.37%) and ``make power-sources`` pass, and ``make scan`` shifts through every chain of every level on the base netlists (SCAN PASS analyzer, capture and pangolin);
- ``make flat-timing`` fails on one endpoint at SS in the functional mode, and ``make flat-timing-eco`` on the same one:

::

   func  slow    setup WNS    -10.0 ps TNS      -10.0 ps   hold  WNS     11.4 ps TNS        0.0 ps
   func  fast    setup WNS    203.8 ps TNS        0.0 ps   hold  WNS      7.5 ps TNS        0.0 ps
   func  typical setup WNS    126.8 ps TNS        0.0 ps   hold  WNS     11.4 ps TNS        0.0 ps
   shift slow    setup WNS    666.8 ps TNS        0.0 ps   hold  WNS     11.4 ps TNS        0.0 ps
   1.0 GHz revision:
   func  slow    setup WNS     -3.8 ps TNS       -3.8 ps   hold  WNS     11.4 ps TNS        0.0 ps

The path runs from analyzer 2's ``u_tone.tone_i[12]`` register, the end of chain 11, to ``scan_out[11]``. Flat, the register's QN drives the analyzer's output buffer ``output207`` (``BUFx2``), which drives 18.4 fF of wire across the partition's edge to the top's ``place11789`` (``BUFx3``); that stage takes 84.8 ps at a 94.0 ps input slew. The top's sign-off drives the same wire from the model's output pin and gives it 45.9 ps, and the model reaches the pin 17.0 ps later than the flat path, so through the model the path is 22.5 ps faster and meets its budget by 12.5 ps. A stronger output buffer at the analyzer's ``scan_out`` pins, or a buffer by the pin at the top, would close it; neither was tried, since each changes the analyzer's views or the top's database after sign-off. Cutting the functional check to ``scan_out`` was not done: unlike ``scan_in``, no check of ours can show that nothing outside the block samples those ports in the functional mode.

- ``make handoff-base`` and ``make handoff-eco`` wrote both folders; the read-back of each fails on one item, and ``make handoff-check-bad`` passes (every faulty copy fails on its own fault):

::

   PASS handoff layout analyzer / capture / pangolin
   PASS handoff chains: 24 chains, 21788 scan flops, every entry as listed
   PASS handoff timing func and shift, slow, typical, fast
   FAIL handoff liberty hold pangolin_slow: 1 misses, 0 problems
   north  581 ports, worst stim_in[344]           hold   601.3 ps, reference   600.9 ps, margin    -0.4 ps, 1 misses
   PASS handoff timing against the flat check (build/checks/flat)

The same miss stands in the 1.0 GHz folder. Every other input of the top's slow model meets its hold with at least 33.1 ps, and ``stim_in[344]`` passes at TT (+10.0 ps) and FF (+15.2 ps). ``stim_in[344]`` reaches ``stim_stage1_q[344]`` through its input buffer alone (``input794``, ``BUFx2``); the top's sign-off meets every hold with at least +10.4 ps, counting 8 ps of hold uncertainty that the read-back leaves out, so at this pin the model asks at least 18.8 ps more than the top's own session. The models' derate step counts each data pin's input from its clock's ideal edge, so that no part of the capturing clock path is common with the launch (``flow/pangolin/views.tcl``), which is the likely source; the difference was not measured pin by pin. A hold margin at the input ports' registers in the top's closing rounds that counts the model's figure would close it; it was not tried in this run.

Not run
-------

A CI dry run of 007a032 (``.ci/run`` on a clean clone with an empty HOME) passed in 28 minutes beside the capture's sign-off runs; later commits change the record, the README, the integration notes and ``signoff/pending``. Release 1.0's ``make signoff`` from a clean checkout was not run on this record: its own checks would fail on the three items above, and it lays out every level again from synthesis. ``make scan`` ran on the base netlists only; ``make xcheck`` and ``make formal`` read the RTL, which did not change in this record, and were not run in it.
