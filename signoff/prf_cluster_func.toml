# The macro's view already draws the modelled 1.0 mW in functional mode ([[macro]] lib), so
# power.macro_mw adds nothing.
[power]
mode = "func"
