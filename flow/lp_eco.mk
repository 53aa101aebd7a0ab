# Release 1.3: sampling mode 3 on the 1.0 GHz product, a metal-only ECO on the routed release 1.2 layout
# The 1.3 tree is the release 1.2 tree with the mode 3 patch of release 2.1. Its synthesis serves only
# the equivalence check. The ECO stage starts from the routed 1.2 DEF, which must match both the
# committed manifest and the committed layer digests of the released layout, takes the pins and vias of
# the trim list off their nets, moves the pins of the rewire list, routes the changed nets below the
# frozen layers with every other net held, and splices their wiring into the trimmed 1.2 DEF. The copy's own make then builds the final views.
LPECO_BUILD := $(BUILD)/lpeco
LPECO_ABS = $(abspath $(LPECO_BUILD))
LPECO_SRC := $(LPECO_BUILD)/src
LPECO_PATCHES := eco/mode3.patch eco/crossing.patch
LPECO_REWIRE := eco/lp_mode3_rewire.tcl
LPECO_TRIM := eco/lp_mode3_trim.txt
LPECO_MANIFEST := views/release_1_2/layout_manifest.txt.xz
LPECO_DIGEST := views/release_1_2/layer_digest.txt
LPECO_BASE := $(LP_BUILD)/final/fms.def
LPECO_LAYERS := M2-M5
LPECO_THREADS := 8
LPECO_MAKE = $(MAKE) --no-print-directory -C $(LPECO_SRC) BUILD=$(LPECO_ABS) LAYOUT_BUILD=$(LPECO_ABS)
LPECO_FINAL = $(LPECO_ABS)/final/fms.gds $(LPECO_ABS)/final/fms.png $(LPECO_ABS)/final/fms.spef
LPECO_TIMING = $(foreach run,$(TIMING_RUNS),$(LPECO_ABS)/final/$(run)/timing.txt)
LPECO_SIGNOFF_CONFIG := signoff/fms_lp_eco.toml

# the DEF streamed as the flow streams the final layout
define lpeco_stream
	$(PYTHON) scripts/def_to_gds.py --def $(1) --tech $(KLAYOUT_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) --black-box '$(GDS_BLACK_BOXES)' --output $(2)
endef

.PHONY: lpeco-src lpeco-synth lpeco-stage lpeco-final lpeco-handoff lpeco-views lpeco-checks lpeco-check-lef \
  lpeco-check-model lpeco-check-pins lpeco-bench lpeco-bench-extra lpeco-mutants lpeco-coverage lpeco-early-synth \
  lpeco-base-records lpeco-base-cases lpeco-manifest-after lpeco-masks lpeco-net-timing lpeco-pictures \
  lpeco-bench-1.2 lpeco-mode3-cases lpeco-mode3-case lpeco-net-timing-1.2 lpeco-crossing lpeco-crossing-case

$(LPECO_BUILD)/src.sig: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; find $(ECO_TREE) $(LP_OVERLAY) $(addprefix $(GRADE_OVERLAY)/,$(LP_FROM_GRADE)) $(LPECO_PATCHES) -type f | LC_ALL=C sort \
	  | xargs sha256sum | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(LPECO_SRC): inputs changed"; fi

