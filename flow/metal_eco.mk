# Release 2.1: sampling mode 3 as a metal-only ECO on the routed release 2.0 layout
# The 2.1 tree is the grade's tree with its own patch, which changes the RTL, the model and the
# testbench; its synthesis serves only the equivalence check. The ECO stage starts from the routed
# 2.0 DEF, which must match the committed manifest of the released layout, moves the pins that
# the rewire list names, routes the changed nets below the frozen layers with every other net held,
# and splices their wiring into the 2.0 DEF. The copy's own make then builds the final views.
METAL_BUILD := $(BUILD)/1g2eco
METAL_ABS = $(abspath $(METAL_BUILD))
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := eco/mode3.patch eco/crossing.patch
METAL_REWIRE := eco/mode3_rewire.tcl
METAL_MANIFEST := views/release_2_0/layout_manifest.txt.xz
METAL_BASE := $(GRADE_BUILD)/final/fms.def
METAL_LAYERS := M2-M5
METAL_THREADS := 8
METAL_MAKE = $(MAKE) --no-print-directory -C $(METAL_SRC) BUILD=$(METAL_ABS) LAYOUT_BUILD=$(METAL_ABS)
METAL_FINAL = $(METAL_ABS)/final/fms.gds $(METAL_ABS)/final/fms.png $(METAL_ABS)/final/fms.spef
METAL_TIMING = $(foreach run,$(TIMING_RUNS),$(METAL_ABS)/final/$(run)/timing.txt)
METAL_SIGNOFF_CONFIG := signoff/fms_1g2_eco.toml
METAL_MANIFEST_CASE := tests/cases/manifest_filler_moved.sed

# nets whose paths the run record compares: the changed nets and the outputs of the two terms
METAL_TIMING_NETS := net264 net265 mode3_tie_high _05763_ _05726_
# and the class rule register, whose limit and shift bits start the compare paths into the counters
METAL_TIMING_FROM := u_decide.rule*

.PHONY: metal-src metal-synth metal-stage metal-final metal-handoff metal-views metal-checks metal-check-lef \
  metal-check-model metal-check-pins metal-bench metal-mutants metal-coverage metal-bench-2.0 metal-net-timing \
  metal-manifest metal-manifest-case metal-masks metal-pictures mode3-cases metal-mode3-case metal-crossing \
  metal-crossing-case crossing-table

$(METAL_BUILD)/src.sig: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; find $(ECO_TREE) $(GRADE_OVERLAY) $(METAL_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(METAL_SRC): inputs changed"; fi

$(METAL_SRC)/.made: $(METAL_BUILD)/src.sig
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - $(ECO_TREE) | tar -xf - -C $(METAL_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(abspath $(patch)) &&) true
	tar -cf - -C $(GRADE_OVERLAY) . | tar -xf - -C $(METAL_SRC)
	$(foreach patch,$(METAL_PATCHES),patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(abspath $(patch)) &&) true
	touch $@

$(METAL_SRC)/design.full.json: $(METAL_SRC)/.made scripts/root_design.py
	$(PYTHON) scripts/root_design.py --design $(METAL_SRC)/design.json --tree $(METAL_SRC) --output $@

metal-src: $(METAL_SRC)/design.full.json

# the resynthesized 2.1 netlist, against which sign-off proves the ECO layout
metal-synth: metal-src
	$(METAL_MAKE) synth

# the committed manifest of the released 2.0 layout, written again only by hand
metal-manifest: grade-final
	$(PYTHON) scripts/layout_manifest.py --def $(METAL_BASE) --manifest $(METAL_MANIFEST) --write \
	  --source "the routed release 2.0 DEF (make grade-final)"

# the ECO stage
$(METAL_BUILD)/stage/inputs.sig: $(METAL_BASE) $(METAL_MANIFEST) $(METAL_REWIRE) flow/metal_eco.tcl flow/def_to_db.tcl \
  scripts/layout_manifest.py scripts/splice_nets.py layout-force
	$(call layout_signature,$(METAL_BASE) $(METAL_MANIFEST) $(METAL_REWIRE) flow/metal_eco.tcl flow/def_to_db.tcl \
	  scripts/layout_manifest.py scripts/splice_nets.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),METAL_LAYERS METAL_THREADS)

