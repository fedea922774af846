# Release 1.5 routing settings

# Give the north pin band its Metal4 tracks
# The band holds the cores' 396 port pins, half of them on Metal4, and their
# port buffers just below. Its vertical Metal4 demand is pin access, and the
# 15% reserve that the core area keeps for vias left one gcell beside the data
# port's pins a track short in the patched design's global route.
set_global_routing_region_adjustment {430 1320 1760 1360} -layer Metal4 -adjustment 0.05

# Repair once more after legalizing
# Legalizing the first repair moved one cell 87 um in the patched layout and
# took the estimated setup slack from +0.017 to -1.290 ns on an engine path to
# the instruction cache's tag macros. A second repair and legalization gives
# +0.091 ns setup and +0.080 ns hold.
proc after_global_repair {} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.2
  repair_timing -hold -hold_margin 0.08
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
