include = "signoff/fms.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fms.v"
def = "build/final/fms.def"
gds = "build/final/fms.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fms_shift.sdc"]

# scan flip-flops are swapped in after the floorplan and stitched after the first placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in layout, and the RTL ties scan_out low"

# the chip's bumps over the block: 16 um pads at a 40 um pitch, VDD and VSS in a checkerboard,
# each fed at three points on every M9 strap of its net that the pad covers
[power]
sources.VDD = [["M9", 20.08, 2.87], ["M9", 20.08, 8.87], ["M9", 20.08, 14.87], ["M9", 20.08, 82.87], ["M9", 20.08, 88.87], ["M9", 20.08, 94.87],
               ["M9", 50.8, 42.87], ["M9", 50.8, 48.87], ["M9", 50.8, 54.87], ["M9", 61.04, 42.87], ["M9", 61.04, 48.87], ["M9", 61.04, 54.87],
               ["M9", 91.76, 2.87], ["M9", 91.76, 8.87], ["M9", 91.76, 14.87], ["M9", 91.76, 82.87], ["M9", 91.76, 88.87], ["M9", 91.76, 94.87],
               ["M9", 102.0, 2.87], ["M9", 102.0, 8.87], ["M9", 102.0, 14.87], ["M9", 102.0, 82.87], ["M9", 102.0, 88.87], ["M9", 102.0, 94.87],
               ["M9", 132.72, 42.87], ["M9", 132.72, 48.87], ["M9", 132.72, 54.87], ["M9", 142.96, 42.87], ["M9", 142.96, 48.87], ["M9", 142.96, 54.87],
               ["M9", 173.68, 2.87], ["M9", 173.68, 8.87], ["M9", 173.68, 14.87], ["M9", 173.68, 82.87], ["M9", 173.68, 88.87], ["M9", 173.68, 94.87],
               ["M9", 183.92, 2.87], ["M9", 183.92, 8.87], ["M9", 183.92, 14.87], ["M9", 183.92, 82.87], ["M9", 183.92, 88.87], ["M9", 183.92, 94.87]]
sources.VSS = [["M9", 14.96, 42.87], ["M9", 14.96, 48.87], ["M9", 14.96, 54.87],
               ["M9", 55.92, 2.87], ["M9", 55.92, 8.87], ["M9", 55.92, 14.87], ["M9", 55.92, 82.87], ["M9", 55.92, 88.87], ["M9", 55.92, 94.87],
               ["M9", 96.88, 42.87], ["M9", 96.88, 48.87], ["M9", 96.88, 54.87],
               ["M9", 137.84, 2.87], ["M9", 137.84, 8.87], ["M9", 137.84, 14.87], ["M9", 137.84, 82.87], ["M9", 137.84, 88.87], ["M9", 137.84, 94.87],
               ["M9", 178.8, 42.87], ["M9", 178.8, 48.87], ["M9", 178.8, 54.87]]

# time base into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.captured"]
reason = "Gray-coded time, each bit through its own two-flop synchronizer; set_max_delay of one tb_clk period bounds the skew between bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.captured_valid"]
reason = "time-valid flag, through its own two-flop synchronizer into clk"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset synchronizer, asynchronous clear and two-stage release"

[[crossing]]
scheme = "reset"
from = ["tb_rst_n"]
to = ["u_time_reset.stage1", "u_time_reset.stage2"]
reason = "time-base reset synchronizer, asynchronous clear and two-stage release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "assertion reaches the synchronous resets through the synchronizer's clear, as the specification asks; release is synchronized, and set_max_delay of one clk period bounds the path"

[[crossing]]
scheme = "other"
from = ["tb_rst_n"]
to = ["u_timebase.captured_valid", "u_timebase.capture_seen", "u_timebase.captured"]
reason = "the time-valid flag is cleared asynchronously and released while its D input is still low; the capture register and capture_seen take the raw reset as an enable, and the flag rises only a tb_clk cycle after a capture that followed the release, so a capture torn at the release is never used"
