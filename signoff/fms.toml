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
