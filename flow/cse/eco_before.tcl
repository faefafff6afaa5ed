# Before the routed ECO's repair: the test clock trunk's delay again, on the routed wires
# The routed tree grows more than the trunk: on run O the configuration registers came 240 ps before the core
# registers' mean at SS where the tree builder's estimate had put them 113 ps before. Nets that the buffers change
# keep no extracted wires and are estimated from placement; all are routed again by the ECO.
source flow/cse/trunk.tcl
balance_trunk [lindex $repair_corners 0] 0
