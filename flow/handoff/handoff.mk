# HAND-OFF READ-BACK
# The including makefile keeps its own default goal, wherever this file is
# included.
READBACK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

READBACK_HANDOFF := build/handoff
READBACK := build/rb_check
READBACK_BAD := build/rb_bad
READBACK_THREADS ?= 2
READBACK_CORNERS := slow typical fast
READBACK_RUNS := $(foreach mode,func shift,$(foreach corner,$(READBACK_CORNERS),$(mode)-$(corner)))
READBACK_LEVELS := analyzer capture pangolin
READBACK_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
# Our own flat check of each revision, against which the timing is compared.
READBACK_FLAT_base := build/checks/flat
READBACK_FLAT_eco := build/checks/flat_eco

# Each step writes a log whose last line is its verdict and never stops make,
# so that every step of a revision runs. The revision's target then fails if
# any log does not end in PASS.
READBACK_VERDICT = tail -n 1 $(1) 2>/dev/null | grep -q '^PASS' || \
  { tail -n 1 $(1) 2>/dev/null | grep -q '^FAIL' || echo "FAIL $(2) (stopped before its verdict)" >> $(1); }

.PHONY: handoff-check-base handoff-check-eco handoff-check-bad

# LAYOUT
# readback-layout-REVISION-LEVEL
readback-layout-%:
	@mkdir -p $(READBACK)/$(word 1,$(subst -, ,$*))
	@revision=$(word 1,$(subst -, ,$*)); level=$(word 2,$(subst -, ,$*)); \
	  folder=$(READBACK_HANDOFF)/$$revision/$$level; log=$(READBACK)/$$revision/layout_$$level.log; rm -f $$log; \
	  echo "handoff layout $$revision $$level"; \
	  QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/handoff/layout.py $$level $$folder/$$level.gds $$folder/$$level.lef \
	    signoff/$$level.limits.toml $(READBACK_TECH) > $$log 2>&1; \
	  $(call READBACK_VERDICT,$$log,handoff layout $$level)

# TEST
# The chains are traced again from the revision's three netlists and must
# equal the shipped list entry by entry.
readback-chains-%:
	@mkdir -p $(READBACK)/$*
	@echo "handoff chains $*"
	@folder=$(READBACK_HANDOFF)/$*; log=$(READBACK)/$*/chains.log; rm -f $$log $(READBACK)/$*/chains_traced.txt; \
	  tclsh tb/scan/trace_chains.tcl pangolin 24 $(READBACK)/$*/chains_traced.txt \
	    $$folder/pangolin/pangolin.v $$folder/analyzer/analyzer.v $$folder/capture/capture.v > $$log 2>&1 \
	  && tclsh flow/handoff/chains.tcl $$folder/pangolin/scan_chains.txt $(READBACK)/$*/chains_traced.txt 24 >> $$log 2>&1; \
	  $(call READBACK_VERDICT,$$log,handoff chains)

# TIMING
# OpenSTA only warns about an SDC line whose object it does not find, so any
# message that names the SDC fails the session.
# $(1) the log, $(2) the SDC's file name.
READBACK_SDC_MESSAGES = messages=$$(grep -c -E '^(Warning|Error).*$(2)' $(1)); \
  if [ "$$messages" != 0 ]; then \
    echo "FAIL $$messages messages while reading $(2), first: $$(grep -m 1 -E '^(Warning|Error).*$(2)' $(1))" >> $(1); \
  fi
# readback-timing-REVISION-MODE-CORNER: one flat session of the hand-off, so
# make -j2 runs two at a time. The reference pins that our own flat check
# chose are read in the same session, for the comparison's tolerance.
readback-timing-%:
	@revision=$(word 1,$(subst -, ,$*)); run=$(word 2,$(subst -, ,$*))-$(word 3,$(subst -, ,$*)); \
	  folder=$(READBACK)/$$revision/timing; log=$$folder/$$run.log; mkdir -p $$folder; \
	  rm -f $$log $$folder/reference_$$(echo $$run | tr - _).txt; \
	  echo "handoff timing $$revision $$run"; \
	  flat=$(READBACK_FLAT_$(word 1,$(subst -, ,$*)))/$$run.log; \
	  FLAT_REFERENCES="$$(sed -n 's/^port reference \([^ ]*\) [^ ]*: .*, \([^ ]*\) at [^ ]* ps off$$/\1 \2/p' $$flat 2>/dev/null)" \
	  REVISION=$(READBACK_HANDOFF)/$$revision MODE=$(word 2,$(subst -, ,$*)) CORNER=$(word 3,$(subst -, ,$*)) \
	  REPORTS=$$folder THREADS=$(READBACK_THREADS) \
	    sta -no_init -no_splash -exit flow/handoff/timing.tcl > $$log 2>&1; \
	  $(call READBACK_VERDICT,$$log,handoff timing $$run); \
	  $(call READBACK_SDC_MESSAGES,$$log,pangolin_$(word 2,$(subst -, ,$*))_$(word 3,$(subst -, ,$*)).sdc)

