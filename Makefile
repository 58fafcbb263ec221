# Muggy-CTRC build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
BUILD ?= build

.PHONY: all ci flow-ci-top bench docs model signoff help picture

all: help

help:
	@echo "make ci        landing checks: lock, design, bench, mutants, early sign-off, slice to global placement, floorplan check"
	@echo "make bench     RTL testbench through signoff (both levels)"
	@echo "make model     Murphi protocol models (needs rumur; not part of ci)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff and the project's own checks"
	@echo "make handoff   hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chain order) in build/handoff"

# Landing checks. Each signoff run gets its own folder, since a run empties it.
CI_OUT = $(BUILD)/ci
CI_SLICE_ODB = $(BUILD)/flow/ci/ctrc_slice/results/asap7/ctrc_slice/base/3_3_place_gp.odb
CI_TOP_SYNTH = $(BUILD)/flow/ci/ctrc_top/results/asap7/ctrc_top/base/1_2_yosys.v

ci: docs
	@echo "ci: function checks of the top (lock, design, bench, coverage, mutants)"
	$(SIGNOFF) run signoff/ctrc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function
	@echo "ci: function checks of the slice (lock, design, bench, coverage)"
	$(SIGNOFF) run signoff/ctrc_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/slice-function
	@echo "ci: the flow's content stamps, on a copy of the checkout"
	python3 scripts/test_flow_stamp.py
	@echo "ci: the short-edge gap check on drawn layouts, good and bad"
	$${PYTHON_EXE:-python3} scripts/test_short_edge_gaps.py
	@echo "ci: the scan session against the tester protocol of the scan exceptions"
	$(MAKE) --no-print-directory check-scan-protocol
	@echo "ci: slice through global placement, with its constraints and floorplan checked"
	$(MAKE) --no-print-directory flow-ci
	@echo "ci: early sign-off of the placed slice"
	$(SIGNOFF) run signoff/ctrc_slice.toml --early $(CI_SLICE_ODB) --out $(CI_OUT)/slice-early
	@echo "ci: top synthesis against the slice's early abstract, and its early sign-off"
	$(MAKE) --no-print-directory flow-ci-top
	$(SIGNOFF) run signoff/ctrc_top.toml --early $(CI_TOP_SYNTH) -D slice_views=$(BUILD)/flow/ci/ctrc_slice/abstract --out $(CI_OUT)/top-early
	@echo "ci: done"

# The slice's views from its globally placed database, then the top's synthesis against them
flow-ci-top:
	$(MAKE) --no-print-directory FLOW_BUILD=$(CURDIR)/$(BUILD)/flow/ci SLICE_VIEW_STAGE=3_3_place_gp flow-slice-abstract
	$(MAKE) --no-print-directory FLOW_BUILD=$(CURDIR)/$(BUILD)/flow/ci flow-top-synth

# Sign-off groups on the sources alone
bench:
	$(SIGNOFF) run signoff/ctrc_top.toml --only lock,design,bench
	$(SIGNOFF) run signoff/ctrc_slice.toml --only lock,design,bench

# Documents parse without errors
docs:
	@for file in doc/*.rst runs/*.rst; do \
	  echo "docs: $$file"; \
	  python3 -m docutils --halt=warning "$$file" /dev/null || exit 1; \
	done

-include model/murphi/model.mk
-include flow/flow.mk
-include scripts/signoff.mk
-include scripts/gate.mk
-include scripts/scan_protocol.mk
-include scripts/handoff.mk

# Layout picture for the README: the top with each slice drawn from its own layout
PICTURE_STAGE ?= 6_final
PICTURE_ODB ?= $(BUILD)/flow/ctrc_top/results/asap7/ctrc_top/eco/$(PICTURE_STAGE).odb
PICTURE_SLICE_ODB ?= $(BUILD)/flow/ctrc_slice/results/asap7/ctrc_slice/base/6_final.odb
PICTURE ?= doc/images/ctrc_top.png
picture:
	mkdir -p $(BUILD)/picture
	LAYOUT_ODB=$(PICTURE_SLICE_ODB) LAYOUT_BOXES=$(BUILD)/picture/slice.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=$(BUILD)/picture/top.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/picture/top.txt $(PICTURE) 700 ctrc_slice=$(BUILD)/picture/slice.txt
