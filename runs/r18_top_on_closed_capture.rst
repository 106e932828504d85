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

The top on r15's analyzer and r17's capture
-------------------------------------------

``make close-pangolin`` (8 threads for the main flow, 12 for the closing rounds) on the analyzer of r15 and the capture's views of r17. The first build (commit 499877c) put repeaters on every scan link over 60 um: 68 links, 122 ``BUFx4``, and placement's repair then found 51 slew violations instead of the trial's scan outputs. Its flow reports read setup +17.8 ps and no scan port among the 16 slew pins. Sign-off on a copy of its first closing round, in a scratch checkout (``-j 3``), passed placement, grid, electrical, IR, LVS, routing, DRC, clocks, sdc, power, gate-level, bench, mutants, levels and goals, and failed on:

- structure, equivalence and rtl: 15 combinational loops and 15 fighting drivers through ``scan_out[0..15]``. The repeaters had moved each output port to a new net and left the old net with the port's name; the netlist writer takes a net named as a port for the port's net, so the written netlist read each port as its first repeater's input. The database itself was connected as intended. Fixed in commit 6fcac92: the last repeater's net takes the port's name, the RTL's tied ``scan_out`` and its port buffer are pruned, and the script stops (FLW-0906) if a net carries a port's name but is not its net (seen to stop once on a database with one net renamed);
- hold at SS and TT: ``stim_in[216]`` to ``stim_stage1_q[216]`` at -17.5 ps at SS, 32 endpoints (TT -0.5 ps, one endpoint; FF passes). The input budgets count from the register nearest the mean clock arrival (``at_mean_arrival``), which sign-off chose on the vertical channel's lower tap (``u_reg_bridge.edge_readout_rdata_q[14]``, 621.6 ps early at SS), while the stage-1 flops hang on channel 1's tap (about 700 ps late): 5% OCV on the uncommon part of the two latencies. The round's session had read its constraints before its clock step added a delay buffer ahead of most taps, and saw the endpoint at -0.6 ps. ``openroad`` on the round's final database and SPEF with the constraints read again found the same -17.5 ps, and ``repair_timing -hold`` there met it with 77 buffers;
- record: a new build's figures, not yet recorded.

