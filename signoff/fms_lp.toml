include = "signoff/fms_lp.limits.toml"
name = "fms_lp"
design = "$tree/design.$runs.json"

# The release's copy of the tree that make builds; a run on another copy or layout is given with -D.
# runs names the design file and its bench: full (the twelve runs of the design's bench) or
# fms_age_groups_tb.
[vars]
tree = "build/lp/src"
runs = "full"
layout = "build/lp/final"

[files]
synth = "build/lp/synth/fms.v"
def = "$layout/fms.def"
gds = "$layout/fms.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["$tree/constraints/fms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/constraints/fms_shift.sdc"]

# hand-off text views of release 1.2, copied under views/release_1_2 by make lp-views
[[rebuilt]]
committed = "views/release_1_2/fms.lef"
built = "build/lp/handoff/fms.lef"

[[rebuilt]]
committed = "views/release_1_2/fms_*.lib"
built = "build/lp/handoff/fms_*.lib"

[[rebuilt]]
committed = "views/release_1_2/fms_*.sdc"
built = "build/lp/handoff/fms_*.sdc"

[[rebuilt]]
committed = "views/release_1_2/chains.txt"
built = "build/lp/handoff/chains.txt"

[[rebuilt]]
committed = "views/release_1_2/spares.txt"
built = "build/lp/handoff/spares.txt"

# release 1.2: the row ages of every group of eight rows, visited beside and on rows that have aged
[[extra_bench]]
top = "fms_age_groups_tb"
files = ["$tree/model/fms_model.sv", "$tree/tb/fms_tb_pkg.sv", "$tree/tb/fms_age_groups_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=age_groups"]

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
scheme = "synchroniser"
from = ["u_match.time_known"]
to = ["u_timebase.u_known_sync.stage1"]
reason = "the core's time-known flag into tb_clk, through its own two-flop synchronizer; set_max_delay of one clk period bounds it"

[[crossing]]
scheme = "other"
from = ["tb_rst_n"]
to = ["u_timebase.captured_valid"]
reason = "the time-valid flag takes the second cleared stage of the time-base reset synchronizer on its asynchronous clear, so that it clears without a running tb_clk; it is set in tb_clk and reaches clk only through its own synchronizer"
