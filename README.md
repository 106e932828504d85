# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through.

Two revisions ship: the **base** at 960 MHz (SS, 0.63 V, 100 C) and the **1.0 GHz revision**, made from the signed-off base databases by a timing ECO (sizing, threshold swaps and buffering, and in the analyzer one clock buffer moved two rows; `eco/`).

![The top from its GDS (r25), each partition drawn with its own layout: cells grey, M5 red, M6 and M7 hatched, SRAMs and partitions framed](runs/img/pangolin_final.png)

## Status

**Release 1.0** (commit 78cb467, r19) stays the release: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout signed off both revisions at every level. This checkout is not signed off.

Since release 1.0 the RTL has changed in two places and the shift constraints in one (r23, `runs/r23_handshake_window_shift.rst`):
- the AXI slave acts only on a transfer whose handshake took place. A request whose valids fall before the readies rise, as they do when the master is reset with `aresetn`, is dropped with no request to the core and no response;
- the sample of the cycle in which `sync_start` takes effect belongs to the window in progress, so a window whose last sample meets `sync_start` still closes and gives its `tone_valid`;
- the shift constraints of every level hold the scan flops' SE pins at 1 and time `scan_en` into the clock gates as an input, so every register is clocked in shift (all 21,803 over the block, `make register-clocks`); before, the held `scan_en` stopped the active clock edge at every gate and 9,538 registers were timed by nothing in shift.

The testbench checks both RTL repairs (runs `reset_axi` and `analyzer_math`), and each check fails on the RTL before them. Every level was laid out again from synthesis for them (r23, RTL of 68c1558, `runs/r23_handshake_window_shift.rst`). r24 (`runs/r24_closing_rounds_scan_inputs.rst`) took r23's flow databases through the closing rounds again: the analyzer now ends with one closing round, which gave three far tone registers a copy of their clock leaf's driver; the top's rounds turn a surplus hold buffer into a `BUFx2` instead of taking it out, which had left a joined net without its global route and stopped r23's second round; and the top's functional constraints check no setup from `scan_in`, whose values no register stores while `scan_en` is at 0 (`make scan-inputs`). r25 (`runs/r25_clock_rail_threshold_trim.rst`) moves one of the code map's two SRAM clock buffers in the analyzer's 1.0 GHz round onto a VDD rail of its own (`flow/analyzer/eco_clock.tcl`), and ends the top's base with ten threshold swaps for flat timing at `scan_out[11]` and the hand-off's hold at `stim_in[344]` (`flow/pangolin/trim.tcl`).

| level | revision | sign-off | setup WNS | hold WNS | open |
|---|---|---|---|---|---|
| analyzer | base, 960 MHz | SIGNOFF PASS (r24) | +28.5 ps | +10.8 ps | |
| capture | base, 960 MHz | SIGNOFF PASS (r23, run again on r24) | +32.2 ps | +7.3 ps | |
| pangolin | base, 960 MHz | SIGNOFF PASS (r25) | +7.5 ps | +10.4 ps | |
| analyzer | 1.0 GHz | SIGNOFF PASS (r25) | +4.7 ps | +10.7 ps | |
| capture | 1.0 GHz | SIGNOFF PASS (r23, run again on r24) | +16.0 ps | +7.3 ps | |
| pangolin | 1.0 GHz | SIGNOFF PASS (r25) | +13.4 ps | +10.4 ps | |

Release 1.0's `make signoff` also runs our own checks and the hand-off read-backs. On r25 flat timing passes in both revisions (func setup at SS +7.5 ps on the base and +2.9 ps at 1.0 GHz), and so do both hand-off read-backs (the top's slow model meets hold at every input by at least 14.0 ps). Register skew over all levels still fails (below, a row in `signoff/pending`).

