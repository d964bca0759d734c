# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and M5 at about 20.
# With M4's figure, the estimates after the tree come closer to the routed tile, and hold repair after
# the tree added 803 buffers instead of 985.
set_wire_rc -clock -layer M4
