LEVELS := analyzer capture pangolin
PARTITIONS := analyzer capture
NUM_CORES ?= 4
export TMPDIR := /tmp

.PHONY: all ci lock model cases bench function early place-analyzer check-analyzer signoff clean

all: ci

# MODEL AND CASES
model:
	python3 -m pytest -q model

# The committed cases must be what the generator writes today.
cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r -x README.txt tests/cases build/cases

# SIGN-OFF GROUPS
lock:
	signoff lock

function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/so_function_$$level || exit 1; \
	done

early:
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml --early build/$$level/placed.odb --out build/so_early_$$level || exit 1; \
	done
	signoff run signoff/pangolin.toml --early build/pangolin/synth.v --out build/so_early_pangolin

# FLOW
place-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* NUM_CORES=$(NUM_CORES) place

check-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* NUM_CORES=$(NUM_CORES) check

ci: lock model cases function place-analyzer check-analyzer

clean:
	rm -rf build/*
