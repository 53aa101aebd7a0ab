# Release 1.2: the 1.0 GHz product with its power recovered, a new layout of the release 1.1 function
# The copy takes the release 1.1 tree and patches, then the spare, corner and layout scripts of
# release 2.0, then the files under fms_lp/. Its own make runs every stage into the release's folder.
LP_BUILD := $(BUILD)/lp
LP_ABS = $(abspath $(LP_BUILD))
LP_SRC := $(LP_BUILD)/src
LP_OVERLAY := fms_lp
LP_FROM_GRADE := flow/corners.tcl flow/layout.mk flow/spares.tcl
LP_MAKE = $(MAKE) --no-print-directory -C $(LP_SRC) BUILD=$(LP_ABS) LAYOUT_BUILD=$(LP_ABS)
LP_SIGNOFF_CONFIG := signoff/fms_lp.toml

.PHONY: lp-src lp-synth lp-place lp-layout-check lp-early lp-early-synth lp-equiv lp-final lp-handoff lp-views \
  lp-checks lp-check-lef lp-check-model lp-check-pins lp-bench lp-mutants lp-coverage lp-power

$(LP_BUILD)/src.sig: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; find $(ECO_TREE) $(LP_OVERLAY) $(addprefix $(GRADE_OVERLAY)/,$(LP_FROM_GRADE)) -type f | LC_ALL=C sort \
	  | xargs sha256sum | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(LP_SRC): inputs changed"; fi

$(LP_SRC)/.made: $(LP_BUILD)/src.sig
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	tar -cf - $(ECO_TREE) | tar -xf - -C $(LP_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(abspath $(patch)) &&) true
	tar -cf - -C $(GRADE_OVERLAY) $(LP_FROM_GRADE) | tar -xf - -C $(LP_SRC)
	tar -cf - -C $(LP_OVERLAY) . | tar -xf - -C $(LP_SRC)
	touch $@

# sign-off reads the copy through a design file whose paths start at the project's root
$(LP_SRC)/design.full.json: $(LP_SRC)/.made scripts/root_design.py
	$(PYTHON) scripts/root_design.py --design $(LP_SRC)/design.json --tree $(LP_SRC) --output $@

lp-src: $(LP_SRC)/design.full.json

lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-src
	$(LP_MAKE) place

lp-layout-check: lp-src
	$(LP_MAKE) layout-check

lp-equiv: lp-src
	$(LP_MAKE) equiv

lp-final: lp-src
	$(LP_MAKE) final

lp-handoff: lp-final
	$(LP_MAKE) handoff

lp-early: lp-place
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --early $(LP_BUILD)/place/fms.def -j $(SIGNOFF_THREADS) --out $(BUILD)/early/lp-place

