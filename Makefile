SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := fms
BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/fms.toml
SIGNOFF_THREADS := 8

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
	@echo "make eco-bench-1.0 the runs that hold the release 1.1 step tests, on the release 1.0 RTL, where each step test must fail"
	@echo "make eco-checks    the own sign-off scripts on the ECO layout (also eco-check-lef, eco-check-model)"
	@echo "make signoff-1.0, signoff-1.1, signoff-2.0, signoff-2.1, signoff-1.2, signoff-1.3  one release each, by its release run"
	@echo "make signoff       all six releases, in four lanes side by side"
	@echo "make record-1.1    the whole sign-off run of release 1.1, with its figures written to runs/signoff.csv"
	@echo "make grade-synth, grade-place, grade-final, grade-handoff  release 2.0, the 1.2 GHz grade, in build/1g2"
	@echo "make grade-bench, grade-mutants, grade-coverage, grade-early, grade-equiv, grade-layout-check  its checks"
	@echo "make grade-checks, grade-check-lef, grade-check-model, grade-check-pins  own scripts and view checks"
	@echo "make grade-bench-extra  the counter and interplay tests of release 2.0, each as a bench of its own"
	@echo "make grade-counter-proof  the split counter proved equal to a 40-bit sum, and a bad counter that must fail"
	@echo "make interplay-cases  the reset_interplay run on an RTL that tracks descriptors before the first time, at 1.0 ns and 833 ps"
	@echo "make grade-views, grade-pictures  the release 2.0 views copied into views/release_2_0, and the spare picture"
	@echo "make grade-mutant-proofs, grade-mutant-proofs-selftest  the survivor proofs on the release 2.0 RTL, and their bad inputs"
	@echo "make grade-time-1.1  the routed release 1.1 layout timed with the grade's constraints"
	@echo "make signoff-2.0, make record-2.0  sign-off of release 2.0, and its run recorded in runs/signoff.csv"
	@echo "make metal-src, metal-synth, metal-stage, metal-final, metal-handoff  release 2.1, the metal-only ECO, in build/1g2eco"
	@echo "make metal-manifest  the manifest of the released 2.0 layout, written again (by hand only)"
	@echo "make metal-manifest-case  the ECO stage on a 2.0 base with one filler moved, which must stop"
	@echo "make metal-bench, metal-mutants, metal-coverage  sign-off's testbench checks of release 2.1"
	@echo "make metal-bench-2.0, mode3-cases  the mode 3 run on the release 2.0 RTL and on faulty 2.1 RTLs, each must fail"
	@echo "make metal-checks, metal-check-lef, metal-check-model, metal-check-pins  own scripts and view checks"
	@echo "make metal-net-timing, metal-masks  the changed nets timed at SS, TT and FF, and the masks that changed"
	@echo "make metal-crossing, metal-crossing-case  the time crossing at SS, TT and FF against both bounds, and a slowed flag that must fail"
	@echo "make metal-views, metal-pictures  the release 2.1 views copied into views/release_2_1, and the net picture"
	@echo "make signoff-2.1, make record-2.1  sign-off of release 2.1, and its run recorded in runs/signoff.csv"
	@echo "make lp-synth, lp-place, lp-final, lp-handoff  release 1.2, the 1.0 GHz product with its power recovered, in build/lp"
	@echo "make lp-bench, lp-mutants, lp-coverage, lp-early, lp-equiv, lp-layout-check  its checks"
	@echo "make lp-bench-extra, lp-age-case  the row-age group test, and the same test on an RTL with one row compare swapped"
	@echo "make lp-checks, lp-check-lef, lp-check-model, lp-check-pins  own scripts and view checks"
	@echo "make lp-gate-proofs, lp-gate-proofs-selftest  the gated design proved equal to release 1.1 at its ports, and gates that close early"
	@echo "make lp-power      the workload power of a sign-off run by class and by unit (LP_POWER_RUN, LP_POWER_NETLIST)"
	@echo "make lp-step-cts, lp-step-power  one recovery step (LP_STEP=1 to 5) built through the tree and its power estimated"
	@echo "make lp-views, lp-pictures  the release 1.2 views copied into views/release_1_2, and the picture of the macro gates"
	@echo "make signoff-1.2, make record-1.2  sign-off of release 1.2, and its run recorded in runs/signoff.csv"
	@echo "make lp-step5-resized  the cells that the power recovery after the tree resized in release 1.2"
	@echo "make lpeco-src, lpeco-synth, lpeco-stage, lpeco-final, lpeco-handoff  release 1.3, the metal-only ECO on the 1.2 layout, in build/lpeco"
	@echo "make lpeco-base-records  the manifest and layer digests of the released 1.2 layout, written again (by hand only)"
	@echo "make lpeco-base-cases  the ECO stage on a 1.2 base with one filler moved and one with one wire moved, each must stop"
	@echo "make lpeco-decode  the mode decode of the routed 1.2 netlist found by function, and the rewire simulated"
	@echo "make lpeco-bench, lpeco-bench-extra, lpeco-mutants, lpeco-coverage, lpeco-early-synth  release 1.3's testbench checks"
	@echo "make lpeco-bench-1.2, lpeco-mode3-cases  the mode 3 run on the release 1.2 RTL and on faulty 1.3 RTLs, each must fail"
	@echo "make lpeco-checks, lpeco-check-lef, lpeco-check-model, lpeco-check-pins  own scripts and view checks"
	@echo "make lpeco-manifest-after, lpeco-masks  the 1.3 layout against the 1.2 manifest, and the masks that differ from the 1.2 digests"
	@echo "make lpeco-net-timing, lpeco-pictures  the changed nets timed at SS, TT and FF on both layouts, and their picture"
	@echo "make lpeco-crossing, lpeco-crossing-case  the time crossing at SS, TT and FF against both bounds, and a slowed flag that must fail"
	@echo "make crossing-table  the table of the routed crossing of releases 1.3 and 2.1 in runs/"
	@echo "make lpeco-m108-proof, lpeco-m108-proof-selftest  the stage 2 gate survivor proved on the 1.3 RTL, and its bad inputs"
	@echo "make lpeco-views, make signoff-1.3, make record-1.3  the 1.3 views, its sign-off, and its run recorded"
	@echo "make ci            everything that CI runs, in order, stopping at the first failure"

