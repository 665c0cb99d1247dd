# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree builder balances and the first repair times
# the tree on that estimate. The routed clock nets of release 1.1 ran mostly on M4 to M7, at about 22 ohm/um
# over all their length in the slice and 18.5 in the top, so the far sinks came out early against the estimate
# and drew hold buffers that routing did not need. M5's figures are the nearer estimate for both.
set_wire_rc -clock -layer M5
