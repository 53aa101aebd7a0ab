include = "signoff/fms.limits.toml"
design = "design.json"

# the layout judged; a scratch layout is given with -D layout=FOLDER
[vars]
layout = "build/final"

[files]
synth = "build/synth/fms.v"
def = "$layout/fms.def"
gds = "$layout/fms.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fms_shift.sdc"]

# hand-off text views, copied under views/ by make views from the last make handoff
[[rebuilt]]
committed = "views/fms.lef"
built = "build/handoff/fms.lef"

[[rebuilt]]
committed = "views/fms_*.lib"
built = "build/handoff/fms_*.lib"

[[rebuilt]]
committed = "views/fms_*.sdc"
built = "build/handoff/fms_*.sdc"

[[rebuilt]]
committed = "views/chains.txt"
built = "build/handoff/chains.txt"

# scan flip-flops are swapped in after the floorplan and stitched after the first placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in layout, and the RTL ties scan_out low"

# the chip's bumps over the block: 16 um pads at a 40 um pitch, VDD and VSS in a checkerboard,
# each fed at three points on every M9 strap of its net that the pad covers
[power]
sources.VDD = [["M9", 11.12, 2.87], ["M9", 11.12, 8.87], ["M9", 11.12, 14.87], ["M9", 11.12, 82.87], ["M9", 11.12, 88.87], ["M9", 11.12, 94.87],
               ["M9", 16.24, 2.87], ["M9", 16.24, 8.87], ["M9", 16.24, 14.87], ["M9", 16.24, 82.87], ["M9", 16.24, 88.87], ["M9", 16.24, 94.87],
               ["M9", 21.36, 2.87], ["M9", 21.36, 8.87], ["M9", 21.36, 14.87], ["M9", 21.36, 82.87], ["M9", 21.36, 88.87], ["M9", 21.36, 94.87],
               ["M9", 52.08, 42.87], ["M9", 52.08, 48.87], ["M9", 52.08, 54.87], ["M9", 57.2, 42.87], ["M9", 57.2, 48.87], ["M9", 57.2, 54.87],
               ["M9", 62.32, 42.87], ["M9", 62.32, 48.87], ["M9", 62.32, 54.87], ["M9", 93.04, 2.87], ["M9", 93.04, 8.87], ["M9", 93.04, 14.87],
               ["M9", 93.04, 82.87], ["M9", 93.04, 88.87], ["M9", 93.04, 94.87], ["M9", 98.16, 2.87], ["M9", 98.16, 8.87], ["M9", 98.16, 14.87],
               ["M9", 98.16, 82.87], ["M9", 98.16, 88.87], ["M9", 98.16, 94.87], ["M9", 103.28, 2.87], ["M9", 103.28, 8.87], ["M9", 103.28, 14.87],
               ["M9", 103.28, 82.87], ["M9", 103.28, 88.87], ["M9", 103.28, 94.87], ["M9", 134, 42.87], ["M9", 134, 48.87], ["M9", 134, 54.87],
               ["M9", 139.12, 42.87], ["M9", 139.12, 48.87], ["M9", 139.12, 54.87], ["M9", 144.24, 42.87], ["M9", 144.24, 48.87], ["M9", 144.24, 54.87],
               ["M9", 174.96, 2.87], ["M9", 174.96, 8.87], ["M9", 174.96, 14.87], ["M9", 174.96, 82.87], ["M9", 174.96, 88.87], ["M9", 174.96, 94.87],
               ["M9", 180.08, 2.87], ["M9", 180.08, 8.87], ["M9", 180.08, 14.87], ["M9", 180.08, 82.87], ["M9", 180.08, 88.87], ["M9", 180.08, 94.87]]
sources.VSS = [["M9", 13.68, 42.87], ["M9", 13.68, 48.87], ["M9", 13.68, 54.87], ["M9", 18.8, 42.87], ["M9", 18.8, 48.87], ["M9", 18.8, 54.87],
               ["M9", 23.92, 42.87], ["M9", 23.92, 48.87], ["M9", 23.92, 54.87], ["M9", 54.64, 2.87], ["M9", 54.64, 8.87], ["M9", 54.64, 14.87],
               ["M9", 54.64, 82.87], ["M9", 54.64, 88.87], ["M9", 54.64, 94.87], ["M9", 59.76, 2.87], ["M9", 59.76, 8.87], ["M9", 59.76, 14.87],
               ["M9", 59.76, 82.87], ["M9", 59.76, 88.87], ["M9", 59.76, 94.87], ["M9", 64.88, 2.87], ["M9", 64.88, 8.87], ["M9", 64.88, 14.87],
               ["M9", 64.88, 82.87], ["M9", 64.88, 88.87], ["M9", 64.88, 94.87], ["M9", 95.6, 42.87], ["M9", 95.6, 48.87], ["M9", 95.6, 54.87],
               ["M9", 100.72, 42.87], ["M9", 100.72, 48.87], ["M9", 100.72, 54.87], ["M9", 131.44, 2.87], ["M9", 131.44, 8.87], ["M9", 131.44, 14.87],
               ["M9", 131.44, 82.87], ["M9", 131.44, 88.87], ["M9", 131.44, 94.87], ["M9", 136.56, 2.87], ["M9", 136.56, 8.87], ["M9", 136.56, 14.87],
               ["M9", 136.56, 82.87], ["M9", 136.56, 88.87], ["M9", 136.56, 94.87], ["M9", 141.68, 2.87], ["M9", 141.68, 8.87], ["M9", 141.68, 14.87],
               ["M9", 141.68, 82.87], ["M9", 141.68, 88.87], ["M9", 141.68, 94.87], ["M9", 172.4, 42.87], ["M9", 172.4, 48.87], ["M9", 172.4, 54.87],
               ["M9", 177.52, 42.87], ["M9", 177.52, 48.87], ["M9", 177.52, 54.87], ["M9", 182.64, 42.87], ["M9", 182.64, 48.87], ["M9", 182.64, 54.87]]

