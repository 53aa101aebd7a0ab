# Release 2.0: the 1.2 GHz speed grade, a new layout of the release 1.1 function
# The grade is built in a copy of the tree: the release 1.1 patches are applied first, then the
# files under fms_1g2/ replace their namesakes. The copy's own make then runs every stage of the
# layout into the grade's folder, so the scripts of releases 1.0 and 1.1 are never touched.
GRADE_BUILD := $(BUILD)/1g2
GRADE_ABS = $(abspath $(GRADE_BUILD))
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_OVERLAY := fms_1g2
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_SRC) BUILD=$(GRADE_ABS) LAYOUT_BUILD=$(GRADE_ABS)
GRADE_SIGNOFF_CONFIG := signoff/fms_1g2.toml

.PHONY: grade-src grade-synth grade-place grade-layout-check grade-early grade-early-synth grade-equiv grade-final \
  grade-handoff grade-views grade-checks grade-check-lef grade-check-model grade-check-pins grade-bench grade-mutants \
  grade-coverage

$(GRADE_BUILD)/src.sig: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; find $(ECO_TREE) $(GRADE_OVERLAY) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(GRADE_SRC): inputs changed"; fi

$(GRADE_SRC)/.made: $(GRADE_BUILD)/src.sig
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	tar -cf - $(ECO_TREE) | tar -xf - -C $(GRADE_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(abspath $(patch)) &&) true
	tar -cf - -C $(GRADE_OVERLAY) . | tar -xf - -C $(GRADE_SRC)
	touch $@

# sign-off reads the copy through a design file whose paths start at the project's root
$(GRADE_SRC)/design.full.json: $(GRADE_SRC)/.made scripts/root_design.py
	$(PYTHON) scripts/root_design.py --design $(GRADE_SRC)/design.json --tree $(GRADE_SRC) --output $@

grade-src: $(GRADE_SRC)/design.full.json

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade-layout-check: grade-src
	$(GRADE_MAKE) layout-check

grade-equiv: grade-src
	$(GRADE_MAKE) equiv

grade-final: grade-src
	$(GRADE_MAKE) final

grade-handoff: grade-final
	$(GRADE_MAKE) handoff

grade-early: grade-place
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_BUILD)/place/fms.def -j $(SIGNOFF_THREADS) --out $(BUILD)/early/1g2-place

grade-early-synth: grade-synth
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/1g2-synth

# the text views of release 2.0
grade-views: grade-handoff
	mkdir -p views/release_2_0
	$(foreach view,$(COMMITTED_VIEWS) spares.txt,cp $(GRADE_BUILD)/handoff/$(view) views/release_2_0/$(view);)

# the project's own sign-off scripts and the view checks on the grade's layout
grade-checks: grade-handoff
	GIT_DIR=$(abspath .git) $(GRADE_MAKE) checks CHECK_STAGE=$(GRADE_ABS)/final CHECK_SPEF=$(GRADE_ABS)/handoff/fms_typical.spef

grade-check-lef: grade-handoff
	$(GRADE_MAKE) check-lef

grade-check-model: grade-handoff
	$(GRADE_MAKE) check-model

# testbench, coverage and mutants need only the copy
grade-bench: grade-src
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/1g2-bench

grade-coverage: grade-src
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/1g2-coverage

grade-mutants: grade-src
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/1g2-mutants

# The reset_interplay run on an RTL that reads and tracks descriptors before the first time, in the
# release 1.1 tree at 1.0 ns and in the grade's at 833 ps. The run must fail in both.
INTERPLAY_CASE := tests/cases/track_before_time.sed
INTERPLAY_WORK := $(BUILD)/interplay_cases
INTERPLAY_RUN := +test=reset_interplay
INTERPLAY_LOG = $(INTERPLAY_WORK)/$(1)-bench/bench/run.test=reset_interplay.log

