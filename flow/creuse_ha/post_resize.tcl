# =====================================================================
# post_resize.tcl: setup repair of the placed top before legal placement
# =====================================================================

# The slices' pulses into the bands' enable and tail flops cross a band
# and a channel. The repair before this hook buffers those wires for slew
# alone, with buffers of the smallest drive that meets the slew limit,
# and three of them took 156 to 173 ps each on one path (-403.7 ps at
# placement in run R3, met only by the repair after the tree). Setup
# repair at placement sizes them for the period here, so that placement
# gives a fair estimate of the routed slack and the tree's repair starts
# from a met design. Hold is left to the repair after the tree.
estimate_parasitics -placement
repair_timing_helper -setup
