# 1.0 GHZ TIMING ECO
# The including makefile keeps its own default goal, wherever this file is
# included.
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO_LEVELS := analyzer capture pangolin
ECO_BUILD := build/eco
ECO_PERIOD := 1000
# A round repeats exactly only at one thread count, so it is pinned: four
# threads, which leaves room beside a base build of eight or twelve.
ECO_THREADS ?= 4
# The top's round routes the whole block again once any net changed, as its
# closing rounds do, at their twelve threads. In r21 its round changed 7
# nets (one resized buffer, one hold buffer), and the stepped routes of
# eco.tcl, which keep every other wire, took 2 h 13 min of CPU (34 minutes
# at four threads) for their first pass alone, more than a whole route's
# first pass (1 h 43 min of CPU), and left 210 violations that a second
# pass of 30 minutes brought to 114; the round was stopped there. The
# partitions' rounds keep the stepped routes. A round that changes no net
# routes nothing at either level.
ECO_TOP_THREADS ?= 12
ECO_LEVEL_THREADS = $(if $(filter pangolin,$*),$(ECO_TOP_THREADS),$(ECO_THREADS))
# The analyzer's round moves one SRAM clock buffer onto a rail of its own
# first (flow/analyzer/eco_clock.tcl), the one tree cell that the change
# count lets move (ECO_CLOCK_MOVES).
ECO_LEVEL_SETTINGS = $(if $(filter pangolin,$*),ECO_FULL_ROUTE=1) \
  $(if $(filter analyzer,$*),ECO_CLOCK_TCL=$(CURDIR)/flow/analyzer/eco_clock.tcl)
ECO_CLOCK_MOVES = $(if $(filter analyzer,$*),clksram_1)

# Each round starts from the base's final database and SPEF of ECO_BASE, and
# is counted against the same database.
ECO_BASE ?= build

# The partitions' ECO views and GDS replace the base ones at the top. The
# flow's SLVT cell GDS is named again because a command-line ADDITIONAL_GDS
# replaces the whole list of the settings.
ECO_TOP_VIEWS = ANALYZER_VIEWS=$(ECO_BUILD)/analyzer/views CAPTURE_VIEWS=$(ECO_BUILD)/capture/views \
  ADDITIONAL_GDS='$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(ECO_BUILD)/analyzer/final.gds $(ECO_BUILD)/capture/final.gds'

# Cells barred after the clock tree, as in the flow's routing stages.
ECO_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
  MAJIxp*_ASAP7* HAxp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Setup is repaired 5 ps past zero, which covers the change from the
# estimated wires of the new nets to their extraction. Hold is repaired only
# where it fails, so that the round adds no hold buffers where the base has
# none. The top's round, which routes the whole block again, repairs setup
# 10 ps past zero: r22's first round ended at +3.8 ps in its session and
# sign-off found -1.0 ps at SS (smp_data[129] into capture_data_q[129]) on
# the new routes.
ECO_SETUP_MARGIN = $(if $(filter pangolin,$*),10,5)
ECO_SETTINGS = ECO_PERIOD=$(ECO_PERIOD) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=0 ECO_BUFFER_PERCENT=1

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/$* \
  NUM_CORES=$(ECO_LEVEL_THREADS) \
  DONT_USE_CELLS='$(ECO_DONT_USE)' \
  $(if $(filter pangolin,$*),$(ECO_TOP_VIEWS))
ECO_RESULTS = $(ECO_BUILD)/$*/results/asap7/$*/base

.PHONY: $(ECO_LEVELS:%=eco-%) $(ECO_LEVELS:%=eco-views-%) $(ECO_LEVELS:%=eco-count-%) \
  $(ECO_LEVELS:%=eco-vt-%) $(ECO_LEVELS:%=eco-paths-%)

