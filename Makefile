# quinag-skew

ROOT     := $(abspath .)
BUILD    := $(ROOT)/build
ENGINE   := $(BUILD)/engine
QSKEW    := $(ENGINE)/qskew
CORES    ?= $(shell nproc)

.PHONY: all engine unit test-blocks tcl-test test frozen hparse-bench planted planted-in-test pktbuf-small-cts pktbuf-small-baseline pktbuf-small-tree pktbuf-small-route pktbuf-small-check pktbuf-small-signoff pktbuf-small-tool \
        pktbuf-cts pktbuf-baseline pktbuf-tree pktbuf-route pktbuf-noise pktbuf-tool pktbuf-signoff-base \
        pktbuf-signoff-tool pktbuf-signoff-rerun pktbuf-signoff-route pktbuf-signoff-after pktbuf-signoff full clean-engine \
        hparse-cts hparse-baseline hparse-tree hparse-route hparse-noise hparse-signoff-base hparse-signoff-tool \
        hparse-signoff-rerun hparse-signoff-route hparse-signoff hparse \
        hparse-small-cts hparse-small-baseline hparse-small-tree hparse-small-route hparse-small-tool \
        pktbuf_drop-cts pktbuf_drop-baseline pktbuf_drop-signoff-base pktbuf_drop-frozen pktbuf_drop-tree \
        pktbuf_drop-route pktbuf_drop-noise pktbuf_drop-signoff-tool pktbuf_drop-signoff-rerun pktbuf_drop-signoff-route \
        pktbuf_drop-signoff pktbuf_drop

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
	NUM_CORES=4 tests/tcl/route_crossing_check.sh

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

# The bar table with the gain check, and signoff's checks of the result, side by side.
# The gain check is a known miss on this block (README, known issue 24): it
# passes only while it fails on target TNS alone.
pktbuf-small-check: pktbuf-small-route
	NUM_CORES=$(HALF) scripts/qskew_pass.sh pktbuf_small measure
	tests/known_miss.sh pktbuf_small.gain "the stock routing of the tree pass's result breaks setup WNS and the setup violation count, and the route pass from the baseline finds no edit" \
	  '^target TNS not cut: ' -- scripts/qskew_pass.sh pktbuf_small check

pktbuf-small-signoff: pktbuf-small-route
	signoff run signoff/pktbuf_small.toml -D variant=tool_route --only timing \
	  --out build/signoff/pktbuf_small-tool_route-timing
	$(call FROZEN_ROUTE,pktbuf_small)

pktbuf-small-tool: pktbuf-small-check pktbuf-small-signoff

# Reduced header parser end to end, outside CI: the baseline, both passes,
# the no-edit rerun, the bar table with the gain check, and signoff's timing,
# layout and logic checks and frozen check of the result
hparse-small-cts:
	NUM_CORES=$(CORES) scripts/flow.sh hparse_small base cts

hparse-small-baseline: hparse-small-cts
	NUM_CORES=$(HALF) scripts/flow.sh hparse_small base gds

hparse-small-tree: engine hparse-small-cts
	NUM_CORES=$(HALF) scripts/qskew_pass.sh hparse_small tree
	QSKEW_FLOW_LAST=gds NUM_CORES=$(HALF) scripts/qskew_pass.sh hparse_small flow

hparse-small-route: hparse-small-baseline hparse-small-tree
	NUM_CORES=$(CORES) scripts/qskew_pass.sh hparse_small route
	NUM_CORES=$(CORES) scripts/qskew_pass.sh hparse_small rerun
	NUM_CORES=$(CORES) scripts/qskew_pass.sh hparse_small measure
	scripts/qskew_pass.sh hparse_small check

hparse-small-tool: hparse-small-route
	status=0; ( $(call SIGNOFF_CHECKS,hparse_small,tool_route) ) || status=1; \
	( $(call SIGNOFF_FROZEN,hparse_small,tool_route) ) || status=1; exit $$status

PLATFORM_pktbuf = asap7
PLATFORM_pktbuf_small = asap7
PLATFORM_pktbuf_drop = asap7
PLATFORM_hparse = ihp-sg13g2
PLATFORM_hparse_small = ihp-sg13g2

