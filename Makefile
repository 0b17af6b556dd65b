# ---------------------------------------------------------------
# Makefile: CGJD block build, checks and hand-off views
# ---------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all help
all: help

help:
	@echo "targets: model cases bench synth floorplan place signoff"

include tools/tools.mk
-include tools/sim.mk
-include tb/unit/unit.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
