LEVELS := analyzer capture pangolin
NUM_CORES ?= 4
SIGNOFF_CORES ?= 8
export TMPDIR := /tmp

.PHONY: all ci lock model cases bench function early views signoff clean

all: ci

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

# SIGN-OFF GROUPS
lock:
	signoff lock

function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	    --out build/so_function_$$level || exit 1; \
	done

# FLOW
# A level's stage targets are in flow/flow.mk: synth, floorplan, place, cts,
# route, final, views, check, timing, image.
STAGES := synth floorplan place cts route final views check timing image
$(foreach stage,$(STAGES),$(eval $(stage)-%: ; $$(MAKE) -f flow/flow.mk LEVEL=$$* NUM_CORES=$$(NUM_CORES) $(stage)))

# CI places both partitions, writes their views for the top's synthesis, and
# judges the top's constraints on its synthesized netlist.
early: place-analyzer check-analyzer vt-analyzer place-capture check-capture vt-capture views-analyzer views-capture synth-pangolin
	signoff run signoff/analyzer.toml --early build/analyzer/placed.odb --out build/so_early_analyzer
	signoff run signoff/capture.toml --early build/capture/placed.odb --out build/so_early_capture
	signoff run signoff/pangolin.toml --early build/pangolin/synth.v --out build/so_early_pangolin

ci: lock model cases function early

clean:
	rm -rf build/*

# OWN CHECKS
vt-%:
	ODB=build/$*/$(or $(STAGE),placed).odb openroad -no_init -exit flow/check_vt.tcl
