# Release 1.5 routing settings

# Give the north pin band its Metal4 tracks
# The band holds the cores' 396 port pins, half of them on Metal4, and their
# port buffers just below. Its vertical Metal4 demand is pin access, and the
# 15% reserve that the core area keeps for vias left one gcell beside the data
# port's pins a track short in the patched design's global route.
set_global_routing_region_adjustment {430 1320 1760 1360} -layer Metal4 -adjustment 0.05
