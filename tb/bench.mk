# TESTBENCH
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1.04167
BENCH_JOBS ?= 4

BENCH_RTL := rtl/pangolin_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/analyzer/*.sv) \
             $(wildcard rtl/capture/*.sv) $(wildcard rtl/top/*.sv)
BENCH_TB := $(wildcard tb/models/*) tb/pangolin_tb_pkg.sv tb/axi_lite_master.sv tb/pangolin_tb.sv

BENCH_RUNS := "+test=workload +seed=1" \
              "+test=analyzer_math +seed=2" \
              "+test=coef_reload +seed=3" \
              "+test=events +seed=4" \
              "+test=sequencer +seed=5" \
              "+test=log +seed=6" \
              "+test=ring +seed=7" \
              "+test=axi +seed=8" \
              "+test=reset_core +seed=9" \
              "+test=reset_axi +seed=10" \
              "+test=reset_both +seed=11"

$(BENCH_DIR)/simv: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module pangolin_tb --Mdir $(BENCH_DIR)/obj -o ../simv \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-build
bench-build: $(BENCH_DIR)/simv

# Each run goes from the project root with +period_ns last. It passes when its last line, not
# counting Verilator's own report lines that start with "- ", is BENCH PASS and no line says
# BENCH FAIL.
bench: $(BENCH_DIR)/simv
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/simv $$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    printf '%-28s PASS %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-28s FAIL %6.2f s  %s\n' $$name $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$name.log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^/    /'; \
	done; \
	exit $$failed

# MUTANT PROBES
# tb/bench_mutants.py builds the bench on a copy of the RTL with one line
# changed and passes only when the named run catches it. bench-mutants-bad
# applies no change and must fail.
.PHONY: bench-mutants bench-mutants-bad
bench-mutants:
	python3 tb/bench_mutants.py --out build/bench_mutants --jobs $(BENCH_JOBS)

# It passes only when the script exits with 1 and reports every probe as
# surviving, so a crash or a build failure does not count.
bench-mutants-bad:
	mkdir -p build/bench_mutants_bad
	python3 tb/bench_mutants.py --out build/bench_mutants_bad --jobs $(BENCH_JOBS) --identity \
	  > build/bench_mutants_bad/report.txt 2>&1; status=$$?; cat build/bench_mutants_bad/report.txt; \
	  probes=$$(grep -c '^FAIL probe .*: survives, the run passes' build/bench_mutants_bad/report.txt); \
	  test $$status -eq 1 && grep -qx "BENCH MUTANTS 0 of $$probes caught" build/bench_mutants_bad/report.txt \
	    && test $$probes -gt 0 && echo "bench-mutants-bad: every probe survives with no change, as it must"
