# Wire values for estimates
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clock wires
# The platform prices clock wires at 51 ohm/um, which is more than any layer that the
# tree uses. They are estimated as M5 (19 ohm/um), so the tree's insertion delay and
# the slews that repair sees are close to the routed ones.
set_wire_rc -clock -layer M5