# readback-liberty-REVISION-CORNER: the model's hold arcs against the
# reference arrivals of the functional session at that corner.
readback-liberty-%:
	@revision=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	  folder=$(READBACK_HANDOFF)/$$revision/pangolin; log=$(READBACK)/$$revision/liberty_$$corner.log; rm -f $$log; \
	  echo "handoff liberty $$revision $$corner"; \
	  tclsh flow/handoff/liberty_hold.tcl $$folder/pangolin_$$corner.lib $$folder/pangolin.lef $$folder/pangolin_func_$$corner.sdc \
	    $(READBACK)/$$revision/timing/reference_func_$$corner.txt $(READBACK)/$$revision/liberty_$$corner.rpt > $$log 2>&1; \
	  $(call READBACK_VERDICT,$$log,handoff liberty $$corner)

readback-compare-%:
	@echo "handoff timing $* against the flat check"
	@rm -f $(READBACK)/$*/compare.log
	@tclsh flow/handoff/compare_timing.tcl $(READBACK)/$*/timing $(READBACK_FLAT_$*) $(READBACK_RUNS) \
	  > $(READBACK)/$*/compare.log 2>&1; \
	  $(call READBACK_VERDICT,$(READBACK)/$*/compare.log,handoff timing comparison)

$(foreach revision,base eco,$(foreach corner,$(READBACK_CORNERS),\
  $(eval readback-liberty-$(revision)-$(corner): readback-timing-$(revision)-func-$(corner))))
$(foreach revision,base eco,\
  $(eval readback-compare-$(revision): $(READBACK_RUNS:%=readback-timing-$(revision)-%)))

# REVISIONS
READBACK_STEPS = $(READBACK_LEVELS:%=readback-layout-$(1)-%) readback-chains-$(1) \
  $(READBACK_CORNERS:%=readback-liberty-$(1)-%) readback-compare-$(1)
READBACK_LOGS = $(READBACK_LEVELS:%=$(READBACK)/$(1)/layout_%.log) $(READBACK)/$(1)/chains.log \
  $(READBACK_RUNS:%=$(READBACK)/$(1)/timing/%.log) $(READBACK_CORNERS:%=$(READBACK)/$(1)/liberty_%.log) \
  $(READBACK)/$(1)/compare.log
# Each log's verdict, the hold summary by edge and the comparison table.
READBACK_SUMMARY = @failed=0; \
	for log in $(call READBACK_LOGS,$(1)); do \
	  case $$log in */liberty_*|*/compare.log) grep -v -E '^(PASS|FAIL) ' $$log 2>/dev/null | head -n 20;; esac; \
	  tail -n 1 $$log 2>/dev/null | grep -E '^(PASS|FAIL) ' || echo "FAIL no verdict in $$log"; \
	  tail -n 1 $$log 2>/dev/null | grep -q '^PASS' || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS handoff read-back $(1)"; else echo "FAIL handoff read-back $(1)"; exit 1; fi

handoff-check-base: $(call READBACK_STEPS,base)
	$(call READBACK_SUMMARY,base)

handoff-check-eco: $(call READBACK_STEPS,eco)
	$(call READBACK_SUMMARY,eco)

