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

# ports that the locked limits leave open
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["iss_*", "res_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["ld_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["flush"]
modes = ["func", "bist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["xbar_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.898]
output_ns = [0.0, 0.923]

[[timing.port]]
name = ["mbist_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["iss_*", "ld_*", "res_*", "scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.03]
output_ns = [0.0, 4.03]

[[timing.port]]
name = ["flush", "rst_n", "xbar_*", "mbist_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.75]
output_ns = [0.0, 8.75]
