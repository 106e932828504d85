r21: the late branch brought back, one shift reference, models over a slew range, a second closing round at the top
=====================================================================================================================

This record covers the top of release 1.1's work after r20, on the same machine and the same partitions (r20's, built from 145e1bd; their layouts are unchanged, their views are written again). r20's top failed sign-off on one port register's skew, and flat timing failed in shift. Thread counts are the pinned ones (top eight, closing rounds twelve, ECO rounds four).

Trial 1: the late branch brought back (f6e86fd)
-----------------------------------------------

r20's top failed sign-off's port register skew on ``u_readout_buffer.failed_q`` (59.6 ps after the mean at SS against 52.1 ps). That flop is the end of scan chain 20 and drives ``scan_out[20]``. Its clock comes off the south tap, which the clock step (``post_cts.tcl``) had put behind eight BUFx4 delay buffers on placement estimates; routed and extracted, the tap's registers came 64.5 ps after the closing round's target, and the round only adds delay. The round now first takes the clock step's delay buffers out ahead of a branch that lies more than 15 ps after the target, one at a time while that brings the branch nearer, and then takes the target again (``flow/pangolin/close_clock.tcl``). On r20's routed top:

::

   close_clock: clk_tap_buffer_vertical_channel_2 from 701.7 to 676.1 ps with 1 delay buffers removed, target 686.3 ps
   close_clock: clk_tap_buffer_south from 750.8 to 698.5 ps with 2 delay buffers removed, target 686.3 ps
   close_clock: target 673.0 ps at the top's registers after the late branches

Sign-off of this round passed the port register skew (its pending row then had nothing under it), and failed on hold: -17.3 ps at SS on the stimulus inputs, setup +38.0 ps, 162.7 mW. Flat timing of the same databases:

::

   func  slow    setup WNS    -23.0 ps   hold  WNS    -17.3 ps
   func  fast    setup WNS    150.6 ps   hold  WNS     -3.2 ps
   func  typical setup WNS     87.9 ps   hold  WNS     -8.7 ps

Three causes were read from these paths.

1. **The round repaired hold against a stale reference.** A session picks the port budgets' reference register (the one nearest the mean clock arrival) once, as it reads the constraints. The round reads them before its clock step, which lowered the mean by 13 ps; the round's repair then worked against ``u_reg_bridge.middle_capture_rdata_q[1]``, while sign-off took ``capture_data_q[318]`` on the new tree. The stimulus inputs that the round left at -4.5 ps missed by 17.3 ps at SS.
2. **The resizer gave up on one stimulus input.** ``repair_timing -hold`` stopped at -3.5 ps on ``stim_stage1_q[49]`` (port, BUFx2, BUFx3, register) with 316 ps of setup slack on the path, and spent its remaining passes there; a fresh session on the same database stopped at the same endpoint. The resizer puts a hold buffer midway between a path's driver and the driver's next pin and takes it out again when the driver's slew rises (``RepairHold::repairEndHold``).
3. **The partitions' models are optimistic at slow input slews.** The setup miss is ``scan_in[8]`` into analyzer 2's first chain flop: the top's scan repeater (BUFx4) drives 30.9 fF to the partition's pin at 104 ps of slew, and the hold buffer behind that pin (HB4xp67) takes 255 ps. The model's setup value is a scalar taken behind the constraints' BUFx2 on the pin's short net inside the partition, and the model sets no slew limit at its pins. On this top, the 1,290 data pins of the partitions were driven at 13.5 ps to 608 ps at SS (median 69.5 ps, 90th percentile 241 ps, 99th 522 ps; the largest on the capture's tone inputs). On r20's 1.0 GHz revision, flat timing found ``scan_in[18]`` into the capture's sequencer chain 0.2 ps short at SS (``make flat-timing-eco``, its first run), where the top's own session, on the capture's model, gave the same path +58.5 ps.

Flat timing in shift, the second fault of r20
---------------------------------------------

