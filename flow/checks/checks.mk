# OWN CHECKS
# The including makefile keeps its own default goal, wherever this file is
# included.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

CHECKS_BUILD := build/checks
CHECK_THREADS ?= 2
CHECK_CORNERS := slow fast typical
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))

# Sign-off reads the final netlists and the extracted SPEF of every level.
# ESTIMATE_PARASITICS=1 on the command line reads netlists and placement
# parasitics written from the STAGE databases instead, for trying before
# routing. It is set here with := so that only the command line can change it.
ESTIMATE_PARASITICS := 0
STAGE_analyzer ?= cts
STAGE_capture ?= cts
STAGE_pangolin ?= placed
ODB_analyzer ?= build/analyzer/final.odb
ODB_capture ?= build/capture/final.odb

ifeq ($(ESTIMATE_PARASITICS),0)
NETLIST_analyzer ?= build/analyzer/final.v
NETLIST_capture ?= build/capture/final.v
NETLIST_pangolin ?= build/pangolin/final.v
SPEF_analyzer ?= build/analyzer/final.spef
SPEF_capture ?= build/capture/final.spef
SPEF_pangolin ?= build/pangolin/final.spef
ESTIMATED :=
else
NETLIST_analyzer ?= $(CHECKS_BUILD)/estimate/analyzer.v
NETLIST_capture ?= $(CHECKS_BUILD)/estimate/capture.v
NETLIST_pangolin ?= $(CHECKS_BUILD)/estimate/pangolin.v
SPEF_analyzer ?= $(CHECKS_BUILD)/estimate/analyzer.spef
SPEF_capture ?= $(CHECKS_BUILD)/estimate/capture.spef
SPEF_pangolin ?= $(CHECKS_BUILD)/estimate/pangolin.spef
ESTIMATED := $(NETLIST_analyzer) $(NETLIST_capture) $(NETLIST_pangolin)
endif

CHECK_ENV = ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) THREADS=$(CHECK_THREADS) \
  NETLIST_analyzer=$(NETLIST_analyzer) NETLIST_capture=$(NETLIST_capture) NETLIST_pangolin=$(NETLIST_pangolin) \
  SPEF_analyzer=$(SPEF_analyzer) SPEF_capture=$(SPEF_capture) SPEF_pangolin=$(SPEF_pangolin)

.PHONY: flat-timing

# ESTIMATED NETLISTS AND PARASITICS
$(CHECKS_BUILD)/estimate/analyzer.v: build/analyzer/$(STAGE_analyzer).odb
$(CHECKS_BUILD)/estimate/capture.v: build/capture/$(STAGE_capture).odb
$(CHECKS_BUILD)/estimate/pangolin.v: build/pangolin/$(STAGE_pangolin).odb

$(CHECKS_BUILD)/estimate/%.v:
	@mkdir -p $(@D)
	LEVEL=$* ODB=$< NETLIST=$@ SPEF=$(@:.v=.spef) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit -threads $(CHECK_THREADS) flow/checks/estimate.tcl > $(@:.v=.log) 2>&1 \
	  || { rm -f $@ $(@:.v=.spef); echo "FAIL netlist and parasitics of $* from $<, see $(@:.v=.log)"; exit 1; }

# FLAT TIMING
# One session for each mode and corner, so make -j2 runs two at a time.
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  log=$(CHECKS_BUILD)/flat/$$run.log; \
	  grep -E '^(func|shift) |^(PASS|FAIL) ' $$log || echo "FAIL $$run: no result in $$log"; \
	  tail -n 1 $$log | grep -q '^PASS' || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS flat timing"; else echo "FAIL flat timing"; exit 1; fi

flat-timing-%: $(ESTIMATED)
	@mkdir -p $(CHECKS_BUILD)/flat
	@echo "flat timing $*"
	@LEVEL=pangolin MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(CHECKS_BUILD)/flat $(CHECK_ENV) \
	  sta -no_init -no_splash -exit flow/checks/flat_timing.tcl > $(CHECKS_BUILD)/flat/$*.log 2>&1 \
	  || tail -n 1 $(CHECKS_BUILD)/flat/$*.log | grep -q '^FAIL' \
	  || echo "FAIL flat timing $* (sta stopped before its verdict)" >> $(CHECKS_BUILD)/flat/$*.log

# UTILIZATION
utilization-%:
	@mkdir -p $(CHECKS_BUILD)
	@LEVEL=$* ODB=$(ODB_$*) openroad -no_init -exit -threads 1 flow/checks/utilization.tcl \
	  > $(CHECKS_BUILD)/utilization_$*.log 2>&1; status=$$?; \
	  grep -E '^$* |^(PASS|FAIL) ' $(CHECKS_BUILD)/utilization_$*.log; \
	  if [ $$status != 0 ]; then echo "FAIL utilization $*"; exit 1; fi

# CLOCKS
# The corners run one after another, since each flat session of the top
# holds about 2 GB.
clocks-%: $(ESTIMATED)
	@mkdir -p $(CHECKS_BUILD)/clocks
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_BUILD)/clocks/$*_$$corner.log; \
	  LEVEL=$* MODE=func CORNER=$$corner $(CHECK_ENV) sta -no_init -no_splash -exit flow/checks/clocks.tcl > $$log 2>&1 \
	    || tail -n 1 $$log | grep -q '^FAIL' \
	    || echo "FAIL clocks $* $$corner (sta stopped before its verdict)" >> $$log; \
	  grep -E '^$* |^(PASS|FAIL) ' $$log || echo "FAIL $* $$corner: no result in $$log"; \
	  tail -n 1 $$log | grep -q '^PASS' || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS clocks $*"; else echo "FAIL clocks $*"; exit 1; fi

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
