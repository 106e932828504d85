LEVELS := analyzer capture pangolin
SIGNOFF_CORES ?= 8
export TMPDIR := /tmp

.PHONY: all ci lock model cases bench function early layout handoff signoff power-sources clean

all: handoff

# MODEL AND CASES
model:
	python3 -m pytest -q model

# The committed cases must be what the generator writes today.
cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r -x README.txt tests/cases build/cases

bench:
	$(MAKE) -f tb/bench.mk bench

# Mutant probes of the bench (tb/bench_mutants.py); the bad run changes no
# line and must fail.
.PHONY: bench-mutants bench-mutants-bad
bench-mutants bench-mutants-bad:
	$(MAKE) -f tb/bench.mk $@

# SIGN-OFF GROUPS
lock:
	signoff lock

function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/so_function_$$level || exit 1; \
	done

# FLOW
# A level's stage targets are in flow/flow.mk: synth, floorplan, place, cts,
# route, final, close, views, check, timing, image.
STAGES := synth floorplan place cts route final close views check timing image
# Each level's thread count is pinned in flow/flow.mk.
$(foreach stage,$(STAGES),$(eval $(stage)-%: ; $$(MAKE) -f flow/flow.mk LEVEL=$$* $(stage)))

# CI places both partitions, writes their views for the top's synthesis, and
# judges the top's constraints on its synthesized netlist.
early: place-analyzer check-analyzer vt-analyzer place-capture check-capture vt-capture views-analyzer views-capture synth-pangolin
	signoff run signoff/analyzer.toml --early build/analyzer/placed.odb --out build/so_early_analyzer
	signoff run signoff/capture.toml --early build/capture/placed.odb --out build/so_early_capture
	signoff run signoff/pangolin.toml --early build/pangolin/synth.v --out build/so_early_pangolin

ci: lock model cases function early

# LAYOUT
# Each partition goes to GDS, ends with a closing round on its routed,
# extracted database (flow/flow.mk) and then writes its views from its final
# database, one corner a session. The top waits for both partitions' views
# and ends with its closing rounds. With make -j3 the partitions build side
# by side.
.PHONY: layout layout-analyzer layout-capture layout-pangolin
layout-analyzer:
	$(MAKE) close-analyzer
	$(MAKE) views-analyzer VIEW_STAGE=final

layout-capture:
	$(MAKE) close-capture
	$(MAKE) views-capture VIEW_STAGE=final

layout-pangolin: layout-analyzer layout-capture
	$(MAKE) close-pangolin
	$(MAKE) views-pangolin VIEW_STAGE=final

layout: layout-pangolin

# HAND-OFF VIEWS
# Each revision's views go to a folder of their own: build/handoff/base from
# the base's final databases, build/handoff/eco from the 1.0 GHz ECO's. For
# every level: GDS, netlist, SPEF, the LEF abstract, a timing model per
# corner and the SDC of each mode and corner, written as plain SDC on the
# final database with that corner alone loaded, so that each port budget
# names the reference register that sign-off takes at that corner
# (flow/common/handoff_sdc.tcl); at the top the scan chain list
# over all levels. The kit's extraction rules hold one RC
# corner, so one SPEF serves the three timing corners. The ECO revision also
# carries the ECO's scripts.
HANDOFF := build/handoff
# $(1) level, $(2) folder of the revision's level folders, $(3) revision,
# $(4) the ECO period or nothing.
HANDOFF_LEVEL = mkdir -p $(HANDOFF)/$(3)/$(1) && \
  cp $(2)/$(1)/final.gds $(HANDOFF)/$(3)/$(1)/$(1).gds && \
  cp $(2)/$(1)/final.v $(HANDOFF)/$(3)/$(1)/$(1).v && \
  cp $(2)/$(1)/final.spef $(HANDOFF)/$(3)/$(1)/$(1).spef && \
  cp $(2)/$(1)/views/$(1).lef $(2)/$(1)/views/$(1)_slow.lib $(2)/$(1)/views/$(1)_typical.lib \
    $(2)/$(1)/views/$(1)_fast.lib $(HANDOFF)/$(3)/$(1)/ && \
  for mode in func shift; do for corner in slow typical fast; do \
    $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$(1) BUILD=$(CURDIR)/$(2)/$(1) MODE=$$mode CORNER=$$corner \
      ANALYZER_VIEWS=$(2)/analyzer/views CAPTURE_VIEWS=$(2)/capture/views \
      OUT=$(CURDIR)/$(HANDOFF)/$(3)/$(1)/$(1)_$${mode}_$$corner.sdc ECO_PERIOD=$(4) handoff-sdc || exit 1; \
  done; done