$(LPECO_SRC)/.made: $(LPECO_BUILD)/src.sig
	rm -rf $(LPECO_SRC)
	mkdir -p $(LPECO_SRC)
	tar -cf - $(ECO_TREE) | tar -xf - -C $(LPECO_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -d $(LPECO_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(abspath $(patch)) &&) true
	tar -cf - -C $(GRADE_OVERLAY) $(LP_FROM_GRADE) | tar -xf - -C $(LPECO_SRC)
	tar -cf - -C $(LP_OVERLAY) . | tar -xf - -C $(LPECO_SRC)
	$(foreach patch,$(LPECO_PATCHES),patch -d $(LPECO_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(abspath $(patch)) &&) true
	touch $@

$(LPECO_SRC)/design.full.json: $(LPECO_SRC)/.made scripts/root_design.py
	$(PYTHON) scripts/root_design.py --design $(LPECO_SRC)/design.json --tree $(LPECO_SRC) --output $@

lpeco-src: $(LPECO_SRC)/design.full.json

# the resynthesized 1.3 netlist, against which sign-off proves the ECO layout
lpeco-synth: lpeco-src
	$(LPECO_MAKE) synth

lpeco-early-synth: lpeco-synth
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) --early $(LPECO_BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/lpeco-synth

# The committed records of the released 1.2 layout, written again only by hand: every instance with
# its master, place and orientation, and a digest of each GDS layer.
lpeco-base-records:
	@test -s $(LPECO_BASE) || { echo "missing input: $(LPECO_BASE) (make lp-final)"; exit 1; }
	$(PYTHON) scripts/layout_manifest.py --def $(LPECO_BASE) --manifest $(LPECO_MANIFEST) --write \
	  --source "the routed release 1.2 DEF (make lp-final)"
	$(PYTHON) scripts/gds_digest.py --gds $(LP_BUILD)/final/fms.gds --digest $(LPECO_DIGEST) --tech $(KLAYOUT_TECH) --write \
	  --source "the routed release 1.2 GDS (make lp-final)"

# the ECO stage
$(LPECO_BUILD)/stage/inputs.sig: $(LPECO_BASE) $(LPECO_MANIFEST) $(LPECO_DIGEST) $(LPECO_REWIRE) $(LPECO_TRIM) flow/metal_eco.tcl \
  flow/def_to_db.tcl scripts/layout_manifest.py scripts/gds_digest.py scripts/def_to_gds.py scripts/trim_net.py \
  scripts/splice_nets.py layout-force
	$(call layout_signature,$(LPECO_BASE) $(LPECO_MANIFEST) $(LPECO_DIGEST) $(LPECO_REWIRE) $(LPECO_TRIM) flow/metal_eco.tcl \
	  flow/def_to_db.tcl scripts/layout_manifest.py scripts/gds_digest.py scripts/def_to_gds.py scripts/trim_net.py scripts/splice_nets.py \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),LPECO_LAYERS LPECO_THREADS)

$(LPECO_BUILD)/stage/fms.odb: $(LPECO_BUILD)/stage/inputs.sig
	@rm -f $@ $(@D)/fms.def $(@D)/routed.def $(@D)/base.gds $(@D)/trimmed.def
	$(PYTHON) scripts/layout_manifest.py --def $(LPECO_BASE) --manifest $(LPECO_MANIFEST) | tee $(@D)/manifest.log
	$(call lpeco_stream,$(LPECO_BASE),$(@D)/base.gds) > $(@D)/base_gds.log 2>&1 || { tail -n 5 $(@D)/base_gds.log; exit 1; }
	$(PYTHON) scripts/gds_digest.py --gds $(@D)/base.gds --digest $(LPECO_DIGEST) --tech $(KLAYOUT_TECH) | tee $(@D)/digest.log
	$(PYTHON) scripts/trim_net.py --def $(LPECO_BASE) --trim $(LPECO_TRIM) --output $(@D)/trimmed.def
	THREADS=$(LPECO_THREADS) ECO_BASE_DEF=$(abspath $(@D)/trimmed.def) ECO_REWIRE=$(abspath $(LPECO_REWIRE)) \
	  ECO_LAYERS=$(LPECO_LAYERS) STAGE_DIR=$(abspath $(@D)) $(PNR) -exit flow/metal_eco.tcl > $(@D)/stage.log 2>&1 \
	  || { tail -n 30 $(@D)/stage.log; echo "$(@D): failed, see $(@D)/stage.log"; exit 1; }
	@grep -E '^eco:' $(@D)/stage.log
	$(PYTHON) scripts/splice_nets.py --base $(@D)/trimmed.def --routed $(@D)/routed.def --nets $(@D)/nets.txt \
	  --pins-last VDD VSS --output $(@D)/fms.def
	INPUT_DEF=$(abspath $(@D)/fms.def) STAGE_DIR=$(abspath $(@D)) $(PNR) -exit flow/def_to_db.tcl > $(@D)/db.log 2>&1 \
	  || { tail -n 30 $(@D)/db.log; exit 1; }

lpeco-stage: lpeco-src
	@test -s $(LPECO_BASE) || { echo "missing input: $(LPECO_BASE) (make lp-final)"; exit 1; }
	$(MAKE) --no-print-directory $(LPECO_BUILD)/stage/fms.odb

# The stage on a base with one filler moved and on one with one wire moved, each in a folder of its
# own. Each must stop at its check before the router runs.
LPECO_BASE_CASES := tests/cases/lp_base_filler_moved.sed tests/cases/lp_base_wire_moved.sed

lpeco-base-cases: lpeco-src
	@test -s $(LPECO_BASE) || { echo "missing input: $(LPECO_BASE) (make lp-final)"; exit 1; }
	@status=0; \
	for case in $(LPECO_BASE_CASES); do \
	  name=$$(basename $$case .sed); dir=$(LPECO_BUILD)/cases/$$name; expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir/base $$dir/stage; \
	  sed -f $$case $(LPECO_BASE) > $$dir/base/fms.def; \
	  if cmp -s $(LPECO_BASE) $$dir/base/fms.def; then echo "$$name: the case changes nothing"; status=1; continue; fi; \
	  if $(MAKE) --no-print-directory $$dir/stage/fms.odb LPECO_BASE=$$dir/base/fms.def LPECO_BUILD=$$dir \
	      > $$dir/make.log 2>&1; then echo "$$name: the stage ran on the changed base"; status=1; continue; fi; \
	  if test -e $$dir/stage/routed.def; then echo "$$name: the router ran"; status=1; continue; fi; \
	  grep -E '^(manifest|digest):' $$dir/make.log | tail -n 3; \
	  if grep -qF "$$expect" $$dir/make.log; then echo "$$name: the stage stopped at '$$expect', as it must"; \
	  else echo "$$name: the stage stopped, but not at '$$expect'"; status=1; fi; \
	done; \
	exit $$status

# final views, timing and hand-off of the ECO layout, by the copy's own rules
$(LPECO_BUILD)/spares/spares.txt: $(LP_BUILD)/spares/spares.txt
	@mkdir -p $(@D)
	cp $< $@

$(LPECO_BUILD)/stitch/chains.txt: $(LP_BUILD)/stitch/chains.txt
	@mkdir -p $(@D)
	cp $< $@

lpeco-final: lpeco-stage
	$(LPECO_MAKE) $(LPECO_ABS)/rules/mfg_rules.tcl
	$(LPECO_MAKE) ROUTED_DB=$(LPECO_ABS)/stage/fms.odb $(LPECO_FINAL)
	@$(LPECO_MAKE) -s -O -j $(words $(TIMING_RUNS)) ROUTED_DB=$(LPECO_ABS)/stage/fms.odb $(LPECO_TIMING)

lpeco-handoff: lpeco-final $(LPECO_BUILD)/spares/spares.txt $(LPECO_BUILD)/stitch/chains.txt
	$(LPECO_MAKE) ROUTED_DB=$(LPECO_ABS)/stage/fms.odb handoff

# after the stage: every instance as in the 1.2 manifest, and the masks that differ from the 1.2 digests
lpeco-manifest-after: lpeco-final
	$(PYTHON) scripts/layout_manifest.py --def $(LPECO_BUILD)/final/fms.def --manifest $(LPECO_MANIFEST)

lpeco-masks: lpeco-final
	$(PYTHON) scripts/gds_digest.py --gds $(LPECO_BUILD)/final/fms.gds --digest $(LPECO_DIGEST) --tech $(KLAYOUT_TECH) \
	  --changed $(LPECO_BUILD)/final/masks.txt
	@tail -n 1 $(LPECO_BUILD)/final/masks.txt
	$(PYTHON) scripts/gds_layers.py --before $(LP_BUILD)/final/fms.gds --after $(LPECO_BUILD)/final/fms.gds \
	  --tech $(KLAYOUT_TECH) --output $(LPECO_BUILD)/final/mask_polygons.txt
	@grep -v ' 0 0 0.0000$$' $(LPECO_BUILD)/final/mask_polygons.txt

# the text views of release 1.3
lpeco-views: lpeco-handoff
	mkdir -p views/release_1_3
	$(foreach view,$(COMMITTED_VIEWS) spares.txt,cp $(LPECO_BUILD)/handoff/$(view) views/release_1_3/$(view);)

# the project's own sign-off scripts and the view checks on the ECO layout
lpeco-checks: lpeco-handoff
	GIT_DIR=$(abspath .git) $(LPECO_MAKE) checks CHECK_STAGE=$(LPECO_ABS)/final CHECK_SPEF=$(LPECO_ABS)/handoff/fms_typical.spef

lpeco-check-lef: lpeco-handoff
	$(LPECO_MAKE) check-lef

lpeco-check-model: lpeco-handoff
	$(LPECO_MAKE) check-model

lpeco-check-pins: lpeco-handoff
	@test -s $(LPECO_BUILD)/handoff/fms.lef || { echo "missing input: $(LPECO_BUILD)/handoff/fms.lef"; exit 1; }
	$(PYTHON) scripts/compare_pins.py --reference views/fms.lef --abstract $(LPECO_BUILD)/handoff/fms.lef

# testbench, coverage and mutants need only the copy
lpeco-bench: lpeco-src
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/lpeco-bench

lpeco-coverage: lpeco-src
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/lpeco-coverage

lpeco-mutants: lpeco-src
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/lpeco-mutants

# the row-age group test of release 1.2 on the 1.3 RTL
lpeco-bench-extra: lpeco-src
	$(PYTHON) scripts/root_design.py --design $(LPECO_SRC)/design.json --tree $(LPECO_SRC) \
	  --extra-runs $(LPECO_SIGNOFF_CONFIG) --bench-top fms_age_groups_tb --output $(LPECO_SRC)/design.fms_age_groups_tb.json
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) --only bench -D tree=$(LPECO_SRC) -D runs=fms_age_groups_tb -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/ci/lpeco-bench-fms_age_groups_tb

