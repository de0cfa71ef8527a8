# ============================================================================
# flow.sdc : implementation constraints, scan enable left free
# ============================================================================
set core_period        943
set fabric_period      1876
set query_output_delay 515
set scan_enable        free
set scan_enable_delay  0

source constraints/cau_common.sdc

# ----------------------------------------------------------------------------
# Scan enable at functional periods
# ----------------------------------------------------------------------------
# scan_en is held at 0 in functional operation and is timed at the 10 ns
# shift clock by the scan mode, so its hold checks here would only add
# buffers on a net that never switches under these clocks.
set_false_path -hold -from [get_ports scan_en]
# The clocks have no common period; scan_en into the fabric registers gets
# the same one-period bound as the crossings
set_max_delay 943 -from [get_ports scan_en] -to [get_clocks fabric_clk]
