# the checks that CI runs on every landing, release by release
# A step named X-src is a copy of the tree, which is made before any lane starts.
CI_RELEASE_1.0 := bench coverage mutants place layout-check early equiv
CI_RELEASE_1.1 := eco-src eco-bench eco-mutants eco-coverage eco-early-synth
CI_RELEASE_2.0 := grade-src grade-bench grade-bench-extra grade-counter-proof grade-mutants grade-coverage grade-place \
  grade-layout-check grade-early grade-equiv
CI_RELEASE_2.1 := metal-src metal-bench metal-mutants metal-coverage metal-early-synth
CI_RELEASE_1.2 := lp-src lp-bench lp-bench-extra lp-mutants lp-coverage lp-place lp-layout-check lp-early lp-equiv
CI_RELEASE_1.3 := lpeco-src lpeco-bench lpeco-bench-extra lpeco-mutants lpeco-coverage lpeco-early-synth

# Lanes run side by side, each in order. A release that CI places is paired with one that it does not
# place, so that the lanes end close together, and every copy is read by one lane alone.
CI_LANES := 1 2 3
CI_LANE_1 := $(CI_RELEASE_1.0) $(CI_RELEASE_1.3)
CI_LANE_2 := $(CI_RELEASE_2.0) $(CI_RELEASE_1.1)
CI_LANE_3 := $(CI_RELEASE_1.2) $(CI_RELEASE_2.1)

# the sign-off runs of the lanes share the machine's cores, and the layout keeps its own threads
CI_CORES := 15
CI_SIGNOFF_THREADS = $(shell echo $$(( $(CI_CORES) / $(words $(CI_LANES)) )))

CI_LOGS := $(BUILD)/ci/lanes
CI_COPIES = $(filter %-src,$(foreach lane,$(CI_LANES),$(CI_LANE_$(lane))))

# A copy is made again with rm -rf whenever the hash of the tree changes, so the lanes take every
# copy as made. A file written into the tree during the run cannot then delete a copy under a lane.
CI_COPY_MARKS = $(wildcard $(BUILD)/*/src/.made $(BUILD)/*/src/.patched)

.PHONY: ci ci-copies ci-lane
ci: ci-copies
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@declare -A running; \
	for lane in $(CI_LANES); do \
	  $(MAKE) --no-print-directory ci-lane CI_LANE=$$lane > $(CI_LOGS)/$$lane.log 2>&1 & running[$$!]=$$lane; \
	done; \
	failed=""; \
	while (( $${#running[@]} )); do \
	  wait -n -p pid; status=$$?; lane=$${running[$$pid]}; unset "running[$$pid]"; \
	  cat $(CI_LOGS)/$$lane.log; \
	  (( status == 0 )) || failed="$$failed $$lane"; \
	done; \
	grep -h '^ci: lane ' $(CI_LOGS)/*.log; \
	for lane in $$failed; do echo "ci: the last lines of lane $$lane"; tail -n 40 $(CI_LOGS)/$$lane.log; done; \
	test -z "$$failed"

ci-copies:
	$(foreach copy,$(CI_COPIES),$(MAKE) --no-print-directory $(copy) &&) true

ci-lane:
	@start=$$(date +%s); \
	for step in $(filter-out %-src,$(CI_LANE_$(CI_LANE))); do \
	  echo "ci: $(CI_LANE): make $$step"; \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step SIGNOFF_THREADS=$(CI_SIGNOFF_THREADS) $(addprefix -o ,$(CI_COPY_MARKS)) \
	    || { echo "ci: lane $(CI_LANE) failed at $$step after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "ci: $(CI_LANE): $$step $$(( $$(date +%s) - begin )) s, load $$(cut -d' ' -f1 /proc/loadavg)"; \
	done; \
	echo "ci: lane $(CI_LANE) passed in $$(( $$(date +%s) - start )) s"

# The ECO levels are never placed, so their early sign-off reads the synthesized netlist, and release
# 1.1 has its coverage run here beside the other levels'.
.PHONY: eco-coverage eco-early-synth metal-early-synth
eco-coverage: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/eco-coverage

eco-early-synth: eco-synth
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(ECO_BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/eco-synth

metal-early-synth: metal-synth
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --early $(METAL_BUILD)/synth/fms.v -j $(SIGNOFF_THREADS) --out $(BUILD)/early/1g2eco-synth