$(METAL_BUILD)/stage/fms.odb: $(METAL_BUILD)/stage/inputs.sig
	@rm -f $@ $(@D)/fms.def
	$(PYTHON) scripts/layout_manifest.py --def $(METAL_BASE) --manifest $(METAL_MANIFEST) | tee $(@D)/manifest.log
	THREADS=$(METAL_THREADS) ECO_BASE_DEF=$(abspath $(METAL_BASE)) ECO_REWIRE=$(abspath $(METAL_REWIRE)) \
	  ECO_LAYERS=$(METAL_LAYERS) STAGE_DIR=$(abspath $(@D)) $(PNR) -exit flow/metal_eco.tcl > $(@D)/stage.log 2>&1 \
	  || { tail -n 30 $(@D)/stage.log; echo "$(@D): failed, see $(@D)/stage.log"; exit 1; }
	@grep -E '^eco:' $(@D)/stage.log
	$(PYTHON) scripts/splice_nets.py --base $(METAL_BASE) --routed $(@D)/routed.def --nets $(@D)/nets.txt \
	  --pins-last VDD VSS --output $(@D)/fms.def
	INPUT_DEF=$(abspath $(@D)/fms.def) STAGE_DIR=$(abspath $(@D)) $(PNR) -exit flow/def_to_db.tcl > $(@D)/db.log 2>&1 \
	  || { tail -n 30 $(@D)/db.log; exit 1; }

metal-stage: metal-src grade-final
	$(MAKE) --no-print-directory $(METAL_BUILD)/stage/fms.odb

# The stage run on a base with one filler moved, which must stop at the manifest. It runs in a
# folder of its own, so the stage's own result is untouched.
METAL_CASE_DIR := $(METAL_BUILD)/cases/filler_moved
metal-manifest-case: grade-final
	@rm -rf $(METAL_CASE_DIR)
	@mkdir -p $(METAL_CASE_DIR)/base $(METAL_CASE_DIR)/stage
	sed -f $(METAL_MANIFEST_CASE) $(METAL_BASE) > $(METAL_CASE_DIR)/base/fms.def
	@if cmp -s $(METAL_BASE) $(METAL_CASE_DIR)/base/fms.def; then echo "metal-manifest-case: the case changes nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory $(METAL_CASE_DIR)/stage/fms.odb METAL_BASE=$(METAL_CASE_DIR)/base/fms.def \
	    METAL_BUILD=$(METAL_CASE_DIR) > $(METAL_CASE_DIR)/make.log 2>&1; then \
	  echo "metal-manifest-case: the stage ran on a base with a moved filler"; exit 1; fi
	@grep '^manifest:' $(METAL_CASE_DIR)/make.log
	@if test -e $(METAL_CASE_DIR)/stage/routed.def; then echo "metal-manifest-case: the router ran"; exit 1; fi
	@grep -q '^manifest: MISMATCH' $(METAL_CASE_DIR)/make.log \
	  && echo "metal-manifest-case: the stage stopped at the manifest, as it must"

# final views, timing and hand-off of the ECO layout, by the copy's own rules
$(METAL_BUILD)/spares/spares.txt: $(GRADE_BUILD)/spares/spares.txt
	@mkdir -p $(@D)
	cp $< $@

$(METAL_BUILD)/stitch/chains.txt: $(GRADE_BUILD)/stitch/chains.txt
	@mkdir -p $(@D)
	cp $< $@

metal-final: metal-stage
	$(METAL_MAKE) $(METAL_ABS)/rules/mfg_rules.tcl
	$(METAL_MAKE) ROUTED_DB=$(METAL_ABS)/stage/fms.odb $(METAL_FINAL)
	@$(METAL_MAKE) -s -O -j $(words $(TIMING_RUNS)) ROUTED_DB=$(METAL_ABS)/stage/fms.odb $(METAL_TIMING)

metal-handoff: metal-final $(METAL_BUILD)/spares/spares.txt $(METAL_BUILD)/stitch/chains.txt
	$(METAL_MAKE) ROUTED_DB=$(METAL_ABS)/stage/fms.odb handoff

# the text views of release 2.1
metal-views: metal-handoff
	mkdir -p views/release_2_1
	$(foreach view,$(COMMITTED_VIEWS) spares.txt,cp $(METAL_BUILD)/handoff/$(view) views/release_2_1/$(view);)

