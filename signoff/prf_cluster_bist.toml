# Memory BIST: the first March C- of the bist test, which runs from the edge after mbist_en rises
# (267.3 ns) to mbist_done (1124.5 ns). The window lies inside it, and flow/check_bist_power.py fails
# the run unless every macro is read and written there at the March C- rate. The macro's view
# ([[macro]] lib) draws the modelled 1.0 mW at the core clock, as in functional mode, so
# power.macro_mw adds nothing.
[power]
mode = "bist"
workload = "+test=bist +seed=7"
from_ns = 270
to_ns = 1120
