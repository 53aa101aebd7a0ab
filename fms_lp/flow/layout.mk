LAYOUT_BUILD = build
OPENROAD ?= openroad
PYTHON ?= python3
NETLIST ?= $(LAYOUT_BUILD)/synth/fms.v
LAYOUT_SDC ?= constraints/fms_func.sdc
export LAYOUT_SDC

export RULES = $(abspath $(LAYOUT_BUILD)/rules/mfg_rules.tcl)
export KIT_TRACKS = $(abspath $(LAYOUT_BUILD)/rules/kit/make_tracks.tcl)
export KIT_RC = $(abspath $(LAYOUT_BUILD)/rules/kit/setRC.tcl)

KIT_SETTINGS = PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEF MACRO_LIB SLOW_LIBS SITE TAP_CELL THREADS
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_ROWS HASH_WIDTH \
  MACRO_CHANNEL MACRO_HALO CHANNEL_MOUTH_DEPTH MACRO_PATTERN TAP_DISTANCE SUPPLY_STRAP_WIDTH SUPPLY_STRAP_PITCH PORT_STRIP_WIDTH PORT_BAND_LENGTH TIME_CAPTURE_DEPTH INPUT_GATE_PATTERN ROOT_GATE_BOX
PDN_SETTINGS = $(KIT_SETTINGS) MACRO_MASTER MACRO_HALO SUPPLY_STRAP_WIDTH SUPPLY_STRAP_PITCH SUPPLY_BRIDGE_WIDTH SUPPLY_BRIDGE_PITCH SUPPLY_MESH_WIDTH SUPPLY_MESH_PITCH
PLACE_SETTINGS = $(KIT_SETTINGS) PLACE_DENSITY PLACE_SEED SIGNAL_LAYERS SETUP_MARGIN UNIT_BANDS
SPARE_SETTINGS = $(KIT_SETTINGS) SPARE_PITCH SPARE_CLEARANCE SPARE_TIE SPARE_GROUP
STITCH_SETTINGS = $(KIT_SETTINGS) SCAN_CHAINS SCAN_DOMAINS SCAN_CHAIN_LIMIT SCAN_COLUMN_WIDTH SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER SCAN_OUT_GATE

