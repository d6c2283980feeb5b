# llr_top repair of the routed database
# Read by the ECO stage alone, so that a change here does not route the top again.

# Leave the routed database unrepaired
# The top's route is clean or nearly so (run T38: no marker after eight passes; T39: 6) and its rows are
# 8% used, so a repair's cells would find room beside their nets. The repair on T39's routed database
# stopped at the setup repair's first move with GRT-0703 (no segment reaches the pin position), after
# its slew repair had inserted 551 buffers, so it stays off until that is mended.
set eco_repair 0
set eco_hold_repair 1
set eco_route_passes 8
set eco_route_all 0