Flat timing in shift counted the port budgets from a register 9.3 ps earlier at SS than in func, because the shift constraints held ``scan_en`` at 1 before they asked for the reference: with the kit's clock gate model a session then stops the clock at every gate, and only 2,368 of the top's 2,827 registers entered the mean. The hand-off's shift SDC named other registers than its functional one for the same reason (r20: ``stim_stage1_q[504]`` at FF in shift against ``capture_data_q[162]`` in func). Each level's shift constraints now measure the reference before they hold ``scan_en``. On r20's databases, flat timing in shift then named the functional registers at every corner (2,827 registers; aclk's 96):

::

   port reference clk default: mean of 2827 top registers 649.0 ps, u_reg_bridge.middle_capture_rdata_q[1]$_DFF_P_/CLK at 1.4 ps off

Fixes (ba41db8)
---------------

- **Models over a slew range.** Each level's timing model is written with 60 ps of transition at every data input for its late paths and 10 ps for its early ones, so its scalar setup value holds for any slew up to 60 ps and its hold value for any slew down to 10 ps, and each data pin carries ``max_transition : 60`` (``flow/pangolin/views.tcl``, ``VIEW_MAX_SLEW`` and ``VIEW_MIN_SLEW`` in ``flow/flow.mk``). The top's repair then keeps its drive into every partition pin within 60 ps, and its sign-off checks it. On the analyzer's slow model the setup values moved by -1.6 to +12.6 ps and the hold values by +1.9 to +21.2 ps (``scan_in[0]``: setup -108.8 to -94.1 ps, hold +140.5 to +142.5 ps). A pin's capacitance in the model already holds its net's wire inside the partition (0.81 fF at ``reg_addr[0]``, of which 0.13 fF wire), so it is left as written.
- **A second closing round at the top.** The clock step runs in the first round alone; the second reads its constraints on the rebalanced tree and repairs against the register that sign-off takes (``CLOSE_ROUNDS`` and ``CLOSE_CLOCK_ROUND`` in ``flow/flow.mk``). The capture keeps one round.
- **Hold buffers at the loads.** At the top, an endpoint that the resizer's hold repair leaves under the round's margin gets an HB4xp67 right before its own data pin, kept only while the endpoint's setup slack stays above the setup margin (``ECO_HOLD_AT_LOADS``, ``eco/eco.tcl``). On trial 1's database, after a repair that ended at +9.5 ps: one endpoint under the 10 ps margin, ``stim_stage1_q[463]``, taken to +26.2 ps with 267.2 ps of setup left.

The top's flow with the new models
----------------------------------

The new models put the top's flow under 60 ps at the partitions' pins from its first repair on. Its floorplan repair found 1,071 slew violations and inserted 2,155 buffers; the repair after placement 1,846 violations, 1,066 resized instances and 3,293 buffers. The global route had no overflow (3.0% of resources used in all, M7 at 29.0%).

The two closing rounds
----------------------

Round 1 (clock step, then the repairs). The late-branch step found no branch more than 15 ps late on this tree; the early branches got one BUFx4 each:

::

   close_clock: target 680.0 ps at the top's registers after the late branches
   close_clock: u_analyzer_0 from 651.6 to 678.4 ps with 1 delay buffers, target 680.0 ps
   close_clock: u_analyzer_1 from 662.8 to 689.6 ps with 1 delay buffers, target 680.0 ps
   close_clock: clk_tap_buffer_west_north from 634.4 to 661.2 ps with 1 delay buffers, target 680.0 ps
   close_clock: clk_tap_buffer_north from 651.5 to 678.4 ps with 1 delay buffers, target 680.0 ps
   close_clock: clk_tap_buffer_vertical_north from 655.6 to 682.4 ps with 1 delay buffers, target 680.0 ps
   close_clock: aclk from 653.7 to 678.2 ps with 1 delay buffers, target 680.0 ps
   eco start: setup wns -48.1 ps, tns -92.1 ps, 3 failing endpoints, hold wns -18.8 ps, 17 failing endpoints
   eco unbuffered: setup wns 5.9 ps, tns 0.0 ps, 0 failing endpoints, hold wns -66.4 ps, 20 failing endpoints
   eco hold: setup wns 1.6 ps, tns 0.0 ps, 0 failing endpoints, hold wns -7.4 ps, 5 failing endpoints
   eco: pass 1 of the hold buffers at the loads, 12 endpoints under the margin, 12 buffers kept
   eco: pass 2 of the hold buffers at the loads, 10 endpoints under the margin, 10 buffers kept
   eco: pass 3 of the hold buffers at the loads, 0 endpoints under the margin, 0 buffers kept
   eco hold at loads: setup wns 4.5 ps, tns 0.0 ps, 0 failing endpoints, hold wns 10.0 ps, 0 failing endpoints