Open:
- register skew: the capture's own 71.0 ps at SS against our 60 ps (r20, and again on r23's capture), and over all levels 71.1 ps at SS and 82.0 ps at FF, with aclk's mean 22.9 ps before clk's at FF against our 20 ps (r24, and the same on r25);
- the mean clock latency at the top, 650.6 ps at SS on r24 and r25 (`make clocks-pangolin`), against the plan's aim of well under 500 ps;
- the closing rounds, and the top's 1.0 GHz round, route the whole block again once a net changes (row `close-route`);
- release 1.0's `make signoff` has not been run from a clean checkout on r25.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and the testbench's cases;
- the full-size RTL of all three levels (see RTL freeze in `runs/index.rst` for the changes of r23), the testbench's eleven runs, coverage and the mutation check, passing at every level (`make function`, r23) and in CI; the three mutants that survive the draw are proved equivalent in the behaviour that the specification fixes (`make formal`, r11);
- sign-off of every level in both revisions (analyzer r24, capture r23 and run again on r24, the analyzer's 1.0 GHz revision and the top r25);
- the 1.0 GHz ECO rounds: analyzer 2 swaps and one moved clock buffer (2 nets routed, r25), capture +15.7 ps in its session (4 swaps, r23), top +10.5 ps (50 swaps, routed whole, r25);
- the hand-off of both revisions (r25): the layout, chain, timing and Liberty hold read-backs pass, and every faulty copy of `make handoff-check-bad` fails on its own fault;
- our checks: `make flat-timing` and `make flat-timing-eco` (r25), `make eco-count-LEVEL` (with the analyzer's moved clock buffer unnamed it fails) and `make eco-vt-LEVEL` on every level (r25), `make vt-pangolin`, `make check-pangolin`, `make register-clocks` and `make scan-inputs` (r25, the latter with its bad input failing); on r24's databases `make scan` on every level, `make register-clocks-bad`, `make clocks-analyzer`, `make check-analyzer`, `make vt-analyzer`, `make utilization-analyzer` and `make power-sources`.

## Targets and results: base revision, 960 MHz

The two tables give release 1.0's figures, each with its run. r23's to r25's figures are listed under Status.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1041.667 ps at SS | sign-off setup WNS: analyzer +17.0 ps, capture +20.4 ps, top +48.7 ps (flat across the levels +13.7 ps) | r15 a79b3ad; r17 aab458b; r18 6fcac92 (one closing round, 6339b03); all three again in r19 (06fb355) |
| hold | no miss at any corner | sign-off hold WNS: analyzer +10.9 ps, capture +8.5 ps, top +1.8 ps; flat across the levels -9.1 ps func and -13.5 ps shift at FF (our check, open) | r15, r17, r18 |
| throughput | 8 samples per converter per cycle | 8 | bench `workload`, r04; repeated by every sign-off run |
| ring write rate | 384 bits per cycle | 384 | bench `workload`, r04 |
| event latency | at most 12 cycles | 9 | bench `workload`, r04 |
| stimulus pass-through | exactly 2 cycles | 2 | bench `workload`, r04 |
| analyzer cells | estimate 24,000, ceiling 48,000 | 25,994 synthesized | r08 |
| capture cells | estimate 18,000, ceiling 36,000 | 15,657 synthesized | r08 |
| top's own cells | estimate 11,000, ceiling 22,000 | 6,395 synthesized | r01 |
| die area | analyzer 11,650, capture 24,200, top 96,500 um2 | 11,640, 24,164 and 95,848 um2 | r15, r17, r18 |
| utilization, routed | analyzer 53%, capture 52%, within 2 points | analyzer 54.5%, capture 51.9% | r15, r17 |
| SLVT share | at most 25% per level in the base | analyzer 0.2%, capture 0.3%, top 0.2% | r14, r17, r18 |
| static IR drop | 2.5% per rail (0.8% per partition, 1.7% top) | analyzer 0.69%, capture 0.46% (VDD) and 0.41% (VSS), top 1.54% (VDD) and 1.55% (VSS) | r15, r17, r18 |
| power, workload | | analyzer 21.3 mW, capture 63.2 mW, top 163.0 mW in all (TT, SRAM power from their Liberty, an estimate) | r15, r17, r18 |
| layers | partitions M1 to M5, top to M7, M8 and M9 power | as routed, checked by sign-off's routing check | r15, r17, r18 |

## Targets and results: 1.0 GHz revision

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1000 ps at SS | sign-off setup WNS: analyzer +4.7 ps, capture +12.2 ps, top +8.7 ps | r16 0815af4; r18 46c1fbb (configuration 23613b8); r19 9e9d5ab (configuration 06fb355); all three again in r19's make signoff (06fb355) |
| hold | no miss at any corner | analyzer +10.9 ps, capture +7.8 ps, top +1.8 ps | r16, r18, r19 |
| AXI clock | 2000 ps | met in every sign-off run above | r16, r18, r19 |
| changes | at most 3% of each level's instances added, removed, resized or moved | analyzer 7 resized (0.02%), capture 16 resized (0.07%), top none (0.00%) | r16, r18, r19 |
| logic, pins, outline, clock tree | unchanged from the base | sign-off's frozen check, 5 of 5 at every level; equivalence with the frozen netlist passes | r16, r18, r19 |
| SLVT share | at most 35% per level | analyzer 0.2%, capture 0.3%, top 0.2% | r16, r18, r19 |
| static IR drop | as the base | analyzer 0.71% (VDD) and 0.71% (VSS), capture 0.48% and 0.42%, top 1.61% and 1.61% | r16, r18, r19 |
| power, workload | | analyzer 21.9 mW, capture 64.1 mW, top 167.1 mW in all (TT) | r16, r18, r19 |

The figures come from the runs recorded in `runs/` (table in `runs/index.rst`), each of which names its commit. Timing and power that involve the SRAMs rest on their typical-only views and are estimates.

| analyzer | capture |
|---|---|
| ![analyzer](runs/img/analyzer_final.png) | ![capture](runs/img/capture_final.png) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `analyzer/`, `capture/`, `top/`, shared wrappers in `common/` |
| `tb/` | the self-checking top-level testbench and the behavioural models of the macros |
| `model/` | the Python reference model of the specification and its self-checks |
| `tests/` | `gen_cases.py` and the cases it writes into `tests/cases/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks for each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and test command

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and the ASAP7 platform, Yosys, OpenROAD, Verilator and Python 3 with pytest. The test command is

    bash .ci/run

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants` on every level, both partitions through placement with our floorplan, scan and SLVT checks, their views, the top's synthesis, and `signoff run --early` on every level. It took 27 minutes from a clean clone of commit 7b13915, passed again on commit 8038bb8, passed in about 21 minutes on commit 3256e3d (the wider partition straps), in 22 minutes on commit 4ad2ddd (the top signed off), in 21 minutes on commit 63875ce (release 1.0), in 22 minutes on commit 8710a88 (r23, with the machine loaded by r23's runs), and in 28 minutes on commit 007a032 (r24, beside r24's sign-off runs), and in 27 minutes on commit 7c85f2d (r25), each from a clean clone with an empty HOME.

`make` builds every level to GDS and collects the hand-off views of both revisions: the base's (GDS, LEF, Liberty per corner, netlist, SPEF, the SDC of each mode and corner and the scan chain list) in `build/handoff/base/` (`make handoff-base`), and the 1.0 GHz revision's, from the ECO round of every level on the base databases (`make eco-LEVEL`, `eco/`) and with the ECO's scripts, in `build/handoff/eco/` (`make handoff-eco`). `make signoff` builds both revisions, runs `signoff run` whole on every level of the base and then, level by level, on its ECO revision with that revision's own configuration (`signoff/LEVEL_eco.toml`), runs our own checks on the base and, on the ECO revision, its change count, SLVT share and flat timing, reads both hand-off folders back (`make handoff-check-base`, `handoff-check-eco`, `handoff-check-bad`), and fails at the end if any of them failed; with `SIGNOFF_FLAGS=--release` every sign-off run is a release run, which allows no open item. Each of our checks starts as soon as the layout that it reads is built and runs beside the sign-off runs, and the two revisions' top sign-offs run side by side, so the release is run as `make -j4 signoff SIGNOFF_FLAGS=--release`. `make signoff-base` does this for the base alone, and `make signoff-eco-LEVEL` for one level's ECO revision. It takes hours and runs outside CI. `make -f tb/bench.mk bench` runs the testbench alone, and `make place-LEVEL`, `final-LEVEL`, `close-LEVEL`, `views-LEVEL` and `check-LEVEL` run one level's stages; `close-LEVEL` is the closing round on the routed, extracted database (one round in the capture, two at the top: the first moves the clock branches, the second repairs against the moved tree). `make eco-LEVEL`, `eco-views-LEVEL` and `eco-count-LEVEL` run the 1.0 GHz ECO round on a level's final database, `make eco-endpoints-LEVEL` and `close-endpoints-LEVEL` compare the slack of every endpoint outside a round's edits before and after it, and `make gds-image-LEVEL` draws a level's picture from its GDS.

Our own checks stand where `signoff` measures nothing: `make scan` (shift through every chain of every level on the final netlists, Icarus with cell models generated from the kit's Liberty), `make xcheck` (four-state reset simulation of the RTL top in Icarus), `make formal` (equivalence proofs of the surviving mutants with sby), `make flat-timing` and `make flat-timing-eco` (OpenSTA on all three final netlists of a revision with each level's SPEF, both modes, setup and hold at three corners, the port budgets counted from the top's reference register), `make utilization-LEVEL`, `make vt-LEVEL`, `make clocks-LEVEL` (also failing on any clock cell without load, `make clocks-bad`), `make register-clocks` (every register of every level sees its active clock edge in both modes, at SS; `make register-clocks-bad` holds `scan_en` at the gates and must fail), `make scan-inputs` (every endpoint that a `scan_in` port reaches in the functional mode is the SI pin of a scan flop whose SE pin is at 0, which the functional constraints' cut setup from `scan_in` rests on; `make scan-inputs-bad` holds `scan_en` at 1 and must fail), `make check-LEVEL`, `make power-sources` and the hand-off read-backs (`flow/handoff/`). Each was seen to fail once on a bad input.
