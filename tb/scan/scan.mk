# SCAN SHIFT SIMULATION
SCAN_DIR ?= build/scan
SCAN_TIMEOUT ?= 1200
SCAN_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Netlists of the final databases by default. Any stage can be given instead,
# for example ANALYZER_NETLIST=$(SCAN_DIR)/netlists/analyzer/placed.v, which
# is then written from build/analyzer/placed.odb.
FINAL_NETLIST = build/$(1)/final.v
ANALYZER_NETLIST ?= $(call FINAL_NETLIST,analyzer)
CAPTURE_NETLIST ?= $(call FINAL_NETLIST,capture)
PANGOLIN_NETLIST ?= $(call FINAL_NETLIST,pangolin)

analyzer_SCAN_NETLISTS = $(ANALYZER_NETLIST)
analyzer_SCAN_CHAINS = 4
analyzer_SCAN_DEFINES = -DPARTITION=analyzer
capture_SCAN_NETLISTS = $(CAPTURE_NETLIST)
capture_SCAN_CHAINS = 4
capture_SCAN_DEFINES = -DPARTITION=capture
pangolin_SCAN_NETLISTS = $(PANGOLIN_NETLIST) $(ANALYZER_NETLIST) $(CAPTURE_NETLIST)
pangolin_SCAN_CHAINS = 24
pangolin_SCAN_DEFINES = -DTOP_LEVEL

SCAN_MODELS := $(SCAN_DIR)/cells.v
SCAN_BENCH := $(wildcard tb/models/*) tb/scan/scan_tb.sv

.PHONY: scan scan-analyzer scan-capture scan-pangolin

scan: scan-analyzer scan-capture scan-pangolin

# CELL MODELS
$(SCAN_MODELS): tb/scan/cell_models.tcl
	mkdir -p $(SCAN_DIR)
	PLATFORM_DIR=$(SCAN_PLATFORM_DIR) MODELS=$@ yosys -q -l $(SCAN_DIR)/cells.log -c tb/scan/cell_models.tcl

# NETLISTS FROM DATABASES
$(SCAN_DIR)/netlists/%.v: build/%.odb tb/scan/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -no_init -exit tb/scan/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)

# SHIFT RUN
# The trace counts each chain from the netlist, and the shift then expects
# every chain to return its pattern after exactly that many cycles. The run
# passes only when the simulator exits cleanly with SCAN PASS as its last line.
scan-analyzer: $(analyzer_SCAN_NETLISTS)
scan-capture: $(capture_SCAN_NETLISTS)
scan-pangolin: $(pangolin_SCAN_NETLISTS)
scan-analyzer scan-capture scan-pangolin: scan-%: $(SCAN_MODELS) tb/scan/trace_chains.tcl $(SCAN_BENCH)
	mkdir -p $(SCAN_DIR)/$*
	tclsh tb/scan/trace_chains.tcl $* $($*_SCAN_CHAINS) $(SCAN_DIR)/$*/chains.txt $($*_SCAN_NETLISTS) \
	  > $(SCAN_DIR)/$*/trace.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/$*/trace.log; exit $$status
	iverilog -g2012 $($*_SCAN_DEFINES) -s scan_tb -o $(SCAN_DIR)/$*/scan.vvp \
	  $(SCAN_MODELS) $(SCAN_BENCH) $($*_SCAN_NETLISTS) > $(SCAN_DIR)/$*/compile.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/$*/compile.log; exit 1)
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_DIR)/$*/scan.vvp +level=$* +chains=$(SCAN_DIR)/$*/chains.txt \
	  > $(SCAN_DIR)/$*/shift.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/$*/shift.log; \
	  if [ $$status -ne 0 ]; then echo "SCAN FAIL $*: the simulator exited with status $$status"; exit 1; fi; \
	  test "$$(tail -1 $(SCAN_DIR)/$*/shift.log)" = "SCAN PASS $*"