LAYOUT_COMMON = flow/load.tcl flow/checks.tcl $(LAYOUT_BUILD)/rules/mfg_rules.tcl $(sort $(wildcard constraints/*.sdc))

.PHONY: rules floorplan pdn scan gpl spares stitch place layout-check layout-picture layout-ir layout-force
layout-force:

# A stage reruns only when the hash of its inputs and settings changes: the signature
# file is rewritten on a change alone, so dates of untouched files never matter.
# $(call layout_signature,inputs,settings)
define layout_signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),printf '%s=%s\n' '$(name)' '$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# $(call layout_run,script,stage folder,input database[,more environment])
define layout_run
	@rm -f $@
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	$(4) STAGE_DIR=$(abspath $(2)) INPUT_DB=$(abspath $(3)) NETLIST=$(abspath $(NETLIST)) $(PNR) -exit $(1) > $(2)/stage.log 2>&1 \
	  || { tail -n 30 $(2)/stage.log; echo "$(2): failed, see $(2)/stage.log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(2)/runtime.txt
	@grep -E '^(floorplan|macros|supply|constraints|mfg|pdn|scan|spares|stitch|place|timing|cts|route|final):' $(2)/stage.log || true
endef

# manufacturability rules
rules: $(LAYOUT_BUILD)/rules/mfg_rules.tcl

$(LAYOUT_BUILD)/rules/inputs.sig: scripts/mfg_rules.py layout-force
	$(call layout_signature,scripts/mfg_rules.py,$(KIT_SETTINGS))

$(LAYOUT_BUILD)/rules/mfg_rules.tcl: $(LAYOUT_BUILD)/rules/inputs.sig
	@mkdir -p $(@D)/kit
	cp $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl $(@D)/kit/
	$(PYTHON) scripts/mfg_rules.py --platform $(PLATFORM_DIR) --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(CELL_LEFS),--cell-lef $(lef)) --output $@

# floorplan
floorplan: $(LAYOUT_BUILD)/floorplan/fms.odb

$(LAYOUT_BUILD)/floorplan/inputs.sig: $(NETLIST) $(LAYOUT_SDC) $(LAYOUT_BUILD)/rules/mfg_rules.tcl flow/floorplan.tcl layout-force
	$(call layout_signature,$(NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl $(LAYOUT_COMMON),$(FLOORPLAN_SETTINGS))

$(LAYOUT_BUILD)/floorplan/fms.odb: $(LAYOUT_BUILD)/floorplan/inputs.sig
	$(call layout_run,flow/floorplan.tcl,$(@D))

# power grid
pdn: $(LAYOUT_BUILD)/pdn/fms.odb

$(LAYOUT_BUILD)/pdn/inputs.sig: $(LAYOUT_BUILD)/floorplan/fms.odb flow/pdn.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/floorplan/fms.odb flow/pdn.tcl $(LAYOUT_COMMON),$(PDN_SETTINGS))

$(LAYOUT_BUILD)/pdn/fms.odb: $(LAYOUT_BUILD)/pdn/inputs.sig
	$(call layout_run,flow/pdn.tcl,$(@D),$(LAYOUT_BUILD)/floorplan/fms.odb)

# scan flip-flops
scan: $(LAYOUT_BUILD)/scan/fms.odb

$(LAYOUT_BUILD)/scan/inputs.sig: $(LAYOUT_BUILD)/pdn/fms.odb flow/scan_swap.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/pdn/fms.odb flow/scan_swap.tcl $(LAYOUT_COMMON),$(KIT_SETTINGS))

$(LAYOUT_BUILD)/scan/fms.odb: $(LAYOUT_BUILD)/scan/inputs.sig
	$(call layout_run,flow/scan_swap.tcl,$(@D),$(LAYOUT_BUILD)/pdn/fms.odb)

# first global placement
gpl: $(LAYOUT_BUILD)/gpl/fms.odb

$(LAYOUT_BUILD)/gpl/inputs.sig: $(LAYOUT_BUILD)/scan/fms.odb $(LAYOUT_SDC) flow/global_place.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/scan/fms.odb $(LAYOUT_SDC) flow/global_place.tcl $(LAYOUT_COMMON),$(PLACE_SETTINGS))

$(LAYOUT_BUILD)/gpl/fms.odb: $(LAYOUT_BUILD)/gpl/inputs.sig
	$(call layout_run,flow/global_place.tcl,$(@D),$(LAYOUT_BUILD)/scan/fms.odb)

# spare cells, placed in groups over the standard-cell area after the first global placement
spares: $(LAYOUT_BUILD)/spares/fms.odb

$(LAYOUT_BUILD)/spares/inputs.sig: $(LAYOUT_BUILD)/gpl/fms.odb $(LAYOUT_SDC) flow/spares.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/gpl/fms.odb $(LAYOUT_SDC) flow/spares.tcl $(LAYOUT_COMMON),$(SPARE_SETTINGS))

$(LAYOUT_BUILD)/spares/fms.odb: $(LAYOUT_BUILD)/spares/inputs.sig
	$(call layout_run,flow/spares.tcl,$(@D),$(LAYOUT_BUILD)/gpl/fms.odb)

$(LAYOUT_BUILD)/spares/spares.txt: $(LAYOUT_BUILD)/spares/fms.odb

# scan chains, spare flip-flops included
stitch: $(LAYOUT_BUILD)/stitch/fms.odb

$(LAYOUT_BUILD)/stitch/inputs.sig: $(LAYOUT_BUILD)/spares/fms.odb $(LAYOUT_SDC) flow/stitch.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/spares/fms.odb $(LAYOUT_SDC) flow/stitch.tcl $(LAYOUT_COMMON),$(STITCH_SETTINGS))

$(LAYOUT_BUILD)/stitch/fms.odb: $(LAYOUT_BUILD)/stitch/inputs.sig
	$(call layout_run,flow/stitch.tcl,$(@D),$(LAYOUT_BUILD)/spares/fms.odb)

# detailed placement
place: $(LAYOUT_BUILD)/place/fms.odb $(LAYOUT_BUILD)/place/fms.png

$(LAYOUT_BUILD)/place/inputs.sig: $(LAYOUT_BUILD)/stitch/fms.odb $(LAYOUT_SDC) flow/detail_place.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/stitch/fms.odb $(LAYOUT_SDC) flow/detail_place.tcl $(LAYOUT_COMMON),$(PLACE_SETTINGS))

$(LAYOUT_BUILD)/place/fms.odb: $(LAYOUT_BUILD)/place/inputs.sig
	$(call layout_run,flow/detail_place.tcl,$(@D),$(LAYOUT_BUILD)/stitch/fms.odb)

# The stage writes its DEF and netlist with the database. Rules that read them name the database
# too, since make keeps the old date of a target that has no recipe of its own.
$(LAYOUT_BUILD)/place/fms.def $(LAYOUT_BUILD)/place/fms.v: $(LAYOUT_BUILD)/place/fms.odb

$(LAYOUT_BUILD)/place/fms.png: $(LAYOUT_BUILD)/place/fms.def $(LAYOUT_BUILD)/place/fms.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_IMAGE=$(abspath $@) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl \
	  > $(LAYOUT_BUILD)/place/picture.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/place/picture.log; exit 1; }

layout-picture: $(LAYOUT_BUILD)/place/fms.png

# static drop of the placed grid at the typical corner, the estimate behind SUPPLY_STRAP_PITCH
layout-ir: $(LAYOUT_BUILD)/place/fms.odb flow/ir_estimate.tcl
	STAGE_DIR=$(abspath $(LAYOUT_BUILD)/place) INPUT_DB=$(abspath $<) $(PNR) -exit flow/ir_estimate.tcl \
	  > $(LAYOUT_BUILD)/place/ir.log 2>&1 || { tail -n 30 $(LAYOUT_BUILD)/place/ir.log; exit 1; }
	grep -A9 "IR report" $(LAYOUT_BUILD)/place/ir.log | grep "Net\|Worstcase IR\|Percentage" | tee $(LAYOUT_BUILD)/place/ir.rpt

# floorplan and scan targets held against the placed design
CHECK_LAYOUT = $(PYTHON) scripts/check_layout.py --config flow/config.mk --rules $(LAYOUT_BUILD)/rules/mfg_rules.tcl \
  --netlist $(NETLIST) $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),--lef $(lef))

LAYOUT_CASES = $(LAYOUT_BUILD)/layout-work/cases

# each case under tests/cases edits the placed DEF into one fault that the check must name
layout-check: $(LAYOUT_BUILD)/place/fms.def
	$(CHECK_LAYOUT) --def $(LAYOUT_BUILD)/place/fms.def --chains $(LAYOUT_BUILD)/stitch/chains.txt
	@mkdir -p $(LAYOUT_CASES)
	@passed=1; failed=0; \
	for case in tests/cases/layout_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $< > $(LAYOUT_CASES)/$$name.def; \
	  if cmp -s $< $(LAYOUT_CASES)/$$name.def; then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); \
	  elif $(CHECK_LAYOUT) --def $(LAYOUT_CASES)/$$name.def > $(LAYOUT_CASES)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a faulty layout"; failed=$$((failed + 1)); \
	  elif grep -qF "FAIL $$expect" $(LAYOUT_CASES)/$$name.log; then \
	    echo "$$name: $$(grep -m1 -F "FAIL $$expect" $(LAYOUT_CASES)/$$name.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: failed, but not on '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "layout-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# back end: clock tree, routing, final views
BACKEND_SETTINGS = $(KIT_SETTINGS) FAST_LIBS BACKEND_THREADS SIGNAL_LAYERS BACKEND_SETUP_MARGIN HOLD_MARGIN PORT_BUFFER
CTS_SETTINGS = $(BACKEND_SETTINGS) CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_MAX_SKEW CLOCK_MAX_SLEW
ROUTE_SETTINGS = $(BACKEND_SETTINGS) ROUTE_ITERATIONS ANTENNA_MARGIN FILL_CELLS
BACKEND_COMMON = $(LAYOUT_COMMON) flow/corners.tcl

.PHONY: cts grt route final layout-final

# Sign-off's modes and corners, each pair timed alone on its own constraints after global and
# detailed routing, in folders MODE/CORNER. The runs of a stage go side by side, within the
# back end's thread count.
TIMING_MODES = func shift
TIMING_RUNS = $(foreach mode,$(TIMING_MODES),$(mode)/slow $(mode)/fast)
TIMING_THREADS = $(shell echo $$(( $(BACKEND_THREADS) / $(words $(TIMING_RUNS)) )))
timing_mode = $(patsubst %/,%,$(dir $(1)))

# OpenSTA passes no edge through a clock gate whose test enable is held at 1 while the gate's
# clock arc keeps the kit's condition, and shift mode holds it so. The timing reads copies of the
# kit's sequential libraries without that condition, as sign-off does.
TIMING_LIB_DIR = $(LAYOUT_BUILD)/rules/kit/timing
timing_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(TIMING_LIB_DIR)/$(notdir $(lib)),$(lib)))
TIMING_SLOW_LIBS = $(call timing_libs,$(SLOW_LIBS))
TIMING_FAST_LIBS = $(call timing_libs,$(FAST_LIBS))
TIMING_TYPICAL_LIBS = $(call timing_libs,$(TYPICAL_LIBS))
TIMING_INPUTS = flow/mode_timing.tcl $(PNR_TIMING) $(BACKEND_COMMON) \
  $(filter $(TIMING_LIB_DIR)/%,$(TIMING_SLOW_LIBS) $(TIMING_FAST_LIBS) $(TIMING_TYPICAL_LIBS))
TIMING_ENV = SLOW_LIBS="$(abspath $(TIMING_SLOW_LIBS))" FAST_LIBS="$(abspath $(TIMING_FAST_LIBS))" \
  TYPICAL_LIBS="$(abspath $(TIMING_TYPICAL_LIBS))" \
  STAGE_THREADS=$(TIMING_THREADS) MODE_SDC=$(abspath constraints/fms_$(call timing_mode,$*).sdc) STAGE_CORNER=$(notdir $*)

$(TIMING_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/^ *pin \(/ {arc = 0; gated = ($$0 ~ /pin \(GCLK\)/)} /^ *timing \(\) \{/ {arc = gated} /^ *internal_power \(\) \{/ {arc = 0} \
	  arc && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ {count++; next} {print} END {if (!count) exit 1}' $< > $@ \
	  || { rm -f $@; echo "$@: no condition on a clock gate's arc in $<"; exit 1; }

$(LAYOUT_BUILD)/rules/kit/rcx_patterns.rules: $(LAYOUT_BUILD)/rules/mfg_rules.tcl
	cp $(PLATFORM_DIR)/rcx_patterns.rules $@

# clock tree
cts: $(LAYOUT_BUILD)/cts/fms.odb

$(LAYOUT_BUILD)/cts/inputs.sig: $(LAYOUT_BUILD)/place/fms.odb $(LAYOUT_SDC) flow/cts.tcl flow/corners.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/place/fms.odb $(LAYOUT_SDC) flow/cts.tcl $(BACKEND_COMMON),$(CTS_SETTINGS))

$(LAYOUT_BUILD)/cts/fms.odb: $(LAYOUT_BUILD)/cts/inputs.sig
	$(call layout_run,flow/cts.tcl,$(@D),$(LAYOUT_BUILD)/place/fms.odb)

# global route
# overflow over the adjusted capacity passes only where the router finds free tracks (GRT-9010)
grt: $(LAYOUT_BUILD)/grt/fms.odb
	@$(MAKE) -s --no-print-directory -O -j $(words $(TIMING_RUNS)) $(foreach run,$(TIMING_RUNS),$(LAYOUT_BUILD)/grt/$(run)/timing.txt)

$(LAYOUT_BUILD)/grt/inputs.sig: $(LAYOUT_BUILD)/cts/fms.odb $(LAYOUT_SDC) flow/global_route.tcl flow/corners.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/cts/fms.odb $(LAYOUT_SDC) flow/global_route.tcl $(BACKEND_COMMON),$(ROUTE_SETTINGS))

$(LAYOUT_BUILD)/grt/fms.odb: $(LAYOUT_BUILD)/grt/inputs.sig
	$(call layout_run,flow/global_route.tcl,$(@D),$(LAYOUT_BUILD)/cts/fms.odb)
	@if grep 'GRT-9010' $(@D)/stage.log | tail -n 1 | grep -qv 'all have free tracks'; then \
	  rm -f $@; echo "$(@D): overflow on edges without free tracks, see $(@D)/congestion.rpt"; exit 1; fi

# the global-route estimate, timed as sign-off times the routed layout
$(LAYOUT_BUILD)/grt/%/timing.txt: $(LAYOUT_BUILD)/grt/fms.odb $(TIMING_INPUTS)
	@mkdir -p $(@D)
	$(call layout_run,flow/mode_timing.tcl,$(@D),$<,$(TIMING_ENV) STAGE_SPEF= STAGE_LABEL="grt $(call timing_mode,$*)")

# detailed route, antennas and fill
route: $(LAYOUT_BUILD)/route/fms.odb

$(LAYOUT_BUILD)/route/inputs.sig: $(LAYOUT_BUILD)/grt/fms.odb $(LAYOUT_SDC) flow/detail_route.tcl flow/corners.tcl layout-force
	$(call layout_signature,$(LAYOUT_BUILD)/grt/fms.odb $(LAYOUT_SDC) flow/detail_route.tcl $(BACKEND_COMMON),$(ROUTE_SETTINGS))

$(LAYOUT_BUILD)/route/fms.odb: $(LAYOUT_BUILD)/route/inputs.sig
	$(call layout_run,flow/detail_route.tcl,$(@D),$(LAYOUT_BUILD)/grt/fms.odb)

# final views of the routed design: DEF, netlist, parasitics, GDS and picture, and its timing
ROUTED_DB ?= $(LAYOUT_BUILD)/route/fms.odb
final: $(LAYOUT_BUILD)/final/fms.gds $(LAYOUT_BUILD)/final/fms.png $(LAYOUT_BUILD)/final/fms.spef
	@$(MAKE) -s --no-print-directory -O -j $(words $(TIMING_RUNS)) \
	  $(foreach run,$(TIMING_RUNS),$(LAYOUT_BUILD)/grt/$(run)/timing.txt $(LAYOUT_BUILD)/final/$(run)/timing.txt)

$(LAYOUT_BUILD)/final/inputs.sig: $(ROUTED_DB) $(LAYOUT_SDC) flow/final.tcl flow/corners.tcl layout-force
	$(call layout_signature,$(ROUTED_DB) $(LAYOUT_SDC) flow/final.tcl $(BACKEND_COMMON),$(BACKEND_SETTINGS))

$(LAYOUT_BUILD)/final/fms.odb: $(LAYOUT_BUILD)/final/inputs.sig
	$(call layout_run,flow/final.tcl,$(@D),$(ROUTED_DB))

$(LAYOUT_BUILD)/final/fms.def $(LAYOUT_BUILD)/final/fms.v: $(LAYOUT_BUILD)/final/fms.odb

# The router's own extraction differs from the one that sign-off runs, so the routed DEF is
# extracted in OpenROAD with the kit's rules and via resistances, as at sign-off.
$(LAYOUT_BUILD)/final/fms.spef: $(LAYOUT_BUILD)/final/fms.def $(LAYOUT_BUILD)/final/fms.odb flow/extract.tcl \
  $(LAYOUT_BUILD)/rules/kit/rcx_patterns.rules $(LAYOUT_BUILD)/rules/mfg_rules.tcl
	@rm -f $@
	@echo "$(@D): flow/extract.tcl"
	STAGE_DIR=$(abspath $(@D)) INPUT_DEF=$(abspath $<) $(OPENROAD) -no_splash -threads $(BACKEND_THREADS) -exit flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }
	@grep '^extract:' $(@D)/extract.log

# each mode and corner on the extracted parasitics, in OpenROAD from the DEF
$(LAYOUT_BUILD)/final/%/timing.txt: $(LAYOUT_BUILD)/final/fms.spef $(LAYOUT_BUILD)/final/fms.def $(LAYOUT_BUILD)/final/fms.odb \
  $(TIMING_INPUTS)
	@rm -f $@
	@mkdir -p $(@D)
	@echo "$(@D): flow/mode_timing.tcl"
	@$(TIMING_ENV) STAGE_SPEF=$(abspath $<) INPUT_DEF=$(abspath $(LAYOUT_BUILD)/final/fms.def) STAGE_LABEL="final $(call timing_mode,$*)" \
	  STAGE_DIR=$(abspath $(@D)) $(OPENROAD) -no_splash -exit flow/mode_timing.tcl > $(@D)/stage.log 2>&1 \
	  || { tail -n 30 $(@D)/stage.log; echo "$(@D): failed, see $(@D)/stage.log"; exit 1; }
	@grep -E '^(constraints|timing):' $(@D)/stage.log

$(LAYOUT_BUILD)/final/fms.gds: $(LAYOUT_BUILD)/final/fms.def $(LAYOUT_BUILD)/final/fms.odb scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $< --tech $(KLAYOUT_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) --black-box '$(GDS_BLACK_BOXES)' --output $@

$(LAYOUT_BUILD)/final/fms.png: $(LAYOUT_BUILD)/final/fms.def $(LAYOUT_BUILD)/final/fms.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_IMAGE=$(abspath $@) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl \
	  > $(LAYOUT_BUILD)/final/picture.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/final/picture.log; exit 1; }

layout-final: final

# hand-off views of the final layout
HANDOFF = $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fms_$(corner).lib $(HANDOFF)/fms_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/fms_$(mode).sdc) $(HANDOFF)/fms.lef $(HANDOFF)/fms.gds $(HANDOFF)/fms.v \
  $(HANDOFF)/chains.txt $(HANDOFF)/chain_order.txt $(HANDOFF)/mfg_rules.py $(HANDOFF)/spares.txt

# the tool's stamp gives way to the project's, since the text views are committed
# $(call restamp,written file,view,comment start,comment end)
define restamp
	{ echo '$(3) generated by make handoff from the routed layout, do not edit$(4)'; grep -v 'generated-by:' $(1); } > $(2)
endef

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# the mode SDCs without set_driving_cell, beside the files they source
$(HANDOFF)/sdc/fms_%.sdc: constraints/fms_%.sdc constraints/fms_common.sdc
	@mkdir -p $(@D)
	for file in constraints/fms_*.sdc; do grep -v '^set_driving_cell' $$file > $(@D)/$$(basename $$file); done

# timing model, one corner a session, on the final extraction
# The kit has one set of extraction rules, so every corner's SPEF is the final one.
$(HANDOFF)/fms_%.lib $(HANDOFF)/fms_%.spef: $(LAYOUT_BUILD)/final/fms.odb $(LAYOUT_BUILD)/final/fms.spef \
  $(HANDOFF)/sdc/fms_func.sdc flow/handoff.tcl $(PNR_TIMING)
	@mkdir -p $(HANDOFF)/work
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_SDC=$(abspath $(HANDOFF)/sdc/fms_func.sdc) \
	  HANDOFF_SPEF=$(abspath $(LAYOUT_BUILD)/final/fms.spef) STAGE_DIR=$(abspath $(HANDOFF)) INPUT_DB=$(abspath $<) \
	  $(PNR) -exit flow/handoff.tcl > $(HANDOFF)/$*.log 2>&1 || { tail -n 20 $(HANDOFF)/$*.log; exit 1; }
	cp $(LAYOUT_BUILD)/final/fms.spef $(HANDOFF)/fms_$*.spef
	$(call restamp,$(HANDOFF)/work/fms_$*.lib,$(HANDOFF)/fms_$*.lib,/*, */)

# each mode's constraints as sign-off reads them, set_driving_cell included
$(HANDOFF)/fms_%.sdc: $(LAYOUT_BUILD)/final/fms.odb constraints/fms_%.sdc constraints/fms_common.sdc \
  $(HANDOFF)/fms_typical.spef flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/work
	HANDOFF_MODE=$* HANDOFF_SDC=$(abspath constraints/fms_$*.sdc) HANDOFF_SPEF=$(abspath $(HANDOFF)/fms_typical.spef) \
	  STAGE_DIR=$(abspath $(HANDOFF)) INPUT_DB=$(abspath $<) $(PNR) -exit flow/handoff_sdc.tcl > $(HANDOFF)/$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/$*.log; exit 1; }
	$(call restamp,$(HANDOFF)/work/fms_$*.sdc,$@,#)

# abstract, reserved tracks and netlist
$(HANDOFF)/work/abstract.lef $(HANDOFF)/work/reserved_tracks.txt $(HANDOFF)/fms.v &: $(LAYOUT_BUILD)/final/fms.odb \
  flow/handoff_layout.tcl $(LAYOUT_BUILD)/rules/mfg_rules.tcl
	@mkdir -p $(HANDOFF)/work
	STAGE_DIR=$(abspath $(HANDOFF)) INPUT_DB=$(abspath $<) $(PNR) -exit flow/handoff_layout.tcl > $(HANDOFF)/layout.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/layout.log; exit 1; }

