SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := fms
BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/fms.toml
SIGNOFF_THREADS := 4

# the layout runs in functional mode with scan_en and test_mode left free, so that shift paths get hold repair
LAYOUT_SDC := constraints/fms_flow.sdc

comma := ,
space := $(subst ,, )

# content signatures
# a stage depends on its signature, which is rewritten only when the hash of its input files and settings changes,
# so a stage is redone for new content and never for a new date
SIG_DIR := $(BUILD)/sig

define signature
$(SIG_DIR)/$(1).sig: $(2) FORCE | $(SIG_DIR)
	$$(file >$$@.settings,$(3))
	@sha256sum $(2) $$@.settings | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(SIG_DIR):
	mkdir -p $@

.PHONY: help
help:
	@echo "make synth         synthesis, $(BUILD)/synth/fms.v and its reports"
	@echo "make floorplan     floorplan, then pdn, scan, gpl, stitch and place, each stage on the one before"
	@echo "make place         every stage through detailed placement, $(BUILD)/place/fms.def and fms.v"
	@echo "make layout-check  floorplan and scan targets held against the placed design"
	@echo "make equiv         the placed netlist proved equal to the RTL"
	@echo "make early         early sign-off (constraints, exceptions, taps) on the placed DEF"
	@echo "make early-synth   early sign-off on the synthesized netlist"
	@echo "make bench         sign-off's lock, design and testbench checks"
	@echo "make mutants       sign-off's mutant check of the testbench"
	@echo "make mutant-proofs the proofs that the mutants the testbench leaves change no port"
	@echo "make mutant-proofs-selftest  the same proofs on changes that do reach a port, each of which must fail"
	@echo "                   both take MUTANT_RTL=DIR for another tree's rtl folder and MUTANT_BUILD=DIR"
	@echo "make coverage      sign-off's line and branch coverage of the testbench"
	@echo "make final         every stage through routing, $(BUILD)/final/fms.def, fms.v and fms.gds"
	@echo "make handoff       hand-off views: Liberty and SPEF per corner, LEF, SDC per mode, GDS, netlist, chains"
	@echo "make views         the text views of the hand-off copied into views/"
	@echo "make check-lef     the abstract held to the routed layout: reserved tracks, obstructions, pins"
	@echo "make check-model   each corner's timing model in a top against the flat routed block"
	@echo "make handoff-cases the two view checks on a faulty abstract and a faulty model"
	@echo "make checks        the project's own sign-off scripts on the latest stage"
	@echo "make signoff       the routed layout, its hand-off views, the whole sign-off run and the own scripts"
	@echo "make record        the whole sign-off run, with its figures written to runs/signoff.csv"
	@echo "make eco           release 1.1: the patched copy, its synthesis, the ECO stage on the 1.0 database, final views"
	@echo "make eco-views     the text views of release 1.1 copied into views/release_1_1"
	@echo "make eco-bench     sign-off's lock, design and testbench checks of release 1.1"
	@echo "make eco-mutants   sign-off's mutant check of the release 1.1 testbench"
	@echo "make eco-bench-1.0 the release 1.1 runs on the release 1.0 RTL, where the new ones must fail"
	@echo "make eco-checks    the own sign-off scripts on the ECO layout (also eco-check-lef, eco-check-model)"
	@echo "make signoff-1.0, make signoff-1.1, make signoff-2.0  one release each; make signoff runs all three"
	@echo "make record-1.1    the whole sign-off run of release 1.1, with its figures written to runs/signoff.csv"
	@echo "make grade-synth, grade-place, grade-final, grade-handoff  release 2.0, the 1.2 GHz grade, in build/1g2"
	@echo "make grade-bench, grade-mutants, grade-coverage, grade-early, grade-equiv, grade-layout-check  its checks"
	@echo "make grade-checks, grade-check-lef, grade-check-model, grade-check-pins  own scripts and view checks"
	@echo "make grade-bench-extra  the release 1.1 step runs and the counter test, each as a bench of its own"
	@echo "make grade-counter-proof  the split counter proved equal to a 40-bit sum, and a bad counter that must fail"
	@echo "make interplay-cases  the reset_interplay run on an RTL that tracks descriptors before the first time, at 1.0 ns and 833 ps"
	@echo "make grade-views, grade-pictures  the release 2.0 views copied into views/release_2_0, and the spare picture"
	@echo "make grade-mutant-proofs, grade-mutant-proofs-selftest  the survivor proofs on the release 2.0 RTL, and their bad inputs"
	@echo "make grade-time-1.1  the routed release 1.1 layout timed with the grade's constraints"
	@echo "make signoff-2.0, make record-2.0  sign-off of release 2.0, and its run recorded in runs/signoff.csv"
	@echo "make ci            everything that CI runs, in order, stopping at the first failure"

