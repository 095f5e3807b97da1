# Setup repair on the global placement, ahead of legalization
#
# The stock flow repairs timing only after the clock tree. The top's long spine wires
# are buffered and sized here already, so that the placed timing is a fair estimate.

estimate_parasitics -placement
repair_timing_helper -setup
