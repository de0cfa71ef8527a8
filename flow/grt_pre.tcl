# ============================================================================
# grt_pre.tcl : routing layers and capacity for global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------
# In run r11, with 0.25 on every layer, 29,603 of the 49,392 violations
# after the first detailed-routing pass lay on M2 (14,131 of them end-of-line
# keep-outs next to cell pins) and 13,395 on M3, while M5 to M7 were under
# 30% used. Less global capacity on M2 and M3 leaves their tracks to pin
# access and pushes the longer runs up. With 0.6 on M2, 0.45 on M3 and 0.25
# above, the first try of run r13 overflowed in one M4 and one M6 cell
# (GRT-0116), so M4 to M7 get 0.2 and M2 and M3 a little more room.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