# time base into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.captured"]
reason = "Gray-coded time, each bit through its own two-flop synchronizer. The bound of one tb_clk period keeps the bits of a one-code step within one code of each other. It does not keep the time-valid flag apart from the first capture after a time-base reset, which changes several bits one tb_clk period after the flag falls and before it rises; releases 1.3 and 2.1 bound the crossing by one clk period"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.captured_valid"]
reason = "time-valid flag, through its own two-flop synchronizer into clk"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset synchronizer, asynchronous clear and two-stage release; two retiming flip-flops follow it"

[[crossing]]
scheme = "reset"
from = ["tb_rst_n"]
to = ["u_time_reset.stage1", "u_time_reset.stage2"]
reason = "time-base reset synchronizer, asynchronous clear and two-stage release; two retiming flip-flops follow it"

[[crossing]]
scheme = "other"
from = ["tb_rst_n"]
to = ["u_timebase.captured_valid"]
reason = "the time-valid flag takes the second cleared stage of the time-base reset synchronizer on its asynchronous clear, so that it clears without a running tb_clk; it is set in tb_clk and reaches clk only through its own synchronizer"


# own checks: each fault damages a built file of the copy in place, and the check's own command,
# which passes on the clean copy, must then fail with the check's own verdict
[[fault]]
name = "scan_shift_enable_cut"
build = "python3 tests/cases/scan_shift_enable_cut.py --netlist build/final/fms.v --chains build/stitch/chains.txt --output build/final/fms.v"
command = "make check-scan CHECK_STAGE=build/final"
needs = ["build/final/fms.v"]
says = "scan_shift: FAIL 11 of 12 chains"

[[fault]]
name = "xprop_output_register_open"
build = "python3 tests/cases/xprop_output_register_open.py --netlist build/final/fms.v --output build/final/fms.v"
command = "make check-xprop CHECK_STAGE=build/final"
needs = ["build/final/fms.v"]
says = "cycles with an unknown mir_valid"

[[fault]]
name = "slvt_share_flavour_swap"
build = "sed -i -f tests/cases/slvt_share_flavour_swap.sed build/final/fms.v"
command = "make check-slvt CHECK_STAGE=build/final"
needs = ["build/final/fms.v"]
says = "slvt_share: FAIL SLVT"

# the check keeps the activity that the build step simulated and damaged, because the netlist is
# unchanged, and reads the typical-corner SPEF of the hand-off, which must be built first
[[fault]]
name = "idle_power_gates_open"
build = """make idle-power-activity CHECK_STAGE=build/final \
  && python3 tests/cases/idle_power_gates_open.py --netlist build/final/fms.v \
  --full build/checks/power/full.saif --idle build/checks/power/idle.saif --output build/checks/power/idle.saif"""
command = "make check-idle-power CHECK_STAGE=build/final CHECK_SPEF=build/handoff/fms_typical.spef"
needs = ["build/final/fms.v", "build/final/fms.def", "build/handoff/fms_typical.spef"]
says = "idle_power: FAIL idle"
release = true

[[fault]]
name = "trunk_layers_low_wire"
build = """python3 tests/cases/trunk_layers_routed.py --fault --def build/final/fms.def --output build/final/fms.def \
  --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"""
command = "make check-trunk CHECK_STAGE=build/final"
needs = ["build/final/fms.def"]
says = "clk: wire on M3"

[[fault]]
name = "reserved_tracks_supply_strap"
build = "sed -i -f tests/cases/reserved_tracks_supply_strap.sed build/final/fms.def"
command = "make check-tracks CHECK_STAGE=build/final"
needs = ["build/final/fms.def"]
says = "M6 track at 0.144 um: supply wire VDD"

[[fault]]
name = "reserved_tracks_signal_wire"
build = "sed -i -f tests/cases/reserved_tracks_signal_wire.sed build/final/fms.def"
command = "make check-tracks CHECK_STAGE=build/final"
needs = ["build/final/fms.def"]
says = "M7 track at 0.144 um: signal wire"

# the layout check prints the messages of its own failing cases on a clean run too, so this fault
# is known by the count of faults, and -o keeps make from remaking the placed design
[[fault]]
name = "layout_halo_missing"
build = "sed -i -f tests/cases/layout_halo_missing.sed build/place/fms.def"
command = "make layout-check -o build/place/fms.def"
needs = ["build/place/fms.def", "build/synth/fms.v", "build/stitch/chains.txt"]
says = "check_layout: 1 faults"

# hand-off views: the abstract and the timing model, each damaged in place in the copy's hand-off
[[fault]]
name = "lef_reserved_track_covered"
build = "sed -i -f tests/cases/lef_reserved_track_covered.sed build/handoff/fms.lef"
command = "make check-lef"
needs = ["build/handoff/fms.lef", "build/final/fms.def"]
says = "check_lef: FAIL M6 reserved track at y = 0.144 um under an obstruction"

[[fault]]
name = "model_arc_delay"
build = "python3 tests/cases/model_arc_delay.py --lib build/handoff/fms_typical.lib --output build/handoff/fms_typical.lib"
command = "make check-model MODEL_CORNERS=typical"
needs = ["build/handoff/fms_typical.lib", "build/handoff/fms_typical.spef", "build/handoff/fms.v"]
says = "check_model: FAIL typical mir_valid setup slack"
