# llr_top repair of the routed database
# Read by the ECO stage alone, so that a change here does not route the top again.

# Repair slew, setup and hold on the routed database
# The top's route is clean (run T38: no marker after eight passes) and its rows are 8% used, so the
# repair's cells find room beside their nets. Its hold misses lie on the top's own paths into the
# partitions' scan and store pins (T38: -68.7 ps at FF, 114 endpoints), which only the routed clock
# shows, and 495 pins miss the slew limit. Only the touched nets are routed again. A repair of the
# packed partition's routed database made its route start over (run P18), which the top's space
# should avoid. The repaired database stands only with no more markers than the first route's.
set eco_repair 1
set eco_hold_repair 1
set eco_route_passes 8
set eco_route_all 0
