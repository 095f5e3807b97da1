# Scan flops in place of plain flops, then the constraints again
#
# The scan flops are new instances under the old names, and the timer drops every
# exception that named the plain flops, so the constraints are read once more.

source $::env(COMMON_DIR)/scan_insert.tcl
read_sdc $::env(TOP_SDC)
