# Muggy-CTRC build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
BUILD ?= build

.PHONY: all ci bench docs model signoff help picture

all: help

help:
	@echo "make ci        landing checks: lock, design, bench, mutants, early sign-off, slice to global placement, floorplan check"
	@echo "make bench     RTL testbench through signoff (both levels)"
	@echo "make model     Murphi protocol models (needs rumur; not part of ci)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff and the project's own checks"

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

# Layout picture for the README, drawn from a placed or routed database
PICTURE_ODB ?= $(BUILD)/flow/ctrc_slice/results/asap7/ctrc_slice/base/3_place.odb
PICTURE ?= doc/images/slice_placed.png
picture:
	mkdir -p $(BUILD)/picture
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=$(BUILD)/picture/boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/picture/boxes.txt $(PICTURE) 600