define interplay_case
	rm -rf $(INTERPLAY_WORK)/$(1) $(INTERPLAY_WORK)/$(1)-bench
	mkdir -p $(INTERPLAY_WORK)/$(1)
	tar -cf - -C $(2) . | tar -xf - -C $(INTERPLAY_WORK)/$(1)
	sed -f $(INTERPLAY_CASE) $(2)/rtl/fms_match.sv > $(INTERPLAY_WORK)/$(1)/rtl/fms_match.sv
	! cmp -s $(2)/rtl/fms_match.sv $(INTERPLAY_WORK)/$(1)/rtl/fms_match.sv
	$(PYTHON) scripts/root_design.py --design $(INTERPLAY_WORK)/$(1)/design.json --tree $(INTERPLAY_WORK)/$(1) \
	  --keep-run $(INTERPLAY_RUN) --output $(INTERPLAY_WORK)/$(1)/$(4)
	$(SIGNOFF) run $(3) --only bench -D tree=$(INTERPLAY_WORK)/$(1) -j $(SIGNOFF_THREADS) \
	  --out $(INTERPLAY_WORK)/$(1)-bench > $(INTERPLAY_WORK)/$(1)-bench.log 2>&1 || true
	@log='$(call INTERPLAY_LOG,$(1))'; expect=$$(sed -n 's/^# expect: //p' $(INTERPLAY_CASE)); \
	if ! test -s "$$log"; then echo "track_before_time $(1): no log of the run"; exit 1; \
	elif grep -q "^BENCH PASS" "$$log"; then echo "track_before_time $(1): the run passed"; exit 1; \
	elif ! grep -q "^BENCH FAIL" "$$log"; then echo "track_before_time $(1): the run ended without a verdict"; exit 1; \
	elif grep -qF "$$expect" "$$log"; then \
	  echo "track_before_time $(1): failed as expected, $$(grep -m1 '^STAT time base' "$$log" | sed 's/^STAT //')"; \
	  grep -m1 -A2 -F "$$expect" "$$log"; \
	else echo "track_before_time $(1): failed, but not on '$$expect'"; exit 1; fi
endef

.PHONY: interplay-cases
interplay-cases: eco-src grade-src
	$(call interplay_case,release_1_1,$(ECO_SRC),$(ECO_SIGNOFF_CONFIG),design.root.json)
	$(call interplay_case,release_2_0,$(GRADE_SRC),$(GRADE_SIGNOFF_CONFIG),design.full.json)

# The routed release 1.1 layout timed with the grade's constraints, in every mode and corner. Its
# final views are linked into a folder of their own, so the grade's rules time them in place.
GRADE_START := $(GRADE_BUILD)/start_1_1
GRADE_START_ABS = $(abspath $(GRADE_START))
GRADE_START_RUNS = func/slow func/typical func/fast shift/slow shift/typical shift/fast

.PHONY: grade-time-1.1
grade-time-1.1: grade-src
	@test -s $(ECO_BUILD)/final/fms.spef || { echo "missing input: $(ECO_BUILD)/final/fms.spef (make eco-final)"; exit 1; }
	mkdir -p $(GRADE_START)/final
	$(foreach file,fms.def fms.odb fms.v fms.spef,ln -sfn $(ECO_ABS)/final/$(file) $(GRADE_START)/final/$(file);)
	$(GRADE_MAKE) LAYOUT_BUILD=$(GRADE_START_ABS) $(foreach file,fms.def fms.odb fms.spef,-o $(GRADE_START_ABS)/final/$(file)) \
	  -O -j 3 $(foreach run,$(GRADE_START_RUNS),$(GRADE_START_ABS)/final/$(run)/timing.txt)

# the grade's abstract held to the released abstract of release 1.0, pin for pin, and the same
# check on an abstract with one pin moved, which must fail
GRADE_PIN_CASE := tests/cases/pins_moved.sed

.PHONY: grade-check-pins
grade-check-pins: grade-handoff
	@test -s $(GRADE_BUILD)/handoff/fms.lef || { echo "missing input: $(GRADE_BUILD)/handoff/fms.lef"; exit 1; }
	$(PYTHON) scripts/compare_pins.py --reference views/fms.lef --abstract $(GRADE_BUILD)/handoff/fms.lef
	@mkdir -p $(GRADE_BUILD)/checks/pins
	sed -f $(GRADE_PIN_CASE) $(GRADE_BUILD)/handoff/fms.lef > $(GRADE_BUILD)/checks/pins/moved.lef
	@expect=$$(sed -n 's/^# expect: //p' $(GRADE_PIN_CASE)); \
	if cmp -s $(GRADE_BUILD)/handoff/fms.lef $(GRADE_BUILD)/checks/pins/moved.lef; then \
	  echo "pins_moved: the edit changed nothing"; exit 1; \
	elif $(PYTHON) scripts/compare_pins.py --reference views/fms.lef --abstract $(GRADE_BUILD)/checks/pins/moved.lef \
	  > $(GRADE_BUILD)/checks/pins/moved.log 2>&1; then \
	  echo "pins_moved: the check passed a moved pin"; exit 1; \
	elif grep -qF "$$expect" $(GRADE_BUILD)/checks/pins/moved.log; then \
	  echo "pins_moved: failed as expected, $$(grep -m1 -F "$$expect" $(GRADE_BUILD)/checks/pins/moved.log)"; \
	else \
	  echo "pins_moved: failed, but not on '$$expect'"; exit 1; \
	fi

# The extra benches of the grade, each run as the bench of a design file of its own: the counter reads
# across the carries of the split counters, and the time base starting long after the core reset.
GRADE_EXTRA_TOPS := fms_counter_tb fms_interplay_tb