# Frozen check of a block's tool_route. When the route pass kept its start,
# tool_route is a copy of the tool variant's routed database, which signoff
# refuses as its own start, so the copy is compared byte for byte instead.
FROZEN_ROUTE = if [ -f build/$(1)/qskew/route/kept.txt ] && [ ! -s build/$(1)/qskew/route/kept.txt ]; then \
	  start=$$(cat build/$(1)/qskew/route/start_variant) || exit 1; \
	  if cmp -s build/$(1)/results/$(PLATFORM_$(1))/$(1)/$$start/6_final.odb build/$(1)/results/$(PLATFORM_$(1))/$(1)/tool_route/6_final.odb; then \
	    echo "frozen: the route pass kept its start, and tool_route holds the $$start variant's database unchanged"; \
	  else \
	    echo "frozen: the route pass kept its start, but tool_route differs from the $$start variant's database" >&2; false; \
	  fi; \
	else \
	  signoff run build/$(1)/qskew/frozen-tool_route.toml -D variant=tool_route --only frozen \
	    --out build/signoff/$(1)-tool_route-frozen; \
	fi

# Check of an intermediate database: printed and its status kept in
# build/signoff/NAME.status, but never the verdict of the target
INTERMEDIATE = mkdir -p build/signoff; status=0; ( $(2) ) || status=$$?; echo $$status > build/signoff/$(1).status; \
	if [ $$status = 0 ]; then echo "$(1): passed"; \
	else echo "$(1): failed with status $$status, an intermediate check that does not decide the target"; fi

# Full-size packet buffer, outside CI: the baseline, both passes, the no-edit
# rerun and the bar table, then signoff's checks of each result in processes
# of their own. The target's verdict is on the baseline, the no-edit rerun
# and tool_route; the checks of the tool variant before its route pass and
# the noise step are printed and recorded only. The tree pass and the stock
# routing of its result start from the baseline's tree database and run
# beside the baseline's own routing, each on half the cores.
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

# The rerouting noise of the route pass. It fails when the pass kept no
# round, since nothing was rerouted to measure, which is recorded only.
pktbuf-noise: pktbuf-route
	@$(call INTERMEDIATE,pktbuf-noise,NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf noise)

pktbuf-tool: pktbuf-route pktbuf-noise

# signoff of one variant of a block: timing, layout and logic, then drc and
# lvs, each with its own output folder
SIGNOFF_CHECKS = status=0; d=$(1); v=$(2); \
	signoff run signoff/$$d.toml -D variant=$$v --only timing,layout,logic \
	  --out build/signoff/$$d-$$v || status=1; \
	for check in drc lvs; do \
	  signoff run signoff/$$d.toml -D variant=$$v --only $$check \
	    --out build/signoff/$$d-$$v-$$check || status=1; \
	done; \
	exit $$status

# The frozen check of a tool result, which holds the block owner's tree
# constraints, so it decides the target for the tool variant as well
SIGNOFF_FROZEN = if [ $(2) = tool_route ]; then \
	  $(call FROZEN_ROUTE,$(1)); \
	elif [ -f build/$(1)/qskew/frozen-$(2).toml ]; then \
	  signoff run build/$(1)/qskew/frozen-$(2).toml -D variant=$(2) --only frozen \
	    --out build/signoff/$(1)-$(2)-frozen; \
	else \
	  echo "signoff: no frozen configuration for $(1) $(2)" >&2; false; \
	fi

pktbuf-signoff-base: pktbuf-baseline
	$(call SIGNOFF_CHECKS,pktbuf,base)

pktbuf-signoff-tool: pktbuf-tree
	@$(call INTERMEDIATE,pktbuf-signoff-tool,$(call SIGNOFF_CHECKS,pktbuf,tool))
	$(call SIGNOFF_FROZEN,pktbuf,tool)

pktbuf-signoff-rerun: pktbuf-route
	$(call SIGNOFF_CHECKS,pktbuf,rerun)

pktbuf-signoff-route: pktbuf-route
	status=0; ( $(call SIGNOFF_CHECKS,pktbuf,tool_route) ) || status=1; \
	( $(call SIGNOFF_FROZEN,pktbuf,tool_route) ) || status=1; exit $$status

pktbuf-signoff-after: pktbuf-signoff-rerun pktbuf-signoff-route

pktbuf-signoff: pktbuf-signoff-base pktbuf-signoff-tool pktbuf-signoff-after pktbuf-noise

# Everything from an empty build folder: one command
full:
	status=0; $(MAKE) --no-print-directory -j 4 -k pktbuf-signoff || status=$$?; \
	scripts/release_compare.sh build/pktbuf/qskew/bars.txt runs/pktbuf/release-1.0-figures.txt \
	  build/pktbuf/qskew/release-compare.txt || status=1; \
	scripts/bars_verdict.sh build/pktbuf/qskew/bars.txt || status=1; \
	exit $$status

# Packet buffer after the scheduler drop, outside CI: its own stock-flow
# baseline with the packet buffer's period, constraints and flow settings
pktbuf_drop-cts:
	NUM_CORES=$(CORES) scripts/flow.sh pktbuf_drop base cts

