# The macro's view already gives the modelled 1.0 mW in functional mode ([[macro]] lib), so nothing is added.
[power]
macro_mw.fakeregfile_64x64 = 0.0
