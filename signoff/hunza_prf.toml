include = ["signoff/hunza_prf.limits.toml", "signoff/hunza_prf_$variant.toml", "build/hunza_prf/power_sources.toml"]
design = "designs/hunza_prf.json"

# the tester makes the four group clocks from one clock, 2.5 ns apart in every period
related_clocks = [["test_clk_g0", "test_clk_g1", "test_clk_g2", "test_clk_g3"]]

# power and drop in functional mode, or in scan shift with -D variant=shift; the bumps' feed points
# on M9 come from the power grid script
[vars]
variant = "func"

[files]
synth = "build/hunza_prf/synth.v"
def = "build/hunza_prf/final.def"
gds = "build/hunza_prf/final.gds"

# the layout swaps in the scan flops and stitches the chains after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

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

# ports that the locked limits leave open
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["dec_ready", "iss_ready", "ld_ready", "ret_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["mbist_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.40]

# no scan port is sampled in these modes: 100 ps outside, the rest for the levels
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

# in the scan modes the tester changes functional inputs 1 ns after the edge at the earliest
[[timing.port]]
name = ["dec_*", "iss_*", "ld_*", "res_*", "ren_*", "ret_*", "mbist_*"]
modes = ["shift", "capture"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]

[[macro]]
name = "prf_cluster"
lef = "build/prf_cluster/prf_cluster.lef"
gds = "build/prf_cluster/final.gds"
lib = { slow = "build/prf_cluster/prf_cluster_slow.lib", typical = "build/prf_cluster/prf_cluster_typical.lib", fast = "build/prf_cluster/prf_cluster_fast.lib" }

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_n", "u_reset_sync.release_n"]
modes = ["func", "bist"]
reason = "asserted at any time and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in scan capture test_mode bypasses the reset synchronizers and the tester changes rst_n only between capture pulses"
