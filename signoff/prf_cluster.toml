include = "signoff/prf_cluster.limits.toml"
design = "designs/prf_cluster.json"

[files]
synth = "build/prf_cluster/synth.v"
def = "build/prf_cluster/final.def"
gds = "build/prf_cluster/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_fault.sv", "models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/prf_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prf_cluster/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/prf_cluster/bist.sdc"]
