# Penticton-ECC

NUM_CORES ?= 8
REVISION ?= a
SIGNOFF_ARGS = -j $(NUM_CORES)
SIGNOFF_RECORD ?=
OPENROAD_RUN = openroad -exit -no_init -threads $(NUM_CORES)


.PHONY: checks
.PHONY: all test test-bench test-counters test-place test-early-a test-early-b test-floorplan-a test-floorplan-b signoff handoff handoff-checks

all: synth

include flow/synth.mk
include flow/physical.mk
include flow/backend.mk
include flow/handoff.mk
include model/murphi/model.mk

# Run the CI checks
# Keep going past a failed step, so that one run shows every failure.
test:
	$(MAKE) --keep-going test-bench test-counters test-early-a test-early-b test-floorplan-a test-floorplan-b

# Check the lock, the design description, the testbench, its coverage and its mutants
test-bench:
	signoff run signoff/penticton_ecc.toml --only lock,design,bench,coverage,mutants $(SIGNOFF_ARGS) --out build/signoff/test_bench

# Count across every bit of the ten event counters, which no run of the full bench reaches
test-counters:
	bash tests/counter_span.sh

# Place both revisions side by side, four threads each
test-place: synth
	$(MAKE) -j 2 place-a place-b NUM_CORES=4

# Hold each placed revision to its constraints and taps
test-early-a: test-place
	signoff run signoff/penticton_ecc.toml --early build/penticton_ecc/3_place.odb $(SIGNOFF_ARGS) \
	  --out build/signoff/test_early_a

test-early-b: test-place
	signoff run signoff/penticton_ecc_revb.toml --early build/penticton_ecc_revb/3_place.odb $(SIGNOFF_ARGS) \
	  --out build/signoff/test_early_b

# Hold each placed revision to its floorplan and scan settings
test-floorplan-a: test-place
	REVISION=a $(OPENROAD_RUN) tests/floorplan_check.tcl

test-floorplan-b: test-place
	REVISION=b $(OPENROAD_RUN) tests/floorplan_check.tcl

# Run the project's own checks
# On the final databases where they exist, else on the placed ones; the tree check needs the final ones.
STAGE_DB = $(if $(wildcard build/$(1)/6_final.odb),build/$(1)/6_final.odb,build/$(1)/3_place.odb)
checks:
	status=0; \
	bash tests/reset_xcheck.sh || status=1; \
	DATABASE_A=$(call STAGE_DB,penticton_ecc) DATABASE_B=$(call STAGE_DB,penticton_ecc_revb) \
	  $(OPENROAD_RUN) tests/pin_compare.tcl || status=1; \
	DATABASE=$(call STAGE_DB,penticton_ecc) THREADS=$(NUM_CORES) bash tests/scan_shift.sh || status=1; \
	DATABASE=build/penticton_ecc/3_place.odb THREADS=$(NUM_CORES) bash tests/scan_shift_fault.sh || status=1; \
	for revision in a b; do \
	  REVISION=$$revision $(OPENROAD_RUN) tests/floorplan_check.tcl || status=1; \
	  REVISION=$$revision $(OPENROAD_RUN) tests/tree_check.tcl || status=1; \
	done; \
	for level in penticton_ecc penticton_ecc_revb; do \
	  LEVEL=$$level VIEWS=build/$$level/views $(OPENROAD_RUN) tests/lef_check.tcl || status=1; \
	  LEVEL=$$level VIEWS=build/$$level/views THREADS=$(NUM_CORES) SIGNOFF_REPORT=none bash tests/liberty_check.sh \
	    || status=1; \
	done; \
	exit $$status

# Rebuild every level from the netlist to GDS and the hand-off views, sign it off, and hand it off
# Both revisions are built side by side at seven threads each, and both levels are signed off side by side at
# seven jobs each, each run in its own folder with its log beside it, while the project's own checks run on two
# threads beside them (their log is build/signoff/checks.log). SIGNOFF_RECORD=--record renews
# runs/signoff.csv after a change that moves the main figures.
signoff: synth
	$(MAKE) -j 2 final-a final-b NUM_CORES=7
	$(MAKE) -j 2 views-a views-b NUM_CORES=7
	mkdir -p build/signoff
	status=0; pids=; \
	for level in penticton_ecc penticton_ecc_revb; do \
	  signoff run signoff/$$level.toml -j 7 $(SIGNOFF_RECORD) --out build/signoff/$$level > build/signoff/$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	$(MAKE) checks NUM_CORES=2 > build/signoff/checks.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 build/signoff/penticton_ecc.log build/signoff/penticton_ecc_revb.log; \
	cat build/signoff/checks.log; \
	[ $$status -eq 0 ] || exit 1
	$(MAKE) handoff NUM_CORES=7
	$(MAKE) handoff-checks NUM_CORES=7

# Check the LEF and Liberty of each hand-off folder, whose revision B files carry the level's name
handoff-checks:
	status=0; \
	for level in penticton_ecc penticton_ecc_revb; do \
	  LEVEL=$$level VIEWS=build/handoff/$$level DATABASE=build/handoff/$$level/$$level.odb \
	    $(OPENROAD_RUN) tests/lef_check.tcl || status=1; \
	  LEVEL=$$level VIEWS=build/handoff/$$level DATABASE=build/handoff/$$level/$$level.odb THREADS=$(NUM_CORES) \
	    bash tests/liberty_check.sh || status=1; \
	done; \
	exit $$status

# Copy each finished revision's layout picture into the documentation
# Revision A's picture is the README's, so it is reduced to 60% and 32 colours to stay under 100 KB.
.PHONY: images
images:
	convert build/penticton_ecc/6_final.png -resize 60% -colors 32 doc/images/routed_a.png
	convert build/penticton_ecc_revb/6_final.png -colors 64 doc/images/routed_b.png
