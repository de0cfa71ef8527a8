// ============================================================================
// cau_operand_file.sv : operand registers of the candidates in flight
// ============================================================================
module cau_operand_file
  import cau_pkg::*;
  import cau_fp_schedule_pkg::*;
#(
  parameter int PIPES = FMA_PIPES
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [FMA_OPS / PIPES - 1:0]                 phase,
  input  logic [schedule_stages(PIPES) - 1:0]          stage_valid,
  input  logic [INPUT_WORDS - 1:0][31:0]               input_word,
  input  logic [PIPES:0][31:0]                         result,
  output logic [schedule_registers(PIPES) - 1:0][31:0] operand
);

  localparam int REGISTERS = schedule_registers(PIPES);

  // Each register is shared by values whose lifetimes fall in different
  // phases of the interval. A write happens in its own phase, for the
  // candidate in its stage, and takes an input word, a result port or the
  // register that held the value before.
  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    localparam int EVENTS = schedule_event_count(PIPES, index);
    localparam int OFFSET = schedule_event_offset(PIPES, index);

    logic [EVENTS - 1:0]       fire;
    logic [EVENTS - 1:0][31:0] offered;
    logic [31:0]               next;
    logic                      clock_register;

    for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_event
      localparam int PHASE = schedule_event_phase(PIPES, OFFSET + event_index);
      localparam int STAGE = schedule_event_stage(PIPES, OFFSET + event_index);
      localparam int KIND  = schedule_event_kind(PIPES, OFFSET + event_index);
      localparam int FROM  = schedule_event_from(PIPES, OFFSET + event_index);

      logic [31:0] taken;

      if (KIND == 0) begin : g_input
        assign taken = input_word[FROM];
      end else if (KIND == 1) begin : g_result
        assign taken = result[FROM];
      end else begin : g_register
        assign taken = operand[FROM];
      end

      assign fire[event_index] = phase[PHASE] & stage_valid[STAGE];

      if (EVENTS == 1) begin : g_only
        assign offered[event_index] = taken;
      end else begin : g_shared
        assign offered[event_index] = {32{phase[PHASE]}} & taken;
      end
    end

    always_comb begin
      next = '0;
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        next = next | offered[event_index];
      end
    end

    cau_clock_gate u_gate (
      .clk         (clk),
      .enable      (|fire),
      .test_enable (scan_en),
      .gated_clk   (clock_register)
    );

    always_ff @(posedge clock_register) begin
      operand[index] <= next;
    end
  end

endmodule
