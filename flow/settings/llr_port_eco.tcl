# llr_port repair of the routed database
# Read by the ECO stage alone, so that a change here does not route the partition again.

# Leave the routed database unrepaired
# The repair of P36's routed database (extracted parasitics, placement estimates for the nets that it
# changes) was followed by a detailed route that reached 15,732 markers in its first pass and stopped on
# a scan enable pin without an access point (DRT-1231), as P18's did. The stage's retry, which takes
# such a pin's net off and routes it again, never ran: the error that the router raises carries only
# its code, and the retry looked for the pin's name in it. It now reads the router's log.
# On P37's routed database the repair took setup from -100.2 to +10.5 ps (67 cells resized) and hold
# from -87.0 to +5.0 ps with 2,702 hold buffers, which the incremental legalization could not all
# place (DPL-0036) and a wider search did. The route of the 2,532 nets that lost their wires then
# left 72,913 markers after its first pass and 44,761 after its second (the first route: 34,207 and
# 9,317), so it was stopped. A replay of that repair with every earlier cell LOCKED placed the same
# 2,791 new cells and moved none, so moving only the new cells would not change this route. The
# partition's repair stays off until its ECO routes the new cells' nets some other way, for instance
# every net again from the repaired database's guides.
# Without its hold repair (run P39) the repair took setup from -115.0 to +10.2 ps on its estimates with
# 68 resized cells and 8 buffers, and slew with 66 buffers, so 101 nets lost their wires. Their route
# fell from 5,117 markers to 781 in two passes, and then stopped on a flop's scan enable pin without
# an access point (DRT-1231). The retry routed that scan enable net again, and the router began anew
# from 35,051 markers, so the stage was stopped and the routed database stands.
set eco_repair 0
set eco_hold_repair 0

# Route every net again after a repair
# A route of the touched nets alone began worse than the first route (see above), so the repaired
# database is routed whole from the incremental route's guides. On P40's routed database the repair
# (74 slew buffers, 5 setup buffers, 40 resized cells, 1,628 hold buffers) placed at its first
# legalization, but the whole route fell only from 34,118 markers to 812 in ten passes, where the first
# route had reached 113 (run P41), so it was stopped and the repair stays off.
set eco_route_all 1

# The ECO's route gets as many passes as the first route, because after a repair of 2,189 hold buffers
# it began as far from clean as the first route (run P18: 22,733 markers after its first pass).
set eco_route_passes 30
