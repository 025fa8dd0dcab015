include = "signoff/hxe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/hxe.synth.v"
odb = "build/flow/final/hxe.final.odb"
gds = "build/flow/final/hxe.gds"

[[mode]]
name = "func"
sdc = ["constraints/hxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
