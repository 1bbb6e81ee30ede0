# Matelica-MRE build and checks. Every result lands in build/.

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
SIGNOFF ?= signoff
LEVELS := mre_slice mre_lookup mre_top

.PHONY: all test ci cases check-cases bench mutants early signoff clean

all: test

# TEST CASES
cases:
	$(PYTHON) model/mre_model.py --write tests/cases

# The committed cases must be what the model writes now.
check-cases:
	rm -rf build/cases
	$(PYTHON) model/mre_model.py --write build/cases > /dev/null
	diff -r -q -x '*.tcl' -x '*.sed' -x '*.json' tests/cases build/cases

# FUNCTION
bench:
	$(SIGNOFF) run signoff/mre_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/mre_top.toml -j $(JOBS) --only mutants --out build/signoff/mutants

include flow/flow.mk
include flow/top.mk
include flow/top_backend.mk
include flow/checks.mk
include flow/sims.mk

# HAND-OFF
# make handoff writes every view of each level into build/handoff (GDS, LEF,
# Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), the partitions'
# port budgets and the flat timing reports, and lists them in MANIFEST.txt.
# HANDOFF_SOURCE names another folder of routed databases and sign-off
# outputs laid out as build/, and HANDOFF_DIR another output folder.
include flow/handoff.mk

# SIGN-OFF
# Every level to GDS, then the sign-off command on every level and the
# project's own checks. It takes hours and runs outside CI.
.PHONY: signoff
# The top's sign-off also reads the partitions' typical views, which no
# stage of the flow needs.
signoff: build/mre_slice/6_final.gds build/mre_lookup/6_final.gds build/mre_top/6_final.gds mre_top-views
	bash scripts/signoff_all.sh

# CONTINUOUS INTEGRATION
test ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
