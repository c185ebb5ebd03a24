# Memory BIST: the first March C- of the bist test in all eight partitions, with the top's BIST
# status logic running and every other port idle. The window is the partition's
# (signoff/prf_cluster_bist.toml). Each partition draws the power of its own BIST run (26.24 mW in
# run recovery_01 on the partition of release 1.5, its sixteen macros at the modelled 1.0 mW),
# given here since the default is that of its functional run; flow/check_bist_power.py fails the
# run when the two part by more than 2%.
[power]
mode = "bist"
workload = "+test=bist +seed=7"
from_ns = 270
to_ns = 1120
macro_mw.prf_cluster = 26.24
