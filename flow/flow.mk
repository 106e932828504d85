LEVEL ?= analyzer
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/$(LEVEL)
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/base
# THREADS
# A run repeats exactly only at the same thread count, so each level's is
# pinned: the partitions build side by side at six threads each, the top at
# eight, and the closing rounds at twelve.
NUM_CORES ?= $(if $(filter pangolin,$(LEVEL)),8,6)
# The analyzer's closing round runs at four, beside the capture's flow.
CLOSE_CORES ?= $(if $(filter analyzer,$(LEVEL)),4,12)

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# change it. DFFHQx4 has no scan twin, and the scan flops stay free for sizing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# From the clock tree on, the hold-buffer cells (HB*xp67) are free for hold
# repair, and the other weak cells stay barred.
LATE_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
  MAJIxp*_ASAP7* HAxp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# The flow's own makefile is called with -j1: under make -j its floorplan
# stage asks for 2_1_floorplan.sdc, which only the floorplan step itself
# writes, before that step has run ("No rule to make target", both partitions
# of a make -j3 signoff from a clean checkout stopped there).
ORFS_CALL = cd $(ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD) \
  NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_CALL) DONT_USE_CELLS='$(DONT_USE)'
ORFS_LATE = $(ORFS_CALL) DONT_USE_CELLS='$(LATE_DONT_USE)'

export TMPDIR := /tmp

.PHONY: synth floorplan place cts route final close close-stamp check timing image views handoff-sdc view-slow view-typical view-fast early clean print-%

# STAGES
# A later stage can rerun earlier ones when the RTL has changed, so every
# stage publishes all the databases that exist after it.
PUBLISHED = synth.v:1_2_yosys.v floorplan.odb:2_floorplan.odb placed.odb:3_place.odb \
  placed.sdc:3_place.sdc cts.odb:4_cts.odb cts.sdc:4_cts.sdc routed.odb:5_route.odb routed.sdc:5_route.sdc \
  final.odb:6_final.odb final.v:6_final.v final.sdc:6_final.sdc final.spef:6_final.spef final.gds:6_final.gds
