# ============================================================================
# region_adopt.tcl : fenced repair buffers before legalization
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl
cau_adopt_strays
