r22: models with their derates, far leaf registers, hold cells out of the top's electrical repair
=================================================================================================

This record covers the top of release 1.1's work after r21, on the same machine and the same partitions (r20's, built from 145e1bd; their layouts are unchanged, their views written again from 1c528c8). Thread counts are the pinned ones (top eight, closing rounds twelve, the partitions' ECO rounds four, the top's ECO round twelve).

The models carry the derates (1c528c8)
--------------------------------------

r21's one flat setup miss came from the partitions' models: ``write_timing_model`` leaves ``set_timing_derate`` out. ``flow/pangolin/views.tcl`` now times every data input of the level, with its input delay counted from its clock's ideal edge, once with the constraints' derates and once without (``unset_timing_derate``), and adds the difference of the two worst slacks, per data transition, to the pin's setup and hold values in the model it has written (never less than zero; every setup and hold table of a timed pin must take it, or the view stops). Largest additions per view:

::

   analyzer  slow 23.7 ps, typical 18.7 ps, fast 15.8 ps (scan_en)
   capture   slow 34.0 ps, typical 24.4 ps, fast 18.9 ps (tone_i[0])

Read on the capture alone at ``scan_in[2]`` (fall), the path of r21's miss: data from the pin to the chain flop 236.8 ps without the derates and 248.6 ps with them, the capturing clock 19.6 ps earlier with them; the setup value went from -138.2 to -106.7 ps (+31.5 ps). The top's session on r21's netlist and SPEF with the new models gave ``scan_in[18]`` at -22.5 ps, where the old models gave +9.0 ps and flat timing -5.3 ps: the models are now on the safe side of flat. The 17.2 ps that remain between model and flat were read from the same path: the model's setup is taken at 60 ps of input slew while the top drove the pin at about 30 ps (11.7 ps of data delay), and at an ideal transition on ``clk`` while the top delivers about 22 ps there, which clocks the capture's registers 5.6 ps later (pessimistic for setup and optimistic by the same amount for hold; ``doc/integration.rst``). On r21's top the new models left the hold slack at FF unchanged (+10.3 ps) and put 4 setup endpoints under zero, all scan inputs into partitions.

Two more changes went into this build (8999468): the clock step moves a leaf buffer that drives only registers and stands more than 20 um from their centroid onto it (r21's north leaf: 81.6 um; on this build's tree it found none), and the top's closing rounds read copies of the models whose data pins carry 48 ps in place of 60 ps, so that their electrical repair, with its 20% margin, takes each partition pin to 38 ps.

Trial a: the top with the new models (dbdf241)
----------------------------------------------

The flow from synthesis: floorplan repair 1,071 slew violations (2,155 buffers), placement repair 1,696 (2,908 buffers), 2,483 hold buffers after the tree and 1,063 after the global route (r21: 2,557 and 125), the global route's repair leaving hold at -11.9 ps on ``xtrig_q``.

Round 1: six hold buffers on four capture sample paths under the setup margin taken out; the clock step gave back one delay buffer ahead of the west strip's channel-2 tap and two ahead of the south tap and put one ahead of analyzer 0, the west strip's channel-1 tap and its north tap (target 667.3 ps); the electrical repair against the 48 ps copies found 229 violations (224 buffers); hold repair left 8 endpoints under the margin (-10.8 ps, ``stim_stage1_q[495]``), and 48 hold buffers at the loads took them to +10.0 ps. 342 instances edited, the whole block routed again (19,139 nets).

Round 2: started at setup -10.2 ps and hold +8.8 ps; the electrical repair's 123 buffers put setup at -15.8 ps, 5 threshold swaps and 3 resized cells brought it to +7.6 ps, 7 hold buffers took hold to +10.0 ps. The pass of hold buffers at the loads found no endpoint under the margin, and the round's report after it read setup +5.0 ps and hold -5.1 ps: that pass estimates the new nets from their placement where the repairs before it used their global routes, so the two reports differ by the estimate, not by an edit (sign-off below found hold +6.6 ps). 137 instances edited, 19,268 nets routed.

Flat timing (``make flat-timing``) on trial a's three levels: every corner passes in both modes.

::

   func  slow    setup WNS      7.2 ps TNS        0.0 ps   hold  WNS      6.6 ps TNS        0.0 ps
   func  fast    setup WNS    208.1 ps TNS        0.0 ps   hold  WNS      7.2 ps TNS        0.0 ps
   func  typical setup WNS    138.7 ps TNS        0.0 ps   hold  WNS     11.4 ps TNS        0.0 ps
   shift slow    setup WNS   2189.4 ps TNS        0.0 ps   hold  WNS      6.6 ps TNS        0.0 ps
   shift fast    setup WNS   2516.2 ps TNS        0.0 ps   hold  WNS      7.2 ps TNS        0.0 ps
   shift typical setup WNS   2406.3 ps TNS        0.0 ps   hold  WNS     11.4 ps TNS        0.0 ps
   PASS flat timing