# The run that holds the mode 3 test, on the release 1.2 RTL and on four faulty 1.3 RTLs, each in a
# copy of the 1.3 tree with the 1.3 model and bench. The mode 3 test must fail in each, and the test
# ahead of it in the same run must pass.
LPECO_OLD := $(LPECO_BUILD)/rtl-1.2
LPECO_CASES := $(wildcard tests/cases/mode3_*.sed)
LPECO_CASE_WORK := $(LPECO_BUILD)/mode3_cases

# $(call lpeco_mode3_run,tree copy,label)
define lpeco_mode3_run
	$(PYTHON) scripts/root_design.py --design $(1)/design.json --tree $(1) --keep-test mode3 --output $(1)/design.full.json
	$(SIGNOFF) run $(LPECO_SIGNOFF_CONFIG) --only design,bench -D tree=$(1) -j $(SIGNOFF_THREADS) \
	  --out $(1)-bench > $(1)-bench.log 2>&1 || true
	@awk -v failing=mode3 -v label=$(2) -f scripts/bench_parts.awk $(1)-bench/bench/run.*.log
endef

lpeco-bench-1.2: lpeco-src
	@test -f $(LP_SRC)/.made || { echo "missing input: $(LP_SRC) (make lp-src)"; exit 1; }
	rm -rf $(LPECO_OLD) $(LPECO_OLD)-bench
	mkdir -p $(LPECO_OLD)
	tar -cf - -C $(LPECO_SRC) . | tar -xf - -C $(LPECO_OLD)
	rm -rf $(LPECO_OLD)/rtl
	cp -r $(LP_SRC)/rtl $(LPECO_OLD)/
	$(call lpeco_mode3_run,$(LPECO_OLD),lpeco-bench-1.2)

