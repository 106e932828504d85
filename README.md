# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through. The base revision is to sign off at 960 MHz (SS, 0.63 V, 100 C) and a timing ECO on the signed-off database is to take it to 1.0 GHz.

![Top level from its GDS, partitions included](runs/img/pangolin_final.png)

The chip is not signed off. The `analyzer` is **signed off** (SIGNOFF PASS, r13). The `capture` was signed off in r08, but its rebuild with wider supply pins in r13 misses setup on its tone inputs (-23.6 ps), slew on its scan-enable tree and clock pin slew on two ring registers; the closing round written for it met these in its session, but its detailed route did not finish. The top is **not signed off** (SIGNOFF FAIL, r13): after two closing rounds it misses setup on five west sample inputs (-19.2 ps), slew on three stimulus-bus pins and the static drop (1.84% and 2.17% against 1.7%), its levels check waits for the capture, and DRC finds 2,001 markers of M4.W.3 on the partitions' SRAM supply vias, new with their wider straps. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit 963a448.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the reference model and the testbench's cases;
- the full-size RTL of all three levels and the testbench's eleven runs, coverage (100% of lines and 99% of branches at every level) and the mutation check, passing at every level and in CI; the three mutants that survive the draw are proved equivalent in the behaviour that the specification fixes (`make formal`, r11);
- the analyzer: SIGNOFF PASS at 960 MHz in both modes at every corner at 11,640 um2 (r13), with our clock, utilization, SLVT and floorplan checks passing;
- at the top (r13): hold at every corner in both modes (+7.4 ps; it was -28.0 ps at FF in r12), port register skew, clock pin slew, the routing check, LVS, equivalence and gate-level runs; the drop at the partitions' supply nodes, which was 8.5% and 9.5% in r12 (wider partition pins and the top's M8 pairs centred on their middle); flat timing's hold across the levels (+7.2 ps in func, +4.2 ps in shift at FF, from -43.4 ps);
- the top's clock distribution (r09) with the closing rounds' branch balancing on extracted parasitics (r13), and its outline of 95,848 um2 under the goal of 96,500 um2.

Open (details in `signoff/pending` and the run records):
- DRC at the top: M4.W.3 on 2,001 markers in the sampled windows (r13): with the 0.408 um straps, the partitions join their SRAMs' M4 supply bars by via arrays whose M4 is 96 nm tall, an even multiple of the minimum that the deck bars (4,272 in the capture, 806 in the analyzer). The partitions' own runs sampled windows that missed them, so the analyzer's pass rests on those windows;
- the capture's closing round (its detailed route stopped at 6 violations after its 10th iteration) and so its sign-off, and with it the top's levels check;
- the top's setup on the west sample inputs (-19.2 ps; flat timing -22.1 ps on the same path): each round routes the whole top again, and the new wires cost the inputs' long nets what the round had won;
- the top's static drop (1.84% VDD, 2.17% VSS) at repair buffers in the vertical channel, and slew on 3 stimulus-bus pins;
- our own clock checks: register skew over all levels 113.3 ps and the capture's 78.2 ps against 60 ps, aclk 20.9 ps before clk at FF against 20 ps;
- the mean clock latency at the top (about 630 ps at SS), against the plan's aim of well under 500 ps;
- the 1.0 GHz ECO: the analyzer's round met 1000 ps in its session with threshold swaps alone (-24.7 to +5.4 ps), but stopped at its last step (an edit of its script during the run, since guarded); no round has been judged yet.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, base | 1041.667 ps at SS | sign-off setup WNS: analyzer +17.0 ps, capture -23.6 ps, top -19.2 ps (flat across the levels -22.1 ps) | r13 (analyzer 44a3746, capture 44a3746, top ebd1457) |
| hold | no miss at any corner | sign-off hold WNS: analyzer +10.9 ps, capture +9.3 ps, top +7.4 ps (flat +7.2 ps func, +4.2 ps shift) | r13 |
| core clock, ECO | 1000 ps at SS | analyzer round: -24.7 to +5.4 ps in its session (threshold swaps), stopped before its last step; not judged | r13 |
| throughput | 8 samples per converter per cycle | 8 | bench `workload`, r04; repeated by every sign-off run |
| ring write rate | 384 bits per cycle | 384 | bench `workload`, r04 |
| event latency | at most 12 cycles | 9 | bench `workload`, r04 |
| stimulus pass-through | exactly 2 cycles | 2 | bench `workload`, r04 |
| analyzer cells | estimate 24,000, ceiling 48,000 | 25,994 synthesized | r08 |
| capture cells | estimate 18,000, ceiling 36,000 | 15,657 synthesized | r08 |
| top's own cells | estimate 11,000, ceiling 22,000 | 6,395 synthesized | r01 |
| die area | analyzer 11,650, capture 24,200, top 96,500 um2 | 11,640, 24,164 and 95,848 um2 | r13 |
| utilization, routed | analyzer 53%, capture 52%, within 2 points | 54.5% and 53.3% | r13 |
| SLVT share | at most 35% per level | analyzer 0.2%, capture 0.4%, top 0.2% | r08, r12 |
| static IR drop | 2.5% per rail (0.8% per partition, 1.7% top) | analyzer 0.63%, capture 0.66%, top 1.84% (VDD) and 2.17% (VSS) | r13 |
| power, workload | | analyzer 21.2 mW, capture 63.2 mW, top 162.6 mW in all (TT, SRAM power from their Liberty, an estimate) | r08, r12 |
| layers | partitions M1 to M5, top to M7, M8 and M9 power | as routed, checked by sign-off's routing check | r08, r12 |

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

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants` on every level, both partitions through placement with our floorplan, scan and SLVT checks, their views, the top's synthesis, and `signoff run --early` on every level. It took 27 minutes from a clean clone of commit 7b13915, passed again on commit 8038bb8, and passed in about 21 minutes on commit 3256e3d (the wider partition straps), each with an empty HOME on a machine busy with sign-off runs.

`make` builds every level to GDS and collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the scan chain list) in `build/handoff/`. `make signoff` does the same and then runs `signoff run` whole on every level and our own checks, and fails at the end if any of them failed. It takes hours and runs outside CI. `make -f tb/bench.mk bench` runs the testbench alone, and `make place-LEVEL`, `final-LEVEL`, `close-LEVEL`, `views-LEVEL` and `check-LEVEL` run one level's stages; `close-LEVEL` is the closing round on the routed, extracted database (two rounds at the top, one in the capture). `make eco-LEVEL`, `eco-views-LEVEL` and `eco-count-LEVEL` run the 1.0 GHz ECO round on a level's final database, and `make gds-image-LEVEL` draws a level's picture from its GDS.

Our own checks stand where `signoff` measures nothing: `make scan` (shift through every chain of every level on the final netlists, Icarus with cell models generated from the kit's Liberty), `make xcheck` (four-state reset simulation of the RTL top in Icarus), `make formal` (equivalence proofs of the surviving mutants with sby), `make flat-timing` (OpenSTA on all three final netlists with each level's SPEF, both modes, three corners), `make utilization-LEVEL`, `make vt-LEVEL`, `make clocks-LEVEL`, `make check-LEVEL` and `make power-sources`. Each was seen to fail once on a bad input.
