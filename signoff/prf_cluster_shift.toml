# Scan shift: the reset test first shifts random data through every chain for 1,400 test clock
# periods, staggered as at the top level. At the 10 ns test clock the macro's view ([[macro]] lib)
# gives 0.097 mW on its clock pins and 0.129 mW of leakage, 0.23 mW against the 0.1 mW of the model,
# so power.macro_mw adds nothing and the drop is an overestimate.
[power]
mode = "shift"
workload = "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
from_ns = 1000
to_ns = 14000