$(HANDOFF)/fms.lef: $(HANDOFF)/work/abstract.lef $(HANDOFF)/work/reserved_tracks.txt scripts/abstract_lef.py scripts/lef_def.py
	$(PYTHON) scripts/abstract_lef.py --abstract $< --reserved $(HANDOFF)/work/reserved_tracks.txt --tech-lef $(TECH_LEF) \
	  --output $@

$(HANDOFF)/fms.gds: $(LAYOUT_BUILD)/final/fms.gds
	cp $< $@

# chains in shift order, and a table of them
$(HANDOFF)/chain_order.txt: $(LAYOUT_BUILD)/stitch/chains.txt
	cp $< $@

$(HANDOFF)/chains.txt: $(LAYOUT_BUILD)/stitch/chains.txt flow/layout.mk
	{ echo '# generated by make handoff from the chain list of the stitch stage, do not edit'; \
	  awk 'BEGIN { printf "%-6s %-7s %7s  %-13s %s\n", "chain", "clock", "length", "scan_in", "scan_out" } \
	    /^chain / { printf "%-6s %-7s %7d  %-13s %s\n", $$2, $$4, $$6, $$8, $$10; total += $$6; count++; \
	      if ($$6 > longest) longest = $$6 } \
	    END { printf "%d chains, %d scan flip-flops, shift length %d cycles\n", count, total, longest }' $<; } > $@

