# Laon-WPK build

BUILD ?= build
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/wpk.toml
THREADS ?= 8

.PHONY: all bench model synth eqcheck floorplan place cts route finish views signoff checks ci clean
all: finish

include tools/tools.mk
-include tb/bench.mk
include flow/flow.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/wpk $(BUILD)/tb $(BUILD)/signoff
