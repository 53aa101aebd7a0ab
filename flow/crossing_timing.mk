# Timing of the time crossing on a routed layout, one corner a session, read into the make of a tree's
# copy beside its own Makefile, so that the copy's libraries and constraints are used. The layout's
# files are no prerequisites, so that the copy's make never checks the stages that built them.
CROSSING_DEF ?= $(LAYOUT_BUILD)/final/fms.def
CROSSING_SPEF ?= $(LAYOUT_BUILD)/final/fms.spef
CROSSING_DIR ?= $(LAYOUT_BUILD)/crossing
CROSSING_SCRIPT ?= flow/crossing_timing.tcl
CROSSING_WIRE_DELAY ?=
CROSSING_BOUND_CLOCK ?=
CROSSING_RUNS = func/slow func/typical func/fast

.PHONY: crossing-timing
crossing-timing: $(foreach run,$(CROSSING_RUNS),$(CROSSING_DIR)/$(run)/crossing.log)

$(CROSSING_DIR)/%/crossing.log: FORCE
	@test -s $(CROSSING_DEF) && test -s $(CROSSING_SPEF) || { echo "missing input: $(CROSSING_DEF) or $(CROSSING_SPEF)"; exit 1; }
	@mkdir -p $(@D)
	@$(TIMING_ENV) TREE_FLOW=flow STAGE_SPEF=$(abspath $(CROSSING_SPEF)) INPUT_DEF=$(abspath $(CROSSING_DEF)) \
	  CROSSING_WIRE_DELAY="$(CROSSING_WIRE_DELAY)" CROSSING_BOUND_CLOCK="$(CROSSING_BOUND_CLOCK)" STAGE_DIR=$(abspath $(@D)) $(OPENROAD) -no_splash -exit $(CROSSING_SCRIPT) \
	  > $(@D)/stage.log 2>&1; status=$$?; grep '^crossing:' $(@D)/stage.log > $@; cat $@; \
	  test $$status -eq 0 || { tail -n 5 $(@D)/stage.log; echo "$(@D): failed, see $(@D)/stage.log"; exit 1; }