# spare cells by name, for a later metal-only change
$(HANDOFF)/spares.txt: $(LAYOUT_BUILD)/spares/spares.txt $(LAYOUT_BUILD)/final/fms.def $(LAYOUT_BUILD)/final/fms.odb \
  scripts/spare_list.py
	@mkdir -p $(HANDOFF)/work
	$(PYTHON) scripts/spare_list.py --spares $< --def $(LAYOUT_BUILD)/final/fms.def --output $(HANDOFF)/work/spares.txt
	{ echo '# generated by make handoff from the spare list and the routed DEF, do not edit'; cat $(HANDOFF)/work/spares.txt; } > $@

$(HANDOFF)/mfg_rules.py: scripts/mfg_rules.py
	cp $< $@

# abstract against the routed layout
CHECK_LEF ?= $(HANDOFF)/fms.lef
CHECK_LEF_DEF ?= $(LAYOUT_BUILD)/final/fms.def

.PHONY: check-lef check-model handoff-cases
check-lef:
	@for file in $(CHECK_LEF) $(CHECK_LEF_DEF); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	$(PYTHON) scripts/check_lef.py --abstract $(CHECK_LEF) --def $(CHECK_LEF_DEF) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),--lef $(lef))

# timing models against the flat routed block, each corner with its own SPEF
# The block bounds each reset port by a maximum delay that leaves out the clock latency, and the
# model turns that bound into a setup arc against the clock pin, so a top reads those two ports
# looser than the block does. They are printed as listed misses, and a listed port that comes
# within the tolerance fails the check, so the list cannot go stale.
MODEL_TOLERANCE = 2
MODEL_LISTED = rst_n tb_rst_n
MODEL_WORK ?= $(LAYOUT_BUILD)/checks/model
MODEL_DIR ?= $(HANDOFF)
MODEL_CORNERS ?= $(HANDOFF_CORNERS)

