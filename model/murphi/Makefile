# Protocol models (rumur), run outside CI
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/model
RUNS ?=

.PHONY: model
model:
	sh $(ROOT)/model/murphi/run.sh $(BUILD) $(RUNS)
