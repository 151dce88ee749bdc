# prospero-rpm build entry points
SHELL := /bin/bash
TOP := prospero_chip
CORE := rpm_core
BUILD := build
THREADS ?= 8

-include tools/tools.mk
-include murphi/murphi.mk
-include tb/tb.mk
-include flow/flow.mk
-include checks/checks.mk
-include flow/eco.mk
-include tests/power/power.mk

.PHONY: help
help:
	@echo "targets: test model bench synth floorplan place route signoff"

.PHONY: test
test:
	bash tests/run.sh
