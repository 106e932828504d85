r24: the top's closing rounds to their end, a closing round for the analyzer, no setup check from scan_in in the functional mode
==============================================================================================================================

r23 laid out every level again for its three repairs, but the top's second closing round stopped on a router error, and the analyzer left three clock pins over the slew limit at TT. r24 continues on r23's databases: the flow stages of every level are r23's (RTL of 68c1558, constraints of 8710a88), and only the closing rounds, the 1.0 GHz rounds and the views after them were run again, with the scripts and constraints of this record's commits (8cf7454, 56a8f76, 08de978). The top's flow stages were therefore built against r23's analyzer views and its functional SDC before the cut setup check from ``scan_in``; its closing rounds read the new analyzer views and the new SDC.

The router error of r23
-----------------------

r23's second top round stopped in its electrical repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'input364/Y' and net 'net363' at grid (1995, 184965): found route to 1 pins, expected 2

Read on the first round's result: the round takes out hold buffers that its setup repair no longer needs (``remove_buffers``) before ``global_route -start_incremental``. Taking out a buffer joins its input and output nets into one, and the joined net keeps the database guides of only one half; the incremental global route loads the guides from the database and routes only the nets that it marks as changed, so ``net363`` kept guides between y = 152.8 and 245.1 um while one of its pins stood at y = 120.8 um. The round now turns a surplus hold buffer into a ``BUFx2`` of the same threshold voltage (``replace_cell``, eco/eco.tcl, 8cf7454): the nets keep their pins, and the buffer's delay is the one that the round counts for it (60 ps, ``ECO_HOLD_BUFFER_DELAY``) less what a ``BUFx2`` still gives. Both rounds of r24's top ran without ``RSZ-0074`` and without ``EST-0026``.

Scan inputs in the functional mode
----------------------------------

A trial of the two rounds on r23's analyzer (r24a, not kept) ended at +7.0 ps setup and +10.0 ps hold in the round's session, and sign-off then passed setup (+8.7 ps) and hold (+8.3 ps). Every path that the first round had left under zero ran from a ``scan_in`` port into an analyzer's ``scan_in`` pin: the ports stand on the east edge, about 200 um from the analyzers, and each analyzer's model carries two hold buffers (226 ps) behind its ``scan_in`` pins. In the functional mode ``scan_en`` is at 0, so every scan flop stores its D input and never the value at its SI pin: a setup check from ``scan_in`` in that mode times a value that no register stores. ``constraints/pangolin_func.sdc`` now cuts the setup check from ``scan_in[*]`` (56a8f76, with its reason in the file) and keeps the hold check, and the shift mode times the chains as before. Sign-off then takes ``scan_in`` as an input with no clock in the functional mode, so ``signoff/pangolin.toml`` and ``signoff/pangolin_eco.toml`` list the crossing from ``scan_in`` into the partitions' ``scan_in`` pins with that reason (08de978).

The new own check ``make scan-inputs`` (``flow/checks/scan_inputs.tcl``) reads the flat netlists of all three levels with the functional constraints and fails unless every endpoint that a ``scan_in`` port reaches is the SI pin of a scan flop whose SE pin the case analysis holds at 0; ``make scan-inputs-bad`` holds ``scan_en`` at 1 and must fail. On r24's final netlists:

::

   SCAN_INPUTS_RESULT

The analyzer's closing round
----------------------------

The analyzer had no closing round, so the copy of a leaf buffer for its far registers, which the capture's round uses, never ran on it. Its round now takes the capture's clock step (``flow/flow.mk``, ``CLOSE_CLOCK_TCL``), at four threads so that it runs beside the capture's flow. On r23's analyzer it gave the three tone result registers their own copy of the BUFx12 leaf driver:

::

   close_clock: u_tone.tone_i\[1\]$_SDFF_PN0_/CLK from 70.8 to 12.5 ps at SS on clk_close_clone_0
   close_clock: u_tone.tone_i\[2\]$_SDFF_PN0_/CLK from 68.1 to 12.5 ps at SS on clk_close_clone_0
   close_clock: u_tone.tone_i\[3\]$_SDFF_PN0_/CLK from 70.8 to 12.5 ps at SS on clk_close_clone_0
   close_clock: 0 clock buffers resized, 1 drivers cloned, 0 moved, 0 repeaters

The electrical repair added one buffer for a slew violation, the round found no setup or hold to repair (+38.1 ps and +10.5 ps in its session) and routed the whole block again (29,505 nets, 0 violations). That round ran from a copy of ``eco/eco.tcl`` taken before 8cf7454; it found no surplus hold buffer (``eco: 0 surplus hold buffers``), so the change does not act on it, and the round's stamp was written for the current scripts. The analyzer's views were written again from the round's database.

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

TOP_RESULTS
