# Release 1.1: a functional ECO on the routed database of release 1.0
# The released sources stay as they are and rebuild release 1.0. The change is a patch that is
# applied to a copy of the tree, whose synthesis gives the cones that the ECO stage brings into
# the routed 1.0 database. The copy's own make then builds the final views of the ECO layout
# into the ECO folder, with the same rules as for release 1.0.
ECO_BUILD := $(BUILD)/eco
ECO_ABS = $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) eco/runs.patch
ECO_TREE := Makefile design.json constraints doc eco flow model rtl scripts signoff sram tb tests tools views
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_ABS) LAYOUT_BUILD=$(ECO_ABS)
ECO_TIMING = $(foreach run,$(TIMING_RUNS),$(ECO_ABS)/final/$(run)/timing.txt)
ECO_FINAL = $(ECO_ABS)/final/fms.gds $(ECO_ABS)/final/fms.png $(ECO_ABS)/final/fms.spef
ECO_SIGNOFF_CONFIG := signoff/fms_eco.toml

.PHONY: eco eco-src eco-synth eco-route eco-final eco-handoff eco-views eco-checks eco-check-lef eco-check-model \
  eco-bench eco-mutants eco-bench-1.0 eco-mutant-proofs eco-mutant-proofs-selftest

# the patched copy, made again whenever a file of the tree or the patch changes
$(ECO_BUILD)/src.sig: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; find $(ECO_TREE) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(ECO_SRC): inputs changed"; fi

$(ECO_SRC)/.patched: $(ECO_BUILD)/src.sig
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_TREE) | tar -xf - -C $(ECO_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(abspath $(patch)) &&) true
	touch $@

eco-src: $(ECO_SRC)/.patched

eco-synth: eco-src
	$(ECO_MAKE) synth

# the cones that the patch changes, cut where the routed netlist already has the function
$(ECO_BUILD)/cones/changes.json: $(ECO_BUILD)/synth/fms.v $(BUILD)/final/fms.v scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/final/fms.v --new $(ECO_BUILD)/synth/fms.v \
	  $(foreach lib,$(SYNTH_LIBS),--liberty $(lib)) --hold scan_en=0 --skip-port 'scan_out.*' \
	  --output $@ > $(@D)/cones.log 2>&1 || { tail -n 20 $(@D)/cones.log; exit 1; }
	@grep '^eco_cones:' $(@D)/cones.log

# the ECO stage on the routed database of release 1.0
ECO_SETTINGS = $(ROUTE_SETTINGS) SCAN_CHAIN_LIMIT

$(ECO_BUILD)/stage/inputs.sig: $(ECO_BUILD)/cones/changes.json $(BUILD)/final/fms.odb $(BUILD)/stitch/chains.txt \
  flow/eco.tcl layout-force
	$(call layout_signature,$(ECO_BUILD)/cones/changes.json $(BUILD)/final/fms.odb $(BUILD)/stitch/chains.txt \
	  $(ECO_SRC)/constraints/fms_flow.sdc flow/eco.tcl $(BACKEND_COMMON),$(ECO_SETTINGS))

$(ECO_BUILD)/stage/fms.odb: $(ECO_BUILD)/stage/inputs.sig
	$(call layout_run,flow/eco.tcl,$(@D),$(BUILD)/final/fms.odb,ECO_CHANGES=$(abspath $(ECO_BUILD)/cones/changes.tcl) \
	  ECO_CHAINS=$(abspath $(BUILD)/stitch/chains.txt) LAYOUT_SDC=$(abspath $(ECO_SRC)/constraints/fms_flow.sdc))
	@grep -E '^eco:' $(@D)/stage.log | grep -v 'clocked by' || true
	@mkdir -p $(ECO_BUILD)/stitch
	cp $(@D)/chains.txt $(ECO_BUILD)/stitch/chains.txt

eco-route: eco-synth
	$(MAKE) --no-print-directory $(ECO_BUILD)/stage/fms.odb

# final views, timing and hand-off of the ECO layout, by the copy's own rules
# the cells that the ECO added, alone beside the macros
$(ECO_BUILD)/final/fms_added.png: $(ECO_BUILD)/final/fms.def $(BUILD)/final/fms.def scripts/eco_picture.tcl
	{ sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(BUILD)/final/fms.def | grep -oE '^ +- [^ ]+ ' | sort -u \
	    > $(ECO_BUILD)/final/start_cells.txt; \
	  sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $< | grep -oE '^ +- [^ ]+ ' | sort -u \
	    | comm -13 $(ECO_BUILD)/final/start_cells.txt - \
	    | sed 's/^ *- //; s/ $$//' | grep -v '^ECO_FILLER_' > $(ECO_BUILD)/final/added_cells.txt; }
	PICTURE_DEF=$(abspath $<) PICTURE_CELLS=$(abspath $(ECO_BUILD)/final/added_cells.txt) PICTURE_IMAGE=$(abspath $@) \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/eco_picture.tcl \
	  > $(ECO_BUILD)/final/added_picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/final/added_picture.log; exit 1; }