include flow/config.mk
include tools/flow.mk
include flow/layout.mk
include tools/checks.mk
include flow/eco.mk
include flow/grade.mk

.PHONY: synth
synth: $(BUILD)/synth/fms.v

# sign-off runs
.PHONY: early early-synth bench mutants coverage signoff record ci

early: $(BUILD)/place/fms.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/fms.def -j $(SIGNOFF_THREADS) --out $(BUILD)/early/place

early-synth: $(BUILD)/synth/fms.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/synth

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/coverage

# sequential equivalence of each listed mutant with the RTL, by k-induction
# MUTANT_RTL may name the rtl folder of another tree, MUTANT_PROOFS a subset of the proofs
MUTANT_RTL := rtl
MUTANT_PROOFS :=
MUTANT_BUILD := $(BUILD)/mutant_proofs
MUTANT_CONFIG := tests/mutants/proofs.toml

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs:
	$(PYTHON) tests/mutants/prove.py --config $(MUTANT_CONFIG) --rtl-dir $(MUTANT_RTL) --build $(MUTANT_BUILD) $(MUTANT_PROOFS)

mutant-proofs-selftest:
	$(PYTHON) tests/mutants/prove.py --config $(MUTANT_CONFIG) --selftest --rtl-dir $(MUTANT_RTL) --build $(MUTANT_BUILD)/selftest \
	  $(MUTANT_PROOFS)

# every release that the README lists, each signed off on its own layout
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0 record-1.1 record-2.0
signoff:
	$(MAKE) --no-print-directory signoff-1.0
	$(MAKE) --no-print-directory signoff-1.1
	$(MAKE) --no-print-directory signoff-2.0

# the whole run reads the routed layout, and the own scripts take the typical-corner parasitics of the hand-off
signoff-1.0: final handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory checks CHECK_STAGE=$(BUILD)/final CHECK_SPEF=$(BUILD)/handoff/fms_typical.spef
	$(MAKE) --no-print-directory check-lef
	$(MAKE) --no-print-directory check-model

# release 1.1, the functional ECO on the routed database of release 1.0
signoff-1.1: final handoff
	$(MAKE) --no-print-directory eco
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/eco
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-check-lef
	$(MAKE) --no-print-directory eco-check-model

# release 2.0, the 1.2 GHz speed grade, a layout of its own in the grade's folder
signoff-2.0:
	$(MAKE) --no-print-directory grade-handoff
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/1g2
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-check-lef
	$(MAKE) --no-print-directory grade-check-model
	$(MAKE) --no-print-directory grade-check-pins
	$(MAKE) --no-print-directory interplay-cases

record-2.0:
	$(MAKE) --no-print-directory grade-handoff
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/1g2

record-1.1: final handoff
	$(MAKE) --no-print-directory eco
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/eco

record: final handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/full

ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory coverage
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-mutants
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory layout-check
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory grade-bench
	$(MAKE) --no-print-directory grade-bench-extra
	$(MAKE) --no-print-directory grade-counter-proof
	$(MAKE) --no-print-directory grade-mutants
	$(MAKE) --no-print-directory grade-place
	$(MAKE) --no-print-directory grade-layout-check
	$(MAKE) --no-print-directory grade-early
	$(MAKE) --no-print-directory grade-equiv
