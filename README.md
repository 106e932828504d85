# Pangolin-TSP

Pangolin-TSP is a sample trigger and spectral pre-processor for four converters under test, built in ASAP7. Each converter delivers eight 12-bit samples every cycle. Four hardened `analyzer` partitions measure them (windowed statistics, a coherent I/Q tone correlator, step-glitch and limit detection, a missing-code map), and one `capture` partition runs a four-stage trigger sequencer, checks the tone magnitudes and keeps a pre/post-trigger ring of all four streams and an event log. The top, `pangolin`, distributes the samples, carries an AXI4-Lite slave and a 512-bit stimulus pass-through.

Two revisions ship: the **base** at 960 MHz (SS, 0.63 V, 100 C) and the **1.0 GHz revision**, made from the signed-off base databases by a timing ECO (sizing, threshold swaps and buffering, and in the analyzer one clock buffer moved two rows; `eco/`).

![The top from its GDS (r25), each partition drawn with its own layout: cells grey, M5 red, M6 and M7 hatched, SRAMs and partitions framed](runs/img/pangolin_final.png)

## Status

The delivered databases are r25's (record `runs/r25_clock_rail_threshold_trim.rst`, scripts of commit 7c85f2d). They are build results and are not kept in the repository. Each level's was built in stages over three runs:

| level | base, 960 MHz | 1.0 GHz revision |
|---|---|---|
| analyzer | flow stages of r23 (RTL 68c1558, constraints 8710a88) and one closing round of r24 (08de978) | r25's ECO round on that base (7c85f2d) |
| capture | flow stages and one closing round of r23 | r23's ECO round on that base |
| pangolin | flow stages of r23, two closing rounds of r24 (08de978) and the threshold-swap stage of r25 (7c85f2d) | r25's ECO round on that base |

Both hand-off folders (`make handoff-base`, `make handoff-eco`) were written from these databases in r25.

Sign-off on these databases:

| level | revision | sign-off | setup WNS | hold WNS | run |
|---|---|---|---|---|---|
| analyzer | base, 960 MHz | SIGNOFF PASS | +28.5 ps | +10.8 ps | r24 |
| capture | base, 960 MHz | SIGNOFF PASS | +32.2 ps | +7.3 ps | r23, again in r24 |
| pangolin | base, 960 MHz | SIGNOFF PASS | +7.5 ps | +10.4 ps | r25 |
| analyzer | 1.0 GHz | SIGNOFF PASS | +4.7 ps | +10.7 ps | r25 |
| capture | 1.0 GHz | SIGNOFF PASS | +16.0 ps | +7.3 ps | r23, again in r24 |
| pangolin | 1.0 GHz | SIGNOFF PASS | +13.4 ps | +10.4 ps | r25 |

None of these runs was a release run (`--release`), and they were not made by one `make signoff`. The last release is release 1.0 (commit 78cb467, r19, `runs/r19_release.rst`), whose databases are superseded by these.

Our own checks on r25's databases pass: `make flat-timing` and `make flat-timing-eco` (func setup at SS +7.5 ps on the base and +2.9 ps at 1.0 GHz; hold at FF +7.5 ps in both modes of both revisions), `make handoff-check-base`, `make handoff-check-eco` and `make handoff-check-bad` (every read-back of both folders passes, the top's slow model meets hold at every input by at least 14.0 ps, and every faulty copy fails on its own fault), `make eco-count-LEVEL` and `make eco-vt-LEVEL` at every level, `make vt-pangolin`, `make check-pangolin`, `make register-clocks` and `make scan-inputs` (with `make scan-inputs-bad` failing as it must). On r24's databases, before r25's analyzer 1.0 GHz round and the top's threshold swaps: `make scan` on every level, `make register-clocks-bad`, `make clocks-analyzer`, `make check-analyzer`, `make vt-analyzer`, `make utilization-analyzer` and `make power-sources`. The RTL is that of 68c1558: the testbench's eleven runs, coverage and the mutation check pass at every level with the bench of 399c6f3 (`make function`, r27, and in CI, `runs/r27_reset_at_window_end.rst`; its three survivors are those that r11 proved), `make bench-mutants` catches its probe and `make bench-mutants-bad` fails as it must (r27), and `make formal` (the four proofs that r11 wrote for the mutants that survived the draw then) and `make xcheck` pass on it (r26, `runs/r26_rtl_checks.rst`).

