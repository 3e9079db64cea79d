# Cells barred from repair
# The flow's floorplan step repairs timing without reading DONT_USE_CELLS, and
# would otherwise turn flops SLVT or pick cells that have no scan twin.
set_dont_use $::env(DONT_USE_CELLS)
