# ============================================================================
# cau_common.sdc : clocks, port budgets and crossings of every mode
# ============================================================================
# The mode file sets core_period, fabric_period, query_output_delay,
# scan_enable (0, 1 or free) and, when free, scan_enable_delay.
# Times are in ps, loads in fF.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fabric_clk
# ----------------------------------------------------------------------------
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they carry 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# Setup and hold at their pins too: OpenSTA scales a hold check by the
# early factor, so the early factor of the checks is 1.10 as well
set_timing_derate -late  1.10 -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Mode func holds scan_en at 0. The flow and mode scan leave it free, so
# that the registers behind clock gates stay clocked.
if {$scan_enable ne "free"} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_ref   [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

# Candidate port
set candidate_inputs  [get_ports {cand_valid cand_data[*]}]
set candidate_outputs [get_ports cand_ready]
set_input_delay  {*}$core_ref -max 380 $candidate_inputs
set_input_delay  {*}$core_ref -min 0   $candidate_inputs
set_output_delay {*}$core_ref -max 380 $candidate_outputs
set_output_delay {*}$core_ref -min 0   $candidate_outputs

# Query port
set query_inputs  [get_ports {query_req_valid query_req_warp[*] query_req_field[*] query_req_mask[*]}]
set query_outputs [get_ports {query_req_ready query_rsp_valid query_rsp_data[*]}]
set_input_delay  {*}$core_ref -max 425                 $query_inputs
set_input_delay  {*}$core_ref -min 0                   $query_inputs
set_output_delay {*}$core_ref -max $query_output_delay $query_outputs
set_output_delay {*}$core_ref -min 0                   $query_outputs

# Memory request
set request_outputs [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*]}]
set_output_delay {*}$core_ref -max 470 $request_outputs
set_output_delay {*}$core_ref -min 0   $request_outputs

# Memory return
set return_inputs [get_ports {mem_rtn_valid mem_rtn_tag[*] mem_rtn_data[*] mem_rtn_credit}]
set_input_delay {*}$core_ref -max 425 $return_inputs
set_input_delay {*}$core_ref -min 0   $return_inputs

# AHB-Lite, with the fabric reset as one of its inputs
set ahb_inputs  [get_ports {fabric_rst_n ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay  {*}$fabric_ref -max 750 $ahb_inputs
set_input_delay  {*}$fabric_ref -min 0   $ahb_inputs
set_output_delay {*}$fabric_ref -max 750 $ahb_outputs
set_output_delay {*}$fabric_ref -min 0   $ahb_outputs

# Scan chains 0 to 14 hold core registers and chain 15 the fabric registers.
# Their ports get half a period on each side.
set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_ref   -max [expr {0.5 * $core_period}]   $core_scan_inputs
set_input_delay  {*}$core_ref   -min 0                             $core_scan_inputs
set_output_delay {*}$core_ref   -max [expr {0.5 * $core_period}]   $core_scan_outputs
set_output_delay {*}$core_ref   -min 0                             $core_scan_outputs
set_input_delay  {*}$fabric_ref -max [expr {0.5 * $fabric_period}] [get_ports scan_in[15]]
set_input_delay  {*}$fabric_ref -min 0                             [get_ports scan_in[15]]
set_output_delay {*}$fabric_ref -max [expr {0.5 * $fabric_period}] [get_ports scan_out[15]]
set_output_delay {*}$fabric_ref -min 0                             [get_ports scan_out[15]]

# Scan enable, where the mode leaves it free
if {$scan_enable eq "free"} {
  set_input_delay {*}$core_ref -max $scan_enable_delay [get_ports scan_en]
  set_input_delay {*}$core_ref -min 0                  [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The two clocks have no phase relation. Each crossing is bounded to one core
# period between the registers, clock latency aside, and has no hold check.
set crossing_bound 943

set request          [get_pins u_ahb_slave/cross_req*/CLK]
set request_sync     [get_pins u_regs/u_req_sync/first_stage*/D]
set request_data     [get_pins {u_ahb_slave/cross_addr*/CLK u_ahb_slave/cross_write*/CLK u_ahb_slave/cross_wdata*/CLK}]
set request_capture  [get_pins {u_regs/access_addr*/D u_regs/access_write*/D u_regs/access_wdata*/D}]
set acknowledge      [get_pins u_regs/cross_ack*/CLK]
set acknowledge_sync [get_pins u_ahb_slave/u_ack_sync/first_stage*/D]
set read_data        [get_pins u_regs/cross_rdata*/CLK]
set read_capture     [get_pins u_ahb_slave/ahb_rdata*/D]
set ready            [get_pins u_regs/core_ready*/CLK]
set ready_sync       [get_pins u_ahb_slave/u_ready_sync/first_stage*/D]
set reset_sync       [get_pins u_reset_sync/*/RESETN]

# Handshake request into the core synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $request -to $request_sync
# Handshake request, no hold relation between the clocks
set_false_path -hold -from $request -to $request_sync

# Address and write data, captured once the synchronized request is seen
set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to $request_capture
# Address and write data, no hold relation between the clocks
set_false_path -hold -from $request_data -to $request_capture

# Handshake acknowledge into the fabric synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Handshake acknowledge, no hold relation between the clocks
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Read data, captured once the synchronized acknowledge is seen
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to $read_capture
# Read data, no hold relation between the clocks
set_false_path -hold -from $read_data -to $read_capture

# Core-ready status into the fabric synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $ready -to $ready_sync
# Core-ready status, no hold relation between the clocks
set_false_path -hold -from $ready -to $ready_sync

# core_rst_n is asynchronous; its release is bounded into the reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_sync
# core_rst_n has no clock, so it has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n] -to $reset_sync