Open (rows in `signoff/pending`, each missed by three recorded attempts):
- register skew (`make clocks-capture`, `make clocks-pangolin`): the capture's own 71.0 ps at SS against our 60 ps (r23), and over all levels 71.1 ps at SS and 82.0 ps at FF, with `aclk`'s mean 22.9 ps before `clk`'s at FF against our 20 ps (r25);
- the mean clock latency at the top, 650.6 ps at SS (r24 and r25), against the plan's aim of well under 500 ps;
- the closing rounds, and the top's 1.0 GHz round, route the whole block again once a net changes (row `close-route`).

Also open:
- no `make signoff` has been run from a clean checkout of a commit after release 1.0, so no release has been made of r25;
- `make` from a clean checkout does not rebuild r25's top: it builds the top's flow stages on the analyzer views of r24's closing round and on the functional constraints of 56a8f76, where r25's top kept flow stages built on r23's analyzer views and earlier constraints. No level has been built from a clean checkout of this commit.
- `make xcheck` gives no `snap`, so an unknown result set after power-up reaches no port there; it passes with `last_tag`'s reset removed, which the bench's `reset_core` run catches after a core reset instead (r27).

## Targets and results: base revision, 960 MHz

Figures of the delivered databases, each with the run that measured it (records in `runs/`, table in `runs/index.rst`; sign-off's recorded figures in `runs/signoff.csv`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1041.667 ps at SS | sign-off setup WNS: analyzer +28.5 ps, capture +32.2 ps, top +7.5 ps; flat across the levels +7.5 ps (`make flat-timing`) | r24, r23, r25; flat r25 |
| hold | no miss at any corner | sign-off hold WNS: analyzer +10.8 ps, capture +7.3 ps, top +10.4 ps; flat across the levels +7.5 ps at FF in both modes | r24, r23, r25; flat r25 |
| throughput | 8 samples per converter per cycle | 8 | sign-off's bench figures, every run above |
| ring write rate | 384 bits per cycle | 384 | the same |
| event latency | at most 12 cycles | 9 | the same |
| stimulus pass-through | exactly 2 cycles | 2 | the same |
| analyzer cells | estimate 24,000, ceiling 48,000 | 26,013 synthesized | r23 |
| capture cells | estimate 18,000, ceiling 36,000 | 15,657 synthesized | r23 |
| top's own cells | estimate 11,000, ceiling 22,000 | 6,353 synthesized | r23 |
| die area | analyzer 11,650, capture 24,200, top 96,500 um2 | 11,640, 24,164 and 95,848 um2 | r24, r23, r25 |
| utilization, routed | analyzer 53%, capture 52%, within 2 points | analyzer 54.37%, capture 51.86% | r23 (the analyzer again in r24) |
| SLVT share | at most 25% per level in the base | analyzer 0.2%, capture 0.3%, top 0.5% | r23 (the analyzer's check passes again in r24), r23, r25 |
| static IR drop | 2.5% per rail (0.8% per partition, 1.7% top) | analyzer 0.79% (VDD) and 0.69% (VSS), capture 0.47% and 0.41%, top 1.51% and 1.50% | r24, r23, r25 |
| power, workload | | analyzer 21.3 mW, capture 63.1 mW, top 162.9 mW in all (TT, SRAM power from their Liberty, an estimate) | r24, r23, r25 |
| layers | partitions M1 to M5, top to M7, M8 and M9 power | as routed, checked by sign-off's routing check | r24, r23, r25 |

## Targets and results: 1.0 GHz revision

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1000 ps at SS | sign-off setup WNS: analyzer +4.7 ps, capture +16.0 ps, top +13.4 ps; flat across the levels +2.9 ps (`make flat-timing-eco`) | r25, r23, r25; flat r25 |
| hold | no miss at any corner | analyzer +10.7 ps, capture +7.3 ps, top +10.4 ps; flat +7.5 ps at FF in both modes | r25, r23, r25; flat r25 |
| AXI clock | 2000 ps | met in every sign-off run above | r25, r23, r25 |
| changes | at most 3% of each level's instances added, removed, resized or moved | analyzer 2 resized and one clock buffer moved (0.01%), capture 4 resized (0.02%), top 50 resized (0.19% by `make eco-count-pangolin`, 0.29% by sign-off's count) | r25, r23, r25 |
| logic, pins, outline, clock tree | unchanged from the base | sign-off's frozen check passes at every level; the analyzer's moved clock buffer is listed under `[frozen]` `except` with its reason, and keeps its master, nets and sinks | r25, r23, r25 |
| SLVT share | at most 35% per level | `make eco-vt-LEVEL` passes at every level (r25); analyzer 0.2%, capture 0.3% and top 1.1% in r24 | r24, r25 |
| static IR drop | as the base | analyzer 0.71% (VDD) and 0.71% (VSS), capture as the base, top 1.57% and 1.56% | r25, r23, r25 |
| power, workload | | analyzer 21.9 mW, capture 64.0 mW, top 167.0 mW in all (TT) | r25, r23, r25 |

Timing and power that involve the SRAMs rest on their typical-only views and are estimates.

| analyzer (r24) | capture (r23) |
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

which runs `make ci`: the lock comparison, the model's self-checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants` on every level, both partitions through placement with our floorplan, scan and SLVT checks, their views, the top's synthesis, and `signoff run --early` on every level. On a clean clone of commit 870ff25 with an empty HOME it passed in 41 minutes, niced, with nothing else running (the flow scripts are those of r25's dry run of 7c85f2d, 27 minutes).

`make` builds every level to GDS and collects the hand-off views of both revisions: the base's (GDS, LEF, Liberty per corner, netlist, SPEF, the SDC of each mode and corner and the scan chain list) in `build/handoff/base/` (`make handoff-base`), and the 1.0 GHz revision's, from the ECO round of every level on the base databases (`make eco-LEVEL`, `eco/`) and with the ECO's scripts, in `build/handoff/eco/` (`make handoff-eco`). `make signoff` builds both revisions, runs `signoff run` whole on every level of the base and then, level by level, on its ECO revision with that revision's own configuration (`signoff/LEVEL_eco.toml`), runs our own checks on the base and, on the ECO revision, its change count, SLVT share and flat timing, reads both hand-off folders back (`make handoff-check-base`, `handoff-check-eco`, `handoff-check-bad`), and fails at the end if any of them failed; with `SIGNOFF_FLAGS=--release` every sign-off run is a release run, which allows no open item. Each of our checks starts as soon as the layout that it reads is built and runs beside the sign-off runs, and the two revisions' top sign-offs run side by side, so the release is run as `make -j4 signoff SIGNOFF_FLAGS=--release`. `make signoff-base` does this for the base alone, and `make signoff-eco-LEVEL` for one level's ECO revision. It takes hours and runs outside CI. `make -f tb/bench.mk bench` runs the testbench alone, and `make place-LEVEL`, `final-LEVEL`, `close-LEVEL`, `views-LEVEL` and `check-LEVEL` run one level's stages; `close-LEVEL` is the closing round on the routed, extracted database (one round in the capture, two at the top: the first moves the clock branches, the second repairs against the moved tree). `make eco-LEVEL`, `eco-views-LEVEL` and `eco-count-LEVEL` run the 1.0 GHz ECO round on a level's final database, `make eco-endpoints-LEVEL` and `close-endpoints-LEVEL` compare the slack of every endpoint outside a round's edits before and after it, and `make gds-image-LEVEL` draws a level's picture from its GDS.

Our own checks stand where `signoff` measures nothing: `make scan` (shift through every chain of every level on the final netlists, Icarus with cell models generated from the kit's Liberty), `make xcheck` (four-state reset simulation of the RTL top in Icarus), `make formal` (equivalence proofs of the surviving mutants with sby), `make bench-mutants` (the bench built on a copy of the RTL with one line changed, for each probe that `tb/bench_mutants.py` lists, must fail in the run it names; `make bench-mutants-bad` changes no line and must fail), `make flat-timing` and `make flat-timing-eco` (OpenSTA on all three final netlists of a revision with each level's SPEF, both modes, setup and hold at three corners, the port budgets counted from the top's reference register), `make utilization-LEVEL`, `make vt-LEVEL`, `make clocks-LEVEL` (also failing on any clock cell without load, `make clocks-bad`), `make register-clocks` (every register of every level sees its active clock edge in both modes, at SS; `make register-clocks-bad` holds `scan_en` at the gates and must fail), `make scan-inputs` (every endpoint that a `scan_in` port reaches in the functional mode is the SI pin of a scan flop whose SE pin is at 0, which the functional constraints' cut setup from `scan_in` rests on; `make scan-inputs-bad` holds `scan_en` at 1 and must fail), `make check-LEVEL`, `make power-sources` and the hand-off read-backs (`flow/handoff/`). Each was seen to fail once on a bad input.
