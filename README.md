# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through.

Two revisions ship: the **base** at 960 MHz (SS, 0.63 V, 100 C) and the **1.0 GHz revision**, made from the signed-off base databases by a timing ECO (sizing, threshold swaps and buffering only; `eco/`).

![The top from its GDS (r21), each partition drawn with its own layout: cells grey, M5 red, M6 and M7 hatched, SRAMs and partitions framed](runs/img/pangolin_final.png)

## Status

**Release 1.0** (commit 78cb467, r19) stays the release: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout signed off both revisions at every level. This checkout holds the work toward **release 1.1**, whose release run from a clean checkout has not been made: one was started on ba41db8 and stopped after 1 h 50 min (both partitions built, the capture in its closing round), since its top would have failed sign-off on a pending row that r21's top no longer needs (a row under which nothing fails is itself a failure), and the machine was given to the top's own runs. What changed from 1.0, and why (r20, `runs/r20_handoff_readback.rst`; r21, `runs/r21_slew_range_models.rst`; review rows H1 to H6 in `doc/design_review.rst`):
- one clock reference for the block's port budgets: at each corner the register nearest the mean clock arrival of the top's own registers, which the top's sign-off measures. The hand-off SDC comes per mode and corner and names it, and flat timing asks for the same register instead of the mean over every level's registers (12 ps earlier at FF in r19). Each level's shift constraints measure it before they hold `scan_en` (r20 measured it with every clock gate stopped, 9.3 ps earlier at SS). Flat timing now judges setup and hold at every corner and also runs on the 1.0 GHz revision;
- every timing model is written with 60 ps of input slew for setup and 10 ps for hold, and each data pin carries a 60 ps slew limit, which the top's repair and sign-off keep (r20's top drove its partitions' pins at up to 608 ps against models taken at one sharp slew);
- every timing model carries the block's OCV derates: `write_timing_model` leaves them out, so each data pin's setup and hold values now take the derates' share of its worst slack (up to 34.0 ps at the capture's slow model); r21's flat setup miss came from their absence (r22);
- the top's closing round gives back the clock step's delay buffers ahead of a branch more than 15 ps late (the south tap, 64.5 ps late in r20, carried the port register that failed sign-off's skew), the top runs a second closing round that repairs hold against the reference register of the rebalanced tree, and an endpoint that the resizer's hold repair leaves under the margin gets a hold buffer at its own data pin;
- the ECO rounds keep every signed-off wire whose net kept its pins, so the partitions' 1.0 GHz rounds (all threshold swaps) route nothing and no endpoint outside their edits moves (0.00 ps). The closing rounds still route the whole block once a net changes (open, below);
- the clock steps remove the buffers that a moved sink leaves without load, and our clock check fails on any clock cell without load at every level;
- the hand-off is read back from its folder alone: KLayout on each GDS against its LEF, OpenSTA on the netlists, SPEF and SDC against our flat timing, the top's Liberty models' hold arcs against the reference, and the chain list traced again. The first read-back found two faults of 1.0's hand-off (SDC budgets from the ideal clock edge, the top's typical model written on the partitions' slow models); both are fixed;
- `make signoff` runs our own checks beside the sign-off runs and the two revisions' top sign-offs side by side.

Measured on r20's partitions (r21 and r22 keep their base layouts and write their models again): analyzer setup +20.6 ps and hold +9.7 ps at 960 MHz, +16.2 ps and +9.7 ps at 1.0 GHz with 24 threshold swaps (0.08%); capture +32.2 ps and +7.3 ps, and +16.0 ps and +7.3 ps with 4 swaps (0.02%). All four are SIGNOFF PASS (r20).

Measured on r22's first trial (dbdf241; `runs/r22_derated_models.rst`), the top rebuilt from synthesis on the partitions' models with their derates: flat timing across the levels passes at every corner in both modes (setup +7.2 ps, hold +6.6 ps at SS, +7.2 ps at FF, +11.4 ps at TT), the top's sign-off reads the same figures (setup +7.25 ps, hold +6.6 ps), and every sign-off check passes except the open slew items (7 partition pins at 63 to 65 ps at SS, each behind an HB1xp67 repeater of the closing rounds; 2 clock pins at 71.8 ps at TT, two registers far up the west strip from their leaf buffer) and the record check (the cell area has grown 10.1% since release 1.0, and setup sits at +7.25 ps where release 1.0's top had +46.8 ps against models without derates); 162.96 mW, IR 1.53%. Its 1.0 GHz round (15 resized cells, 0.06%) missed setup by 1.0 ps at SS after routing the whole block again. r22's second trial (closing rounds with far leaf registers given a copy of their buffer and the hold cells barred from the electrical repair, and a 10 ps setup margin in the top's 1.0 GHz round) is recorded in the same run record. Our clock check on trial a: no clock cell without load (6,320 clock cells), register skew over all levels 73.1 ps at SS, aclk's mean 28.2 ps before clk's at FF.

