# llr_top repair of the routed database
# Read by the ECO stage alone, so that a change here does not route the top again.

# Repair the routed database
# The top's rows are about 8% used, so a repair's cells find room beside their nets. The setup repair
# keeps every buffer (eco.tcl), because its first move, a buffer removal, stopped the repair of T39's
# routed database with GRT-0703 (no segment reaches the pin position). On T40's routed database the
# repair then ran through: 563 slew buffers, 17 cells resized, 213 hold buffers. Its detailed route
# works through the whole top in its first pass and needs about as much memory as the first route.
# On T41's routed database (699 slew buffers, 2 setup buffers, 124 hold buffers) that route stood at
# 18,523 markers after its first pass, as many as the first route's, and was stopped for lack of time,
# so T41 keeps its routed database and the repair is off.
set eco_repair 0
set eco_hold_repair 1
set eco_route_passes 8
set eco_route_all 0
