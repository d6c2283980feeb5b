# llr_top repair of the routed database
# Read by the ECO stage alone, so that a change here does not route the top again.

# Leave the routed database unrepaired
# A repair of the partition's routed database made its detailed route start over (run P18), which at
# the top costs more than the route itself. The top's repair stays on the global route until its route
# is clean.
set eco_repair 0
set eco_hold_repair 1
set eco_route_passes 2
set eco_route_all 0