All 22 hold buffers at the loads went on stage-1 stimulus flops (``stim_stage1_q``), each with 239 to 268 ps of setup left. The setup misses at the start (-48.1 ps, ``smp_data[31]`` into ``capture_data_q[31]`` at 436 ps of slew) were paths whose hold buffers the round takes out first. The round edited 214 instances and routed the whole block again (18,247 nets).

Round 2 (no clock step; the constraints read on round 1's tree) started with setup +4.7 ps and hold +2.2 ps in its own session, took out one hold buffer on a path under the setup margin (``capture_data_q[160]``, 183.2 ps of hold slack), repaired slew on 3 nets and hold to +10.0 ps, needed no hold buffer at a load, and routed the whole block again (53 instances edited, 18,299 nets). Both rounds' ``eco_nets.rpt``: no untouched net with a new wire, since every net counts as routed in a whole reroute.

Sign-off and our checks on r21's top
------------------------------------

Flat timing (``make flat-timing``, both modes, every corner) on r21's three levels; the reference is the same register in both modes at each corner:

::

   port reference clk default: mean of 2827 top registers 642.4 ps, stim_out[395]$_DFF_P_/CLK at 0.0 ps off
   func  slow    setup WNS     -5.3 ps TNS       -5.3 ps   hold  WNS     14.3 ps TNS        0.0 ps
   func  fast    setup WNS    196.3 ps TNS        0.0 ps   hold  WNS      6.9 ps TNS        0.0 ps
   func  typical setup WNS    134.9 ps TNS        0.0 ps   hold  WNS     11.5 ps TNS        0.0 ps
   shift slow    setup WNS   2104.0 ps TNS        0.0 ps   hold  WNS     14.3 ps TNS        0.0 ps
   shift fast    setup WNS   2488.7 ps TNS        0.0 ps   hold  WNS      6.9 ps TNS        0.0 ps
   shift typical setup WNS   2352.4 ps TNS        0.0 ps   hold  WNS     11.5 ps TNS        0.0 ps

The one miss is ``scan_in[18]`` into the capture's ``u_sequencer.holdoff_count[9]/SI``: the top now drives the capture's pin at 25 ps (86 to 116 ps in r20's 1.0 GHz revision), the capture's two hold buffers behind it take 107.4 and 103.1 ps, and the flop's clock arrives 91.6 ps before the reference register's. Read against the capture's slow model, the pin's required time is 13.7 ps later than flat timing gives it. A capture model written again with every derate at 1.0 has the same setup value (-138.2 ps, fall) and the same insertion delay (436.6 ps) to the last digit as the one written with the constraints' 0.95 and 1.05: ``write_timing_model`` leaves the OCV derates out. Flat timing, which applies them inside the partitions, is right; the models are optimistic by about 5% of each partition's internal data and clock paths at every pin, and the top's closing rounds cannot see that (``signoff/pending``, rows ``flat-timing`` and ``views-derate``).

Our clock check (``make clocks-pangolin``): 6,288 clock cells, none without load; register skew over all levels 85.0 ps at SS (604.5 to 689.5 ps; r20 120.2 ps), the top's own 46.5 ps; aclk's mean 2.9 ps before clk's at SS, 16.9 ps at TT and 26.5 ps at FF (over our 20 ps).

The base hand-off of r21 read back from its folder alone (``make views-pangolin VIEW_STAGE=final``, ``make -o layout handoff-base``, ``make handoff-check-base``): the layout of all three levels, the 24 chains (21,788 scan flops, every entry as listed), the timing of every mode and corner equal to flat timing (0.0 ps apart, the one setup miss included), and every input of the top's models meeting its hold arc against the reference (worst margins +25.8 ps at SS, +31.0 ps at TT and +27.2 ps at FF, all on ``stim_in[246]``). The models' hold values carry no derate either (row ``views-derate``), so these margins are the models' and not yet the block's. The shift SDC now names the same reference register as the functional one at each corner (``stim_out[395]`` at SS, ``u_readout_buffer.g_slice[3].slice_q[51]`` at FF).

::

   PASS handoff layout analyzer
   PASS handoff layout capture
   PASS handoff layout pangolin
   PASS handoff chains: 24 chains, 21788 scan flops, every entry as listed
   PASS handoff liberty hold pangolin_slow (build/rb_check/base/liberty_slow.rpt)
   PASS handoff liberty hold pangolin_typical (build/rb_check/base/liberty_typical.rpt)
   PASS handoff liberty hold pangolin_fast (build/rb_check/base/liberty_fast.rpt)
   PASS handoff timing against the flat check (build/checks/flat)
   PASS handoff read-back base

``make handoff-check-bad`` on r21's folder: each of the five faulty copies failed on its own fault (a LEF pin moved, a SPEF left out, two chain entries swapped, a hold arc raised, an unknown SDC line).

Sign-off of the base top (``signoff run signoff/pangolin.toml``):

::

   PASS  placement, size, structure, equiv, design, crossings, grid, routing, rtl, macros, bench,
         parasitics, corners, power, coverage, constrained, exceptions, sdc, ir, lvs, gatesim,
         mutants, drc, levels, goals
   PASS  slack        30 of 30 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_analyzer_2/reg_wdata[23] 0.06511 ns (at most 0.06), u_capture/smp_data[255] 0.06426 ns (at most 0.06)
   FAIL  clocks       14 of 17 items passed
         fail slew/func/TT: 124.14 ps (at most 60), u_reg_bridge.edge_analyzer_rdata_q[4]$_DFF_P_/CLK; 15 of 2923 pins over
         fail pending/port_skew/func/*/clk: nothing fails under the pending row pangolin:clocks:port_skew/func/*/clk: remove the row
   FAIL  record       19 of 22 items passed
         fail cell_area_um2: 2357.8, recorded as 2230.4 (within 44.6)
         fail setup_slack_ns: 0.008402, recorded as 0.046803 (within 0.0208)
         fail wire_length_um: 5.6481e+05, recorded as 5.3577e+05 (within 1.07e+04)
   figures: ... cell_area_um2=2357.8 wire_length_um=5.6481e+05 power_mw=162.85 period_ns=1.0417
            setup_slack_ns=0.008402 hold_slack_ns=0.010289 timed_endpoints=15440
   SIGNOFF FAIL pangolin (not signed off): 27 passed; failed: clocks, electrical, record

Setup +8.4 ps and hold +10.3 ps over every corner and mode, port register skew passing at every corner (its pending row was then removed), DRC, LVS and IR passing. The three failures: the models' new slew limit at 3 partition pins (the round's electrical repair works to the limit less its margin on estimated parasitics, and the whole reroute after it moves each net), 15 clock pins at TT on a north leaf that spans 85.5 um behind one BUFx8 (r20's tree passed at 50.0 ps; with the models' slew limit the top's repairs before the tree inserted 5,448 buffers, and the north tap's registers were placed farther apart), and the record check, which compares the new top's figures with r20's recorded run (r21 was not recorded). Each has a row in ``signoff/pending``. The top's cell area grew by 5.7% (2,230 to 2,358 um2) and its wire by 5.4%; how much of that is the buffers that keep the partition pins within 60 ps was not measured.

The 1.0 GHz round on r21's base started at 02:42: the round saw hold -20.7 ps on one endpoint after its swaps and repaired it to +10.3 ps, leaving 7 nets to route, which the stepped passes were still routing when this work stopped. Its sign-off and flat timing were not run.

A release run from a clean checkout of ba41db8 (``make -j4 signoff SIGNOFF_FLAGS=--release``) started at 23:45 and was stopped at 01:36, with the analyzer built to its 1.0 GHz views and the capture in its closing round, so that the machine could serve the top's own runs; its top would in any case have failed sign-off on the port skew rows of ``signoff/pending``, which the fixed top no longer needs (a row under which nothing fails is itself a failure).

.. image:: img/pangolin_final.png
   :width: 40%