include flow/config.mk
include tools/flow.mk
include flow/layout.mk
include tools/checks.mk
include flow/eco.mk
include flow/grade.mk
include flow/metal_eco.mk
include flow/lp.mk
include flow/lp_step5.mk
include flow/lp_proofs.mk
include flow/lp_eco.mk
include flow/lp_eco_proofs.mk
include flow/ci.mk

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
# Each level is judged by its release run, which is the whole run with the release bars: mutants
# counted by the design's own runs alone, and no item pending. The copies of the tree are made first,
# one after another, because releases read each other's copies. The releases then run in four lanes
# side by side, each lane in order, and each lane's output is printed when it ends. The last two
# lanes start once the release 1.2 layout, which both read, is built.
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-1.2 signoff-1.2-layout signoff-1.2-proofs signoff-1.3 \
  signoff-1.3-layout signoff-1.3-function record-1.1 record-2.0 record-2.1 record-1.2 record-1.3 signoff-sources \
  signoff-lane-1 signoff-lane-2 signoff-lane-3 signoff-lane-4 signoff-lp-layout
SIGNOFF_SOURCES := eco-src grade-src metal-src lp-src lpeco-src

signoff:
	$(MAKE) --no-print-directory signoff-sources
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse signoff-lane-1 signoff-lane-2 signoff-lane-3 signoff-lane-4

signoff-sources:
	$(foreach source,$(SIGNOFF_SOURCES),$(MAKE) --no-print-directory $(source) &&) true

signoff-lane-1:
	$(MAKE) --no-print-directory -j1 signoff-1.0
	$(MAKE) --no-print-directory -j1 signoff-1.1
	$(MAKE) --no-print-directory -j1 signoff-1.3-function

signoff-lane-2:
	$(MAKE) --no-print-directory -j1 signoff-2.0
	$(MAKE) --no-print-directory -j1 signoff-2.1
	$(MAKE) --no-print-directory -j1 signoff-1.2-proofs

signoff-lp-layout:
	$(MAKE) --no-print-directory -j1 lp-handoff

signoff-lane-3: signoff-lp-layout
	$(MAKE) --no-print-directory -j1 signoff-1.2-layout

signoff-lane-4: signoff-lp-layout
	$(MAKE) --no-print-directory -j1 signoff-1.3-layout

# the whole run reads the routed layout, and the own scripts take the typical-corner parasitics of the hand-off
signoff-1.0: final handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory checks CHECK_STAGE=$(BUILD)/final CHECK_SPEF=$(BUILD)/handoff/fms_typical.spef
	$(MAKE) --no-print-directory check-lef
	$(MAKE) --no-print-directory check-model