.PHONY: grade-bench-extra
grade-bench-extra: grade-src
	@status=0; \
	for top in $(GRADE_EXTRA_TOPS); do \
	  $(PYTHON) scripts/root_design.py --design $(GRADE_SRC)/design.json --tree $(GRADE_SRC) \
	    --extra-runs $(GRADE_SIGNOFF_CONFIG) --bench-top $$top --output $(GRADE_SRC)/design.$$top.json || exit 1; \
	  $(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only bench -D tree=$(GRADE_SRC) -D runs=$$top -j $(SIGNOFF_THREADS) \
	    --out $(BUILD)/ci/1g2-bench-$$top || status=1; \
	done; \
	exit $$status

# the split counter proved equal to a 40-bit sum by induction, and the same proof on a counter whose
# read leaves out the waiting carry, which must fail
PROOF_WORK := $(GRADE_BUILD)/checks/counter_proof
PROOF_CASE := tests/formal/counter_read_no_carry.sed

.PHONY: grade-counter-proof
grade-counter-proof:
	rm -rf $(PROOF_WORK)
	mkdir -p $(PROOF_WORK)/good $(PROOF_WORK)/bad
	cp fms_1g2/rtl/fms_counter.sv tests/formal/counter_proof.sv tests/formal/counter_proof.sby $(PROOF_WORK)/good/
	cp tests/formal/counter_proof.sv tests/formal/counter_proof.sby $(PROOF_WORK)/bad/
	sed -f $(PROOF_CASE) fms_1g2/rtl/fms_counter.sv > $(PROOF_WORK)/bad/fms_counter.sv
	! cmp -s fms_1g2/rtl/fms_counter.sv $(PROOF_WORK)/bad/fms_counter.sv
	cd $(PROOF_WORK)/good && timeout 600 sby -f counter_proof.sby > sby.log 2>&1 \
	  || { tail -n 5 sby.log; echo "counter_proof: FAIL, see $(PROOF_WORK)/good/sby.log"; exit 1; }
	@grep -q "DONE (PASS" $(PROOF_WORK)/good/sby.log || { echo "counter_proof: no pass in the log"; exit 1; }
	@echo "counter_proof: $$(grep -m1 'successful proof' $(PROOF_WORK)/good/sby.log | sed 's/.*summary: //')"
	@cd $(PROOF_WORK)/bad && timeout 600 sby -f counter_proof.sby > sby.log 2>&1; \
	if grep -qF "$$(sed -n 's/^# expect: //p' $(abspath $(PROOF_CASE)))" sby.log; then \
	  echo "counter_read_no_carry: failed as expected, $$(grep -m1 'failed assertion' sby.log | sed 's/.*summary: *//')"; \
	else \
	  echo "counter_read_no_carry: the proof did not fail on a read without the carry"; exit 1; \
	fi

# the spare cells alone beside the macros, from the routed DEF
$(GRADE_BUILD)/final/fms_spares.png: $(GRADE_BUILD)/final/fms.def $(GRADE_BUILD)/spares/spares.txt scripts/eco_picture.tcl
	grep -v '^#' $(GRADE_BUILD)/spares/spares.txt | cut -d' ' -f1 > $(GRADE_BUILD)/final/spare_cells.txt
	PICTURE_DEF=$(abspath $<) PICTURE_CELLS=$(abspath $(GRADE_BUILD)/final/spare_cells.txt) PICTURE_IMAGE=$(abspath $@) \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/eco_picture.tcl \
	  > $(GRADE_BUILD)/final/spares_picture.log 2>&1 || { tail -n 20 $(GRADE_BUILD)/final/spares_picture.log; exit 1; }

.PHONY: grade-pictures
grade-pictures: grade-final
	$(MAKE) --no-print-directory $(GRADE_BUILD)/final/fms_spares.png

# the proofs of the mutants that the benches leave on the release 2.0 RTL, and their bad inputs
.PHONY: grade-mutant-proofs grade-mutant-proofs-selftest
grade-mutant-proofs: grade-src
	$(MAKE) --no-print-directory mutant-proofs MUTANT_RTL=$(GRADE_SRC)/rtl MUTANT_BUILD=$(BUILD)/mutant_proofs_2_0 \
	  MUTANT_CONFIG=tests/mutants/proofs_1g2.toml

grade-mutant-proofs-selftest: grade-src
	$(MAKE) --no-print-directory mutant-proofs-selftest MUTANT_RTL=$(GRADE_SRC)/rtl MUTANT_BUILD=$(BUILD)/mutant_proofs_2_0 \
	  MUTANT_CONFIG=tests/mutants/proofs_1g2.toml