lpeco-mode3-cases: lpeco-src
	@test -n "$(LPECO_CASES)" || { echo "lpeco-mode3-cases: no case in tests/cases"; exit 1; }
	@rm -rf $(LPECO_CASE_WORK)
	@mkdir -p $(LPECO_CASE_WORK)
	@status=0; \
	for case in $(LPECO_CASES); do \
	  name=$$(basename $$case .sed); tree=$(LPECO_CASE_WORK)/$$name; \
	  mkdir -p $$tree; tar -cf - -C $(LPECO_SRC) . | tar -xf - -C $$tree; \
	  sed -f $$case $(LPECO_SRC)/rtl/fms_decide.sv > $$tree/rtl/fms_decide.sv; \
	  if cmp -s $(LPECO_SRC)/rtl/fms_decide.sv $$tree/rtl/fms_decide.sv; then \
	    echo "lpeco-mode3-cases: $$name changes nothing"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory lpeco-mode3-case LPECO_CASE_TREE=$$tree LPECO_CASE_NAME=$$name || status=1; \
	done; \
	exit $$status

lpeco-mode3-case:
	$(call lpeco_mode3_run,$(LPECO_CASE_TREE),$(LPECO_CASE_NAME))

# The decode of the mode bits in the routed 1.2 netlist, read by function from the class rule
# registers, and the rewire of the stage simulated against the 1.3 rule. The gate whose inputs reach
# the shift field is the every-Nth term, which settles whether a flop's QN carries a mode bit or its
# inverse.
LPECO_MODE_REGISTERS := u_decide.rule[20] u_decide.rule[21]
LPECO_SHIFT_REGISTERS := u_decide\.rule\[1[6-9]\]
LPECO_TIES = $(shell sed -n 's/^ *{\([^ ]*\) \([A-Z0-9]*\) mode3_tie_high}$$/\1\/\2/p' $(LPECO_REWIRE) | grep -v '^spare_')

