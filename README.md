# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through. The base revision is to sign off at 960 MHz (SS, 0.63 V, 100 C) and a timing ECO on the signed-off database is to take it to 1.0 GHz.

![Top level after placement](runs/img/pangolin_placed.png)

The design is **not signed off**. Every level is placed at the base clock. Clock trees, routing, GDS and the whole sign-off run are the next milestone, and every open item is listed in `signoff/pending`.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock, base | 1041.667 ps at SS | placed setup WNS: analyzer RESULT_ANALYZER_WNS, capture RESULT_CAPTURE_WNS, top RESULT_TOP_WNS (ideal clocks, no parasitics) | r02, r03 |
| core clock, ECO | 1000 ps at SS | not run | |
| throughput | 8 samples per converter per cycle | 8 | bench `workload`, r04 |
| ring write rate | 384 bits per cycle | 384 | bench `workload`, r04 |
| event latency | at most 12 cycles | 9 | bench `workload`, r04 |
| stimulus pass-through | exactly 2 cycles | 2 | bench `workload`, r04 |
| analyzer cells | estimate 24,000, ceiling 48,000 | RESULT_ANALYZER_CELLS | r01, r02 |
| capture cells | estimate 18,000, ceiling 36,000 | RESULT_CAPTURE_CELLS | r02 |
| top's own cells | estimate 11,000, ceiling 22,000 | RESULT_TOP_CELLS | r03 |
| utilization, routed | analyzer 53%, capture 52% | placed only: RESULT_UTIL | r02 |
| SLVT share | at most 35% per level | RESULT_SLVT | r02, r03 |
| static IR drop | 2.5% per rail (0.8% per partition, 1.7% top) | not run | |
| layers | partitions M1 to M5, top to M7, M8 and M9 power | as configured | r02, r03 |

The figures come from the runs recorded in `runs/`, each of which names its commit.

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

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,mutants` on every level, the flow of the analyzer through placement with `signoff run --early` on its placed database, and our floorplan and scan check. `make -f tb/bench.mk bench` runs the testbench alone.
