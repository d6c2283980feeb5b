# llr_top repair of the routed database
# Read by the ECO stage alone, so that a change here does not route the top again.

# Repair the routed database
# The setup and slew repair is off, because the route of the nets that it changes works through the
# whole top and did not converge in the time of a run; the routed records give the figures. When it is
# on, it keeps every buffer (eco.tcl), since a buffer removal on the routed top can leave a pin that no
# routed segment reaches (GRT-0703). With the repair off the routed database stands, and the hold
# setting below takes effect only with it.
set eco_repair 0
set eco_hold_repair 1
set eco_route_passes 8
set eco_route_all 0
