# llr_port repair of the routed database
# Read by the ECO stage alone, so that a change here does not route the partition again.

# Repair the routed database
# The repair of P36's routed database (extracted parasitics, placement estimates for the nets that it
# changes) was followed by a detailed route that reached 15,732 markers in its first pass and stopped on
# a scan enable pin without an access point (DRT-1231), as P18's did. The stage's retry, which takes
# such a pin's net off and routes it again, never ran: the error that the router raises carries only
# its code, and the retry looked for the pin's name in it. It now reads the router's log.
set eco_repair 1

# The ECO's route gets as many passes as the first route, because after a repair of 2,189 hold buffers
# it began as far from clean as the first route (run P18: 22,733 markers after its first pass).
set eco_route_passes 30