PUBLISH = for pair in $(PUBLISHED); do \
    source=$(RESULTS)/$${pair\#*:}; \
    if [ -f $$source ]; then cp -p $$source $(BUILD)/$${pair%%:*}; fi; \
  done

synth:
	$(ORFS) synth
	$(PUBLISH)

floorplan: synth
	$(ORFS) floorplan
	$(PUBLISH)

place: floorplan
	$(ORFS) place
	$(PUBLISH)

cts: place
	$(ORFS_LATE) cts
	$(PUBLISH)

route: cts
	$(ORFS_LATE) route
	$(PUBLISH)

final: route
	$(ORFS_LATE) finish
	$(PUBLISH)

# CLOSING ROUNDS
# The last violations are repaired on the routed, extracted database by
# rounds of eco/eco.tcl at the base period: slew and capacitance with the
# flow's margins, setup 5 ps past zero, hold CLOSE_HOLD_MARGIN past zero,
# with at most CLOSE_BUFFER_PERCENT of the instances added as buffers. The
# clock tree keeps its structure; where the level has a close_clock.tcl, that
# first puts delay buffers ahead of the branches that arrive early on the
# extracted parasitics. A round that changes nothing keeps every wire; one
# that changes a net routes the whole block again (ECO_FULL_ROUTE, see
# eco/eco.tcl), which moves every wire a little (on r12's top one round left
# setup at -8.2 ps and hold at -17.7 ps). With CLOSE_ROUNDS above one, each
# further round starts from the previous one's extracted database. Round N
# works in BUILD/close/round_N, and the last round's final files replace the
# level's. OpenROAD reads a script
# as it runs it, so each round runs a copy of eco/eco.tcl: an edit of the
# file during a run broke a 1.0 GHz round of r13 at its last step. The first
# round starts from the flow's own final files, since the level's final.*
# are the last round's once a call has finished.
CLOSE_BUILD = $(BUILD)/close
# The top ran two rounds until r18, where the second round's clock step
# delayed channel 1's tap, which clocks the 512 stage-1 stimulus flops, by
# 27 ps: their inputs then missed hold by 18.3 ps in its session, its hold
# repair left them there, and sign-off found 8 of them at SS (-8.6 ps) and 2
# slew pins, while the first round's database signed off. So the clock step
# runs in the first round alone (CLOSE_CLOCK_ROUND). The top's second round
# is there for its port budgets: they count from the register nearest the
# mean clock arrival, which a session chooses once, as it reads the
# constraints, so the first round repairs against the register nearest the
# mean before its own clock step. In r21's first trial that register
# (u_reg_bridge.middle_capture_rdata_q[1]) ended 3.3 ps later than the one
# sign-off then took (capture_data_q[318]), and the stimulus inputs that the
# round had left at -4.5 ps missed hold by 17.3 ps in flat timing at SS. The
# second round reads the constraints on the rebalanced tree and repairs
# against the register that sign-off takes. The partitions keep one round.
CLOSE_ROUNDS ?= $(if $(filter pangolin,$(LEVEL)),2,1)
CLOSE_CLOCK_ROUND = 1
# The rounds repair hold in the functional mode alone, 10 ps past zero. At
# 20 ps the top's round reached its buffer limit (1196 hold buffers, 5% of
# its instances) and stopped (RSZ-0060, r20).
CLOSE_HOLD_MARGIN ?= 10
CLOSE_BUFFER_PERCENT ?= 5
# The analyzer's round takes the capture's clock step, which gives the far
# registers of a leaf a copy of its driver where their clock pins pass 62 ps
# at SS on the extracted parasitics. Without a round (r23), three tone result
# registers on the BUFx12 leaf clkbuf_2_2_0_u_tone.output_clk reached 64.3 ps
# at TT in sign-off against 60 ps, where the leaf's other six saw 28 to 29 ps.
CLOSE_CLOCK_TCL = $(wildcard $(ROOT)/flow/$(if $(filter analyzer,$(LEVEL)),capture,$(LEVEL))/close_clock.tcl)
CLOSE_SDC = $(wildcard $(ROOT)/flow/$(LEVEL)/close.sdc)
CLOSE_LAST = $(CLOSE_BUILD)/round_$(CLOSE_ROUNDS)/results/asap7/$(LEVEL)/base
ORFS_CLOSE = cd $(ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk NUM_CORES=$(CLOSE_CORES) \
  DONT_USE_CELLS='$(LATE_DONT_USE)'

# A stamp of the routed database, the rounds' scripts, constraints and
# settings, and the partitions' timing models that the top reads lets a later
# call reuse the rounds' results when none of them changed.
CLOSE_VIEWS = $(if $(filter pangolin,$(LEVEL)),$(sort $(wildcard $(ROOT)/build/analyzer/views/*.lib $(ROOT)/build/capture/views/*.lib)))
CLOSE_STAMP = cat $(RESULTS)/6_final.odb $(ROOT)/eco/eco.tcl $(CLOSE_CLOCK_TCL) $(CLOSE_SDC) $(ROOT)/flow/common/balance_clock.tcl \
  $(ROOT)/flow/$(LEVEL)/flow.sdc $(ROOT)/constraints/$(LEVEL)_func.sdc $(CLOSE_VIEWS) | sha1sum | cut -c1-40
# Hold buffers on paths that miss setup are taken out first where their
# endpoint's hold slack allows, each counted at 60 ps (eco/eco.tcl).
# At the top, endpoints that the resizer's hold repair leaves under the
# margin get hold buffers right before their data pins (ECO_HOLD_AT_LOADS,
# eco/eco.tcl). The capture's round, which signs off without them, keeps its
# r20 settings.
CLOSE_HOLD_AT_LOADS ?= $(if $(filter pangolin,$(LEVEL)),1,0)
# The top's rounds read copies of the partitions' models whose data pins
# carry CLOSE_PIN_SLEW in place of the models' VIEW_MAX_SLEW, so that their
# electrical repair, with the flow's 20% margin, takes each partition pin to
# 38 ps or under on the start's parasitics. In r21 the rounds repaired to 48
# ps (the models' 60 ps less the margin), and the full reroute after them
# left three partition pins at 64 to 65 ps at SS. Sign-off and every other
# step read the models themselves.
CLOSE_PIN_SLEW ?= 48
CLOSE_VIEW_COPIES = $(if $(filter pangolin,$(LEVEL)),$(CLOSE_BUILD)/views)
CLOSE_VIEW_SETTINGS = $(if $(CLOSE_VIEW_COPIES),ANALYZER_VIEWS=$(CLOSE_VIEW_COPIES)/analyzer CAPTURE_VIEWS=$(CLOSE_VIEW_COPIES)/capture)
# The top's rounds keep the hold buffers out of their electrical and setup
# repairs (ECO_REPAIR_BAR, eco/eco.tcl): r22's second round drove partition
# pins with HB1xp67 repeaters, 63 to 65 ps at SS after routing.
CLOSE_REPAIR_BAR = $(if $(filter pangolin,$(LEVEL)),ECO_REPAIR_BAR='HB*')
CLOSE_SETTINGS = $(CLOSE_REPAIR_BAR) ECO_PERIOD= ECO_FULL_ROUTE=1 ECO_REPAIR_DESIGN=1 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) \
  ECO_BUFFER_PERCENT=$(CLOSE_BUFFER_PERCENT) CLOSE_CLOCK_TCL=$(CLOSE_CLOCK_TCL) \
  ECO_UNBUFFER_HOLD=1 ECO_HOLD_BUFFER_DELAY=60 ECO_EXTRA_SDC=$(CLOSE_SDC) ECO_HOLD_AT_LOADS=$(CLOSE_HOLD_AT_LOADS)

# LAST REPAIRS
# Where the level has a trim.tcl, a stage after the rounds swaps named cells
# between threshold flavours on the last round's final database, for misses
# that only flat timing or the hand-off read-back shows (flow/pangolin/trim.tcl).
# A swap keeps every wire, so the stage runs the flow's finishing step and GDS
# merge alone. Its stamp is the rounds' stamp and the script's content.
TRIM_TCL = $(wildcard $(ROOT)/flow/$(LEVEL)/trim.tcl)
TRIM_BUILD = $(BUILD)/trim
TRIM_RESULTS = $(TRIM_BUILD)/results/asap7/$(LEVEL)/base
FINAL_SOURCE = $(if $(TRIM_TCL),$(TRIM_RESULTS),$(CLOSE_LAST))

close: final
	stamp="$$($(CLOSE_STAMP)) $(CLOSE_ROUNDS) $(CLOSE_SETTINGS) $(CLOSE_VIEW_SETTINGS) $(CLOSE_PIN_SLEW)"; \
	if [ -f $(CLOSE_BUILD)/stamp ] && [ "$$(cat $(CLOSE_BUILD)/stamp)" = "$$stamp" ] && [ -f $(CLOSE_LAST)/6_final.gds ]; then \
	  echo "close: the rounds' results are up to date"; \
	else \
	  rm -rf $(CLOSE_BUILD) && mkdir -p $(CLOSE_BUILD) || exit 1; \
	  for level in $(if $(CLOSE_VIEW_COPIES),analyzer capture); do \
	    mkdir -p $(CLOSE_VIEW_COPIES)/$$level && cp -p $(ROOT)/build/$$level/views/$$level.lef $(CLOSE_VIEW_COPIES)/$$level/ || exit 1; \
	    for lib in $(ROOT)/build/$$level/views/*.lib; do \
	      copy=$(CLOSE_VIEW_COPIES)/$$level/$$(basename $$lib); \
	      sed 's/^\([[:space:]]*max_transition : \)[0-9.]*;/\1$(CLOSE_PIN_SLEW);/' $$lib > $$copy || exit 1; \
	      test "$$(grep -c 'max_transition : $(CLOSE_PIN_SLEW);' $$copy)" -gt 0 || { echo "close: no data pin limit in $$lib"; exit 1; }; \
	    done; \
	  done; \
	  odb=$(RESULTS)/6_final.odb; spef=$(RESULTS)/6_final.spef; \
	  for round in $$(seq 1 $(CLOSE_ROUNDS)); do \
	    work=$(CLOSE_BUILD)/round_$$round; results=$$work/results/asap7/$(LEVEL)/base; \
	    mkdir -p $$work && cp $(ROOT)/eco/eco.tcl $$work/eco.tcl && \
	    clock_tcl=$$([ $$round = $(CLOSE_CLOCK_ROUND) ] && echo $(CLOSE_CLOCK_TCL)); \
	    $(ORFS_CLOSE) $(CLOSE_VIEW_SETTINGS) WORK_HOME=$$work run RUN_SCRIPT=$$work/eco.tcl RUN_LOG_NAME_STEM=close $(CLOSE_SETTINGS) \
	      ECO_CLOCK_TCL=$$clock_tcl ECO_START_ODB=$$odb ECO_START_SPEF=$$spef ECO_SDC=flow/$(LEVEL)/flow.sdc && \
	    test -f $$results/5_route.odb && test -f $$results/5_route.sdc && \
	    $(ORFS_CLOSE) $(CLOSE_VIEW_SETTINGS) WORK_HOME=$$work do-finish && \
	    $(ORFS_CLOSE) $(CLOSE_VIEW_SETTINGS) WORK_HOME=$$work do-gds || exit 1; \
	    odb=$$results/6_final.odb; spef=$$results/6_final.spef; \
	  done; \
	  echo "$$stamp" > $(CLOSE_BUILD)/stamp; \
	fi
	$(if $(TRIM_TCL),stamp="$$(cat $(CLOSE_BUILD)/stamp) $$(sha1sum < $(TRIM_TCL) | cut -c1-40)"; \
	if [ -f $(TRIM_BUILD)/stamp ] && [ "$$(cat $(TRIM_BUILD)/stamp)" = "$$stamp" ] && [ -f $(TRIM_RESULTS)/6_final.gds ]; then \
	  echo "close: the last repairs are up to date"; \
	else \
	  rm -rf $(TRIM_BUILD) && mkdir -p $(TRIM_BUILD) && cp $(TRIM_TCL) $(TRIM_BUILD)/trim.tcl && \
	  $(ORFS_CLOSE) $(CLOSE_VIEW_SETTINGS) WORK_HOME=$(TRIM_BUILD) run RUN_SCRIPT=$(TRIM_BUILD)/trim.tcl RUN_LOG_NAME_STEM=trim \
	    TRIM_START_ODB=$(CLOSE_LAST)/6_final.odb TRIM_START_SDC=$(CLOSE_LAST)/6_final.sdc && \
	  test -f $(TRIM_RESULTS)/5_route.odb && test -f $(TRIM_RESULTS)/5_route.sdc && \
	  $(ORFS_CLOSE) $(CLOSE_VIEW_SETTINGS) WORK_HOME=$(TRIM_BUILD) do-finish && \
	  $(ORFS_CLOSE) $(CLOSE_VIEW_SETTINGS) WORK_HOME=$(TRIM_BUILD) do-gds && \
	  echo "$$stamp" > $(TRIM_BUILD)/stamp || exit 1; \
	fi)
	for suffix in odb v sdc spef gds; do \
	  cp -p $(FINAL_SOURCE)/6_final.$$suffix $(BUILD)/final.$$suffix || exit 1; \
	done

close-stamp:
	@echo "$$($(CLOSE_STAMP)) $(CLOSE_ROUNDS) $(CLOSE_SETTINGS) $(CLOSE_VIEW_SETTINGS) $(CLOSE_PIN_SLEW)"

# CHECKS AND VIEWS
STAGE ?= placed

check:
	cd $(ROOT) && LEVEL=$(LEVEL) ODB=$(BUILD)/$(STAGE).odb DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/check_floorplan.tcl

timing:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_timing.tcl \
	  LEVEL=$(LEVEL) ODB=$(BUILD)/$(STAGE).odb REPORT=$(BUILD)/$(STAGE)_timing.rpt \
	  TREE=$(if $(filter floorplan placed,$(STAGE)),0,1)

image:
	cd $(ROOT) && ODB=$(BUILD)/$(STAGE).odb IMAGE=$(BUILD)/$(STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -gui $(firstword $(wildcard flow/$(LEVEL)/save_image.tcl) flow/common/save_image.tcl)

early:
	cd $(ROOT) && signoff run signoff/$(LEVEL).toml --early $(BUILD)/$(STAGE).odb

# PARTITION VIEWS
# The abstract and one timing model per corner, from the database of
# VIEW_STAGE, for the top. Each corner is written in a session of its own
# with only its own libraries loaded, because with several corners loaded
# every model takes the slow clock-to-output. ASAP7's typical corner is TT.
# The top's settings list the partitions' slow models as its additional
# libraries, so its typical corner takes their typical ones instead (its
# typical model of r19 was written on the partitions' slow models).
VIEW_STAGE ?= placed
VIEWS = $(BUILD)/views
TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(subst PLACEHOLDER,SL,$$(TC_NLDM_LIB_FILES_T)) \
  $$(subst _slow.lib,_typical.lib,$$(ADDITIONAL_LIBS))

views: view-slow view-typical view-fast

# The models take setup at VIEW_MAX_SLEW at their data pins and hold at
# VIEW_MIN_SLEW, and each data pin carries VIEW_MAX_SLEW as its limit
# (flow/pangolin/views.tcl). 60 ps is a little under the median slew at which
# r20's top drove its partitions' pins at SS (70 ps); the sharpest was 13.5
# ps.
VIEW_MAX_SLEW ?= 60
VIEW_MIN_SLEW ?= 10

# A view replaces the level's only where its content changed, since the top's
# flow runs again from synthesis on any newer view (a second make signoff
# would otherwise rebuild the top).
view-slow view-typical view-fast: view-%:
	test -f $(BUILD)/$(VIEW_STAGE).odb && test -f $(BUILD)/$(VIEW_STAGE).sdc
	rm -rf $(VIEWS)_$* && mkdir -p $(VIEWS) $(VIEWS)_$*
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/pangolin/views.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* TYPICAL_LIB_FILES='$(TYPICAL_LIBS)' VIEWS=$(VIEWS)_$* \
	  VIEW_MAX_SLEW=$(VIEW_MAX_SLEW) VIEW_MIN_SLEW=$(VIEW_MIN_SLEW) \
	  ODB=$(BUILD)/$(VIEW_STAGE).odb STAGE_SDC=$(BUILD)/$(VIEW_STAGE).sdc STAGE_SPEF=$(BUILD)/$(VIEW_STAGE).spef \
	  TREE=$(if $(filter floorplan placed,$(VIEW_STAGE)),0,1)
	for file in $(VIEWS)_$*/*; do \
	  cmp -s $$file $(VIEWS)/$$(basename $$file) || cp -p $$file $(VIEWS)/ || exit 1; \
	done
	rm -rf $(VIEWS)_$*

# HAND-OFF CONSTRAINTS
# One mode's SDC (MODE) of the final database at one corner (CORNER),
# written to OUT.
handoff-sdc:
	test -f $(BUILD)/final.odb && test -f $(BUILD)/final.spef
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$(MODE)_$(CORNER) \
	  CORNERS=$(CORNER) TYPICAL_LIB_FILES='$(TYPICAL_LIBS)' \
	  ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef MODE=$(MODE) OUT=$(OUT) ECO_PERIOD=$(ECO_PERIOD)
	test -s $(OUT)

clean:
	rm -rf $(BUILD)

print-%:
	$(ORFS) print-$*