Open (details in `signoff/pending`, and in the run records):
- the top of r22 trial a does not sign off: the two slew items above and the record check; trial b's result is in `runs/r22_derated_models.rst`. Release 1.0's top (r19) is the last signed-off one;
- the 1.0 GHz revision of trial a: setup -1.0 ps at SS in its sign-off and in flat timing (`smp_data[129]` into `capture_data_q[129]`);
- register skew: the capture's own 71.0 ps at SS against our 60 ps (r20), and over all levels 73.1 ps (r22); aclk's mean 28.2 ps before clk's at FF against our 20 ps (r22). Sign-off's clock checks pass on both partitions;
- the mean clock latency at the top, about 650 ps at SS, against the plan's aim of well under 500 ps;
- the closing rounds, and from r22 the top's 1.0 GHz round, route the whole block again once a net changes (row `close-route`).

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and the testbench's cases;
- the full-size RTL of all three levels (frozen at commit 963a448), the testbench's eleven runs, coverage (100% of lines and 99% of branches at every level) and the mutation check, passing at every level and in CI; the three mutants that survive the draw are proved equivalent in the behaviour that the specification fixes (`make formal`, r11);
- every level at its outline goal, its grid within its IR share, DRC, LVS, equivalence, gate-level and levels checks passing, and our utilization, SLVT, floorplan, scan and feed-point checks passing (r19). In r20 the partitions' sign-off runs passed whole again, as did the partitions' utilization and the 1.0 GHz rounds' SLVT share; the floorplan, scan and feed-point checks were not run on r20 or r21;
- the 1.0 GHz ECO at every level, proved equivalent and judged with its own configuration (`signoff/LEVEL_eco.toml`: the same locked limits, a frozen start at the base's final database, a 1.0 ns period);
- no clock cell without load at any level (r20: 1,101 clock cells in the analyzer, 1,162 in the capture; r21's top: 6,288 over the whole block, none without load);
- the base hand-off read back from its folder alone (`make handoff-check-base`, r20 and again on r21: layout of all three levels, timing at every corner and mode equal to our flat timing, every model input's hold met with at least 25.8 ps, the 24 chains as listed), and each read-back failing on its own fault (`make handoff-check-bad`, r20 and r21). The 1.0 GHz hand-off has not been written.

## Targets and results: base revision, 960 MHz

The two tables give release 1.0's figures, each with its run. r20's partition figures and r21's top figures are listed under Status.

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

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants` on every level, both partitions through placement with our floorplan, scan and SLVT checks, their views, the top's synthesis, and `signoff run --early` on every level. It took 27 minutes from a clean clone of commit 7b13915, passed again on commit 8038bb8, passed in about 21 minutes on commit 3256e3d (the wider partition straps), in 22 minutes on commit 4ad2ddd (the top signed off), and in 21 minutes on commit 63875ce (release 1.0), each from a clean clone with an empty HOME.

`make` builds every level to GDS and collects the hand-off views of both revisions: the base's (GDS, LEF, Liberty per corner, netlist, SPEF, the SDC of each mode and corner and the scan chain list) in `build/handoff/base/` (`make handoff-base`), and the 1.0 GHz revision's, from the ECO round of every level on the base databases (`make eco-LEVEL`, `eco/`) and with the ECO's scripts, in `build/handoff/eco/` (`make handoff-eco`). `make signoff` builds both revisions, runs `signoff run` whole on every level of the base and then, level by level, on its ECO revision with that revision's own configuration (`signoff/LEVEL_eco.toml`), runs our own checks on the base and, on the ECO revision, its change count, SLVT share and flat timing, reads both hand-off folders back (`make handoff-check-base`, `handoff-check-eco`, `handoff-check-bad`), and fails at the end if any of them failed; with `SIGNOFF_FLAGS=--release` every sign-off run is a release run, which allows no open item. Each of our checks starts as soon as the layout that it reads is built and runs beside the sign-off runs, and the two revisions' top sign-offs run side by side, so the release is run as `make -j4 signoff SIGNOFF_FLAGS=--release`. `make signoff-base` does this for the base alone, and `make signoff-eco-LEVEL` for one level's ECO revision. It takes hours and runs outside CI. `make -f tb/bench.mk bench` runs the testbench alone, and `make place-LEVEL`, `final-LEVEL`, `close-LEVEL`, `views-LEVEL` and `check-LEVEL` run one level's stages; `close-LEVEL` is the closing round on the routed, extracted database (one round in the capture, two at the top: the first moves the clock branches, the second repairs against the moved tree). `make eco-LEVEL`, `eco-views-LEVEL` and `eco-count-LEVEL` run the 1.0 GHz ECO round on a level's final database, `make eco-endpoints-LEVEL` and `close-endpoints-LEVEL` compare the slack of every endpoint outside a round's edits before and after it, and `make gds-image-LEVEL` draws a level's picture from its GDS.

Our own checks stand where `signoff` measures nothing: `make scan` (shift through every chain of every level on the final netlists, Icarus with cell models generated from the kit's Liberty), `make xcheck` (four-state reset simulation of the RTL top in Icarus), `make formal` (equivalence proofs of the surviving mutants with sby), `make flat-timing` and `make flat-timing-eco` (OpenSTA on all three final netlists of a revision with each level's SPEF, both modes, setup and hold at three corners, the port budgets counted from the top's reference register), `make utilization-LEVEL`, `make vt-LEVEL`, `make clocks-LEVEL` (also failing on any clock cell without load, `make clocks-bad`), `make check-LEVEL`, `make power-sources` and the hand-off read-backs (`flow/handoff/`). Each was seen to fail once on a bad input.