# the project's own sign-off scripts and the view checks on the ECO layout
metal-checks: metal-handoff
	GIT_DIR=$(abspath .git) $(METAL_MAKE) checks CHECK_STAGE=$(METAL_ABS)/final CHECK_SPEF=$(METAL_ABS)/handoff/fms_typical.spef

metal-check-lef: metal-handoff
	$(METAL_MAKE) check-lef

metal-check-model: metal-handoff
	$(METAL_MAKE) check-model

metal-check-pins: metal-handoff
	@test -s $(METAL_BUILD)/handoff/fms.lef || { echo "missing input: $(METAL_BUILD)/handoff/fms.lef"; exit 1; }
	$(PYTHON) scripts/compare_pins.py --reference views/fms.lef --abstract $(METAL_BUILD)/handoff/fms.lef

# The time crossing on the ECO layout at SS, TT and FF, against the 2.1 tree's bound of one clk period
# and against the released bound of one tb_clk period, and the case that the tree's bound must fail.
METAL_CROSSING = $(METAL_MAKE) -f Makefile -f $(abspath flow/crossing_timing.mk) CROSSING_SCRIPT=$(abspath flow/crossing_timing.tcl)

metal-crossing: metal-final
	$(METAL_CROSSING) CROSSING_DIR=$(METAL_ABS)/crossing/clk_bound crossing-timing
	$(METAL_CROSSING) CROSSING_DIR=$(METAL_ABS)/crossing/tb_clk_bound CROSSING_BOUND_CLOCK=tb_clk crossing-timing

metal-crossing-case: metal-final
	$(call crossing_case,$(METAL_CROSSING),$(METAL_ABS)/crossing)

# the routed crossing of releases 1.3 and 2.1, as a table for the run records, from the reports of
# make lpeco-crossing and make metal-crossing
crossing-table:
	$(PYTHON) scripts/crossing_table.py --layout 1.3 $(LPECO_BUILD)/crossing/clk_bound $(LPECO_BUILD)/crossing/tb_clk_bound \
	  --layout 2.1 $(METAL_BUILD)/crossing/clk_bound $(METAL_BUILD)/crossing/tb_clk_bound --output runs/time_crossing_arrivals.rst

# The wire into the time-valid flag's first stage set to 1.5 ns. The released bound must pass it and
# the tree's bound of one clk period must fail it.
CROSSING_CASE := u_timebase.u_valid_sync.stage1* 1500
define crossing_case
	$(1) CROSSING_DIR=$(2)/case_tb_clk CROSSING_BOUND_CLOCK=tb_clk CROSSING_WIRE_DELAY="$(CROSSING_CASE)" $(2)/case_tb_clk/func/slow/crossing.log
	@rm -rf $(2)/case_clk
	@$(1) CROSSING_DIR=$(2)/case_clk CROSSING_WIRE_DELAY="$(CROSSING_CASE)" $(2)/case_clk/func/slow/crossing.log; \
	  if grep -q ', 1 over the bound$$' $(2)/case_clk/func/slow/stage.log; then \
	    echo "crossing case: the bound of one clk period fails the slowed flag, as it must"; \
	  else echo "crossing case: the bound of one clk period did not fail the slowed flag"; exit 1; fi
endef

# timing through the changed nets at SS, TT and FF, on the 2.0 layout and on the ECO layout
metal-net-timing: metal-final
	$(MAKE) --no-print-directory -C $(GRADE_SRC) BUILD=$(GRADE_ABS) LAYOUT_BUILD=$(GRADE_ABS) -f Makefile \
	  -f $(abspath flow/metal_timing.mk) NET_TIMING_SCRIPT=$(abspath flow/net_timing.tcl) \
	  NET_TIMING_NETS="$(METAL_TIMING_NETS)" NET_TIMING_FROM="$(METAL_TIMING_FROM)" \
	  NET_TIMING_DIR=$(METAL_ABS)/net_timing/release_2_0 net-timing
	$(METAL_MAKE) -f Makefile -f $(abspath flow/metal_timing.mk) NET_TIMING_SCRIPT=$(abspath flow/net_timing.tcl) \
	  ROUTED_DB=$(METAL_ABS)/stage/fms.odb NET_TIMING_NETS="$(METAL_TIMING_NETS)" NET_TIMING_FROM="$(METAL_TIMING_FROM)" \
	  NET_TIMING_DIR=$(METAL_ABS)/net_timing/release_2_1 net-timing

