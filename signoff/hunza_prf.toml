include = "signoff/hunza_prf.limits.toml"
design = "designs/hunza_prf.json"

[files]
synth = "build/hunza_prf/synth.v"
def = "build/hunza_prf/final.def"
gds = "build/hunza_prf/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_fault.sv", "models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hunza_prf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hunza_prf/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hunza_prf/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hunza_prf/bist.sdc"]

# the ready inputs of the output interfaces have no budget of their own in the limits
[[timing.port]]
name = ["ren_ready", "res_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