.PHONY: lpeco-decode
lpeco-decode:
	@test -s $(LP_BUILD)/final/fms.v || { echo "missing input: $(LP_BUILD)/final/fms.v (make lp-final)"; exit 1; }
	@mkdir -p $(LPECO_BUILD)/decode
	$(PYTHON) scripts/mode_decode.py --netlist $(LP_BUILD)/final/fms.v $(foreach lib,$(TYPICAL_LIBS),--liberty $(lib)) \
	  $(foreach register,$(LPECO_MODE_REGISTERS),--register '$(register)') --every-nth-support '$(LPECO_SHIFT_REGISTERS)' \
	  $(foreach tie,$(LPECO_TIES),--tie $(tie)) \
	  | tee $(LPECO_BUILD)/decode/decode.txt

# timing through the changed nets at SS, TT and FF, on the 1.2 layout and on the ECO layout
LPECO_TIMING_NETS := _00301_ net4544 mode3_tie_high _06442_ _06423_
LPECO_TIMING_FROM := u_decide.rule*
LPECO_NET_TIMING = -f Makefile -f $(abspath flow/metal_timing.mk) NET_TIMING_SCRIPT=$(abspath flow/net_timing.tcl) \
  NET_TIMING_NETS="$(LPECO_TIMING_NETS)" NET_TIMING_FROM="$(LPECO_TIMING_FROM)"

# The 1.2 layout is read through links of its own, so that the 1.2 copy's make has no rule for them
# and never checks the 1.2 stages, which another lane of make signoff may be running.
LPECO_NET_BASE = $(LPECO_ABS)/net_timing/base_1_2

lpeco-net-timing-1.2:
	@test -f $(LP_SRC)/.made || { echo "missing input: $(LP_SRC) (make lp-src)"; exit 1; }
	@test -s $(LP_BUILD)/final/fms.spef || { echo "missing input: $(LP_BUILD)/final/fms.spef (make lp-final)"; exit 1; }
	mkdir -p $(LPECO_NET_BASE)
	ln -sf $(LP_ABS)/final/fms.def $(LPECO_NET_BASE)/fms.def
	ln -sf $(LP_ABS)/final/fms.spef $(LPECO_NET_BASE)/fms.spef
	$(MAKE) --no-print-directory -C $(LP_SRC) BUILD=$(LP_ABS) LAYOUT_BUILD=$(LP_ABS) $(LPECO_NET_TIMING) \
	  NET_TIMING_DEF=$(LPECO_NET_BASE)/fms.def NET_TIMING_SPEF=$(LPECO_NET_BASE)/fms.spef \
	  NET_TIMING_DIR=$(LPECO_ABS)/net_timing/release_1_2 net-timing

lpeco-net-timing: lpeco-final lpeco-net-timing-1.2
	$(LPECO_MAKE) $(LPECO_NET_TIMING) ROUTED_DB=$(LPECO_ABS)/stage/fms.odb NET_TIMING_DIR=$(LPECO_ABS)/net_timing/release_1_3 net-timing

# The time crossing on the ECO layout at SS, TT and FF, against the 1.3 tree's bound of one clk period
# and against the released bound of one tb_clk period. The case sets the wire into the time-valid
# flag's first stage to 1.5 ns, which the released bound passes and the tree's bound must fail.
LPECO_CROSSING = $(LPECO_MAKE) -f Makefile -f $(abspath flow/crossing_timing.mk) CROSSING_SCRIPT=$(abspath flow/crossing_timing.tcl)

lpeco-crossing: lpeco-final
	$(LPECO_CROSSING) CROSSING_DIR=$(LPECO_ABS)/crossing/clk_bound crossing-timing
	$(LPECO_CROSSING) CROSSING_DIR=$(LPECO_ABS)/crossing/tb_clk_bound CROSSING_BOUND_CLOCK=tb_clk crossing-timing

lpeco-crossing-case: lpeco-final
	$(call crossing_case,$(LPECO_CROSSING),$(LPECO_ABS)/crossing)

# the changed nets with the cells around them
LPECO_PICTURE_NETS := mode3_tie_high
$(LPECO_BUILD)/final/fms_nets.png: $(LPECO_BUILD)/final/fms.def scripts/net_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_NETS="$(LPECO_PICTURE_NETS)" PICTURE_MARGIN=4 PICTURE_IMAGE=$(abspath $@) \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/net_picture.tcl \
	  > $(LPECO_BUILD)/final/nets_picture.log 2>&1 || { tail -n 20 $(LPECO_BUILD)/final/nets_picture.log; exit 1; }

lpeco-pictures: lpeco-final
	$(MAKE) --no-print-directory $(LPECO_BUILD)/final/fms_nets.png
	cp $(LPECO_BUILD)/final/fms_nets.png runs/fms_lp_eco_nets.png
