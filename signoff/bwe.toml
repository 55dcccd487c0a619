include = ["signoff/bwe.limits.toml", "signoff/bwe_bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/bwe.v"
def = "build/flow/results/asap7/bwe/base/6_final.def"
gds = "build/flow/results/asap7/bwe/base/6_final.gds"

# kit macros with own simulation models, and power views without internal power tables
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwe_shift.sdc"]

[power]
mode = "func"
