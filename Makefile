# quinag-skew

ROOT     := $(abspath .)
BUILD    := $(ROOT)/build
ENGINE   := $(BUILD)/engine
QSKEW    := $(ENGINE)/qskew
CORES    ?= $(shell nproc)

.PHONY: all engine unit test-blocks tcl-test test frozen hparse-bench planted planted-in-test pktbuf-small-cts pktbuf-small-baseline pktbuf-small-tree pktbuf-small-route pktbuf-small-check pktbuf-small-signoff pktbuf-small-tool \
        pktbuf-cts pktbuf-baseline pktbuf-tree pktbuf-route pktbuf-noise pktbuf-tool pktbuf-signoff-base \
        pktbuf-signoff-tool pktbuf-signoff-rerun pktbuf-signoff-route pktbuf-signoff-after pktbuf-signoff full clean-engine

all: engine

# Engine and unit tests
engine:
	cmake -S $(ROOT) -B $(ENGINE) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(ENGINE) -j $(CORES)

unit: engine
	cd $(ENGINE) && ctest --output-on-failure -j 4

frozen:
	scripts/check_frozen.sh

# Layouts of the tiny block and the clock mux block
test-blocks:
	NUM_CORES=4 tests/tcl/build_blocks.sh

# Tcl layer on the tiny block
tcl-test: engine test-blocks
	QSKEW_ENGINE=$(QSKEW) NUM_CORES=4 tests/tcl/run.sh
	QSKEW_THREADS=4 tests/tcl/route_apply_check.sh

# Planted faults, each in a copy of the tree, on the tiny block and the placed reduced block
PLANTED = tclsh tests/planted/run.tcl --cores 4 --jobs 3 --tiny $(BUILD)/tiny \
	  --odb $(BUILD)/pktbuf_small/results/asap7/pktbuf_small/base/3_place.odb

planted:
	$(PLANTED)

# In CI the planted faults start as soon as their layouts exist
planted-in-test: test-blocks pktbuf-small-cts
	$(PLANTED)

# CI: unit tests, frozen sources, the header parser's testbench, the reduced
# block end to end and the planted faults, side by side
test:
	$(MAKE) --no-print-directory -j 4 unit tcl-test frozen hparse-bench pktbuf-small-tool planted-in-test

hparse-bench:
	tests/hparse_bench.sh all

# Reduced packet buffer: the baseline routes while the tree pass and the
# stock routing of its result run beside it
HALF := $(shell echo $$(( ($(CORES) + 1) / 2 )))

pktbuf-small-cts:
	NUM_CORES=$(CORES) scripts/flow.sh pktbuf_small base cts

pktbuf-small-baseline: pktbuf-small-cts
	NUM_CORES=$(HALF) scripts/flow.sh pktbuf_small base final

pktbuf-small-tree: engine pktbuf-small-cts
	NUM_CORES=$(HALF) scripts/qskew_pass.sh pktbuf_small tree
	NUM_CORES=$(HALF) scripts/qskew_pass.sh pktbuf_small flow

pktbuf-small-route: pktbuf-small-baseline pktbuf-small-tree
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_small route

# The bar table with the gain check, and signoff's checks of the result, side by side
pktbuf-small-check: pktbuf-small-route
	NUM_CORES=$(HALF) scripts/qskew_pass.sh pktbuf_small measure
	scripts/qskew_pass.sh pktbuf_small check

pktbuf-small-signoff: pktbuf-small-route
	signoff run signoff/pktbuf_small.toml -D variant=tool_route --only timing \
	  --out build/signoff/pktbuf_small-tool_route-timing
	signoff run build/pktbuf_small/qskew/frozen-tool_route.toml -D variant=tool_route --only frozen \
	  --out build/signoff/pktbuf_small-tool_route-frozen

pktbuf-small-tool: pktbuf-small-check pktbuf-small-signoff

# Full-size packet buffer, outside CI: the baseline, both passes, the no-edit
# rerun and the bar table, then signoff's checks of each result in processes
# of their own; the target fails if any signoff run fails. The tree pass and
# the stock routing of its result start from the baseline's tree database
# and run beside the baseline's own routing, each on half the cores.
pktbuf-cts:
	NUM_CORES=$(CORES) scripts/flow.sh pktbuf base cts

pktbuf-baseline: pktbuf-cts
	NUM_CORES=$(HALF) scripts/flow.sh pktbuf base gds

pktbuf-tree: engine pktbuf-cts
	NUM_CORES=$(HALF) scripts/qskew_pass.sh pktbuf tree
	QSKEW_FLOW_LAST=gds NUM_CORES=$(HALF) scripts/qskew_pass.sh pktbuf flow

pktbuf-route: pktbuf-baseline pktbuf-tree
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf route
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf rerun
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf measure

# The rerouting noise of the route pass; it fails when the pass kept no
# round, since nothing was rerouted to measure, and signoff runs regardless
pktbuf-noise: pktbuf-route
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf noise

pktbuf-tool: pktbuf-route pktbuf-noise

# signoff of one variant: timing, layout and logic, then drc and lvs, each
# with its own output folder; the tool's results also get the frozen check
SIGNOFF_VARIANT = status=0; v=$(1); \
	signoff run signoff/pktbuf.toml -D variant=$$v --only timing,layout,logic \
	  --out build/signoff/pktbuf-$$v || status=1; \
	for check in drc lvs; do \
	  signoff run signoff/pktbuf.toml -D variant=$$v --only $$check \
	    --out build/signoff/pktbuf-$$v-$$check || status=1; \
	done; \
	if [ -f build/pktbuf/qskew/frozen-$$v.toml ]; then \
	  signoff run build/pktbuf/qskew/frozen-$$v.toml -D variant=$$v --only frozen \
	    --out build/signoff/pktbuf-$$v-frozen || status=1; \
	elif [ $$v != base ] && [ $$v != rerun ]; then \
	  echo "signoff: no frozen configuration for $$v" >&2; status=1; \
	fi; \
	exit $$status

pktbuf-signoff-base: pktbuf-baseline
	$(call SIGNOFF_VARIANT,base)

pktbuf-signoff-tool: pktbuf-tree
	$(call SIGNOFF_VARIANT,tool)

pktbuf-signoff-rerun: pktbuf-route
	$(call SIGNOFF_VARIANT,rerun)

pktbuf-signoff-route: pktbuf-route
	$(call SIGNOFF_VARIANT,tool_route)

pktbuf-signoff-after: pktbuf-signoff-rerun pktbuf-signoff-route

pktbuf-signoff: pktbuf-signoff-base pktbuf-signoff-tool pktbuf-signoff-after pktbuf-noise

# Everything from an empty build folder: one command
full:
	status=0; $(MAKE) --no-print-directory -j 4 -k pktbuf-signoff || status=$$?; \
	scripts/release_compare.sh build/pktbuf/qskew/bars.txt runs/pktbuf/release-1.0-figures.txt \
	  build/pktbuf/qskew/release-compare.txt || status=1; \
	exit $$status

clean-engine:
	rm -rf $(ENGINE)