# ROUND
# One round on a copy of the base database: repair at the ECO period, the
# routing of the nets that changed, fill, the flow's final report and GDS
# merge. The round runs a copy of eco.tcl, since OpenROAD reads a script as
# it runs it.
$(ECO_LEVELS:%=eco-%): eco-%:
	test -f $(ECO_BASE)/$*/final.odb && test -f $(ECO_BASE)/$*/final.spef
	$(if $(filter pangolin,$*),test -f $(ECO_BUILD)/analyzer/views/analyzer_slow.lib && test -f $(ECO_BUILD)/capture/views/capture_slow.lib)
	rm -rf $(ECO_BUILD)/$*
	mkdir -p $(ECO_BUILD)/$*
	cp eco/eco.tcl $(ECO_BUILD)/$*/eco.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_BUILD)/$*/eco.tcl RUN_LOG_NAME_STEM=eco $(ECO_SETTINGS) $(ECO_LEVEL_SETTINGS) \
	  ECO_START_ODB=$(CURDIR)/$(ECO_BASE)/$*/final.odb ECO_START_SPEF=$(CURDIR)/$(ECO_BASE)/$*/final.spef \
	  ECO_SDC=flow/$*/flow.sdc
	test -f $(ECO_RESULTS)/5_route.odb && test -f $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	for suffix in odb v sdc spef gds; do \
	  cp -p $(ECO_RESULTS)/6_final.$$suffix $(ECO_BUILD)/$*/final.$$suffix || exit 1; \
	done

# THE ECO REVISION'S LAYOUT
# Each level's round starts once its base is built: a partition's round and
# then its views at the ECO period, and the top's round on those views. The
# partitions' rounds end long before the top's base is built, so they run at
# the lower priority of the runs off the critical path (SIDE_NICE, in the
# including makefile).
.PHONY: eco-layout $(ECO_LEVELS:%=eco-layout-%)
eco-layout-analyzer: layout-analyzer
	$(SIDE_NICE) $(MAKE) eco-analyzer
	$(SIDE_NICE) $(MAKE) eco-views-analyzer

eco-layout-capture: layout-capture
	$(SIDE_NICE) $(MAKE) eco-capture
	$(SIDE_NICE) $(MAKE) eco-views-capture

eco-layout-pangolin: layout-pangolin eco-layout-analyzer eco-layout-capture
	$(MAKE) eco-pangolin
	$(MAKE) eco-views-pangolin

eco-layout: eco-layout-pangolin

# VIEWS
# The partition's abstract and timing models at the ECO period, written by
# the flow's views target, one corner a session.
$(ECO_LEVELS:%=eco-views-%): eco-views-%:
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$* BUILD=$(CURDIR)/$(ECO_BUILD)/$* \
	  NUM_CORES=$(ECO_THREADS) VIEW_STAGE=final $(if $(filter pangolin,$*),$(ECO_TOP_VIEWS)) views

# CHANGES AGAINST THE BASE
$(ECO_LEVELS:%=eco-count-%): eco-count-%:
	@mkdir -p $(ECO_BUILD)
	@BASE_ODB=$(ECO_BASE)/$*/final.odb ECO_ODB=$(ECO_BUILD)/$*/final.odb ECO_CLOCK_MOVES='$(ECO_CLOCK_MOVES)' \
	  openroad -no_init -exit -threads 1 eco/count.tcl > $(ECO_BUILD)/count_$*.log 2>&1; status=$$?; \
	  grep -E '^(count|change|PASS|FAIL) ' $(ECO_BUILD)/count_$*.log; \
	  if [ $$status != 0 ]; then echo "FAIL eco count $* (see $(ECO_BUILD)/count_$*.log)"; exit 1; fi

# SLVT SHARE
$(ECO_LEVELS:%=eco-vt-%): eco-vt-%:
	ODB=$(ECO_BUILD)/$*/final.odb openroad -no_init -exit flow/check_vt.tcl

# PATHS AT THE ECO PERIOD
# Setup paths at SS of a level's final netlist and SPEF, grouped by cause.
# ECO_PATHS_FROM names the folder of each level's final files, and the top
# takes the partitions' slow models from ECO_PATHS_VIEWS.
ECO_PATHS_FROM ?= $(ECO_BUILD)
ECO_PATHS_VIEWS ?= $(ECO_BUILD)/analyzer/views $(ECO_BUILD)/capture/views
ECO_PATHS_REPORT = $(ECO_BUILD)/paths/$*_$(subst /,_,$(ECO_PATHS_FROM))
$(ECO_LEVELS:%=eco-paths-%): eco-paths-%:
	@mkdir -p $(ECO_BUILD)/paths
	@LEVEL=$* ECO_PERIOD=$(ECO_PERIOD) NETLIST=$(ECO_PATHS_FROM)/$*/final.v SPEF=$(ECO_PATHS_FROM)/$*/final.spef \
	  VIEWS='$(ECO_PATHS_VIEWS)' REPORT=$(ECO_PATHS_REPORT).json THREADS=$(ECO_THREADS) \
	  sta -no_init -no_splash -exit eco/paths.tcl > $(ECO_PATHS_REPORT).log 2>&1 \
	  || { tail -n 5 $(ECO_PATHS_REPORT).log; echo "FAIL paths $*: sta stopped"; exit 1; }
	@grep "^ports " $(ECO_PATHS_REPORT).log
	@python3 eco/paths.py $(ECO_PATHS_REPORT).json

