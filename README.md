# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through. The base revision is to sign off at 960 MHz (SS, 0.63 V, 100 C) and a timing ECO on the signed-off database is to take it to 1.0 GHz.

![The top from its GDS (r18), each partition drawn with its own layout: cells grey, M5 red, M6 and M7 hatched, SRAMs and partitions framed](runs/img/pangolin_final.png)

The base revision is **signed off at every level** at 960 MHz: the `analyzer` (r15), the `capture` (r17) and the top `pangolin` on them (r18), each SIGNOFF PASS. The 1.0 GHz revision is signed off for both partitions (r16, r18); the top's 1.0 GHz round has not run. Our own clock checks and flat hold at the fast corner still fail (below). The `analyzer` is **signed off** at 960 MHz (SIGNOFF PASS, r15, rebuilt from an empty build with the same figures as r13 and r14), and its **1.0 GHz ECO revision is signed off** with its own configuration (SIGNOFF PASS at 1.0 ns, r16: 7 threshold swaps, 0.02% of its instances). The `capture` is **signed off** at 960 MHz on the present flow (SIGNOFF PASS, r17: setup +20.4 ps, hold +8.5 ps, drop 0.46%): placed at 0.45 density, with its small gated clocks driven through one buffer each, no rows in the band before the SRAM pins where the supply grid has no stacks, and a closing round whose clock step moves far registers to a copy of their leaf driver; its own clock check still fails (register skew 77.7 ps at SS against 60 ps), and its **1.0 GHz ECO revision is signed off** (SIGNOFF PASS at 1.0 ns, r18: 16 threshold swaps, 0.07% of its instances). The top is **signed off** at 960 MHz (SIGNOFF PASS, r18: setup +48.7 ps, hold +1.8 ps, drop 1.54% VDD and 1.55% VSS against 1.7%, worst slew 314.5 ps), built on those two partitions with repeaters on its long scan links and one closing round. One `make signoff` from a clean checkout in one invocation has not passed: both attempts of r15 stopped, and none has run since; the levels' runs of r15 to r18 were made one by one. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit 963a448.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the reference model and the testbench's cases;
- the full-size RTL of all three levels and the testbench's eleven runs, coverage (100% of lines and 99% of branches at every level) and the mutation check, passing at every level and in CI; the three mutants that survive the draw are proved equivalent in the behaviour that the specification fixes (`make formal`, r11);
- the analyzer: SIGNOFF PASS at 960 MHz in both modes at every corner at 11,640 um2 (r15), with our clock, utilization, SLVT and floorplan checks passing (r15), and its 1.0 GHz revision (r16);
- the capture: SIGNOFF PASS at 960 MHz in both modes at every corner at 24,164 um2 (r17), with our utilization, SLVT and floorplan checks passing;
- the top: SIGNOFF PASS at 960 MHz in both modes at every corner at 95,848 um2 (r18), with its grid within its 1.7% share, DRC, LVS, equivalence, gate-level and levels checks passing, and our SLVT, floorplan and feed-point checks passing;
- the capture's 1.0 GHz revision: SIGNOFF PASS at 1.0 ns (r18);

