# ============================================================================
# func.sdc : sign-off constraints of the functional mode
# ============================================================================
set core_period        943
set fabric_period      1876
set query_output_delay 425
set scan_enable        0

source constraints/cau_common.sdc
