# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through. The base revision is to sign off at 960 MHz (SS, 0.63 V, 100 C) and a timing ECO on the signed-off database is to take it to 1.0 GHz.

![Top level after placement](runs/img/pangolin_placed.png)

The design is **not signed off**. Every level is placed at the base clock. Clock trees, routing, GDS and the whole sign-off run are the next milestone, and every open item is listed in `signoff/pending`.

Closed so far:
- the specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`);
- the reference model and the testbench's cases, and the full-size RTL of all three levels, with `LIMIT_PAIRS = 2`;
- the testbench's eleven runs, passing at every level, and the mutation check, passing at every level;
- constraints in both modes at every level, and every level placed at 1041.667 ps with positive setup slack at SS.

Open:
- clock trees, routing, GDS, extraction, power, IR drop and the whole `signoff run` at every level;
- the partitions' views written from final databases, and the top's own scan chains;
- coverage, which joins CI at RTL freeze;
- five mutants that survive the draw and that we believe no test at the ports can show (`runs/r04_bench_and_mutants.rst` gives each reason);
- the capture's outline, which leaves a pocket of 23.6 x 130.7 um east of it in the top.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock, base | 1041.667 ps at SS | placed setup WNS: analyzer +57.0 ps, capture +153.7 ps, top +183.0 ps (ideal clocks, no parasitics); not routed | r03 |
| core clock, ECO | 1000 ps at SS | not run | |
| throughput | 8 samples per converter per cycle | 8 | bench `workload`, r04, commit a4b84d8 |
| ring write rate | 384 bits per cycle | 384 | bench `workload`, r04, commit a4b84d8 |
| event latency | at most 12 cycles | 9 | bench `workload`, r04, commit a4b84d8 |
| stimulus pass-through | exactly 2 cycles | 2 | bench `workload`, r04, commit a4b84d8 |
| analyzer cells | estimate 24,000, ceiling 48,000 | 25,996 synthesized, 26,924 placed | r01, r02 |
| capture cells | estimate 18,000, ceiling 36,000 | 15,664 synthesized, 20,371 placed | r02 |
| top's own cells | estimate 11,000, ceiling 22,000 | 6,395 synthesized, 19,707 placed (taps included) | r01, r03 |
| utilization, routed | analyzer 53%, capture 52% | placed 48.1% and 49.7%, projected routed 52.8% and 52.3% | r03 |
| SLVT share | at most 35% per level | 0.0% at every level, placed | r03 |
| static IR drop | 2.5% per rail (0.8% per partition, 1.7% top) | not run | |
| layers | partitions M1 to M5, top to M7, M8 and M9 power | as configured | r02, r03 |

The figures come from the runs recorded in `runs/` (table in `runs/index.rst`), each of which names its commit. The placement figures are from commit d18f92b.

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

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,mutants` on every level, both partitions through placement with our floorplan, scan and SLVT checks, their views, the top's synthesis, and `signoff run --early` on every level. It took 19 minutes from a clean clone of commit f87e9ab. `make -f tb/bench.mk bench` runs the testbench alone, and `make place-LEVEL`, `views-LEVEL` and `check-LEVEL` run one level's stages.
