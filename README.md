# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through. The base revision is to sign off at 960 MHz (SS, 0.63 V, 100 C) and a timing ECO on the signed-off database is to take it to 1.0 GHz.

![Top level, routed](runs/img/pangolin_routed.png)

The design is **not signed off**. Every level has been routed to GDS once at the base clock and judged whole by `signoff run` in both modes and at every corner (runs r06 and r07). Each miss of those runs and of our own scripts stands in `signoff/pending` with its figure. The RTL is frozen at commit 963a448: later RTL changes need a reason from a report, a review or a failing test.

Closed so far:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the reference model and the testbench's cases;
- the full-size RTL of all three levels, with `LIMIT_PAIRS = 2`, and the testbench's eleven runs, coverage (100% of lines and 99% of branches at every level) and the mutation check, all passing at every level and in CI;
- constraints in both modes at every level, scan chains stitched by location at every level (24 chains), clock trees, routing, fill and GDS at every level, and the partitions' views written from their final databases, one corner a session;
- our own checks, run by `make signoff`: scan shift simulation through every chain, a four-state reset simulation in Icarus, flat timing across the levels, utilization, SLVT share, clock skew and insertion delay, the floorplan and scan check, and the committed power feed points.

Open (details in `signoff/pending` and the run records):
- the analyzer's slew on 12 data pins;
- the capture's setup misses on its tone inputs, a scan hold miss, its port register skew, clock pin slew and register skew;
- the top's misses of its first whole run (r07): setup and hold, port register skew, clock and data slew, the IR drop of a grid fault, and two DRC rules in its grid;
- flat timing across the levels (setup -104.7 ps, hold -52.9 ps) and the clock skew of the capture and the top, from our own checks;
- five mutants that survive the draw and that we believe no test at the ports can show (`runs/r04_bench_and_mutants.rst` gives each reason).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock, base | 1041.667 ps at SS | sign-off setup WNS: analyzer +28.3 ps, capture -35.2 ps, top -58.7 ps (flat across the levels -104.7 ps) | r06, r07 |
| hold | no miss at any corner | sign-off hold WNS: analyzer +3.3 ps, capture -1.8 ps, top -52.9 ps (flat -52.9 ps) | r06, r07 |
| core clock, ECO | 1000 ps at SS | not run | |
| throughput | 8 samples per converter per cycle | 8 | bench `workload`, r04; repeated by every sign-off run of r06 |
| ring write rate | 384 bits per cycle | 384 | bench `workload`, r04 |
| event latency | at most 12 cycles | 9 | bench `workload`, r04 |
| stimulus pass-through | exactly 2 cycles | 2 | bench `workload`, r04 |
| analyzer cells | estimate 24,000, ceiling 48,000 | 25,994 synthesized, 27,833 routed | r06 |
| capture cells | estimate 18,000, ceiling 36,000 | 15,657 synthesized, 20,295 routed | r06 |
| top's own cells | estimate 11,000, ceiling 22,000 | 6,395 synthesized, 15,123 routed | r07 |
| utilization, routed | analyzer 53%, capture 52% | 50.4% and 51.5% | r06 |
| SLVT share | at most 35% per level | 0.3% at every level, routed | r06, r07 |
| static IR drop | 2.5% per rail (0.8% per partition, 1.7% top) | analyzer 0.71%, capture 0.79%, top 9.1% (VDD) and 25.0% (VSS), a grid fault in the north band | r06, r07 |
| power, workload | | analyzer 21.2 mW, capture 62.9 mW, top 162.5 mW in all (TT, SRAM power from their Liberty, an estimate) | r06, r07 |
| layers | partitions M1 to M5, top to M7, M8 and M9 power | as routed, checked by sign-off's routing check | r06, r07 |

The figures come from the runs recorded in `runs/` (table in `runs/index.rst`), each of which names its commit. The partitions' sign-off figures are from commit 26ee102 and the top's from commit b016ffd. Timing and power that involve the SRAMs rest on their typical-only views and are estimates.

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

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants` on every level, both partitions through placement with our floorplan, scan and SLVT checks, their views, the top's synthesis, and `signoff run --early` on every level. It took 25 minutes from a clean clone of commit 26ee102 on a machine busy with two routing runs.

`make` builds every level to GDS and collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the scan chain list) in `build/handoff/`. `make signoff` does the same and then runs `signoff run` whole on every level and our own checks, and fails at the end if any of them failed. It takes hours and runs outside CI. `make -f tb/bench.mk bench` runs the testbench alone, and `make place-LEVEL`, `final-LEVEL`, `views-LEVEL` and `check-LEVEL` run one level's stages.

Our own checks stand where `signoff` measures nothing: `make scan` (shift through every chain of every level on the final netlists, Icarus with cell models generated from the kit's Liberty), `make xcheck` (four-state reset simulation of the RTL top in Icarus), `make flat-timing` (OpenSTA on all three final netlists with each level's SPEF, both modes, three corners), `make utilization-LEVEL`, `make vt-LEVEL`, `make clocks-LEVEL`, `make check-LEVEL` and `make power-sources`. Each was seen to fail once on a bad input.
