# Recovery step 5 against step 4: the cells that the power recovery after the tree resized, from the
# release's own database after the tree and the step 4 copy (make lp-step-cts and lp-step-power with
# LP_STEP=4). The release's folder is only read.
LP_STEP5_VIEW := $(BUILD)/lp-step5-view
LP_STEP5_ABS = $(abspath $(LP_STEP5_VIEW))
LP_STEP5_BEFORE := $(BUILD)/lp-step4

$(LP_STEP5_VIEW)/fms.def: $(LP_BUILD)/cts/fms.odb
	mkdir -p $(@D)
	cd $(@D) && VIEW_DB=$(abspath $<) $(PNR) -exit $(abspath flow/stage_views.tcl) > views.log 2>&1

# the activity of the release's netlist after the tree, as lp-step-power finds it for a step copy
$(LP_STEP5_VIEW)/signoff/activity/activity.tcl: $(LP_STEP5_VIEW)/fms.def
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --only power -D tree=$(LP_SRC) -D layout=$(LP_STEP5_VIEW) \
	  -j 4 --out $(LP_STEP5_VIEW)/signoff > $(LP_STEP5_VIEW)/signoff.log 2>&1 || true
	@test -s $@ || { tail -5 $(LP_STEP5_VIEW)/signoff.log; echo "missing output: $@"; exit 1; }

$(LP_STEP5_VIEW)/power/instances.tsv: $(LP_STEP5_VIEW)/signoff/activity/activity.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(@D) && POWER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIB)" POWER_DEF=$(LP_STEP5_ABS)/fms.def \
	  POWER_SDC=$(abspath $(LP_SRC))/constraints/fms_func.sdc POWER_ACTIVITY=$(LP_STEP5_ABS)/signoff/activity/activity.tcl \
	  KIT_RC=$(LP_ABS)/rules/kit/setRC.tcl $(OPENROAD) -no_init -exit $(abspath flow/stage_power.tcl) > power.log 2>&1 \
	  || { tail -20 power.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --instances $@ --netlist $(LP_STEP5_VIEW)/fms.v \
	  --flat-mw $(LP_MACRO_FLAT_MW) --label step5 > $(@D)/breakdown.txt
	cat $(@D)/breakdown.txt

# the stage log whose last resize count must equal the number of changed instances
LP_STEP5_LOG := $(LP_BUILD)/cts/stage.log

.PHONY: lp-step5-resized
lp-step5-resized: $(LP_STEP5_VIEW)/power/instances.tsv
	@for file in $(LP_STEP5_BEFORE)/cts-view/fms.def $(LP_STEP5_BEFORE)/cts-power/instances.tsv; do \
	  test -s $$file || { echo "missing input: $$file (make lp-step-cts lp-step-power LP_STEP=4)"; exit 1; }; done
	$(PYTHON) scripts/resized_cells.py --liberty $(TYPICAL_LIBS) \
	  --before $(LP_STEP5_BEFORE)/cts-view/fms.def --before-power $(LP_STEP5_BEFORE)/cts-power/instances.tsv \
	  --after $(LP_STEP5_VIEW)/fms.def --after-power $(LP_STEP5_VIEW)/power/instances.tsv \
	  --activity $(LP_STEP5_VIEW)/signoff/activity/activity.tcl --netlist $(LP_STEP5_BEFORE)/cts-view/fms.v \
	  --recovery-log $(LP_STEP5_LOG) > $(LP_STEP5_VIEW)/resized.txt 2>&1 || { cat $(LP_STEP5_VIEW)/resized.txt; exit 1; }
	cat $(LP_STEP5_VIEW)/resized.txt