Sign-off of trial a's top (``signoff run signoff/pangolin.toml``): setup +7.25 ps and hold +6.6 ps at SS (hold +12.3 ps at FF, +18.1 ps at TT), equal to flat timing now that the models carry the derates; DRC, LVS, IR (1.53%), equivalence, gate-level, mutants, levels and every other check pass; 162.96 mW.

::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst u_analyzer_2/reg_wdata[29] 0.06501 ns (at most 0.06), u_analyzer_0/reg_wdata[2] 0.06327 ns (at most 0.06)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 71.79 ps (at most 60), west_data_q[363]$_DFF_P_/CLK; 2 of 2923 pins over
   FAIL  record       20 of 22 items passed
         fail cell_area_um2: 2455.8, recorded as 2230.4 (within 44.6)
         fail setup_slack_ns: 0.00725, recorded as 0.046803 (within 0.0208)
   SIGNOFF FAIL pangolin (not signed off): 27 passed; failed: record; open: clocks, electrical

Both open items were read to their cells. Each of the seven partition pins is driven by an ``HB1xp67`` that the second round's electrical repair had put in as a repeater (``wire18346`` ahead of analyzer 2's ``reg_wdata[29]``, 14 um of wire): the hold cell's slow edge, not the wire, sets the slew. The two clock pins are two west-strip registers, 38 and 62 um up the strip from a BUFx8 leaf (``clkbuf_leaf_6_clk_tap_west_channel_2``) whose other thirteen registers stand within 4 um of it; the tree builder put them there, and the leaf check of the clock step looks only at the centroid. The record check compares with release 1.0's top (r19): the cell area has grown by 10.1% since (the buffers that keep the partition pins within the models' slew limit and the hold buffers that the derated hold values call for), and setup sits at +7.25 ps where r19 had +46.8 ps against the models without derates.

Our clock check (``make clocks-pangolin``): 6,320 clock cells, none without load; register skew over all levels 73.1 ps at SS (r21 85.0 ps), 81.6 ps at TT and 96.1 ps at FF; aclk's mean 9.5 ps before clk's at SS, 20.5 ps at TT and 28.2 ps at FF (over our 20 ps at TT and FF).

The 1.0 GHz round on trial a's base (``make eco-pangolin``): start -23.2 ps at 1.0 ns (9 endpoints); 15 threshold swaps and one resized cell to -3.2 ps; 5 cells sized up to +3.8 ps; hold +10.6 ps with no buffer. The resized cells changed their footprint, so the round routed the whole block again at twelve threads (19,268 nets, 0 violations after the router's own schedule). Our change count against trial a's base: 15 instances resized (0.06% against 3%), no clock net rewired; it first failed on one of them, the hold cell ``hold17023`` made a BUFx4, which the count took for a logic change although a removed and an added buffer pass it, so a buffer that becomes another buffer now counts as resized (the count changed at f51478b; a copy with a BUFx4 made an INVx4 still fails).

Sign-off of trial a's 1.0 GHz revision (``signoff run signoff/pangolin_eco.toml``): SIGNOFF FAIL. Setup -1.0 ps at SS (``smp_data[129]`` into ``capture_data_q[129]``, 1 of 7,138 endpoints), hold +7.4 ps at SS, +11.3 ps at FF, +18.0 ps at TT; the same two slew items as the base (7 partition pins, worst 66.0 ps; 2 clock pins, 71.6 ps), for which this revision has no pending row; the levels check found no run of the partitions' own that had judged their 1.0 GHz GDS (their rounds were run again in r21 and their sign-offs were not), and the top's power then left out the partitions' share (15.4 mW against 166.75 mW recorded); the record check (cell area, the share of changed instances 0.085% against none in release 1.0, power). Its pending row for port register skew had nothing left under it and was removed. Flat timing of the same revision (``make flat-timing-eco``): the same -1.0 ps setup miss at SS in func; every other corner and mode passes (hold +7.4 ps at SS, +7.2 ps at FF, +11.4 ps at TT). The top's 1.0 GHz round now repairs setup 10 ps past zero, since it routes the whole block again (eco/eco.mk).

Trial b: the closing rounds again (7388445 and after)
-----------------------------------------------------

Trial b runs the top's closing rounds again on trial a's routed flow database, with two changes read from trial a's failures: the first round's clock step gives the registers of a leaf that stand more than 30 um from its buffer a copy of the buffer on the same input net, at their centroid, and moves a leaf buffer that has no register near it onto them (``flow/pangolin/close_clock.tcl``; on trial a's tree: the west leaf's two far registers, and one north leaf buffer moved onto its six registers); and the top's rounds bar the hold cells (``HB*``) from their electrical and setup repairs and give them back for hold repair (``ECO_REPAIR_BAR``, ``eco/eco.tcl``). Its first start stopped in the first round with DPL-0006: the round locked every cell of unchanged width around detailed placement, so the moved north leaf buffer stayed off the sites; a cell whose place differs from the start's is now legalized with the new cells.

Trial b did not finish: the machine's build folder was lost while its second closing round ran, and no figure of it was kept. r23 laid out every level again from synthesis with trial b's flow (``runs/r23_handshake_window_shift.rst``).
