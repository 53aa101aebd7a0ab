include = "signoff/fms.limits.toml"
design = "$tree/design.root.json"

# the patched copy of the tree that make builds; a run on another copy is given with -D tree=FOLDER
[vars]
tree = "build/eco/src"
layout = "build/eco/final"

[files]
synth = "build/eco/synth/fms.v"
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

# hand-off text views of release 1.1, copied under views/release_1_1 by make eco-views
[[rebuilt]]
committed = "views/release_1_1/fms.lef"
built = "build/eco/handoff/fms.lef"

[[rebuilt]]
committed = "views/release_1_1/fms_*.lib"
built = "build/eco/handoff/fms_*.lib"

[[rebuilt]]
committed = "views/release_1_1/fms_*.sdc"
built = "build/eco/handoff/fms_*.sdc"

[[rebuilt]]
committed = "views/release_1_1/chains.txt"
built = "build/eco/handoff/chains.txt"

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



# the routed database of release 1.0 is the start of the ECO
[frozen]
start = "build/final/fms.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "_62659_",
  "_62660_",
  "_62661_",
  "_62662_",
  "_62663_",
  "_62664_",
  "_62665_",
  "_62666_",
  "_62667_",
  "_62668_",
  "_62669_",
  "_62670_",
  "_62671_",
  "_62672_",
  "_62673_",
  "_62674_",
  "_62675_",
  "_62676_",
  "_62677_",
  "_62678_",
  "_62679_",
  "_62680_",
  "_62681_",
  "_62682_",
  "_62683_",
  "_62684_",
  "_62685_",
  "_62686_",
  "_62687_",
  "_62688_",
  "_62689_",
  "_62690_",
  "_62691_",
  "_62692_",
  "_62693_",
  "_62694_",
  "_62695_",
  "_62696_",
  "_62697_",
  "_62698_",
  "_62699_",
  "_62700_",
  "_62701_",
  "_62702_",
  "_62703_",
  "_62704_",
  "_62705_",
  "_62706_",
  "hold6915",
  "hold6918",
  "hold6936",
  "hold6937",
  "hold6946",
  "hold6947",
  "hold6948",
  "hold6955",
  "hold6964",
  "hold6969",
  "hold6970",
  "hold6971",
  "hold6978",
  "hold6982",
  "hold6987",
  "hold6991",
  "hold6993",
  "hold6994",
  "hold6996",
  "hold7001",
  "hold7003",
  "hold7007",
  "hold7009",
  "hold7016",
  "hold7017",
  "hold7022",
  "hold7024",
  "hold7025",
  "hold7027",
  "hold7031",
  "hold7040",
  "hold7046",
  "hold7051",
  "hold7055",
  "hold7056",
  "hold7057",
  "hold7058",
  "hold7064",
  "hold7072",
  "hold7076",
  "hold7079",
  "hold7081",
  "hold7084",
  "hold7085",
  "hold7179",
  "hold7427",
  "rebuffer2103",
  "rebuffer2974",
  "rebuffer2975",
  "rebuffer3328",
  "rebuffer37",
  "rebuffer3730",
  "rebuffer3731",
  "rebuffer3732",
  "rebuffer884",
  "u_timebase.previous\\[43\\]$_DFFE_PP_",
  "u_timebase.previous\\[44\\]$_DFFE_PP_",
  "u_timebase.previous\\[40\\]$_DFFE_PP_",
  "u_timebase.previous\\[39\\]$_DFFE_PP_",
  "u_timebase.previous\\[41\\]$_DFFE_PP_",
  "u_timebase.previous\\[42\\]$_DFFE_PP_",
  "u_timebase.previous\\[36\\]$_DFFE_PP_",
  "u_timebase.previous\\[35\\]$_DFFE_PP_",
  "u_timebase.previous\\[38\\]$_DFFE_PP_",
  "u_timebase.previous\\[37\\]$_DFFE_PP_",
  "u_timebase.previous\\[32\\]$_DFFE_PP_",
  "u_timebase.previous\\[31\\]$_DFFE_PP_",
  "u_timebase.previous\\[34\\]$_DFFE_PP_",
  "u_timebase.previous\\[33\\]$_DFFE_PP_",
  "u_timebase.previous\\[46\\]$_DFFE_PP_",
  "u_timebase.previous\\[45\\]$_DFFE_PP_",
  "u_timebase.previous\\[25\\]$_DFFE_PP_",
  "u_timebase.previous\\[26\\]$_DFFE_PP_",
  "u_timebase.previous\\[23\\]$_DFFE_PP_",
  "u_timebase.previous\\[24\\]$_DFFE_PP_",
  "u_timebase.previous\\[29\\]$_DFFE_PP_",
  "u_timebase.previous\\[30\\]$_DFFE_PP_",
  "u_timebase.previous\\[27\\]$_DFFE_PP_",
  "u_timebase.previous\\[28\\]$_DFFE_PP_",
  "u_timebase.previous\\[17\\]$_DFFE_PP_",
  "u_timebase.previous\\[18\\]$_DFFE_PP_",
  "u_timebase.previous\\[15\\]$_DFFE_PP_",
  "u_timebase.previous\\[16\\]$_DFFE_PP_",
  "u_timebase.previous\\[21\\]$_DFFE_PP_",
  "u_timebase.previous\\[22\\]$_DFFE_PP_",
  "u_timebase.previous\\[19\\]$_DFFE_PP_",
  "u_timebase.previous\\[20\\]$_DFFE_PP_",
  "u_timebase.previous\\[13\\]$_DFFE_PP_",
  "u_timebase.previous\\[14\\]$_DFFE_PP_",
  "u_timebase.previous\\[11\\]$_DFFE_PP_",
  "u_timebase.previous\\[12\\]$_DFFE_PP_",
  "u_timebase.previous\\[9\\]$_DFFE_PP_",
  "u_timebase.previous\\[10\\]$_DFFE_PP_",
  "u_timebase.previous\\[7\\]$_DFFE_PP_",
  "u_timebase.previous\\[8\\]$_DFFE_PP_",
  "u_timebase.previous\\[5\\]$_DFFE_PP_",
  "u_timebase.previous\\[6\\]$_DFFE_PP_",
  "u_timebase.previous\\[4\\]$_DFFE_PP_",
  "u_timebase.previous\\[3\\]$_DFFE_PP_",
  "u_timebase.previous\\[1\\]$_DFFE_PP_",
  "u_timebase.previous\\[2\\]$_DFFE_PP_",
  "u_timebase.previous\\[0\\]$_DFFE_PP_",
  "u_timebase.previous\\[47\\]$_DFFE_PP_",
  "u_timebase.u_known_sync.sync_out$_DFF_P_",
  "u_timebase.u_known_sync.stage1$_DFF_P_",
  "u_timebase.offset\\[0\\]$_DFFE_PP_",
  "u_timebase.offset\\[1\\]$_DFFE_PP_",
  "u_timebase.offset\\[11\\]$_DFFE_PP_",
  "u_timebase.offset\\[10\\]$_DFFE_PP_",
  "u_timebase.offset\\[9\\]$_DFFE_PP_",
  "u_timebase.offset\\[8\\]$_DFFE_PP_",
  "u_timebase.offset\\[7\\]$_DFFE_PP_",
  "u_timebase.offset\\[5\\]$_DFFE_PP_",
  "u_timebase.offset\\[6\\]$_DFFE_PP_",
  "u_timebase.offset\\[4\\]$_DFFE_PP_",
  "u_timebase.offset\\[3\\]$_DFFE_PP_",
  "u_timebase.offset\\[2\\]$_DFFE_PP_",
  "u_timebase.offset\\[12\\]$_DFFE_PP_",
  "u_timebase.offset\\[13\\]$_DFFE_PP_",
  "u_timebase.offset\\[14\\]$_DFFE_PP_",
  "u_timebase.offset\\[15\\]$_DFFE_PP_",
  "u_timebase.offset\\[16\\]$_DFFE_PP_",
  "u_timebase.offset\\[17\\]$_DFFE_PP_",
  "u_timebase.offset\\[18\\]$_DFFE_PP_",
  "u_timebase.offset\\[19\\]$_DFFE_PP_",
  "u_timebase.offset\\[20\\]$_DFFE_PP_",
  "u_timebase.offset\\[21\\]$_DFFE_PP_",
  "u_timebase.offset\\[22\\]$_DFFE_PP_",
  "u_timebase.offset\\[23\\]$_DFFE_PP_",
  "u_timebase.offset\\[24\\]$_DFFE_PP_",
  "u_timebase.offset\\[25\\]$_DFFE_PP_",
  "u_timebase.offset\\[26\\]$_DFFE_PP_",
  "u_timebase.offset\\[27\\]$_DFFE_PP_",
  "u_timebase.offset\\[28\\]$_DFFE_PP_",
  "u_timebase.offset\\[29\\]$_DFFE_PP_",
  "u_timebase.offset\\[30\\]$_DFFE_PP_",
  "u_timebase.offset\\[31\\]$_DFFE_PP_",
  "u_timebase.offset\\[32\\]$_DFFE_PP_",
  "u_timebase.offset\\[33\\]$_DFFE_PP_",
  "u_timebase.offset\\[34\\]$_DFFE_PP_",
  "u_timebase.offset\\[35\\]$_DFFE_PP_",
  "u_timebase.offset\\[36\\]$_DFFE_PP_",
  "u_timebase.offset\\[37\\]$_DFFE_PP_",
  "u_timebase.offset\\[38\\]$_DFFE_PP_",
  "u_timebase.offset\\[39\\]$_DFFE_PP_",
  "u_timebase.offset\\[40\\]$_DFFE_PP_",
  "u_timebase.offset\\[41\\]$_DFFE_PP_",
  "u_timebase.offset\\[42\\]$_DFFE_PP_",
  "u_timebase.offset\\[43\\]$_DFFE_PP_",
  "u_timebase.offset\\[44\\]$_DFFE_PP_",
  "u_timebase.offset\\[45\\]$_DFFE_PP_",
  "u_timebase.offset\\[46\\]$_DFFE_PP_",
  "u_timebase.offset\\[47\\]$_DFFE_PP_",
]
reason = "The cells listed first are the 1.0 capture logic of the time base (the capture multiplexers, their hold buffers and input inverters), which the ECO leaves without a load and removes. The flip-flops listed after them are the new time-base registers (previous time, offset, the time-known synchronizer), which the ECO adds as scan flip-flops on leaf nets of the time-base clock tree."

# goals on the frozen figures, from the size of the patch: 1,899 cells, 98 of them flip-flops, 48 reconnected pins and
# 103 dead cells; up to a third more cells for the repair of the new paths, and about one net rerouted for each cell
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2530

[[goal]]
figure = "cells_removed"
max = 103

[[goal]]
figure = "nets_rerouted"
max = 2600
