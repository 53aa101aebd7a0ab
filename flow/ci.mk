# the checks that CI runs on every landing
# Every step runs as a job of its own, up to CI_JOBS at a time, the longest first. A step of names
# joined by + runs them in order, as the stages of one layout must. The copies of the tree are made
# before, so the steps only read them.
CI_STEPS := lp-place+lp-layout-check+lp-early+lp-equiv grade-place+grade-layout-check+grade-early+grade-equiv \
  place+layout-check+early+equiv mutants eco-mutants grade-mutants metal-mutants lp-mutants lpeco-mutants \
  eco-early-synth metal-early-synth lpeco-early-synth \
  coverage eco-coverage grade-coverage metal-coverage lp-coverage lpeco-coverage \
  bench eco-bench grade-bench metal-bench lp-bench lpeco-bench \
  grade-bench-extra lp-bench-extra lpeco-bench-extra grade-counter-proof
CI_COPIES := eco-src grade-src metal-src lp-src lpeco-src
CI_JOBS := 6
CI_SIGNOFF_THREADS := 3

CI_LOGS := $(BUILD)/ci/steps

# A copy is made again with rm -rf whenever the hash of the tree changes, so the steps take every
# copy as made. A file written into the tree during the run cannot then delete a copy under a step.
CI_COPY_MARKS = $(wildcard $(BUILD)/*/src/.made $(BUILD)/*/src/.patched)

.PHONY: ci ci-copies
ci: ci-copies
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)) || status=1; \
	echo "ci: $(words $(CI_STEPS)) steps, $$(ls $(CI_LOGS)/*.passed 2>/dev/null | wc -l) passed, in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-copies:
	$(foreach copy,$(CI_COPIES),$(MAKE) --no-print-directory $(copy) &&) true

# The step's own make runs alone, so that it builds nothing side by side with another step.
ci-step-%:
	@begin=$$(date +%s); \
	for target in $(subst +, ,$*); do \
	  $(MAKE) --no-print-directory -j1 $$target SIGNOFF_THREADS=$(CI_SIGNOFF_THREADS) $(addprefix -o ,$(CI_COPY_MARKS)) \
	    >> $(CI_LOGS)/$*.log 2>&1 || { \
	    echo "ci: $$target FAILED after $$(( $$(date +%s) - begin )) s, the last lines of $(CI_LOGS)/$*.log:"; \
	    tail -n 40 $(CI_LOGS)/$*.log; exit 1; }; \
	  echo "ci: $$target passed at $$(( $$(date +%s) - begin )) s of its step, load $$(cut -d' ' -f1 /proc/loadavg)"; \
	done; \
	touch $(CI_LOGS)/$*.passed

# The ECO levels are never placed, so their early sign-off reads the synthesized netlist, and release
# 1.1 has its coverage run here beside the other levels'.
.PHONY: eco-coverage eco-early-synth metal-early-synth
eco-coverage: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/eco-coverage

eco-early-synth: eco-synth
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(ECO_BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/eco-synth

metal-early-synth: metal-synth
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --early $(METAL_BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/1g2eco-synth
