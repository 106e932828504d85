# FOUR-STATE RESET CHECK
XCHECK_DIR ?= build/xcheck
XCHECK_TIMEOUT ?= 600

# Icarus 13 cannot index a packed array of vectors with a loop variable, as
# glitch_detect, range_check and square_rows do. Those modules, with the
# window_statistics that holds every square_rows, are elaborated by slang and
# written back as plain Verilog, and Icarus reads the rest of the RTL as is.
XCHECK_CONVERTED := glitch_detect range_check window_statistics
XCHECK_REPLACED := $(addprefix rtl/analyzer/,glitch_detect.sv range_check.sv window_statistics.sv square_rows.sv)
XCHECK_CONVERTED_SOURCES := rtl/pangolin_pkg.sv rtl/common/clock_gate.sv $(XCHECK_REPLACED) \
  rtl/analyzer/carry_save_tree.sv rtl/analyzer/split_accumulator.sv

XCHECK_RTL := rtl/pangolin_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
  $(filter-out $(XCHECK_REPLACED),$(sort $(wildcard rtl/analyzer/*.sv))) \
  $(sort $(wildcard rtl/capture/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XCHECK_BENCH := $(wildcard tb/models/*) tb/xcheck/xcheck_tb.sv

.PHONY: xcheck xcheck-no-reset

$(XCHECK_DIR)/converted.v: tb/xcheck/convert.tcl $(XCHECK_CONVERTED_SOURCES)
	mkdir -p $(XCHECK_DIR)
	CONVERTED=$@ MODULES='$(XCHECK_CONVERTED)' SOURCES='$(XCHECK_CONVERTED_SOURCES)' \
	  yosys -q -l $(XCHECK_DIR)/convert.log -c tb/xcheck/convert.tcl

$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_DIR)/converted.v $(XCHECK_RTL) $(XCHECK_BENCH)
	iverilog -g2012 -s xcheck_tb -o $@ $(XCHECK_RTL) $(XCHECK_DIR)/converted.v $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/compile.log 2>&1 || (grep -v 'sorry: constant selects' $(XCHECK_DIR)/compile.log | tail -20; exit 1)

# Passes only when the simulator exits cleanly with XCHECK PASS as its last
# line. xcheck-no-reset runs the same bench with the resets never asserted
# and must fail.
xcheck xcheck-no-reset: $(XCHECK_DIR)/xcheck.vvp
	timeout $(XCHECK_TIMEOUT) vvp -n $< $(if $(filter xcheck-no-reset,$@),+no_reset) > $(XCHECK_DIR)/$@.log 2>&1; \
	  status=$$?; cat $(XCHECK_DIR)/$@.log; \
	  if [ $$status -ne 0 ]; then echo "XCHECK FAIL: the simulator exited with status $$status"; exit 1; fi; \
	  test "$$(tail -1 $(XCHECK_DIR)/$@.log)" = "XCHECK PASS"
