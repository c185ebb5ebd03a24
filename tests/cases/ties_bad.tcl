# bounds for tests/cases/ties_bad.def, which breaks each of them once
set tie_max_fanout 4
set tie_max_distance 20
set tie_cells_max 2
