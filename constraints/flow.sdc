# ============================================================================
# flow.sdc : implementation constraints, scan enable left free
# ============================================================================
set core_period        943
set fabric_period      1876
set query_output_delay 515
set scan_enable        free

source constraints/cau_common.sdc