# the masks that the ECO changes, from a layer-by-layer comparison of the 2.0 and 2.1 GDS
metal-masks: metal-final
	$(PYTHON) scripts/gds_layers.py --before $(GRADE_BUILD)/final/fms.gds --after $(METAL_BUILD)/final/fms.gds \
	  --tech $(KLAYOUT_TECH) --output $(METAL_BUILD)/final/masks.txt
	@cat $(METAL_BUILD)/final/masks.txt

# testbench, coverage and mutants need only the copy
metal-bench: metal-src
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/1g2eco-bench

metal-coverage: metal-src
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/1g2eco-coverage

metal-mutants: metal-src
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/1g2eco-mutants

# the changed nets with the cells around them
METAL_PICTURE_NETS := mode3_tie_high net264
$(METAL_BUILD)/final/fms_nets.png: $(METAL_BUILD)/final/fms.def scripts/net_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_NETS="$(METAL_PICTURE_NETS)" PICTURE_MARGIN=2 PICTURE_IMAGE=$(abspath $@) \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/net_picture.tcl \
	  > $(METAL_BUILD)/final/nets_picture.log 2>&1 || { tail -n 20 $(METAL_BUILD)/final/nets_picture.log; exit 1; }

metal-pictures: metal-final
	$(MAKE) --no-print-directory $(METAL_BUILD)/final/fms_nets.png
	cp $(METAL_BUILD)/final/fms_nets.png runs/fms_1g2_eco_nets.png

# The run that holds the mode 3 test, on the release 2.0 RTL and on four faulty 2.1 RTLs, each in a
# copy of the 2.1 tree with the 2.1 model and bench. The mode 3 test must fail in each, and the test
# ahead of it in the same run must pass.
METAL_OLD := $(METAL_BUILD)/rtl-2.0
METAL_CASES := $(wildcard tests/cases/mode3_*.sed)
METAL_CASE_WORK := $(METAL_BUILD)/mode3_cases

# $(call metal_mode3_run,tree copy,label)
define metal_mode3_run
	$(PYTHON) scripts/root_design.py --design $(1)/design.json --tree $(1) --keep-test mode3 --output $(1)/design.full.json
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --only design,bench -D tree=$(1) -j $(SIGNOFF_THREADS) \
	  --out $(1)-bench > $(1)-bench.log 2>&1 || true
	@awk -v failing=mode3 -v label=$(2) -f scripts/bench_parts.awk $(1)-bench/bench/run.*.log
endef

metal-bench-2.0: metal-src grade-src
	rm -rf $(METAL_OLD) $(METAL_OLD)-bench
	mkdir -p $(METAL_OLD)
	tar -cf - -C $(METAL_SRC) . | tar -xf - -C $(METAL_OLD)
	rm -rf $(METAL_OLD)/rtl
	cp -r $(GRADE_SRC)/rtl $(METAL_OLD)/
	$(call metal_mode3_run,$(METAL_OLD),metal-bench-2.0)

mode3-cases: metal-src
	@test -n "$(METAL_CASES)" || { echo "mode3-cases: no case in tests/cases"; exit 1; }
	@rm -rf $(METAL_CASE_WORK)
	@mkdir -p $(METAL_CASE_WORK)
	@status=0; \
	for case in $(METAL_CASES); do \
	  name=$$(basename $$case .sed); tree=$(METAL_CASE_WORK)/$$name; \
	  mkdir -p $$tree; tar -cf - -C $(METAL_SRC) . | tar -xf - -C $$tree; \
	  sed -f $$case $(METAL_SRC)/rtl/fms_decide.sv > $$tree/rtl/fms_decide.sv; \
	  if cmp -s $(METAL_SRC)/rtl/fms_decide.sv $$tree/rtl/fms_decide.sv; then \
	    echo "mode3-cases: $$name changes nothing"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory metal-mode3-case METAL_CASE_TREE=$$tree METAL_CASE_NAME=$$name || status=1; \
	done; \
	exit $$status

metal-mode3-case:
	$(call metal_mode3_run,$(METAL_CASE_TREE),$(METAL_CASE_NAME))
