# quinag-skew

ROOT     := $(abspath .)
BUILD    := $(ROOT)/build
ENGINE   := $(BUILD)/engine
QSKEW    := $(ENGINE)/qskew
CORES    ?= $(shell nproc)

.PHONY: all engine unit tcl-test test frozen planted pktbuf-small-baseline pktbuf-small-tool \
        pktbuf-baseline pktbuf-tool full clean-engine

all: engine

# Engine and unit tests
engine:
	cmake -S $(ROOT) -B $(ENGINE) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(ENGINE) -j $(CORES)

unit: engine
	cd $(ENGINE) && ctest --output-on-failure -j 4

frozen:
	scripts/check_frozen.sh

# Tcl layer on the tiny block
tcl-test: engine
	QSKEW_ENGINE=$(QSKEW) NUM_CORES=4 tests/tcl/run.sh
	QSKEW_THREADS=4 tests/tcl/route_apply_check.sh

# Planted faults, each in a copy of the tree, on the tiny block and the placed reduced block
planted:
	tclsh tests/planted/run.tcl --cores 4 --tiny $(BUILD)/tiny \
	  --odb $(BUILD)/pktbuf_small/results/asap7/pktbuf_small/base/3_place.odb

# CI: unit tests, frozen sources, the reduced block end to end, planted faults
test: unit tcl-test frozen pktbuf-small-tool planted

# Reduced packet buffer
pktbuf-small-baseline:
	NUM_CORES=$(CORES) scripts/flow.sh pktbuf_small base final

pktbuf-small-tool: engine pktbuf-small-baseline
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf_small
	signoff run signoff/pktbuf_small.toml -D variant=tool_route --only timing \
	  --out build/signoff/pktbuf_small-tool_route-timing

# Full-size packet buffer, outside CI
pktbuf-baseline:
	NUM_CORES=$(CORES) scripts/flow.sh pktbuf base final

pktbuf-tool: engine pktbuf-baseline
	NUM_CORES=$(CORES) scripts/qskew_pass.sh pktbuf

full: pktbuf-tool

clean-engine:
	rm -rf $(ENGINE)
