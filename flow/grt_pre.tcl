# ============================================================================
# grt_pre.tcl : routing layers and capacity for global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The -clock range binds the clock nets that drive no register, that is the
# trunk, tap and branch nets; leaf nets take the signal range. On r19's
# routed views the center's trunk net ran 146 of its 287 um on M3 and M4,
# and its west load arrived 14.5 ps after its east load. Global routes of
# r19's tree step, read by scripts/clock_report.tcl on global-route
# estimates, gave 87.4 ps of local skew at SS with M2 to M7 for those nets
# and 65.1 ps with M5 to M7 (run r21, section 2).
set_routing_layers -signal M2-M7 -clock M5-M7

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