check-model:
	$(PYTHON) scripts/check_model.py --netlist $(HANDOFF)/fms.v --macro-lib $(MACRO_LIB) --sdc constraints/fms_func.sdc \
	  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) "$(call handoff_libs,$(corner))" \
	    $(MODEL_DIR)/fms_$(corner).lib $(HANDOFF)/fms_$(corner).spef) \
	  --tolerance $(MODEL_TOLERANCE) --listed $(MODEL_LISTED) --work $(MODEL_WORK)

# failing cases of the two view checks, each made from a good view of the build
HANDOFF_CASES = $(LAYOUT_BUILD)/checks/handoff-cases
case_expect_line = $$(sed -n 's/^\# expect: //p' $(1))

# $(call expect_view_case,name,make target and settings,case file)
define expect_view_case
	@if $(MAKE) --no-print-directory $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a faulty view"; exit 1; \
	elif grep -qF -- "$(call case_expect_line,$(3))" $(HANDOFF_CASES)/$(1).log; then \
	  echo "$(1): failed as expected, $$(grep -m1 -F -- "$(call case_expect_line,$(3))" $(HANDOFF_CASES)/$(1).log)"; \
	else \
	  echo "$(1): failed, but not on '$(call case_expect_line,$(3))', see $(HANDOFF_CASES)/$(1).log"; exit 1; \
	fi
endef

handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/lef_reserved_track_covered.sed $(HANDOFF)/fms.lef > $(HANDOFF_CASES)/fms.lef
	! cmp -s $(HANDOFF)/fms.lef $(HANDOFF_CASES)/fms.lef
	$(call expect_view_case,lef_reserved_track_covered,check-lef CHECK_LEF=$(HANDOFF_CASES)/fms.lef,\
	  tests/cases/lef_reserved_track_covered.sed)
	$(PYTHON) tests/cases/model_arc_delay.py --lib $(HANDOFF)/fms_typical.lib --output $(HANDOFF_CASES)/fms_typical.lib
	$(call expect_view_case,model_arc_delay,check-model MODEL_CORNERS=typical MODEL_DIR=$(HANDOFF_CASES) \
	  MODEL_WORK=$(HANDOFF_CASES)/model,tests/cases/model_arc_delay.py)

# the text views committed under views/, which sign-off holds equal to a fresh build
COMMITTED_VIEWS = fms.lef $(foreach corner,$(HANDOFF_CORNERS),fms_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),fms_$(mode).sdc) chains.txt spares.txt

.PHONY: views
views: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	cp $^ views/
