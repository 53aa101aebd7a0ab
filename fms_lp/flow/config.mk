export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# kit
VT_TAGS = R L SL
VT_NAMES = RVT LVT SLVT
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_MASTER = fakeregfile_128x64
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib
corner_libs = $(foreach vt,$(VT_NAMES),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(call corner_libs,SS)
export TYPICAL_LIBS = $(call corner_libs,TT)
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R

# run
export THREADS = 6
export PLACE_SEED = 1

# floorplan
# the outline was sized at RTL freeze for 46% and stays fixed; later growth is held under the ceiling
export CORE_ROWS = 354
export UTILIZATION_LIMIT = 52
export CORE_ASPECT = 2
export CORE_MARGIN_ROWS = 4
export HASH_WIDTH = 64
export MACRO_CHANNEL = 10
export MACRO_HALO = 1.0
export CHANNEL_MOUTH_DEPTH = 12
export MACRO_PATTERN = table\D*([01])\D.*way\D*([0-9]+)
export TAP_DISTANCE = 25
export PORT_STRIP_WIDTH = 4
export PORT_BAND_LENGTH = 6
export TIME_CAPTURE_DEPTH = 4
export INPUT_GATE_PATTERN = ^u_gate_s0_
# 102 root-level gates with the row-age groups and the write ports, against 69 in release 2.0
export ROOT_GATE_BOX = 16 8

# power grid
export SUPPLY_STRAP_WIDTH = 0.12
export SUPPLY_STRAP_PITCH = 2.56
export SUPPLY_BRIDGE_WIDTH = 0.25
export SUPPLY_BRIDGE_PITCH = 1.28
# an M9 strap over 1.0 um wide needs 1.0 um to the next one, which 1.5 um leaves between the nets
export SUPPLY_MESH_WIDTH = 1.5
export SUPPLY_MESH_PITCH = 5.12
export SUPPLY_VOLTAGE = 0.7
export MACRO_POWER_MW = 2
export IR_INPUT_ACTIVITY = 0.2

# placement
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = 12
export SCAN_DOMAINS = clk 11 tb_clk 1
export SCAN_COLUMN_WIDTH = 4
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_R
export SCAN_CHAIN_LIMIT = 420
export SIGNAL_LAYERS = M2-M7
export SETUP_MARGIN = 0
# spare cells, a group of each kind every SPARE_PITCH um over the standard-cell area
export SPARE_PITCH = 20
export SPARE_CLEARANCE = 2
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_GROUP = flop SDFHx1_ASAP7_75t_R 2 nand NAND2x1_ASAP7_75t_R 2 nor NOR2x1_ASAP7_75t_R 2 \
  inv INVx2_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 ao AO21x1_ASAP7_75t_R 1 mux AO22x1_ASAP7_75t_R 1
export UNIT_BANDS = hash ^u_hash\. hash secret ^u_config\.(secret|g_shadow) hash match ^u_match\. centre update ^u_update\. centre decide ^u_decide\. east class ^u_config\.g_class east

# clock tree
export BACKEND_THREADS = 8
export FAST_LIBS = $(call corner_libs,FF)
export CLOCK_WIRE_LAYER = M5
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_MAX_SKEW = 25
export CLOCK_MAX_SLEW = 50
# Hold repair aims this far above the global-route estimate at FF. The routed layout reads up to 12 ps
# lower there, and 5 ps more are kept for the macros, whose 50 ps hold is a typical-only figure.
export HOLD_MARGIN = 20
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# Setup repair after the tree aims this far above zero, since the global-route estimate reads at most
# 6 ps better than the routed layout on the ends within 150 ps of the worst.
export BACKEND_SETUP_MARGIN = 10

# routing
export ROUTE_ITERATIONS = 100
export ANTENNA_MARGIN = 10
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export KIT_RCX = $(abspath $(LAYOUT_BUILD)/rules/kit/rcx_patterns.rules)

# stream and views
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_BLACK_BOXES = ^fakeregfile_