The build from global placement with commit 6fcac92 followed the same path (the stages' figures repeat at the same thread count): setup +21.6 ps in the main flow's final report, 16 slew pins, detailed route 4,661, 510, 292, 13, 2, 2, 0 violations (39 minutes), hold buffers 2,420 at the tree and 777 after global routing (the global route's repair took 30 minutes), mean arrival at SS about 668 ps with the capture's registers at 667.7 ps. Its closing rounds:

::

   round 1: eco start: setup wns 25.5 ps, hold wns -12.1 ps, 34 failing endpoints
            eco clocks: hold wns -17.8 ps, 46 failing endpoints (8 branches delayed, one BUFx4 each)
            eco hold: setup wns 35.2 ps, hold wns -3.1 ps, 1 failing endpoint (125 hold buffers)
            detailed route 5,018, 558, 334, 15, 11, 5, 0; final report setup +40.2 ps, no slew, hold or setup violation
   round 2: eco start: setup wns 41.1 ps, hold wns 1.8 ps, 0 failing endpoints
            eco clocks: hold wns -18.3 ps, 43 failing endpoints (channel 1's tap and five others delayed 27 ps)
            eco hold: setup wns 40.8 ps, hold wns -18.3 ps, 17 failing endpoints (67 hold buffers, none on the worst)
            detailed route 4,833, 513, 319, 16, 0; final report setup +37.1 ps, 2 slew pins

``sta`` on round 1's final netlist and SPEF with the constraints read on it: the worst hold at SS is +9.9 ps (``stim_stage1_q[450]``). Round 2's clock step delayed channel 1's tap, which clocks the 512 stage-1 stimulus flops, by 27 ps, and its hold repair inserted 67 buffers on other endpoints while ``stim_stage1_q[450]`` stayed at -18.26 ps through 60 iterations.

Sign-off of both rounds, each on a copy of its final database (``signoff run signoff/pangolin.toml -j 6 --record``, round 1 in a scratch checkout of commit 6fcac92 with the same configuration; round 2's run was stopped once it had failed):

::

   round 2: FAIL electrical: slew on 2 pins at SS, _6269_/A 352.5 ps and hold12500/Y 351.2 ps (at most 320)
            FAIL slack: hold/func/SS -8.6 ps, stim_in[450] to stim_stage1_q[450], 8 of 7,134 endpoints;
                        hold/func/FF -0.9 ps, u_readout_buffer.wdata_q[1] to u_readout_buffer.ring_rd_offset[1]

   round 1: SIGNOFF PASS pangolin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
     setup/func/SS  +48.7 ps   smp_data[19] to capture_data_q[19] (setup_slack_ns recorded over both modes: +42.4 ps)
     hold/func/FF   +1.8 ps    u_readout_buffer.wdata_q[6] to u_readout_buffer.ring_rd_offset[6] (shift the same)
     drop           1.54% VDD at wire6539 (102.3, 436.6) um, 1.55% VSS at hold10788 (106.3, 436.9) um (at most 1.7%)
     slew           worst 314.5 ps at stim_stage1_q[145]/D (at most 320 ps)
     clocks         16 of 16 (port register skew, clock pin slew, crossings)
     drc            the deck ran on 194 of the die's 968 windows
     levels         both partitions' runs PASS on the same GDS and RTL (r15 analyzer, r17 capture)
     power          163.0 mW at the workload (each analyzer at its own run's 21.29 mW, the capture at 63.21 mW)
     wire length    537,416 um; 12 exceptions on 50 endpoints

The top therefore closes with one round: ``CLOSE_ROUNDS`` is 1 at every level (``flow/flow.mk``). Round 1 of a one-round call is the same command on the same inputs as round 1 of the two-round call, so the build's closing stamp was written for one round over the existing round 1, and ``make close-pangolin`` then reported the round up to date and took its final files (the same database, byte for byte, as the one signed off). ``runs/signoff.csv`` holds round 1's recorded figures.

Our own checks on this database (commit of this record):

- ``make vt-pangolin STAGE=final``: SLVT 0.2% (at most 35%);
- ``make check-pangolin STAGE=final``: every item passes (channels 11.07 to 11.77 um, 512 stage-1 and 512 stage-2 flops under their M7 tracks, 1,625 ports on their sides, 2,923 scan flops on chains 20 to 23 of 942, 942, 943 and 96);
- ``make power-sources``: the committed feed points are the grid's;
- ``make clocks-pangolin``: FAIL. Register skew over all levels' registers 124.8 ps at SS (615.5 to 740.3 ps, all in the top's own registers; the analyzers 634.7 to 658.7 ps mean, the capture 695.9 ps mean) and 128.1 ps at FF against 60 ps; aclk's mean 24.8 ps before clk's at FF against 20 ps; TT passes on the aclk offset (16.4 ps) and fails register skew. r13: 113.3 ps;
- ``make flat-timing``: setup passes in both modes at every corner (func +13.7 ps at SS, r13: -22.1 ps); hold fails at FF, -9.1 ps in func and -13.5 ps in shift on four west sample inputs (``smp_data[370]`` to ``capture_data_q[370]``). Flat timing counts the input budgets from the mean over every level's registers, 398.9 ps at FF, against the top's own registers' 411.2 ps from which the top's sign-off counts them;
- ``IR_DIR=build/signoff/pangolin/ir openroad -no_init -exit flow/pangolin/ir_ring_row.tcl``: the drop over the capture's ring row (8.2 to 195.1 um by 13.0 to 99.0 um) is 1.10% on VDD and 1.45% on VSS at the capture's supply node, against the plan's estimate of 1.1% (review finding R6).
- ``make scan-pangolin``: all 24 chains shift through the top's final netlist with the partitions' final netlists (chains 20 to 23 at 942, 942, 943 and 96 flops; the repeaters keep each chain's parity).

Times, for the one-invocation ``make signoff``
----------------------------------------------

From this record's runs: the top's main flow about 80 minutes at 8 threads (the global route's repair 30 minutes, the detailed route 39), its closing round 26 minutes at 12 threads, its sign-off 38 minutes at ``-j 6`` (DRC the last, 2,260 s); the capture's 1.0 GHz round 28 minutes at 4 threads and its sign-off 15 minutes at ``-j 4``. With r17's capture (about 65 minutes and a 50-minute round) ahead of the top, and the top's 1.0 GHz round and its sign-off after it, the longest chain of ``make signoff`` comes to about six hours, not yet measured whole.

Open after this record
----------------------

- the top's 1.0 GHz round (``make eco-pangolin``) and its sign-off; its base meets 1.0 ns at SS with the partitions' ECO views (``make eco-paths-pangolin ECO_PATHS_FROM=build``: +8.7 ps, no failing endpoint, ports +25.6 ps in and +19.6 ps out);
- our clock check over all levels (124.8 ps at SS, aclk 24.8 ps early at FF) and the capture's (77.7 ps). ``sta`` on the final netlist and SPEF at SS (late arrivals): the top's latest registers are the readout buffer's slice 0 (``u_readout_buffer.g_slice[0].slice_q[*]``, up to 777.3 ps), whose gate's branch took a delay buffer at the tree stage on placement estimates and arrives late once routed, and the earliest are register-bridge and stage-1 stimulus flops at 646.3 ps. The closing round's clock step only delays early branches; a late branch keeps its delay buffers;
- flat hold at FF on the west sample inputs (-9.1 ps func, -13.5 ps shift);
- one ``make signoff`` from a clean checkout in one invocation.
