# Timing through named nets of a routed layout, one corner a session, read into the make of a
# tree's copy beside its own Makefile, so that the copy's libraries and constraints are used.
NET_TIMING_DEF ?= $(LAYOUT_BUILD)/final/fms.def
NET_TIMING_SPEF ?= $(LAYOUT_BUILD)/final/fms.spef
NET_TIMING_DIR ?= $(LAYOUT_BUILD)/net_timing
NET_TIMING_NETS ?=
NET_TIMING_FROM ?=
NET_TIMING_SCRIPT ?= flow/net_timing.tcl
NET_TIMING_RUNS = func/slow func/typical func/fast

.PHONY: net-timing
net-timing: $(foreach run,$(NET_TIMING_RUNS),$(NET_TIMING_DIR)/$(run)/net_timing.txt)

$(NET_TIMING_DIR)/%/net_timing.txt: $(NET_TIMING_DEF) $(NET_TIMING_SPEF) $(NET_TIMING_SCRIPT) FORCE
	@test -n "$(NET_TIMING_NETS)" || { echo "net-timing: no net named"; exit 1; }
	@mkdir -p $(@D)
	@$(TIMING_ENV) TREE_FLOW=flow STAGE_SPEF=$(abspath $(NET_TIMING_SPEF)) INPUT_DEF=$(abspath $(NET_TIMING_DEF)) \
	  TIMING_NETS="$(NET_TIMING_NETS)" TIMING_FROM="$(NET_TIMING_FROM)" STAGE_DIR=$(abspath $(@D)) $(OPENROAD) -no_splash -exit $(NET_TIMING_SCRIPT) \
	  > $(@D)/stage.log 2>&1 || { tail -n 30 $(@D)/stage.log; echo "$(@D): failed, see $(@D)/stage.log"; exit 1; }
	@grep '^net_timing:' $(@D)/stage.log > $@
	@cat $@