pktbuf_drop-baseline: pktbuf_drop-cts
	NUM_CORES=$(CORES) scripts/flow.sh pktbuf_drop base gds

pktbuf_drop-signoff-base: pktbuf_drop-baseline
	$(call SIGNOFF_CHECKS,pktbuf_drop,base)

# The tool on the drop starts only from its frozen baseline, and prints any
# change of the tool's sources and settings since the drop was frozen
pktbuf_drop-frozen:
	@[ -s runs/pktbuf_drop/frozen.sha256 ] || { echo "pktbuf_drop: no frozen baseline (runs/pktbuf_drop/frozen.sha256)" >&2; false; }
	scripts/check_frozen.sh
	scripts/check_frozen.sh --tool pktbuf_drop

pktbuf_drop-tree: engine pktbuf_drop-frozen
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_drop tree
	QSKEW_FLOW_LAST=gds NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_drop flow

pktbuf_drop-route: pktbuf_drop-baseline pktbuf_drop-tree
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_drop route
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_drop rerun
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_drop measure

pktbuf_drop-noise: pktbuf_drop-route
	@$(call INTERMEDIATE,pktbuf_drop-noise,NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_drop noise)

pktbuf_drop-signoff-tool: pktbuf_drop-tree
	@$(call INTERMEDIATE,pktbuf_drop-signoff-tool,$(call SIGNOFF_CHECKS,pktbuf_drop,tool))
	$(call SIGNOFF_FROZEN,pktbuf_drop,tool)

pktbuf_drop-signoff-rerun: pktbuf_drop-route
	$(call SIGNOFF_CHECKS,pktbuf_drop,rerun)

pktbuf_drop-signoff-route: pktbuf_drop-route
	status=0; ( $(call SIGNOFF_CHECKS,pktbuf_drop,tool_route) ) || status=1; \
	( $(call SIGNOFF_FROZEN,pktbuf_drop,tool_route) ) || status=1; exit $$status

pktbuf_drop-signoff: pktbuf_drop-signoff-base pktbuf_drop-signoff-tool pktbuf_drop-signoff-rerun pktbuf_drop-signoff-route pktbuf_drop-noise

pktbuf_drop:
	status=0; $(MAKE) --no-print-directory -j 4 -k pktbuf_drop-signoff || status=$$?; \
	scripts/bars_verdict.sh build/pktbuf_drop/qskew/bars.txt || status=1; \
	exit $$status

# Full-size header parser, outside CI, in the same order as the packet
# buffer: the baseline with its start and routed figures, both passes, the
# no-edit rerun, the bar table and signoff of each result
hparse-cts:
	NUM_CORES=$(CORES) scripts/flow.sh hparse base cts

hparse-baseline: hparse-cts
	NUM_CORES=$(HALF) scripts/flow.sh hparse base gds
	NUM_CORES=$(HALF) scripts/qskew_pass.sh hparse baseline

hparse-tree: engine hparse-cts
	NUM_CORES=$(HALF) scripts/qskew_pass.sh hparse tree
	QSKEW_FLOW_LAST=gds NUM_CORES=$(HALF) scripts/qskew_pass.sh hparse flow

hparse-route: hparse-baseline hparse-tree
	NUM_CORES=$(CORES) scripts/qskew_pass.sh hparse route
	NUM_CORES=$(CORES) scripts/qskew_pass.sh hparse rerun
	NUM_CORES=$(CORES) scripts/qskew_pass.sh hparse measure

hparse-noise: hparse-route
	@$(call INTERMEDIATE,hparse-noise,NUM_CORES=$(CORES) scripts/qskew_pass.sh hparse noise)

hparse-signoff-base: hparse-baseline
	$(call SIGNOFF_CHECKS,hparse,base)

hparse-signoff-tool: hparse-tree
	@$(call INTERMEDIATE,hparse-signoff-tool,$(call SIGNOFF_CHECKS,hparse,tool))
	$(call SIGNOFF_FROZEN,hparse,tool)

hparse-signoff-rerun: hparse-route
	$(call SIGNOFF_CHECKS,hparse,rerun)

hparse-signoff-route: hparse-route
	status=0; ( $(call SIGNOFF_CHECKS,hparse,tool_route) ) || status=1; \
	( $(call SIGNOFF_FROZEN,hparse,tool_route) ) || status=1; exit $$status

hparse-signoff: hparse-signoff-base hparse-signoff-tool hparse-signoff-rerun hparse-signoff-route hparse-noise

hparse:
	status=0; $(MAKE) --no-print-directory -j 4 -k hparse-signoff || status=$$?; \
	scripts/bars_verdict.sh build/hparse/qskew/bars.txt || status=1; \
	exit $$status

clean-engine:
	rm -rf $(ENGINE)
