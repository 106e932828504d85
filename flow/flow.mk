LEVEL ?= analyzer
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/$(LEVEL)
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/base
NUM_CORES ?= 4

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# change it. DFFHQx4 has no scan twin, and the scan flops stay free for sizing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

export TMPDIR := /tmp

.PHONY: synth floorplan place cts route final check timing image early clean print-%

# STAGES
# A later stage can rerun earlier ones when the RTL has changed, so every
# stage publishes all the databases that exist after it.
PUBLISHED = synth.v:1_2_yosys.v floorplan.odb:2_floorplan.odb placed.odb:3_place.odb \
  placed.sdc:3_place.sdc cts.odb:4_cts.odb routed.odb:5_route.odb final.odb:6_final.odb final.gds:6_final.gds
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
	$(ORFS) cts
	$(PUBLISH)

route: cts
	$(ORFS) route
	$(PUBLISH)

final: route
	$(ORFS) finish
	$(PUBLISH)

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
	  openroad -no_init -exit -gui flow/common/save_image.tcl

early:
	cd $(ROOT) && signoff run signoff/$(LEVEL).toml --early $(BUILD)/$(STAGE).odb

clean:
	rm -rf $(BUILD)

print-%:
	$(ORFS) print-$*
