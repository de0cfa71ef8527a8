# ============================================================================
# scan.sdc : sign-off constraints of scan shift at 100 MHz
# ============================================================================
set core_period        10000
set fabric_period      10000
set query_output_delay 425
set scan_enable        free
set scan_enable_delay  5000

# scan_en is left free rather than held at 1: OpenSTA passes no clock edge
# through an ICG whose test enable is held at 1, so a held scan_en would
# leave every gated flop unclocked in this mode. Free, it times both the
# shift and the capture paths at the shift period.
source constraints/cau_common.sdc