Open (details in `signoff/pending` and the run records):
- our own clock checks: register skew over all levels 124.8 ps at SS (r18; the top's own registers 615.5 to 740.3 ps) and the capture's 77.7 ps at SS (r17) against 60 ps, aclk 24.8 ps before clk at FF against 20 ps (r18);
- flat timing across the three levels (our own check, r18): setup passes, hold fails at FF by 9.1 ps (func) and 13.5 ps (shift) on four west sample inputs, because it counts the input budgets from the mean over every level's registers, 12 ps earlier at FF than the top's own mean from which the top's sign-off counts them;
- the mean clock latency at the top (about 650 ps at SS, r18), against the plan's aim of well under 500 ps; the capture's branch sets it;
- the top's 1.0 GHz round: not run; its base's paths at 1.0 ns with the partitions' ECO views already meet setup (+8.7 ps, no failing endpoint);
- one `make signoff` from a clean checkout in one invocation: not run since r15; from the stage times of r17 and r18 its longest chain (capture, its closing round, the top, its round, the top's 1.0 GHz round and the sign-off runs) takes about six hours;
- the hand-off of both revisions (`make handoff-base`, `make handoff-eco`) is written but has not run whole: of its steps only the SDC writer has run, on the analyzer's final database in both modes.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, base | 1041.667 ps at SS | sign-off setup WNS: analyzer +17.0 ps (r15); capture +20.4 ps (r17); top +48.7 ps (r18; flat across the levels +13.7 ps) | r15 analyzer a79b3ad; r17 capture aab458b; r18 top 6fcac92 (one closing round, 6339b03) |
| hold | no miss at any corner | sign-off hold WNS: analyzer +10.9 ps (r15), capture +8.5 ps (r17), top +1.8 ps (r18); flat across the levels -9.1 ps func and -13.5 ps shift at FF (r18, open) | r15, r17, r18 |
| core clock, ECO | 1000 ps at SS | analyzer: SIGNOFF PASS at 1.0 ns with its ECO configuration, setup +4.7 ps, hold +10.9 ps, 7 threshold swaps (0.02% of instances against 3%); capture: SIGNOFF PASS at 1.0 ns, setup +12.2 ps, hold +7.8 ps, 16 threshold swaps (0.07%); top: not run | r16 (round on r15's analyzer, commit 0815af4); r18 (round on r17's capture, commit 46c1fbb, configuration 23613b8) |
| throughput | 8 samples per converter per cycle | 8 | bench `workload`, r04; repeated by every sign-off run |
| ring write rate | 384 bits per cycle | 384 | bench `workload`, r04 |
| event latency | at most 12 cycles | 9 | bench `workload`, r04 |
| stimulus pass-through | exactly 2 cycles | 2 | bench `workload`, r04 |
| analyzer cells | estimate 24,000, ceiling 48,000 | 25,994 synthesized | r08 |
| capture cells | estimate 18,000, ceiling 36,000 | 15,657 synthesized | r08 |
| top's own cells | estimate 11,000, ceiling 22,000 | 6,395 synthesized | r01 |
| die area | analyzer 11,650, capture 24,200, top 96,500 um2 | 11,640, 24,164 and 95,848 um2 | r15, r17, r18 |
| utilization, routed | analyzer 53%, capture 52%, within 2 points | 54.5% (r13) and 51.9% (r17) | r13, r17 |
| SLVT share | at most 35% per level (base aim 25%) | analyzer 0.2% (base r14, ECO r16), capture 0.3% (base r17, ECO r18), top 0.2% (r18) | r14, r16, r17, r18 |
| static IR drop | 2.5% per rail (0.8% per partition, 1.7% top) | analyzer 0.69% (r15; 0.71% in its ECO revision, r16), capture 0.46% (VDD) and 0.41% (VSS) (r17), top 1.54% (VDD) and 1.55% (VSS) (r18) | r15, r16, r17, r18 |
| power, workload | | analyzer 21.3 mW, capture 63.2 mW, top 163.0 mW in all (TT, SRAM power from their Liberty, an estimate) | r15, r17, r18 |
| layers | partitions M1 to M5, top to M7, M8 and M9 power | as routed, checked by sign-off's routing check | r15, r17, r18 |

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

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants` on every level, both partitions through placement with our floorplan, scan and SLVT checks, their views, the top's synthesis, and `signoff run --early` on every level. It took 27 minutes from a clean clone of commit 7b13915, passed again on commit 8038bb8, passed in about 21 minutes on commit 3256e3d (the wider partition straps), and in 22 minutes on commit 4ad2ddd (the top signed off), each from a clean clone with an empty HOME.

`make` builds every level to GDS and collects the hand-off views of both revisions: the base's (GDS, LEF, Liberty per corner, netlist, SPEF, each mode's SDC and the scan chain list) in `build/handoff/base/` (`make handoff-base`), and the 1.0 GHz revision's, from the ECO round of every level on the base databases (`make eco-LEVEL`, `eco/`) and with the ECO's scripts, in `build/handoff/eco/` (`make handoff-eco`). `make signoff` builds both revisions, runs `signoff run` whole on every level of the base and then, level by level, on its ECO revision with that revision's own configuration (`signoff/LEVEL_eco.toml`), runs our own checks on the base and the ECO's change count and SLVT share on every level, and fails at the end if any of them failed; `make signoff-base` does this for the base alone, and `make signoff-eco-LEVEL` for one level's ECO revision. It takes hours and runs outside CI. `make -f tb/bench.mk bench` runs the testbench alone, and `make place-LEVEL`, `final-LEVEL`, `close-LEVEL`, `views-LEVEL` and `check-LEVEL` run one level's stages; `close-LEVEL` is the closing round on the routed, extracted database (one round at each level that has one: the capture and the top). `make eco-LEVEL`, `eco-views-LEVEL` and `eco-count-LEVEL` run the 1.0 GHz ECO round on a level's final database, and `make gds-image-LEVEL` draws a level's picture from its GDS.

Our own checks stand where `signoff` measures nothing: `make scan` (shift through every chain of every level on the final netlists, Icarus with cell models generated from the kit's Liberty), `make xcheck` (four-state reset simulation of the RTL top in Icarus), `make formal` (equivalence proofs of the surviving mutants with sby), `make flat-timing` (OpenSTA on all three final netlists with each level's SPEF, both modes, three corners), `make utilization-LEVEL`, `make vt-LEVEL`, `make clocks-LEVEL`, `make check-LEVEL` and `make power-sources`. Each was seen to fail once on a bad input.