# release 1.1, the functional ECO on the routed database of release 1.0
signoff-1.1: final handoff
	$(MAKE) --no-print-directory eco
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/eco
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-check-lef
	$(MAKE) --no-print-directory eco-check-model
	$(MAKE) --no-print-directory eco-bench-1.0

# release 2.0, the 1.2 GHz speed grade, a layout of its own in the grade's folder
signoff-2.0:
	$(MAKE) --no-print-directory grade-handoff
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/1g2
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-check-lef
	$(MAKE) --no-print-directory grade-check-model
	$(MAKE) --no-print-directory grade-check-pins
	$(MAKE) --no-print-directory interplay-cases

# release 2.1, mode 3 as a metal-only ECO on the routed release 2.0 layout
signoff-2.1:
	$(MAKE) --no-print-directory metal-synth
	$(MAKE) --no-print-directory metal-handoff
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/1g2eco
	$(MAKE) --no-print-directory metal-checks
	$(MAKE) --no-print-directory metal-check-lef
	$(MAKE) --no-print-directory metal-check-model
	$(MAKE) --no-print-directory metal-check-pins
	$(MAKE) --no-print-directory metal-manifest-case
	$(MAKE) --no-print-directory metal-masks
	$(MAKE) --no-print-directory metal-net-timing
	$(MAKE) --no-print-directory metal-crossing
	$(MAKE) --no-print-directory metal-crossing-case
	$(MAKE) --no-print-directory metal-bench-2.0
	$(MAKE) --no-print-directory mode3-cases

# release 1.2, the 1.0 GHz product with its power recovered, a layout of its own in build/lp
signoff-1.2: signoff-1.2-layout signoff-1.2-proofs

signoff-1.2-layout:
	$(MAKE) --no-print-directory lp-handoff
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/lp
	$(MAKE) --no-print-directory lp-checks
	$(MAKE) --no-print-directory lp-check-lef
	$(MAKE) --no-print-directory lp-check-model
	$(MAKE) --no-print-directory lp-check-pins
	$(MAKE) --no-print-directory lp-power

# the tests and proofs of release 1.2 that need no layout
signoff-1.2-proofs:
	$(MAKE) --no-print-directory lp-bench-extra
	$(MAKE) --no-print-directory lp-age-case
	$(MAKE) --no-print-directory lp-gate-proofs
	$(MAKE) --no-print-directory lp-gate-proofs-selftest

# release 1.3, mode 3 as a metal-only ECO on the routed release 1.2 layout
signoff-1.3: signoff-1.3-layout signoff-1.3-function

signoff-1.3-layout:
	$(MAKE) --no-print-directory lpeco-synth
	$(MAKE) --no-print-directory lpeco-handoff
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/lpeco
	$(MAKE) --no-print-directory lpeco-checks
	$(MAKE) --no-print-directory lpeco-check-lef
	$(MAKE) --no-print-directory lpeco-check-model
	$(MAKE) --no-print-directory lpeco-check-pins
	$(MAKE) --no-print-directory lpeco-base-cases
	$(MAKE) --no-print-directory lpeco-manifest-after
	$(MAKE) --no-print-directory lpeco-masks
	$(MAKE) --no-print-directory lpeco-decode
	$(MAKE) --no-print-directory lpeco-net-timing
	$(MAKE) --no-print-directory lpeco-crossing
	$(MAKE) --no-print-directory lpeco-crossing-case

# the tests of release 1.3 that need no layout
signoff-1.3-function:
	$(MAKE) --no-print-directory lpeco-bench-extra
	$(MAKE) --no-print-directory lpeco-bench-1.2
	$(MAKE) --no-print-directory lpeco-mode3-cases

record-1.3:
	$(MAKE) --no-print-directory lpeco-synth
	$(MAKE) --no-print-directory lpeco-handoff
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/lpeco

record-1.2:
	$(MAKE) --no-print-directory lp-handoff
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/lp

record-2.1:
	$(MAKE) --no-print-directory metal-synth
	$(MAKE) --no-print-directory metal-handoff
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/1g2eco

record-2.0:
	$(MAKE) --no-print-directory grade-handoff
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/1g2

record-1.1: final handoff
	$(MAKE) --no-print-directory eco
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/eco

record: final handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/full
