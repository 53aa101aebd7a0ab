BUILD ?= build
PYTHON ?= python3
SIM ?= poppy
CHECK_OPENROAD ?= openroad
CHECK_THREADS ?= 4

CHECKS_DIR := $(BUILD)/checks

# inputs: the latest stage that exists, and the chain list of the stitch stage
CHECK_STAGE ?= $(if $(wildcard $(BUILD)/final/fms.def),$(BUILD)/final,$(BUILD)/place)
CHECK_NETLIST ?= $(CHECK_STAGE)/fms.v
CHECK_DEF ?= $(CHECK_STAGE)/fms.def
CHECK_CHAINS ?= $(BUILD)/stitch/chains.txt
# parasitics are estimated from placement on the placed design, and read from the typical SPEF after routing
CHECK_SPEF ?= $(if $(filter $(BUILD)/place,$(CHECK_STAGE)),,$(firstword $(wildcard $(CHECK_STAGE)/*[Tt][Tt]*.spef $(CHECK_STAGE)/*typ*.spef)))

CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
CHECK_LEF_ARGS = $(foreach lef,$(CHECK_LEFS),--lef $(lef))
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODEL := sram/fakeregfile_128x64.sv
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
XPROP_RUN ?= +test=dr1
POWER_RUN ?= +test=workload

SCAN_WORK ?= $(CHECKS_DIR)/scan
XPROP_WORK ?= $(CHECKS_DIR)/xprop
SLVT_WORK ?= $(CHECKS_DIR)/slvt
POWER_WORK ?= $(CHECKS_DIR)/power
TRUNK_WORK ?= $(CHECKS_DIR)/trunk
TRACKS_WORK ?= $(CHECKS_DIR)/tracks

GATE_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# a missing input fails the check before any tool runs
# $(call check_inputs,files)
define check_inputs
	@for file in $(1); do test -s "$$file" || { echo "missing input: $$file"; exit 1; }; done
endef

# cell models for the masters of one netlist
# $(call gate_models,netlist,folder)
define gate_models
	@mkdir -p $(2)
	$(PYTHON) scripts/sim_cells.py $(foreach file,$(CELL_MODELS),--kit-model $(file)) $(CHECK_LEF_ARGS) \
	  --external fakeregfile_128x64 --netlist $(1) --output $(2)/cells.v
endef

# runs a judging script, keeps its output and passes its status on
# $(call judged,command,result file)
define judged
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

.PHONY: checks checks-selftest check-scan check-xprop check-slvt check-idle-power check-trunk check-tracks \
  idle-power-activity

# scan shift through every chain
check-scan:
	$(call check_inputs,$(CHECK_NETLIST) $(CHECK_CHAINS))
	$(call gate_models,$(CHECK_NETLIST),$(SCAN_WORK))
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --pattern $(SCAN_WORK)/pattern.txt --plan $(SCAN_WORK)/plan.txt
	$(GATE_SIM) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(MACRO_MODEL) $(SCAN_WORK)/cells.v $(CHECK_NETLIST) \
	  +pattern=$(SCAN_WORK)/pattern.txt > $(SCAN_WORK)/sim.log 2>&1 || { tail -20 $(SCAN_WORK)/sim.log; exit 1; }
	$(call judged,$(PYTHON) scripts/scan_shift.py judge --plan $(SCAN_WORK)/plan.txt --pattern $(SCAN_WORK)/pattern.txt \
	  --log $(SCAN_WORK)/sim.log,$(SCAN_WORK)/result.txt)

# four-state power-up run from all unknown
check-xprop:
	$(call check_inputs,$(CHECK_NETLIST))
	$(call gate_models,$(CHECK_NETLIST),$(XPROP_WORK))
	$(GATE_SIM) --top xprop_top $(BENCH_INCLUDES) $(BENCH_FILES) tests/xprop/xprop_top.sv \
	  $(MACRO_MODEL) $(XPROP_WORK)/cells.v $(CHECK_NETLIST) $(XPROP_RUN) > $(XPROP_WORK)/sim.log 2>&1 \
	  || { tail -20 $(XPROP_WORK)/sim.log; exit 1; }
	$(call judged,$(PYTHON) scripts/xprop.py --log $(XPROP_WORK)/sim.log --design design.json --run "$(XPROP_RUN)",\
	  $(XPROP_WORK)/result.txt)

# SLVT share of the standard cells
check-slvt:
	$(call check_inputs,$(CHECK_NETLIST))
	@mkdir -p $(SLVT_WORK)
	$(call judged,$(PYTHON) scripts/slvt_share.py --netlist $(CHECK_NETLIST) $(CHECK_LEF_ARGS),$(SLVT_WORK)/result.txt)

# idle against full-load power of the standard cells
# The workload runs once on the netlist for its verdict and its two windows, then once for each
# window with the activity dump starting at the window and the run ending with it.
# The activity is kept while the hash of everything the simulations read is unchanged, as a flow
# stage is, so a rerun on the same netlist, or a fault planted in the activity, goes straight to
# the power analysis.
POWER_ACTIVITY_INPUTS = $(CHECK_NETLIST) design.json $(BENCH_FILES) tests/power/power_top.sv $(MACRO_MODEL) \
  $(CELL_MODELS) $(CHECK_LEFS) scripts/sim_cells.py scripts/idle_power.py tools/checks.mk

idle-power-activity:
	$(call check_inputs,$(CHECK_NETLIST))
	@mkdir -p $(POWER_WORK)
	@{ sha256sum $(POWER_ACTIVITY_INPUTS); echo '$(GATE_SIM) $(BENCH_INCLUDES) $(POWER_RUN)'; $(SIM) --version; } \
	  | sha256sum > $(POWER_WORK)/activity.sig.new
	@if cmp -s $(POWER_WORK)/activity.sig.new $(POWER_WORK)/activity.sig \
	  && test -s $(POWER_WORK)/full.saif -a -s $(POWER_WORK)/idle.saif; then \
	  rm $(POWER_WORK)/activity.sig.new; echo "activity of $(CHECK_NETLIST) unchanged, kept from $(POWER_WORK)"; \
	else \
	  rm -f $(POWER_WORK)/activity.sig; \
	  $(CHECK_MAKE) idle-power-simulation && mv $(POWER_WORK)/activity.sig.new $(POWER_WORK)/activity.sig; \
	fi

.PHONY: idle-power-simulation
idle-power-simulation:
	$(call gate_models,$(CHECK_NETLIST),$(POWER_WORK))
	$(GATE_SIM) --top fms_tb $(BENCH_INCLUDES) $(BENCH_FILES) $(MACRO_MODEL) \
	  $(POWER_WORK)/cells.v $(CHECK_NETLIST) $(POWER_RUN) > $(POWER_WORK)/workload.log 2>&1 \
	  || { tail -20 $(POWER_WORK)/workload.log; exit 1; }
	@for window in full idle; do \
	  bounds=$$($(PYTHON) scripts/idle_power.py window $(POWER_WORK)/workload.log $$window) || { echo "$$bounds"; exit 1; }; \
	  set -- $$bounds; from=$$1; to=$$2; from_ps=$$3; \
	  echo "$$window window: $$from to $$to ns"; \
	  $(GATE_SIM) --top power_top $(BENCH_INCLUDES) $(BENCH_FILES) tests/power/power_top.sv \
	    $(MACRO_MODEL) $(POWER_WORK)/cells.v $(CHECK_NETLIST) $(POWER_RUN) +window=$$window +from_ns=$$from +to_ns=$$to \
	    --activity $(POWER_WORK)/$$window.saif --activity-from $$from_ps --activity-scope power_top.bench.dut \
	    > $(POWER_WORK)/$$window.log 2>&1 || { tail -20 $(POWER_WORK)/$$window.log; exit 1; }; \
	  grep -q "^POWER window $$window from" $(POWER_WORK)/$$window.log \
	    || { grep "^POWER" $(POWER_WORK)/$$window.log; echo "$$window window: the run did not reach its end"; exit 1; }; \
	done

# $(call power_analysis,full activity,idle activity,folder)
define power_analysis
	$(call check_inputs,$(CHECK_DEF) $(CHECK_NETLIST) $(1) $(2))
	@mkdir -p $(3)
	cp $(PLATFORM_DIR)/setRC.tcl $(3)/setRC.tcl
	$(PYTHON) scripts/idle_power.py pins --saif $(1) --scope power_top/bench/dut --netlist $(CHECK_NETLIST) \
	  --output $(3)/full.pins.saif
	$(PYTHON) scripts/idle_power.py pins --saif $(2) --scope power_top/bench/dut --netlist $(CHECK_NETLIST) \
	  --output $(3)/idle.pins.saif
	@for window in full idle; do \
	  POWER_TECH_LEF="$(TECH_LEF)" POWER_LEFS="$(CELL_LEFS) $(MACRO_LEF)" POWER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIB)" \
	  POWER_DEF=$(CHECK_DEF) POWER_SDC=constraints/fms_func.sdc POWER_SPEF="$(CHECK_SPEF)" POWER_RC=$(3)/setRC.tcl \
	  POWER_SCOPE=fms POWER_SAIF=$(3)/$$window.pins.saif \
	    $(CHECK_OPENROAD) -no_init -exit scripts/idle_power.tcl > $(3)/$$window.rpt 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	test $$status -eq 0 || { tail -5 $(3)/full.rpt $(3)/idle.rpt; exit 1; }
	$(call judged,$(PYTHON) scripts/idle_power.py judge --full $(3)/full.rpt --idle $(3)/idle.rpt,$(3)/result.txt)
endef

# the layout's own parasitics come first, so a missing SPEF fails before the simulations
.PHONY: idle-power-parasitics
idle-power-parasitics:
	$(call check_inputs,$(CHECK_DEF) $(CHECK_SPEF))
	@test -n "$(CHECK_SPEF)" -o "$(CHECK_STAGE)" = "$(BUILD)/place" \
	  || { echo "missing input: the typical-corner SPEF of $(CHECK_STAGE)"; exit 1; }

check-idle-power: idle-power-parasitics idle-power-activity
	$(call power_analysis,$(POWER_WORK)/full.saif,$(POWER_WORK)/idle.saif,$(POWER_WORK))

# clock trunk layers in the routed DEF
check-trunk:
	$(call check_inputs,$(CHECK_DEF))
	@mkdir -p $(TRUNK_WORK)
	$(call judged,$(PYTHON) scripts/trunk_layers.py --def $(CHECK_DEF) $(CHECK_LEF_ARGS),$(TRUNK_WORK)/result.txt)

# nothing on the reserved M6 and M7 tracks
check-tracks:
	$(call check_inputs,$(CHECK_DEF))
	@mkdir -p $(TRACKS_WORK)
	$(call judged,$(PYTHON) scripts/reserved_tracks.py --def $(CHECK_DEF) $(CHECK_LEF_ARGS),$(TRACKS_WORK)/result.txt)

# every check, each in its own make, so that one miss does not hide the others
CHECK_TARGETS = check-scan check-xprop check-slvt check-idle-power check-trunk check-tracks

checks:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: netlist $(CHECK_NETLIST), DEF $(CHECK_DEF), commit $$(git rev-parse --short HEAD)" \
	  | tee $(CHECKS_DIR)/summary.txt
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  start=$$(date +%s); \
	  if $(CHECK_MAKE) $$target > $(CHECKS_DIR)/$$target.log 2>&1; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  figure=$$(grep -h -E '^([a-z_]+: (PASS|FAIL) |missing input)' $(CHECKS_DIR)/$$target.log | tail -1); \
	  test -n "$$figure" || figure="$$(tail -1 $(CHECKS_DIR)/$$target.log)"; \
	  printf '%-18s %-5s %4d s  %s\n' $$target $$result $$(( $$(date +%s) - start )) "$$figure" | tee -a $(CHECKS_DIR)/summary.txt; \
	done; \
	echo "checks: $$(( $(words $(CHECK_TARGETS)) - failed )) passed, $$failed failed" | tee -a $(CHECKS_DIR)/summary.txt; \
	test $$failed -eq 0

# failing cases
# Each case makes a faulty input from a good file of the build, runs its check on it, and
# expects the check to fail with the text on the case's 'expect' line.
CASES_DIR := $(CHECKS_DIR)/cases
# the layout cases start from the placed design, which needs no SPEF for its power
CASE_STAGE ?= $(BUILD)/place
CASE_DEF ?= $(CASE_STAGE)/fms.def
CASE_POWER = CHECK_STAGE=$(CASE_STAGE) CHECK_NETLIST=$(CASE_STAGE)/fms.v CHECK_DEF=$(CASE_DEF) \
  POWER_WORK=$(CASES_DIR)/idle_power_gates_open/good

# $(call expect_case,name,check target,variable settings,expected text)
define expect_case
	@if $(CHECK_MAKE) $(2) $(3) > $(CASES_DIR)/$(1)/check.log 2>&1; then \
	  echo "$(1): the check passed a faulty input"; echo FAIL >> $(CASES_DIR)/results.txt; \
	elif grep -qF -- "$(strip $(4))" $(CASES_DIR)/$(1)/check.log; then \
	  echo "$(1): failed as expected, $$(grep -m1 -F -- "$(strip $(4))" $(CASES_DIR)/$(1)/check.log | sed 's/^ *//')"; \
	  echo pass >> $(CASES_DIR)/results.txt; \
	else \
	  echo "$(1): failed, but not on '$(strip $(4))'"; echo FAIL >> $(CASES_DIR)/results.txt; \
	fi
endef

case_expect = $(shell sed -n 's/^\# expect: //p' $(1))

CHECK_CASES = scan_shift_enable_cut xprop_output_register_open slvt_share_flavour_swap idle_power_gates_open \
  trunk_layers_routed trunk_layers_low_wire reserved_tracks_supply_strap reserved_tracks_signal_wire

checks-selftest:
	rm -rf $(CASES_DIR)
	mkdir -p $(addprefix $(CASES_DIR)/,$(CHECK_CASES))
	$(call check_inputs,$(CHECK_NETLIST) $(CHECK_CHAINS) $(CASE_DEF) $(CASE_STAGE)/fms.v)

	$(PYTHON) tests/cases/scan_shift_enable_cut.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --output $(CASES_DIR)/scan_shift_enable_cut/fms.v
	$(call expect_case,scan_shift_enable_cut,check-scan,CHECK_NETLIST=$(CASES_DIR)/scan_shift_enable_cut/fms.v \
	  SCAN_WORK=$(CASES_DIR)/scan_shift_enable_cut,$(call case_expect,tests/cases/scan_shift_enable_cut.py))

	$(PYTHON) tests/cases/xprop_output_register_open.py --netlist $(CHECK_NETLIST) \
	  --output $(CASES_DIR)/xprop_output_register_open/fms.v
	$(call expect_case,xprop_output_register_open,check-xprop,CHECK_NETLIST=$(CASES_DIR)/xprop_output_register_open/fms.v \
	  XPROP_WORK=$(CASES_DIR)/xprop_output_register_open,$(call case_expect,tests/cases/xprop_output_register_open.py))

	sed -f tests/cases/slvt_share_flavour_swap.sed $(CHECK_NETLIST) > $(CASES_DIR)/slvt_share_flavour_swap/fms.v
	! cmp -s $(CHECK_NETLIST) $(CASES_DIR)/slvt_share_flavour_swap/fms.v
	$(call expect_case,slvt_share_flavour_swap,check-slvt,CHECK_NETLIST=$(CASES_DIR)/slvt_share_flavour_swap/fms.v \
	  SLVT_WORK=$(CASES_DIR)/slvt_share_flavour_swap,$(call case_expect,tests/cases/slvt_share_flavour_swap.sed))

	$(CHECK_MAKE) idle-power-activity $(CASE_POWER)
	$(PYTHON) tests/cases/idle_power_gates_open.py --netlist $(CASE_STAGE)/fms.v \
	  --full $(CASES_DIR)/idle_power_gates_open/good/full.saif --idle $(CASES_DIR)/idle_power_gates_open/good/idle.saif \
	  --output $(CASES_DIR)/idle_power_gates_open/idle.saif
	$(call expect_case,idle_power_gates_open,idle-power-case,$(CASE_POWER) \
	  POWER_CASE_IDLE=$(CASES_DIR)/idle_power_gates_open/idle.saif POWER_CASE_WORK=$(CASES_DIR)/idle_power_gates_open,\
	  $(call case_expect,tests/cases/idle_power_gates_open.py))

	$(PYTHON) tests/cases/trunk_layers_routed.py --def $(CASE_DEF) $(CHECK_LEF_ARGS) \
	  --output $(CASES_DIR)/trunk_layers_routed/fms.def
	$(CHECK_MAKE) check-trunk CHECK_DEF=$(CASES_DIR)/trunk_layers_routed/fms.def \
	  TRUNK_WORK=$(CASES_DIR)/trunk_layers_routed > $(CASES_DIR)/trunk_layers_routed/check.log 2>&1 \
	  && echo pass >> $(CASES_DIR)/results.txt && echo "trunk_layers_routed: a trunk on M6 and M7 passes" \
	  || { echo FAIL >> $(CASES_DIR)/results.txt; echo "trunk_layers_routed: a trunk on M6 and M7 was rejected"; }
	$(PYTHON) tests/cases/trunk_layers_routed.py --fault --def $(CASE_DEF) $(CHECK_LEF_ARGS) \
	  --output $(CASES_DIR)/trunk_layers_low_wire/fms.def
	$(call expect_case,trunk_layers_low_wire,check-trunk,CHECK_DEF=$(CASES_DIR)/trunk_layers_low_wire/fms.def \
	  TRUNK_WORK=$(CASES_DIR)/trunk_layers_low_wire,$(shell sed -n 's/^\# expect with --fault: //p' tests/cases/trunk_layers_routed.py))

	sed -f tests/cases/reserved_tracks_supply_strap.sed $(CASE_DEF) > $(CASES_DIR)/reserved_tracks_supply_strap/fms.def
	! cmp -s $(CASE_DEF) $(CASES_DIR)/reserved_tracks_supply_strap/fms.def
	$(call expect_case,reserved_tracks_supply_strap,check-tracks,CHECK_DEF=$(CASES_DIR)/reserved_tracks_supply_strap/fms.def \
	  TRACKS_WORK=$(CASES_DIR)/reserved_tracks_supply_strap,$(call case_expect,tests/cases/reserved_tracks_supply_strap.sed))

	sed -f tests/cases/reserved_tracks_signal_wire.sed $(CASE_DEF) > $(CASES_DIR)/reserved_tracks_signal_wire/fms.def
	! cmp -s $(CASE_DEF) $(CASES_DIR)/reserved_tracks_signal_wire/fms.def
	$(call expect_case,reserved_tracks_signal_wire,check-tracks,CHECK_DEF=$(CASES_DIR)/reserved_tracks_signal_wire/fms.def \
	  TRACKS_WORK=$(CASES_DIR)/reserved_tracks_signal_wire,$(call case_expect,tests/cases/reserved_tracks_signal_wire.sed))

	@passed=$$(grep -c '^pass' $(CASES_DIR)/results.txt); failed=$$(grep -c '^FAIL' $(CASES_DIR)/results.txt); \
	echo "checks-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $(words $(CHECK_CASES))

# the power analysis of the failing case, on the good full-load activity and the case's idle activity
POWER_CASE_IDLE ?=
POWER_CASE_WORK ?= $(CASES_DIR)/power
.PHONY: idle-power-case
idle-power-case: idle-power-parasitics
	$(call power_analysis,$(POWER_WORK)/full.saif,$(POWER_CASE_IDLE),$(POWER_CASE_WORK))
