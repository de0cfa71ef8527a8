// ============================================================================
// reset_xcheck_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam time CORE_PERIOD   = 943;
  localparam time FABRIC_PERIOD = 1876;
  localparam time FABRIC_START  = 311;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  CHECK_CYCLES  = 64;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  `include "cau_gate_dut.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #FABRIC_START;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Outputs are sampled at falling edges, half a cycle after the flops move
  bit  checking;
  bit  released;
  int  core_samples;
  int  fabric_samples;
  int  failures;
  int  failures_after;
  int  unknown_addr;
  int  unknown_tag;
  int  unknown_rdata;
  int  unknown_scan;

  task automatic check_bit(input string name, input logic value);
    string phase;
    phase = "during";
    if (released)
      phase = "after";
    if (value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (released)
        failures_after++;
      if (failures <= 10 || (released && failures_after <= 10))
        $display("XCHECK FAIL %s is %b at %0t ps (%s reset)", name, value, $time, phase);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      check_bit("cand_ready", cand_ready);
      check_bit("query_req_ready", query_req_ready);
      check_bit("query_rsp_valid", query_rsp_valid);
      check_bit("mem_req_valid", mem_req_valid);
      check_bit("query_rsp_data", ^query_rsp_data);
      if ($isunknown(mem_req_addr))
        unknown_addr++;
      if ($isunknown(mem_req_tag))
        unknown_tag++;
      if ($isunknown(scan_out))
        unknown_scan++;
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_samples++;
      check_bit("ahb_readyout", ahb_readyout);
      check_bit("ahb_resp", ahb_resp);
      if ($isunknown(ahb_rdata))
        unknown_rdata++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // +omit_core_reset or +omit_fabric_reset leaves that reset high throughout
  bit omit_core;
  bit omit_fabric;

  initial begin
    omit_core      = $test$plusargs("omit_core_reset");
    omit_fabric    = $test$plusargs("omit_fabric_reset");
    checking       = 1'b0;
    released       = 1'b0;
    core_samples   = 0;
    fabric_samples = 0;
    failures       = 0;
    failures_after = 0;
    unknown_addr   = 0;
    unknown_tag    = 0;
    unknown_rdata  = 0;
    unknown_scan   = 0;
    #10;

    // Idle inputs, both resets asserted
    core_rst_n      = omit_core;
    fabric_rst_n    = omit_fabric;
    cand_valid      = 1'b0;
    cand_data       = '0;
    query_req_valid = 1'b0;
    query_req_warp  = '0;
    query_req_field = '0;
    query_req_mask  = '0;
    mem_rtn_valid   = 1'b0;
    mem_rtn_tag     = '0;
    mem_rtn_data    = '0;
    mem_rtn_credit  = 1'b0;
    ahb_sel         = 1'b0;
    ahb_addr        = '0;
    ahb_trans       = 2'b00;
    ahb_write       = 1'b0;
    ahb_size        = 3'd2;
    ahb_wdata       = '0;
    ahb_ready       = 1'b1;
    scan_en         = 1'b0;
    scan_in         = '0;

    // The core takes its reset at the fourth edge, after the three reset
    // flops that follow the synchronizer
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);

    // Release each reset at a falling edge of its own clock
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    released = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    $display("XCHECK samples: %0d core, %0d fabric", core_samples, fabric_samples);
    $display("XCHECK note: unknown samples of mem_req_addr %0d, mem_req_tag %0d, ahb_rdata %0d, scan_out %0d",
             unknown_addr, unknown_tag, unknown_rdata, unknown_scan);
    if (failures == 0 && core_samples > CHECK_CYCLES && fabric_samples > CHECK_CYCLES / 2)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d unknown samples, %0d of them after the release)", failures, failures_after);
    $finish;
  end

endmodule
