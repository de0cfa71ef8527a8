// ============================================================================
// cau_fp_seq.sv : static schedule over the FMA pipes
// ============================================================================
module cau_fp_seq
  import cau_pkg::*;
  import cau_fp_schedule_pkg::*;
#(
  parameter int PIPES = cau_pkg::FMA_PIPES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         issue_ready,
  input  logic         issue_valid,
  input  logic [5:0]   issue_slot,
  input  logic [2:0]   issue_warp,
  input  logic [4:0]   issue_lane,
  input  logic [15:0]  issue_demand,
  input  logic         issue_vertices,
  input  logic [383:0] op_matrix,
  input  logic [191:0] op_ray,
  input  logic [287:0] op_vertex,
  output logic         result_valid,
  output logic [2:0]   result_warp,
  output logic [4:0]   result_lane,
  output logic [2:0]   result_word,
  output logic [63:0]  result_data,
  output logic         result_last,
  output logic [5:0]   result_slot
);

  localparam int PHASES    = FMA_OPS / PIPES;
  localparam int STAGES    = schedule_stages(PIPES);
  localparam int REGISTERS = schedule_registers(PIPES);
  localparam int SOURCES   = SOURCE_FIRST_PIPE + PIPES + 1 + REGISTERS;
  localparam int META_BITS = 31;

  function automatic int word_field(input int word, input int field);
    return schedule_word(PIPES, 4 * word + field);
  endfunction

  function automatic int meta_stages();
    int deepest;
    deepest = 0;
    for (int word = 0; word < RESULT_WORDS; word++) begin
      if (word_field(word, 1) > deepest) begin
        deepest = word_field(word, 1);
      end
    end
    return deepest + 1;
  endfunction

  localparam int META_STAGES = meta_stages();

  // ==========================================================================
  // Interval phase and issue
  // ==========================================================================
  // The phase is one-hot. A candidate issues at the edge that ends phase
  // PHASES - 1, and the cycle after that edge is its phase 0.
  logic [PHASES - 1:0] phase;
  logic                  boundary;
  logic                  issue_fire;

  assign boundary   = phase[PHASES - 1];
  assign issue_fire = issue_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= PHASES'(1);
      issue_ready <= 1'b0;
    end else begin
      phase       <= {phase[PHASES - 2:0], phase[PHASES - 1]};
      issue_ready <= phase[PHASES - 2];
    end
  end

  // Stage k holds the candidate that issued k intervals ago
  logic [STAGES - 1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (boundary) begin
      stage_valid <= {stage_valid[STAGES - 2:0], issue_fire};
    end
  end

  // ==========================================================================
  // Candidate tags
  // ==========================================================================
  logic [META_STAGES - 1:0][META_BITS - 1:0] meta;
  logic [META_STAGES - 1:0]                  meta_enable;

  assign meta_enable[0] = issue_fire;

  for (genvar stage = 1; stage < META_STAGES; stage++) begin : g_meta_enable
    assign meta_enable[stage] = boundary & stage_valid[stage - 1];
  end

  for (genvar stage = 0; stage < META_STAGES; stage++) begin : g_meta
    logic clock_meta;

    cau_clock_gate u_gate (
      .clk         (clk),
      .enable      (meta_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (clock_meta)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge clock_meta) begin
        meta[stage] <= {issue_slot, issue_warp, issue_lane, issue_demand, issue_vertices};
      end
    end else begin : g_later
      always_ff @(posedge clock_meta) begin
        meta[stage] <= meta[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Operand file
  // ==========================================================================
  // Vertex words read as +0 when the vertices were not fetched
  logic [INPUT_WORDS - 1:0][31:0] input_word;
  logic                           vertices_fetched;

  assign vertices_fetched = meta[0][0];

  for (genvar word = 0; word < 12; word++) begin : g_matrix
    assign input_word[word] = op_matrix[32 * word +: 32];
  end

  for (genvar word = 0; word < 6; word++) begin : g_ray
    assign input_word[12 + word] = op_ray[32 * word +: 32];
  end

  for (genvar word = 0; word < 9; word++) begin : g_vertex
    assign input_word[18 + word] = op_vertex[32 * word +: 32] & {32{vertices_fetched}};
  end

  logic [PIPES:0][31:0]          result;
  logic [REGISTERS - 1:0][31:0]  operand;

  cau_operand_file #(
    .PIPES (PIPES)
  ) u_operand_file (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .stage_valid (stage_valid),
    .input_word  (input_word),
    .result      (result),
    .operand     (operand)
  );

  // Sources of every multiplexer below
  logic [SOURCES - 1:0][31:0] source;

  assign source[0] = 32'h3F80_0000;
  assign source[1] = 32'h8000_0000;

  for (genvar index = 0; index <= PIPES; index++) begin : g_source_result
    assign source[SOURCE_FIRST_PIPE + index] = result[index];
  end

  for (genvar index = 0; index < REGISTERS; index++) begin : g_source_operand
    assign source[SOURCE_FIRST_PIPE + PIPES + 1 + index] = operand[index];
  end

  // ==========================================================================
  // FMA pipes
  // ==========================================================================
  // Each operand input selects, by phase, among only the sources that the
  // schedule names for it.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic [2:0][31:0]      picked;
    logic [PHASES - 1:0] pipe_fire;
    logic                  negate;

    for (genvar operand_index = 0; operand_index < 3; operand_index++) begin : g_operand
      localparam int COUNT  = schedule_mux_count(PIPES, 3 * pipe + operand_index);
      localparam int OFFSET = schedule_mux_offset(PIPES, 3 * pipe + operand_index);

      logic [COUNT - 1:0][31:0] offered;

      for (genvar choice = 0; choice < COUNT; choice++) begin : g_choice
        localparam logic [31:0] MASK = schedule_mux_phases(PIPES, OFFSET + choice);
        localparam int          FROM = schedule_mux_source(PIPES, OFFSET + choice);

        logic selected;

        assign selected        = |(phase & MASK[PHASES - 1:0]);
        assign offered[choice] = {32{selected}} & source[FROM];
      end

      always_comb begin
        picked[operand_index] = '0;
        for (int choice = 0; choice < COUNT; choice++) begin
          picked[operand_index] = picked[operand_index] | offered[choice];
        end
      end
    end

    localparam logic [31:0] NEGATE = schedule_negate_phases(PIPES, pipe);

    assign negate = |(phase & NEGATE[PHASES - 1:0]);

    for (genvar slot = 0; slot < PHASES; slot++) begin : g_fire
      assign pipe_fire[slot] = phase[slot] & stage_valid[schedule_valid_stage(PIPES, PHASES * pipe + slot)];
    end

    cau_fma u_fma (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (|pipe_fire),
      .in_a       (picked[0]),
      .in_b       (picked[1]),
      .in_c       ({picked[2][31] ^ negate, picked[2][30:0]}),
      .out_valid  (),
      .out_result (result[pipe])
    );
  end

  // ==========================================================================
  // Reciprocal and scaling multiplies
  // ==========================================================================
  localparam int RECIP_PHASE  = schedule_recip(PIPES, 0);
  localparam int RECIP_STAGE  = schedule_recip(PIPES, 1);
  localparam int RECIP_SOURCE = schedule_recip(PIPES, 2);
  localparam int U_PHASE      = schedule_mul(PIPES, 0);
  localparam int U_STAGE      = schedule_mul(PIPES, 1);
  localparam int U_SOURCE     = schedule_mul(PIPES, 2);
  localparam int V_PHASE      = schedule_mul(PIPES, 3);
  localparam int V_STAGE      = schedule_mul(PIPES, 4);
  localparam int V_SOURCE     = schedule_mul(PIPES, 5);

  logic        recip_start;
  logic        multiply_u;
  logic        multiply_v;
  logic [31:0] multiplicand;

  assign recip_start  = phase[RECIP_PHASE] & stage_valid[RECIP_STAGE];
  assign multiply_u   = phase[U_PHASE] & stage_valid[U_STAGE];
  assign multiply_v   = phase[V_PHASE] & stage_valid[V_STAGE];
  assign multiplicand = phase[U_PHASE] ? source[U_SOURCE] : source[V_SOURCE];

  cau_recip u_recip (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (recip_start),
    .det              (source[RECIP_SOURCE]),
    .mul_valid        (multiply_u | multiply_v),
    .mul_operand      (multiplicand),
    .recip_valid      (),
    .recip_result     (),
    .mul_result_valid (),
    .mul_result       (result[PIPES])
  );

  // ==========================================================================
  // Result words
  // ==========================================================================
  // The words of one candidate sit in distinct phases, so at most one fires
  // in any cycle, and the phase alone steers the data.
  logic [RESULT_WORDS - 1:0]                  word_fire;
  logic [RESULT_WORDS - 1:0][31:0]            word_low;
  logic [RESULT_WORDS - 1:0][31:0]            word_high;
  logic [RESULT_WORDS - 1:0][META_BITS - 1:0] word_meta;
  logic [RESULT_WORDS - 1:0][2:0]             word_number;

  for (genvar word = 0; word < RESULT_WORDS; word++) begin : g_word
    localparam int WORD_PHASE = word_field(word, 0);
    localparam int WORD_STAGE = word_field(word, 1);
    localparam int LOW        = word_field(word, 2);
    localparam int HIGH       = word_field(word, 3);

    logic [META_BITS - 1:0] tag;
    logic [31:0]            high;

    assign tag = meta[WORD_STAGE];

    if (HIGH == HIGH_STATUS) begin : g_status
      logic det_zero;

      assign det_zero = source[LOW][30:0] == '0;
      assign high     = {14'd0, det_zero, tag[0], tag[16:1]};
    end else begin : g_field
      assign high = source[HIGH];
    end

    assign word_fire[word]   = phase[WORD_PHASE] & stage_valid[WORD_STAGE];
    assign word_low[word]    = {32{phase[WORD_PHASE]}} & source[LOW];
    assign word_high[word]   = {32{phase[WORD_PHASE]}} & high;
    assign word_meta[word]   = {META_BITS{phase[WORD_PHASE]}} & tag;
    assign word_number[word] = {3{phase[WORD_PHASE]}} & 3'(3 + word);
  end

  logic [31:0]            next_low;
  logic [31:0]            next_high;
  logic [META_BITS - 1:0] next_meta;
  logic [2:0]             next_number;

  always_comb begin
    next_low    = '0;
    next_high   = '0;
    next_meta   = '0;
    next_number = '0;
    for (int word = 0; word < RESULT_WORDS; word++) begin
      next_low    = next_low | word_low[word];
      next_high   = next_high | word_high[word];
      next_meta   = next_meta | word_meta[word];
      next_number = next_number | word_number[word];
    end
  end

  logic clock_result;

  cau_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (|word_fire),
    .test_enable (scan_en),
    .gated_clk   (clock_result)
  );

  always_ff @(posedge clock_result) begin
    result_data <= {next_high, next_low};
    result_slot <= next_meta[30:25];
    result_warp <= next_meta[24:22];
    result_lane <= next_meta[21:17];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_word  <= '0;
      result_last  <= 1'b0;
    end else begin
      result_valid <= |word_fire;
      result_word  <= next_number;
      result_last  <= word_fire[RESULT_WORDS - 1];
    end
  end

endmodule
