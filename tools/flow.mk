SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SIGNOFF := signoff

# settings of the place-and-route tool for timing that is compared with sign-off
export PNR_TIMING := $(abspath tools/pnr_timing.tcl)

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/fms_func.sdc
SYNTH_THREADS := 4
SYNTH_LIBS = $(wildcard $(foreach vt,LVT SLVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
$(eval $(call signature,synth,design.json $(RTL_FILES) tools/synth.tcl tools/flow.mk $(SYNTH_SDC) constraints/fms_common.sdc /opt/signoff/sdc.tcl, \
    $(shell $(SYNTH) --version) $(PLATFORM_DIR)))

$(SYNTH_DIR)/fms.v: $(SIG_DIR)/synth.sig
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.rpt $@
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|OUT-0\|SDC-00" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.rpt

# equivalence of the placed netlist with the RTL
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs in in/
EQ_DIR := $(BUILD)/eq
EQ_NETLIST := $(BUILD)/place/fms.v
EQ_WALL := 1500

equiv: $(EQ_NETLIST) $(SYNTH_DIR)/fms.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "equiv: reference of the RTL"
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'tb_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	@echo "equiv: $(EQ_NETLIST) against the RTL"
	@cd "$$(realpath $(EQ_DIR))" || exit 1; \
	    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict\|diagnosis" run.log; exit $$status

# commands the flow needs on the machine
REQUIRED_TOOLS = $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF) verilator openroad klayout sta
.PHONY: tools-check
tools-check:
	@missing=""; \
	for tool in $(REQUIRED_TOOLS); do command -v $$tool >/dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing on this machine:$$missing" >&2; exit 1; fi