# BAD INPUTS
# Each read-back is run once on a copy of the base revision with one fault,
# in a folder of its own, and must fail with the fault's own message. A
# copy links every file that it does not change.
BAD_REVISION ?= base
BAD_SOURCE = $(READBACK_HANDOFF)/$(BAD_REVISION)
# $(1) the case's name: a copy of the revision's folder in READBACK_BAD/$(1).
BAD_COPY = rm -rf $(READBACK_BAD)/$(1) && mkdir -p $(READBACK_BAD)/$(1) && \
  for level in $(READBACK_LEVELS); do \
    mkdir -p $(READBACK_BAD)/$(1)/$$level && \
    for file in $(CURDIR)/$(BAD_SOURCE)/$$level/*; do ln -s $$file $(READBACK_BAD)/$(1)/$$level/; done || exit 1; \
  done
# $(1) the case, $(2) its log, $(3) the message that the fault must give.
BAD_EXPECT = if tail -n 1 $(2) | grep -q '^PASS'; then echo "FAIL bad case $(1): the read-back passed ($(2))"; exit 1; \
  elif grep -q -- '$(3)' $(2); then echo "PASS bad case $(1): failed as expected: $$(grep -m 1 -- '$(3)' $(2))"; \
  else echo "FAIL bad case $(1): failed, but not on the fault ($(2))"; tail -n 3 $(2); exit 1; fi

.PHONY: bad-lef-pin bad-spef bad-chain bad-hold bad-sdc-line
handoff-check-bad: bad-lef-pin bad-spef bad-chain bad-hold bad-sdc-line
	@echo "PASS every bad case failed on its fault"

bad-lef-pin:
	@$(call BAD_COPY,lef_pin)
	@rm $(READBACK_BAD)/lef_pin/analyzer/analyzer.lef
	@tclsh flow/handoff/bad_copy.tcl move-pin $(BAD_SOURCE)/analyzer/analyzer.lef $(READBACK_BAD)/lef_pin/analyzer/analyzer.lef
	@QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/handoff/layout.py analyzer $(READBACK_BAD)/lef_pin/analyzer/analyzer.gds \
	  $(READBACK_BAD)/lef_pin/analyzer/analyzer.lef signoff/analyzer.limits.toml $(READBACK_TECH) \
	  > $(READBACK_BAD)/lef_pin/layout.log 2>&1; \
	  $(call BAD_EXPECT,lef-pin,$(READBACK_BAD)/lef_pin/layout.log,no GDS pin box there)

bad-spef:
	@$(call BAD_COPY,spef)
	@rm $(READBACK_BAD)/spef/analyzer/analyzer.spef
	@mkdir -p $(READBACK_BAD)/spef/timing
	@REVISION=$(READBACK_BAD)/spef MODE=func CORNER=fast REPORTS=$(READBACK_BAD)/spef/timing THREADS=$(READBACK_THREADS) \
	  sta -no_init -no_splash -exit flow/handoff/timing.tcl > $(READBACK_BAD)/spef/timing.log 2>&1; \
	  $(call BAD_EXPECT,spef,$(READBACK_BAD)/spef/timing.log,no SPEF for u_analyzer)

bad-chain:
	@$(call BAD_COPY,chain)
	@rm $(READBACK_BAD)/chain/pangolin/scan_chains.txt
	@tclsh flow/handoff/bad_copy.tcl swap-chains $(BAD_SOURCE)/pangolin/scan_chains.txt $(READBACK_BAD)/chain/pangolin/scan_chains.txt
	@folder=$(READBACK_BAD)/chain; \
	  tclsh tb/scan/trace_chains.tcl pangolin 24 $$folder/chains_traced.txt \
	    $$folder/pangolin/pangolin.v $$folder/analyzer/analyzer.v $$folder/capture/capture.v > $$folder/chains.log 2>&1 \
	  && tclsh flow/handoff/chains.tcl $$folder/pangolin/scan_chains.txt $$folder/chains_traced.txt 24 >> $$folder/chains.log 2>&1; \
	  $(call BAD_EXPECT,chain,$$folder/chains.log,listed)

# The hold and SDC cases take the reference arrivals of the revision's own
# read-back, from its functional session at fast, which runs if they are
# missing.
BAD_ARRIVALS = $(READBACK)/$(BAD_REVISION)/timing/reference_func_fast.txt
$(BAD_ARRIVALS):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) readback-timing-$(BAD_REVISION)-func-fast
	test -s $@

bad-hold: $(BAD_ARRIVALS)
	@$(call BAD_COPY,hold)
	@rm $(READBACK_BAD)/hold/pangolin/pangolin_fast.lib
	@tclsh flow/handoff/bad_copy.tcl raise-hold $(BAD_SOURCE)/pangolin/pangolin_fast.lib $(READBACK_BAD)/hold/pangolin/pangolin_fast.lib \
	  $(BAD_ARRIVALS)
	@folder=$(READBACK_BAD)/hold/pangolin; \
	  tclsh flow/handoff/liberty_hold.tcl $$folder/pangolin_fast.lib $$folder/pangolin.lef $$folder/pangolin_func_fast.sdc \
	    $(BAD_ARRIVALS) $(READBACK_BAD)/hold/liberty.rpt > $(READBACK_BAD)/hold/liberty.log 2>&1; \
	  $(call BAD_EXPECT,hold,$(READBACK_BAD)/hold/liberty.log,miss )

bad-sdc-line: $(BAD_ARRIVALS)
	@$(call BAD_COPY,sdc_line)
	@rm $(READBACK_BAD)/sdc_line/pangolin/pangolin_func_fast.sdc
	@tclsh flow/handoff/bad_copy.tcl bad-line $(BAD_SOURCE)/pangolin/pangolin_func_fast.sdc $(READBACK_BAD)/sdc_line/pangolin/pangolin_func_fast.sdc
	@folder=$(READBACK_BAD)/sdc_line/pangolin; \
	  tclsh flow/handoff/liberty_hold.tcl $$folder/pangolin_fast.lib $$folder/pangolin.lef $$folder/pangolin_func_fast.sdc \
	    $(BAD_ARRIVALS) $(READBACK_BAD)/sdc_line/liberty.rpt > $(READBACK_BAD)/sdc_line/liberty.log 2>&1; \
	  $(call BAD_EXPECT,sdc-line,$(READBACK_BAD)/sdc_line/liberty.log,invalid command name)

.DEFAULT_GOAL := $(READBACK_DEFAULT_GOAL)
