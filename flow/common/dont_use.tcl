# CELLS NOT TO USE
# A new session of the flow starts without the list, and the floorplan's repair runs before any stage sets it.
set_dont_use $::env(DONT_USE_CELLS)