HANDOFF_CHAINS = tclsh tb/scan/trace_chains.tcl pangolin 24 $(HANDOFF)/$(2)/pangolin/scan_chains.txt \
  $(1)/pangolin/final.v $(1)/analyzer/final.v $(1)/capture/final.v

.PHONY: handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff-base: layout
	rm -rf $(HANDOFF)/base
	$(foreach level,$(LEVELS),$(call HANDOFF_LEVEL,$(level),build,base,) && ) true
	$(call HANDOFF_CHAINS,build,base)

handoff-eco: eco-layout
	rm -rf $(HANDOFF)/eco
	$(foreach level,$(LEVELS),$(call HANDOFF_LEVEL,$(level),build/eco,eco,1000) && ) true
	$(call HANDOFF_CHAINS,build/eco,eco)
	mkdir -p $(HANDOFF)/eco/scripts && cp eco/eco.tcl eco/eco.mk eco/count.tcl flow/analyzer/eco_clock.tcl $(HANDOFF)/eco/scripts/

clean:
	rm -rf build/*

# SIGN-OFF
# Every level is built to GDS, judged whole by signoff in both modes at every
# corner, and checked by our own scripts. A partition is judged as soon as
# its views exist, so with make -j3 its run goes on beside the top's build;
# the top is judged after both, whose reports its levels check reads. Every
# step runs, each run's exit status is kept in build/signoff_status, and the
# target fails at the end if any step failed.
# SIGNOFF_FLAGS=--release makes every run a release run, which allows no
# open item: `make signoff SIGNOFF_FLAGS=--release` is the release.
SIGNOFF_STATUS := build/signoff_status
SIGNOFF_FLAGS ?=
# The invocation's critical path is the capture's flow and closing round, the
# top's flow and closing rounds, the top's 1.0 GHz round and that revision's
# top sign-off, each of which waits for the one before. Every other run (the
# partitions' sign-offs and rounds, the base top's sign-off, our own checks)
# has slack against it, and in the release run of 78cb467 they shared the
# cores with it. They run at a lower priority (SIDE_NICE), so that the path
# takes the cores it needs first; no run does anything else than before.
SIDE_NICE ?= nice -n 10
CRITICAL_RUNS := pangolin_eco
SIGNOFF_RUN = mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/$(1) && \
  { $(if $(filter $(CRITICAL_RUNS),$(1)),,$(SIDE_NICE)) signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
    echo $$? > $(SIGNOFF_STATUS)/$(1); }

.PHONY: signoff-analyzer signoff-capture signoff-pangolin
signoff-analyzer: layout-analyzer
	$(call SIGNOFF_RUN,analyzer)

signoff-capture: layout-capture
	$(call SIGNOFF_RUN,capture)

signoff-pangolin: layout-pangolin signoff-analyzer signoff-capture
	$(call SIGNOFF_RUN,pangolin)

# The ECO revision's runs: each level's after its base run, with the
# configuration of its own (signoff/LEVEL_eco.toml).
.PHONY: signoff-eco-analyzer signoff-eco-capture signoff-eco-pangolin
signoff-eco-analyzer: eco-layout-analyzer signoff-analyzer
	$(call SIGNOFF_RUN,analyzer_eco)

signoff-eco-capture: eco-layout-capture signoff-capture
	$(call SIGNOFF_RUN,capture_eco)

signoff-eco-pangolin: eco-layout-pangolin signoff-eco-analyzer signoff-eco-capture
	$(call SIGNOFF_RUN,pangolin_eco)

# OWN CHECKS
# Each runs as soon as the layout that it reads is built, beside the sign-off
# runs, and keeps its output and exit status in build/signoff_status. A
# level's own checks wait for that level alone.
OWN_CHECKS := power-sources scan xcheck formal bench-mutants bench-mutants-bad flat-timing \
  utilization-analyzer utilization-capture \
  vt-analyzer vt-capture vt-pangolin \
  clocks-analyzer clocks-capture clocks-pangolin \
  check-analyzer check-capture check-pangolin register-clocks register-clocks-bad \
  scan-inputs scan-inputs-bad
ECO_CHECKS := $(foreach level,$(LEVELS),eco-count-$(level) eco-vt-$(level)) flat-timing-eco
HANDOFF_CHECKS := handoff-check-base handoff-check-eco handoff-check-bad
ALL_CHECKS := $(OWN_CHECKS) $(ECO_CHECKS) $(HANDOFF_CHECKS)
OWN_RUN = mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/own_$(1) && \
  { $(SIDE_NICE) $(MAKE) --no-print-directory $(1) STAGE=final > $(SIGNOFF_STATUS)/own_$(1).log 2>&1; \
    echo $$? > $(SIGNOFF_STATUS)/own_$(1); }
# $(1) the check, $(2) the revision's layout target.
OWN_LAYOUT = $(if $(filter %-analyzer,$(1)),$(2)-analyzer,$(if $(filter %-capture,$(1)),$(2)-capture,$(2)-pangolin))

.SECONDEXPANSION:
$(OWN_CHECKS:%=own-%): own-%: $$(call OWN_LAYOUT,$$*,layout)
	$(call OWN_RUN,$*)

$(ECO_CHECKS:%=own-%): own-%: $$(call OWN_LAYOUT,$$*,eco-layout)
	$(call OWN_RUN,$*)

# Each read-back is compared with our flat timing of its revision.
own-handoff-check-base: handoff-base own-flat-timing
	$(call OWN_RUN,handoff-check-base)

own-handoff-check-eco: handoff-eco own-flat-timing-eco
	$(call OWN_RUN,handoff-check-eco)

# $(1) the signoff runs whose status is read, $(2) our own checks, $(3) the
# target's name.
SIGNOFF_VERDICT = failed=""; \
	for run in $(1); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$run 2>/dev/null)" = 0 || failed="$$failed signoff:$$run"; \
	done; \
	for check in $(2); do \
	  echo "== $$check"; \
	  cat $(SIGNOFF_STATUS)/own_$$check.log 2>/dev/null || echo "no output of $$check"; \
	  test "$$(cat $(SIGNOFF_STATUS)/own_$$check 2>/dev/null)" = 0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $(3): failed:$$failed"; exit 1; fi; \
	echo "make $(3): every step passed"

# The base revision: its hand-off, every level judged whole, our own checks.
own-handoff-check-bad: handoff-base
	$(call OWN_RUN,handoff-check-bad)

.PHONY: signoff-base $(ALL_CHECKS:%=own-%)
signoff-base: handoff-base signoff-pangolin $(OWN_CHECKS:%=own-%) own-handoff-check-base own-handoff-check-bad
	@$(call SIGNOFF_VERDICT,$(LEVELS),$(OWN_CHECKS) handoff-check-base handoff-check-bad,signoff-base)

# Both revisions: the hand-off of both, every level of both judged whole, our
# own checks on the base, and on the 1.0 GHz revision its change count, SLVT
# share and flat timing on every level, and both hand-offs read back.
signoff: handoff-base signoff-pangolin handoff-eco signoff-eco-pangolin $(ALL_CHECKS:%=own-%)
	@$(call SIGNOFF_VERDICT,$(LEVELS) $(LEVELS:%=%_eco),$(ALL_CHECKS),signoff)

# OWN CHECKS
# The committed feed points must be those that the top's grid gives today.
power-sources:
	diff signoff/pangolin_power.toml build/pangolin/power_sources.toml

include tb/scan/scan.mk tb/xcheck/xcheck.mk tb/formal/formal.mk flow/checks/checks.mk eco/eco.mk
include flow/handoff/handoff.mk

vt-%:
	ODB=build/$*/$(or $(STAGE),placed).odb openroad -no_init -exit flow/check_vt.tcl

# LAYOUT PICTURES
# The README's pictures are drawn from each level's final GDS, partitions
# included, with the kit's layer table.
gds-image-%:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/gds_image.py build/$*/final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(FLOW_HOME)/platforms/asap7/lef build/$*/final_gds.png 700
	convert build/$*/final_gds.png -colors 64 runs/img/$*_final.png