# UNTOUCHED ENDPOINTS
# Each endpoint's setup slack at SS and hold slack at FF before and after a
# round, on the final netlist and SPEF of each; eco/endpoints.py compares
# those outside the fan-out of the round's changed instances, which should
# not move. An ECO round is compared with the base at the ECO period, a
# closing round with the flow's final files at the base period. At the top
# of the ECO the partitions' views change too, so every path through them
# counts as touched.
ECO_ROUND_NETS = $(ECO_BUILD)/$*/reports/asap7/$*/base/eco_nets.rpt
CLOSE_ROUND_NETS = build/$*/close/round_1/reports/asap7/$*/base/eco_nets.rpt
# $(1) output folder, $(2) before or after, $(3) corner, $(4) final files
# without suffix, $(5) views, $(6) more settings.
ENDPOINT_RUN = LEVEL=$* CORNER=$(3) NETLIST=$(4).v SPEF=$(4).spef \
  VIEWS='$(5)' OUT=$(1)/$(2)_$(3).tsv THREADS=$(ECO_THREADS) $(6) \
  sta -no_init -no_splash -exit eco/endpoints.tcl > $(1)/$(2)_$(3).log 2>&1 \
  || { tail -n 5 $(1)/$(2)_$(3).log; echo "FAIL endpoints $* $(2) $(3)"; exit 1; }
# $(1) output folder, $(2) the round's net report, $(3) before, $(4) after,
# $(5) views before, $(6) views after, $(7) settings of both, $(8) of after.
ENDPOINTS = @mkdir -p $(1) && test -f $(2) || { echo "FAIL endpoints $*: no $(2)"; exit 1; }; \
	for corner in slow fast; do \
	  $(call ENDPOINT_RUN,$(1),before,$$corner,$(3),$(5),$(7)) || exit 1; \
	  $(call ENDPOINT_RUN,$(1),after,$$corner,$(4),$(6),$(7) CHANGED=$(2) $(8)) || exit 1; \
	  python3 eco/endpoints.py "$* $$corner" $(1)/before_$$corner.tsv $(1)/after_$$corner.tsv || exit 1; \
	done; \
	head -n 4 $(2)

ECO_BASE_VIEWS = $(ECO_BASE)/analyzer/views $(ECO_BASE)/capture/views
ECO_VIEWS = $(ECO_BUILD)/analyzer/views $(ECO_BUILD)/capture/views
BASE_VIEWS = build/analyzer/views build/capture/views
CLOSE_BEFORE = build/$*/results/asap7/$*/base/6_final
CLOSE_AFTER = build/$*/close/round_1/results/asap7/$*/base/6_final

.PHONY: $(ECO_LEVELS:%=eco-endpoints-%) $(ECO_LEVELS:%=close-endpoints-%)
$(ECO_LEVELS:%=eco-endpoints-%): eco-endpoints-%:
	$(call ENDPOINTS,$(ECO_BUILD)/endpoints/$*,$(ECO_ROUND_NETS),$(ECO_BASE)/$*/final,$(ECO_BUILD)/$*/final,$(ECO_BASE_VIEWS),$(ECO_VIEWS),ECO_PERIOD=$(ECO_PERIOD),MACROS_CHANGED=$(if $(filter pangolin,$*),1,0))

$(ECO_LEVELS:%=close-endpoints-%): close-endpoints-%:
	$(call ENDPOINTS,build/$*/close/endpoints,$(CLOSE_ROUND_NETS),$(CLOSE_BEFORE),$(CLOSE_AFTER),$(BASE_VIEWS),$(BASE_VIEWS),,)

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
