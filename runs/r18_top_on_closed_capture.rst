r18: the capture's 1.0 GHz round, and the top on the closed capture
===================================================================

This record gives the capture's 1.0 GHz round on r17's signed-off database, and the top's build on r15's analyzer and r17's closed capture with the scan repeaters of commit 499877c.

The capture at 1.0 GHz
----------------------

Paths at 1.0 ns on r17's final netlist and SPEF (``make eco-paths-capture ECO_PATHS_FROM=build``, commit 46c1fbb):

::

   ports capture inputs: worst setup slack 14.1 ps
   ports capture outputs: worst setup slack 219.7 ps
   capture period 1000.000 ps setup wns -21.29 ps tns -40.82 ps failing 2
   cause        endpoints startpoints   wns ps    tns ps
   clock skew           2           2    -21.3     -40.8
     clock skew: -21.3 ps u_registers/u_post_rows.q[1]$_SDFF_PP0_/QN -> u_ring.u_write_data.u_clock_gate.u_icg/ENA (skew 278.5, cells 617.1 of which hold cells 0.0, wires 25.6 ps)
     clock skew: -19.5 ps u_tone/valid_q[0]$_DFF_P_/QN -> u_tone/u_operand.q[46]$_DFF_P_/D (skew 67.4, cells 852.6 of which hold cells 0.0, wires 36.7 ps)

Two endpoints, each by about 20 ps: the ring write-data clock gate's enable, whose gate stands early in the tree (the skew against its launching register is the gate's place, not a fault), and one tone operand register. The ports keep 14.1 ps or more, so the port budgets keep their split. The size of the round: two paths of about 20 ps, within threshold swaps.

``make eco-capture`` (four threads, 28 minutes with its detailed route; the base build of the top ran beside it on eight):

::

   eco start: setup wns -21.3 ps, tns -40.8 ps, 2 failing endpoints, hold wns 8.5 ps, 0 failing endpoints
   eco swapped: setup wns 5.6 ps, tns 0.0 ps, 0 failing endpoints, hold wns 8.5 ps, 0 failing endpoints
   eco: 1 start instances moved or reshaped, 67 nets to route

The detailed route went 6,681, 943, 824, 90, 25, 4, 4, 0 violations; the flow's final report read setup +12.17 ps (``clk period_min = 987.83``). Changes against the base (``make eco-count-capture``): 23,859 base instances, 0 added, 0 removed, 16 resized, 0 moved, 16 touched (0.07% against 3%), 889 clock nets compared with 0 pins rewired. SLVT (``make eco-vt-capture``): 217 of 66,955 cells, 0.3% (at most 35%).

The first sign-off run (``signoff run signoff/capture_eco.toml -j 4``) failed its sdc check: the configuration asked the analyzer-to-capture inputs to leave 65% of the period outside, while the capture's constraints give 60% at every period, as the plan's split says (35% in the analyzer, 25% for the top's wire, 40% in the capture) and as the base configuration states. The 65% was the analyzer's output share, written into the capture's configuration; it is now 60%. The second run, with ``--record``:

::

   SIGNOFF PASS capture_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     frozen         5 of 5 items passed (ports, logic, pins, outline, clock tree against r17's base)
     setup/func/SS  +12.2 ps   u_tone/valid_q[0] to u_tone/u_operand.q[46]
     hold/func/FF   +7.8 ps    u_registers/u_request.q[22] to u_registers/g_stage[0].u_limit.q[6] (shift the same)
     drop           0.48% VDD, 0.42% VSS (at most 0.8%)
     slew           worst 266.5 ps at SS against 320 ps
     power          64.1 mW; wire length 197,316 um