lp-early-synth: lp-synth
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --early $(LP_BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/lp-synth

# the text views of release 1.2
lp-views: lp-handoff
	mkdir -p views/release_1_2
	$(foreach view,$(COMMITTED_VIEWS) spares.txt,cp $(LP_BUILD)/handoff/$(view) views/release_1_2/$(view);)

# the project's own sign-off scripts and the view checks on the release's layout
lp-checks: lp-handoff
	GIT_DIR=$(abspath .git) $(LP_MAKE) checks CHECK_STAGE=$(LP_ABS)/final CHECK_SPEF=$(LP_ABS)/handoff/fms_typical.spef

lp-check-lef: lp-handoff
	$(LP_MAKE) check-lef

lp-check-model: lp-handoff
	$(LP_MAKE) check-model

# the abstract's pins held to the released abstract of release 1.0, and the same check on an
# abstract with one pin moved, which must fail
lp-check-pins: lp-handoff
	@test -s $(LP_BUILD)/handoff/fms.lef || { echo "missing input: $(LP_BUILD)/handoff/fms.lef"; exit 1; }
	$(PYTHON) scripts/compare_pins.py --reference views/fms.lef --abstract $(LP_BUILD)/handoff/fms.lef
	@mkdir -p $(LP_BUILD)/checks/pins
	sed -f $(GRADE_PIN_CASE) $(LP_BUILD)/handoff/fms.lef > $(LP_BUILD)/checks/pins/moved.lef
	@expect=$$(sed -n 's/^# expect: //p' $(GRADE_PIN_CASE)); \
	if cmp -s $(LP_BUILD)/handoff/fms.lef $(LP_BUILD)/checks/pins/moved.lef; then \
	  echo "pins_moved: the edit changed nothing"; exit 1; \
	elif $(PYTHON) scripts/compare_pins.py --reference views/fms.lef --abstract $(LP_BUILD)/checks/pins/moved.lef \
	  > $(LP_BUILD)/checks/pins/moved.log 2>&1; then \
	  echo "pins_moved: the check passed a moved pin"; exit 1; \
	elif grep -qF "$$expect" $(LP_BUILD)/checks/pins/moved.log; then \
	  echo "pins_moved: failed as expected, $$(grep -m1 -F "$$expect" $(LP_BUILD)/checks/pins/moved.log)"; \
	else \
	  echo "pins_moved: failed, but not on '$$expect'"; exit 1; \
	fi

# testbench, coverage and mutants need only the copy
lp-bench: lp-src
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/lp-bench

lp-coverage: lp-src
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/lp-coverage

lp-mutants: lp-src
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/lp-mutants

# The workload power of a sign-off run by class and by unit, from its power table and the netlist of
# the layout that it read. LP_POWER_RUN names the run's folder, LP_POWER_NETLIST the netlist.
LP_POWER_RUN := $(BUILD)/signoff/lp
LP_POWER_NETLIST := $(LP_BUILD)/final/fms.v

lp-power:
	@test -s $(LP_POWER_RUN)/power/instances.tsv || { echo "missing input: $(LP_POWER_RUN)/power/instances.tsv"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --instances $(LP_POWER_RUN)/power/instances.tsv --netlist $(LP_POWER_NETLIST) \
	  --report $(LP_POWER_RUN)/report.json --label $(notdir $(LP_POWER_RUN))

# Recovery steps, each measured on its own layout after the clock tree before the next is added:
# 0 the release 1.1 RTL in this flow, 1 the macro clock gates, 2 the row-age groups, 3 the held write ports, 4 clock gates kept out of
# the DC family, 5 drive strength recovered after the tree (the release). A step's copy is the
# release's copy with the files of later steps taken back to release 1.1, and step 4 without the
# recovery of step 5.
LP_STEP := 1
LP_STEP_BUILD = $(BUILD)/lp-step$(LP_STEP)
LP_STEP_ABS = $(abspath $(LP_STEP_BUILD))
LP_STEP_SRC = $(LP_STEP_BUILD)/src
LP_STEP_FILES_0 := rtl/fms.sv rtl/fms_sram_2p.sv rtl/fms_match.sv rtl/fms_update.sv flow/cts.tcl flow/global_route.tcl
LP_STEP_FILES_1 := rtl/fms_match.sv rtl/fms_update.sv flow/cts.tcl flow/global_route.tcl
LP_STEP_FILES_2 := rtl/fms_update.sv flow/cts.tcl flow/global_route.tcl
LP_STEP_FILES_3 := flow/cts.tcl flow/global_route.tcl
LP_STEP_FILES_4 :=
LP_STEP_FILES_5 :=
LP_STEP_THREADS := 4
# the release 1.1 update unit has no scan_en port
LP_STEP_UPDATE_SED = /u_update (/$(comma)/);/{/\.scan_en *(scan_en)$(comma)/d}
LP_STEP_MAKE = $(MAKE) --no-print-directory -C $(LP_STEP_SRC) BUILD=$(LP_STEP_ABS) LAYOUT_BUILD=$(LP_STEP_ABS) \
  THREADS=$(LP_STEP_THREADS) BACKEND_THREADS=$(LP_STEP_THREADS)

.PHONY: lp-step-src lp-step-cts lp-step-power
# the step copies start from the release's copy as make lp-src left it
lp-step-src:
	@test -f $(LP_SRC)/.made || { echo "missing input: $(LP_SRC) (make lp-src)"; exit 1; }
	rm -rf $(LP_STEP_SRC)
	mkdir -p $(LP_STEP_SRC)
	tar -cf - -C $(LP_SRC) . | tar -xf - -C $(LP_STEP_SRC)
	$(foreach file,$(LP_STEP_FILES_$(LP_STEP)),\
	  cp $(ECO_SRC)/$(file) $(LP_STEP_SRC)/$(file);)
	$(if $(filter 4,$(LP_STEP)),sed -i '/-recover_power/d' $(LP_STEP_SRC)/flow/cts.tcl)
	$(if $(filter rtl/fms_update.sv,$(LP_STEP_FILES_$(LP_STEP))),sed -i '$(LP_STEP_UPDATE_SED)' $(LP_STEP_SRC)/rtl/fms.sv)
	$(PYTHON) scripts/root_design.py --design $(LP_STEP_SRC)/design.json --tree $(LP_STEP_SRC) --output $(LP_STEP_SRC)/design.full.json

lp-step-cts: lp-step-src
	$(LP_STEP_MAKE) cts
	mkdir -p $(LP_STEP_BUILD)/cts-view
	cd $(LP_STEP_BUILD)/cts-view && VIEW_DB=$(LP_STEP_ABS)/cts/fms.odb $(PNR) -exit $(abspath flow/stage_views.tcl) > views.log 2>&1

# The workload power after the clock tree, from placement parasitics and the activity of the netlist
# after the tree, which the sign-off run's power check simulates before it stops at extraction (it
# needs routed nets). The macros' flat supply figure is added as sign-off adds it.
LP_STEP_RUN = $(BUILD)/signoff/lp-step$(LP_STEP)
LP_STEP_POWER = $(LP_STEP_BUILD)/cts-power

$(BUILD)/signoff/lp-step%/activity/activity.tcl: $(BUILD)/lp-step%/cts-view/fms.def
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only power -D tree=$(BUILD)/lp-step$*/src -D layout=$(BUILD)/lp-step$*/cts-view \
	  -j 4 --out $(BUILD)/signoff/lp-step$* > $(BUILD)/lp-step$*/cts-view/signoff.log 2>&1 || true
	@test -s $@ || { tail -5 $(BUILD)/lp-step$*/cts-view/signoff.log; echo "missing output: $@"; exit 1; }

lp-step-power: $(LP_STEP_RUN)/activity/activity.tcl
	rm -rf $(LP_STEP_POWER)
	mkdir -p $(LP_STEP_POWER)
	cd $(LP_STEP_POWER) && POWER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIB)" POWER_DEF=$(abspath $(LP_STEP_BUILD))/cts-view/fms.def \
	  POWER_SDC=$(abspath $(LP_STEP_SRC))/constraints/fms_func.sdc POWER_ACTIVITY=$(abspath $(LP_STEP_RUN))/activity/activity.tcl \
	  KIT_RC=$(LP_STEP_ABS)/rules/kit/setRC.tcl $(OPENROAD) -no_init -exit $(abspath flow/stage_power.tcl) > power.log 2>&1 \
	  || { tail -20 power.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --instances $(LP_STEP_POWER)/instances.tsv --netlist $(LP_STEP_BUILD)/cts-view/fms.v \
	  --flat-mw $(LP_MACRO_FLAT_MW) --label step$(LP_STEP)

# 14 macros at the 2.0 mW that the specification assumes for each
LP_MACRO_FLAT_MW := 28.0

# The whole die with the 28 macro clock gates and their gated clocks up to the macro pins, from
# the routed DEF. The picture script fails unless every gate reaches a macro.
LP_GATE_COUNT := 28
LP_GATE_CELLS := $(LP_BUILD)/final/gate_cells.txt

$(LP_BUILD)/final/fms_gates.png: $(LP_BUILD)/final/fms.def scripts/gate_picture.tcl
	grep -o '^ *- g_table[^ ]*u_sram\.u_\(read\|write\)_gate\.u_icg' $< | sed 's/^ *- //' > $(LP_GATE_CELLS)
	@count=$$(wc -l < $(LP_GATE_CELLS)); test $$count -eq $(LP_GATE_COUNT) \
	  || { echo "$$count macro clock gates in $<, not $(LP_GATE_COUNT)"; exit 1; }
	PICTURE_DEF=$(abspath $<) PICTURE_CELLS=$(abspath $(LP_GATE_CELLS)) PICTURE_IMAGE=$(abspath $@) \
	  PICTURE_WIDTH=2000 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/gate_picture.tcl \
	  > $(LP_BUILD)/final/gates_picture.log 2>&1 || { tail -n 20 $(LP_BUILD)/final/gates_picture.log; exit 1; }

.PHONY: lp-pictures
lp-pictures: lp-final
	$(MAKE) --no-print-directory $(LP_BUILD)/final/fms_gates.png

# The extra bench of the release, run as the bench of a design file of its own: the row ages of every
# group of eight rows, with each row visited after it has aged and beside rows that have aged.
LP_EXTRA_TOPS := fms_age_groups_tb

.PHONY: lp-bench-extra
lp-bench-extra: lp-src
	@status=0; \
	for top in $(LP_EXTRA_TOPS); do \
	  $(PYTHON) scripts/root_design.py --design $(LP_SRC)/design.json --tree $(LP_SRC) \
	    --extra-runs $(LP_SIGNOFF_CONFIG) --bench-top $$top --output $(LP_SRC)/design.$$top.json || exit 1; \
	  $(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only bench -D tree=$(LP_SRC) -D runs=$$top -j $(SIGNOFF_THREADS) \
	    --out $(BUILD)/ci/lp-bench-$$top || status=1; \
	done; \
	exit $$status

# The row-age bench on an RTL whose row 43 of table 1 takes its age from a visit to row 41 and keeps
# it on a visit to itself. The run must fail on the counts of the flow in row 43.
LP_AGE_CASE := tests/cases/age_group_row_swapped.sed
LP_AGE_WORK := $(BUILD)/lp_age_case
LP_AGE_TOP := fms_age_groups_tb
LP_AGE_LOG := $(LP_AGE_WORK)/bench/bench/run.test=age_groups.log

.PHONY: lp-age-case
lp-age-case: lp-src
	rm -rf $(LP_AGE_WORK)
	mkdir -p $(LP_AGE_WORK)/src
	tar -cf - -C $(LP_SRC) . | tar -xf - -C $(LP_AGE_WORK)/src
	sed -f $(LP_AGE_CASE) $(LP_SRC)/rtl/fms_match.sv > $(LP_AGE_WORK)/src/rtl/fms_match.sv
	! cmp -s $(LP_SRC)/rtl/fms_match.sv $(LP_AGE_WORK)/src/rtl/fms_match.sv
	$(PYTHON) scripts/root_design.py --design $(LP_AGE_WORK)/src/design.json --tree $(LP_AGE_WORK)/src \
	  --extra-runs $(LP_SIGNOFF_CONFIG) --bench-top $(LP_AGE_TOP) --output $(LP_AGE_WORK)/src/design.$(LP_AGE_TOP).json
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only bench -D tree=$(LP_AGE_WORK)/src -D runs=$(LP_AGE_TOP) -j $(SIGNOFF_THREADS) \
	  --out $(LP_AGE_WORK)/bench > $(LP_AGE_WORK)/bench.log 2>&1 || true
	@log='$(LP_AGE_LOG)'; expect=$$(sed -n 's/^# expect: //p' $(LP_AGE_CASE)); \
	if ! test -s "$$log"; then echo "age_group_row_swapped: no log of the run"; exit 1; \
	elif grep -q "^BENCH PASS" "$$log"; then echo "age_group_row_swapped: the run passed"; exit 1; \
	elif ! grep -q "^BENCH FAIL" "$$log"; then echo "age_group_row_swapped: the run ended without a verdict"; exit 1; \
	elif grep -qF "$$expect" "$$log"; then \
	  echo "age_group_row_swapped: failed as expected, $$(grep -m1 '^STAT rows' "$$log" | sed 's/^STAT //')"; \
	  grep -m1 -F "$$expect" "$$log"; \
	else echo "age_group_row_swapped: failed, but not on '$$expect'"; exit 1; fi
