// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  FABRIC_CHAIN = 15;
  localparam int  FLUSH        = 16;
  localparam int  MAX_CYCLES   = 8192;
  localparam time HALF         = 5000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  `include "cau_gate_dut.svh"

  // --------------------------------------------------------------------------
  // Chains and patterns
  // --------------------------------------------------------------------------
  int         chain_length [CHAINS];
  bit         chain_invert [CHAINS];
  bit         pattern      [CHAINS][MAX_CYCLES];
  int         compared     [CHAINS];
  int         mismatches   [CHAINS];
  int         unknowns     [CHAINS];
  int         first_error  [CHAINS];
  int         failures;

  initial begin
    `include "scan_chains.svh"
  end

  // 0011 flush, then a different LFSR sequence in every chain
  task automatic make_patterns();
    bit [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        if (cycle < FLUSH) begin
          pattern[chain][cycle] = cycle[1];
        end
        else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ ({32{lfsr[0]}} & 32'h8020_0003);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift on one clock
  // --------------------------------------------------------------------------
  // The other clock stays low, so that a chain on the wrong clock cannot
  // shift. Inputs change and outputs are sampled in the low phase.
  task automatic shift(input bit fabric, input int first, input int last);
    int  longest;
    int  cycles;
    bit  expected;
    longest = 0;
    for (int chain = first; chain <= last; chain++) begin
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    cycles = 2 * longest + FLUSH;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL chains %0d to %0d: %0d flops exceed the bench's pattern store", first, last, longest);
      failures++;
      cycles = MAX_CYCLES - 1;
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(HALF / 2);
      for (int chain = first; chain <= last; chain++) begin
        if (chain_length[chain] > 0 && cycle >= chain_length[chain]) begin
          expected = pattern[chain][cycle - chain_length[chain]] ^ chain_invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_error[chain] = cycle;
            mismatches[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknowns[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF / 2);
      if (fabric)
        fabric_clk = 1'b1;
      else
        core_clk = 1'b1;
      #HALF;
      fabric_clk = 1'b0;
      core_clk   = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [14:0] core_outputs;
  string       polarity;

  initial begin
    core_clk        = 1'b0;
    fabric_clk      = 1'b0;
    failures        = 0;
    #10;

    // Functional inputs idle and both resets held
    core_rst_n      = 1'b0;
    fabric_rst_n    = 1'b0;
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
    scan_en         = 1'b1;
    scan_in         = '0;

    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      unknowns[chain]    = 0;
      first_error[chain] = -1;
    end

    shift(1'b0, 0, FABRIC_CHAIN - 1);
    core_outputs = scan_out[14:0];
    shift(1'b1, FABRIC_CHAIN, FABRIC_CHAIN);
    if (scan_out[14:0] !== core_outputs) begin
      $display("SCAN FAIL core chains moved while only fabric_clk ran: %b to %b", core_outputs, scan_out[14:0]);
      failures++;
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0 || mismatches[chain] != 0 || compared[chain] < chain_length[chain] + FLUSH) begin
        $display("SCAN chain %0d FAIL: %0d flops, %0d bits compared, %0d wrong (%0d unknown), first at cycle %0d",
                 chain, chain_length[chain], compared[chain], mismatches[chain], unknowns[chain], first_error[chain]);
        failures++;
      end
      else begin
        polarity = "non-inverting";
        if (chain_invert[chain])
          polarity = "inverting";
        $display("SCAN chain %0d pass: %0d flops, %s, %0d bits compared",
                 chain, chain_length[chain], polarity, compared[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
