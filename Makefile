# ------------------------------------------------------------------
# Makefile
# Build, flow and sign-off targets of tenaya_dls
# ------------------------------------------------------------------

SHELL       := /bin/bash
PYTHON      ?= python3
BUILD       := build
CONFIG      := signoff/tenaya_dls.toml
THREADS     ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

.PHONY: all test ci check-model check-vt check-resets four-state signoff-function signoff-early signoff help

all: place

# ==================================================================
# Fragments
# ==================================================================

-include tb/sim.mk
-include tb/scan.mk
-include tb/bist.mk
-include flow/synth.mk
-include flow/pnr.mk
-include flow/route.mk
-include flow/views.mk

# ==================================================================
# Checks
# ==================================================================

check-model:
	$(PYTHON) model/check_model.py

four-state:
	sh scripts/four_state.sh

check-resets:
	$(PYTHON) scripts/reset_fanout.py

check-vt: $(BUILD)/pnr/place.odb
	openroad -no_init -no_splash -exit scripts/check_vt.tcl

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4

signoff-early: $(BUILD)/pnr/place.odb
	signoff run $(CONFIG) --early $(BUILD)/pnr/place.odb

# The whole flow to GDS with its ECO stage, the hand-off views, the
# floorplan picture, the project's own checks and simulations on the
# final netlist, and the full sign-off run, whose figures go to
# runs/signoff.csv
SIGNOFF_CORES ?= 8

signoff: finish views layout-image four-state check_floorplan check-vt scan-sim bist-sim
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record

ci: check-model four-state check-resets unit-ci signoff-function place check_floorplan check-vt signoff-early

test: ci
