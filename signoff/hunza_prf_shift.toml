# Scan shift: the reset test first shifts random data through every chain for 1,400 test clock
# periods in the four staggered groups. Each partition draws the power of its own shift run
# (signoff/prf_cluster_shift.toml, 6.52 mW in run recovery_01 on the partition of release 1.5),
# given here since the default is that of its functional run.
[power]
mode = "shift"
workload = "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
from_ns = 1000
to_ns = 14000
macro_mw.prf_cluster = 6.52
