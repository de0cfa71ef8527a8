# ============================================================================
# scan.sdc : sign-off constraints of scan shift at 100 MHz
# ============================================================================
set core_period        10000
set fabric_period      10000
set query_output_delay 425
set scan_enable        1

source constraints/cau_common.sdc
