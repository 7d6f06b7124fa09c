# ==============================================================================
# grt_pre.tcl: clock trunk wires on M5 to M7
# ==============================================================================

# The tree is built and balanced against wires estimated on M5 (cts_pre.tcl).
# Left to the signal layers, the global router took the trunk of the gated
# groups round the data RAM banks on M4, which the banks block, instead of
# over them on M6: in run pass-3 such a net of 120 um spread was routed with
# 204 um of M4 and M5, and the registers below it arrived up to 142 ps after
# the mean against 39 at the estimate. On that tree this range cut the port
# registers' distance from the mean at global route from 125 to 70 ps (trial
# grt-1 in runs/clock_tree.rst).
set_routing_layers -clock M5-M7