eco-final: eco-route
	$(ECO_MAKE) $(ECO_ABS)/rules/mfg_rules.tcl
	$(ECO_MAKE) ROUTED_DB=$(ECO_ABS)/stage/fms.odb $(ECO_FINAL)
	$(MAKE) --no-print-directory $(ECO_BUILD)/final/fms_added.png
	@$(ECO_MAKE) -s -O -j $(words $(TIMING_RUNS)) ROUTED_DB=$(ECO_ABS)/stage/fms.odb $(ECO_TIMING)

eco-handoff: eco-final
	$(ECO_MAKE) ROUTED_DB=$(ECO_ABS)/stage/fms.odb handoff

eco: eco-handoff

# the text views of release 1.1
eco-views: eco-handoff
	mkdir -p views/release_1_1
	$(foreach view,$(COMMITTED_VIEWS),cp $(ECO_BUILD)/handoff/$(view) views/release_1_1/$(view);)

# the project's own sign-off scripts and both view checks on the ECO layout
eco-checks: eco-handoff
	GIT_DIR=$(abspath .git) $(ECO_MAKE) checks CHECK_STAGE=$(ECO_ABS)/final CHECK_SPEF=$(ECO_ABS)/handoff/fms_typical.spef

eco-check-lef: eco-handoff
	$(ECO_MAKE) check-lef

eco-check-model: eco-handoff
	$(ECO_MAKE) check-model

# the ECO's testbench and mutants need only the patched copy
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/eco-bench

eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/eco-mutants

# sign-off reads the copy through a design file whose paths start at the project's root
$(ECO_SRC)/design.root.json: $(ECO_SRC)/.patched scripts/root_design.py
	$(PYTHON) scripts/root_design.py --design $(ECO_SRC)/design.json --tree $(ECO_SRC) --output $@

eco-src: $(ECO_SRC)/design.root.json

# The runs that hold the ECO's step tests, on the RTL and constraints of release 1.0. Each step test
# must fail, and the release 1.0 test ahead of it in the same run must pass.
ECO_OLD := $(BUILD)/eco-old-rtl
ECO_STEP_TESTS := step_back step_ages step_shift step_reset step_far
eco-bench-1.0: eco-src
	rm -rf $(ECO_OLD) $(BUILD)/ci/eco-bench-1.0
	mkdir -p $(ECO_OLD) $(BUILD)/ci
	tar -cf - -C $(ECO_SRC) . | tar -xf - -C $(ECO_OLD)
	rm -rf $(ECO_OLD)/rtl $(ECO_OLD)/constraints
	cp -r rtl constraints $(ECO_OLD)/
	$(PYTHON) scripts/root_design.py --design $(ECO_OLD)/design.json --tree $(ECO_OLD) \
	  $(foreach test,$(ECO_STEP_TESTS),--keep-test $(test)) --output $(ECO_OLD)/design.root.json
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only design,bench -D tree=$(ECO_OLD) -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/ci/eco-bench-1.0 > $(BUILD)/ci/eco-bench-1.0.log 2>&1 || true
	@awk -v steps="$(ECO_STEP_TESTS)" ' \
	  function close_test() { \
	    if (test == "") return; \
	    failed = errors == "" || errors > 0; \
	    if (test in step) { seen[test] = 1; if (failed) caught++; else missed++ } \
	    else if (failed) broken++; else kept++; \
	    if (failed) print run ": " test " fails on the release 1.0 RTL, " (first == "" ? "with no error printed" : first); \
	    else print run ": " test " passes on the release 1.0 RTL"; \
	    test = "" \
	  } \
	  BEGIN { total = split(steps, names, " "); for (i = 1; i <= total; i++) step[names[i]] = 1 } \
	  FNR == 1 { close_test(); run = FILENAME; sub(/.*\/run\./, "", run); sub(/\.log$$/, "", run) } \
	  /^STAT part / { close_test(); test = $$3; sub(/,$$/, "", test); errors = ""; first = "" } \
	  /^BENCH ERROR/ && test != "" && first == "" { first = $$0 } \
	  test != "" && index($$0, "STAT checks " test ": ") == 1 { errors = $$(NF - 1) } \
	  END { \
	    close_test(); \
	    for (name in step) if (!(name in seen)) { print "eco-bench-1.0: no run holds " name; missed++ } \
	    printf "eco-bench-1.0: %d of %d step tests fail on the release 1.0 RTL, %d tests ahead of them pass and %d fail\n", \
	      caught, total, kept, broken; \
	    exit !(caught == total && missed == 0 && broken == 0) \
	  }' $(BUILD)/ci/eco-bench-1.0/bench/run.*.log

# the proofs of the surviving mutants on the release 1.1 RTL
eco-mutant-proofs: eco-src
	$(MAKE) --no-print-directory mutant-proofs MUTANT_RTL=$(ECO_SRC)/rtl MUTANT_BUILD=$(BUILD)/mutant_proofs_1_1

eco-mutant-proofs-selftest: eco-src
	$(MAKE) --no-print-directory mutant-proofs-selftest MUTANT_RTL=$(ECO_SRC)/rtl MUTANT_BUILD=$(BUILD)/mutant_proofs_1_1
