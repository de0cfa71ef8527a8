// ============================================================================
// cau_fma.sv : pipelined FP32 fused multiply-add
// ============================================================================
module cau_fma
  import cau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // The addend window is 76 bits wide. The product sits at bits 49:2, and
  // the addend's significand at bits 75:52 when it leads the product, or
  // shifted right from there, with the bits below bit 0 jammed into bit 0.
  localparam int WINDOW       = 76;
  localparam int SUM_WIDTH    = WINDOW + 2;
  localparam int TREE_ROWS    = 24;
  localparam int TREE_LEVELS  = 7;
  localparam int EARLY_LEVELS = 5;
  localparam int EARLY_ROWS   = 4;

  // Rows left after each level of 3:2 compressors

  function automatic int tree_rows(input int level);
    int rows;
    rows = TREE_ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Leading zero count by a tree of two-way merges
  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic [127:0] found;
    logic [6:0]   count [128];
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      found[bit_index] = value[bit_index];
      count[bit_index] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int block = 0; block < (64 >> level); block++) begin
        logic       high_found;
        logic [6:0] high_count;
        logic [6:0] low_count;
        high_found = found[2 * block + 1];
        high_count = count[2 * block + 1];
        low_count  = count[2 * block];
        found[block] = high_found | found[2 * block];
        count[block] = high_found ? high_count : low_count | (7'd1 << level);
      end
    end
    return count[0];
  endfunction

  // Sum and sum + 1 from one parallel prefix carry network
  function automatic logic [2 * SUM_WIDTH - 1:0] compound_add(input logic [SUM_WIDTH - 1:0] x,
                                                              input logic [SUM_WIDTH - 1:0] y);
    logic [SUM_WIDTH - 1:0] half;
    logic [SUM_WIDTH - 1:0] generate_all;
    logic [SUM_WIDTH - 1:0] propagate_all;
    logic [SUM_WIDTH - 1:0] sum;
    logic [SUM_WIDTH - 1:0] sum_plus_one;
    half          = x ^ y;
    generate_all  = x & y;
    propagate_all = half;
    for (int distance = 1; distance < SUM_WIDTH; distance = 2 * distance) begin
      for (int bit_index = SUM_WIDTH - 1; bit_index >= distance; bit_index--) begin
        generate_all[bit_index]  = generate_all[bit_index]
                                 | (propagate_all[bit_index] & generate_all[bit_index - distance]);
        propagate_all[bit_index] = propagate_all[bit_index] & propagate_all[bit_index - distance];
      end
    end
    sum          = half ^ {generate_all[SUM_WIDTH - 2:0], 1'b0};
    sum_plus_one = half ^ {generate_all[SUM_WIDTH - 2:0] | propagate_all[SUM_WIDTH - 2:0], 1'b1};
    return {sum_plus_one, sum};
  endfunction

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  logic        valid_operand;
  logic        clock_operand;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  cau_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_operand)
  );

  always_ff @(posedge clock_operand) begin
    operand_a <= in_a;
    operand_b <= in_b;
    operand_c <= in_c;
  end

  // ==========================================================================
  // Stage 1: unpack, exponents, partial product tree
  // ==========================================================================
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;

  assign sign_a     = operand_a[31];
  assign sign_b     = operand_b[31];
  assign sign_c     = operand_c[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = operand_c[30:23];
  assign zero_a     = exponent_a == 8'h00;
  assign zero_b     = exponent_b == 8'h00;
  assign zero_c     = exponent_c == 8'h00;
  assign inf_a      = exponent_a == 8'hFF && operand_a[22:0] == '0;
  assign inf_b      = exponent_b == 8'hFF && operand_b[22:0] == '0;
  assign inf_c      = exponent_c == 8'hFF && operand_c[22:0] == '0;
  assign nan_a      = exponent_a == 8'hFF && operand_a[22:0] != '0;
  assign nan_b      = exponent_b == 8'hFF && operand_b[22:0] != '0;
  assign nan_c      = exponent_c == 8'hFF && operand_c[22:0] != '0;

  // Subnormal inputs read as zero
  assign significand_a = zero_a ? '0 : {1'b1, operand_a[22:0]};
  assign significand_b = zero_b ? '0 : {1'b1, operand_b[22:0]};
  assign significand_c = zero_c ? '0 : {1'b1, operand_c[22:0]};

  // Special results
  logic sign_product;
  logic zero_product;
  logic inf_product;
  logic special_nan;
  logic special_inf;
  logic special_sign;
  logic both_zero;

  assign sign_product = sign_a ^ sign_b;
  assign zero_product = zero_a | zero_b;
  assign inf_product  = inf_a | inf_b;
  assign special_nan  = nan_a | nan_b | nan_c
                      | (inf_a & zero_b) | (inf_b & zero_a)
                      | (inf_product & inf_c & (sign_product ^ sign_c));
  assign special_inf  = inf_product | inf_c;
  assign special_sign = inf_product ? sign_product : sign_c;
  assign both_zero    = zero_product & zero_c;

  // Addend alignment. The shift is ea + eb - ec - 100, clamped to 0..76.
  // The window is referred to the addend when the addend leads (or the
  // product is zero) and to the product otherwise.
  logic signed [10:0] exponent_sum;
  logic signed [10:0] shift_raw;
  logic               addend_leads;
  logic [6:0]         shift;
  logic signed [10:0] exponent_base;

  assign exponent_sum  = $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b});
  assign shift_raw     = exponent_sum - $signed({3'b000, exponent_c}) - 11'sd100;
  assign addend_leads  = ~zero_c & (zero_product | shift_raw <= 11'sd0);

  always_comb begin
    if (addend_leads) begin
      shift = 7'd0;
    end else if (shift_raw >= 11'sd76) begin
      shift = 7'd76;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  assign exponent_base = addend_leads ? $signed({3'b000, exponent_c}) - 11'sd75
                                      : exponent_sum - 11'sd175;

  // Partial product tree, carry-save. Every row is non-negative and the rows
  // sum to the product, so no carry leaves bit 47 at any level. Levels below
  // EARLY_LEVELS run in stage 1, the rest in stage 2.
  logic [47:0] tree       [TREE_LEVELS + 1][TREE_ROWS];
  logic [47:0] tree_input [TREE_LEVELS][TREE_ROWS];
  logic [47:0] tree_row   [EARLY_ROWS];

  for (genvar row = 0; row < TREE_ROWS; row++) begin : g_partial
    assign tree[0][row] = significand_b[row] ? ({24'd0, significand_a} << row) : '0;
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    localparam int ROWS   = tree_rows(level);
    localparam int GROUPS = ROWS / 3;

    for (genvar row = 0; row < ROWS; row++) begin : g_input
      if (level == EARLY_LEVELS) begin : g_registered
        assign tree_input[level][row] = tree_row[row];
      end else begin : g_direct
        assign tree_input[level][row] = tree[level][row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [47:0] in_x;
      logic [47:0] in_y;
      logic [47:0] in_z;
      logic [47:0] carry;

      assign in_x  = tree_input[level][3 * group];
      assign in_y  = tree_input[level][3 * group + 1];
      assign in_z  = tree_input[level][3 * group + 2];
      assign carry = (in_x & in_y) | (in_x & in_z) | (in_y & in_z);
      assign tree[level + 1][2 * group]     = in_x ^ in_y ^ in_z;
      assign tree[level + 1][2 * group + 1] = {carry[46:0], 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < ROWS; rest++) begin : g_pass
      assign tree[level + 1][rest - GROUPS] = tree_input[level][rest];
    end
  end

  // ==========================================================================
  // Stage 1 registers
  // ==========================================================================
  logic               valid_tree;
  logic               clock_tree;
  logic [23:0]        tree_addend;
  logic [6:0]         tree_shift;
  logic               tree_subtract;
  logic               tree_sign;
  logic signed [10:0] tree_exponent;
  logic               tree_nan;
  logic               tree_inf;
  logic               tree_inf_sign;
  logic               tree_zero_sign;

  cau_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (valid_operand),
    .test_enable (scan_en),
    .gated_clk   (clock_tree)
  );

  always_ff @(posedge clock_tree) begin
    for (int row = 0; row < EARLY_ROWS; row++) begin
      tree_row[row] <= tree[EARLY_LEVELS][row];
    end
    tree_addend    <= significand_c;
    tree_shift     <= shift;
    tree_subtract  <= sign_product ^ sign_c;
    tree_sign      <= sign_product;
    tree_exponent  <= exponent_base;
    tree_nan       <= special_nan;
    tree_inf       <= special_inf;
    tree_inf_sign  <= special_sign;
    tree_zero_sign <= both_zero & sign_product & sign_c;
  end

  // ==========================================================================
  // Stage 2: finish the tree, align the addend, merge it
  // ==========================================================================
  logic [WINDOW + 23:0]   addend_field;
  logic [WINDOW - 1:0]    addend_window;
  logic                   addend_sticky;
  logic [SUM_WIDTH - 1:0] addend_row;
  logic [SUM_WIDTH - 1:0] product_sum_row;
  logic [SUM_WIDTH - 1:0] product_carry_row;
  logic [SUM_WIDTH - 1:0] merge_carry;

  assign addend_field  = {tree_addend, {WINDOW{1'b0}}} >> tree_shift;
  assign addend_window = addend_field[WINDOW + 23:24];
  assign addend_sticky = |addend_field[23:0];

  // Bits shifted below the window are jammed into bit 0
  assign addend_row = tree_subtract
                    ? ~{2'b00, addend_window[WINDOW - 1:1], addend_window[0] | addend_sticky}
                    :  {2'b00, addend_window[WINDOW - 1:1], addend_window[0] | addend_sticky};

  assign product_sum_row   = {{(SUM_WIDTH - 50){1'b0}}, tree[TREE_LEVELS][0], 2'b00};
  assign product_carry_row = {{(SUM_WIDTH - 50){1'b0}}, tree[TREE_LEVELS][1], 2'b00};

  // 3:2 merge. A subtraction leaves out the +1 of the two's complement,
  // which stage 3 adds back.
  assign merge_carry = (product_sum_row & product_carry_row)
                     | (product_sum_row & addend_row)
                     | (product_carry_row & addend_row);

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================
  logic                   valid_merge;
  logic                   clock_merge;
  logic [SUM_WIDTH - 1:0] merge_sum_row;
  logic [SUM_WIDTH - 1:0] merge_carry_row;
  logic                   merge_subtract;
  logic                   merge_sign;
  logic signed [10:0]     merge_exponent;
  logic                   merge_nan;
  logic                   merge_inf;
  logic                   merge_inf_sign;
  logic                   merge_zero_sign;

  cau_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (valid_tree),
    .test_enable (scan_en),
    .gated_clk   (clock_merge)
  );

  always_ff @(posedge clock_merge) begin
    merge_sum_row   <= product_sum_row ^ product_carry_row ^ addend_row;
    merge_carry_row <= {merge_carry[SUM_WIDTH - 2:0], 1'b0};
    merge_subtract  <= tree_subtract;
    merge_sign      <= tree_sign;
    merge_exponent  <= tree_exponent;
    merge_nan       <= tree_nan;
    merge_inf       <= tree_inf;
    merge_inf_sign  <= tree_inf_sign;
    merge_zero_sign <= tree_zero_sign;
  end

  // ==========================================================================
  // Stage 3: add
  // ==========================================================================
  // For a subtraction the difference is total + 1. It is negative exactly
  // when total is, and its magnitude is then ~total, else total + 1.
  logic [SUM_WIDTH - 1:0] total;
  logic [SUM_WIDTH - 1:0] total_plus_one;
  logic                   total_negative;
  logic [WINDOW:0]        magnitude;

  assign {total_plus_one, total} = compound_add(merge_sum_row, merge_carry_row);
  assign total_negative          = merge_subtract & total[SUM_WIDTH - 1];

  always_comb begin
    if (!merge_subtract) begin
      magnitude = total[WINDOW:0];
    end else if (total_negative) begin
      magnitude = ~total[WINDOW:0];
    end else begin
      magnitude = total_plus_one[WINDOW:0];
    end
  end

  // ==========================================================================
  // Stage 3 registers
  // ==========================================================================
  logic               valid_sum;
  logic               clock_sum;
  logic [WINDOW:0]    sum_magnitude;
  logic               sum_sign;
  logic signed [10:0] sum_exponent;
  logic               sum_nan;
  logic               sum_inf;
  logic               sum_inf_sign;
  logic               sum_zero_sign;

  cau_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid_merge),
    .test_enable (scan_en),
    .gated_clk   (clock_sum)
  );

  always_ff @(posedge clock_sum) begin
    sum_magnitude <= magnitude;
    sum_sign      <= merge_sign ^ total_negative;
    sum_exponent  <= merge_exponent;
    sum_nan       <= merge_nan;
    sum_inf       <= merge_inf;
    sum_inf_sign  <= merge_inf_sign;
    sum_zero_sign <= merge_zero_sign;
  end

  // ==========================================================================
  // Stage 4: count leading zeros, shift by whole bytes
  // ==========================================================================
  logic [6:0]         shift_left;
  logic [WINDOW:0]    coarse;
  logic signed [10:0] exponent_normalized;

  assign shift_left          = leading_zeros({sum_magnitude, {(127 - WINDOW){1'b1}}});
  assign coarse              = sum_magnitude << {shift_left[6:3], 3'b000};
  assign exponent_normalized = sum_exponent + 11'sd76 - $signed({4'b0000, shift_left});

  // ==========================================================================
  // Stage 4 registers
  // ==========================================================================
  logic               valid_normal;
  logic               clock_normal;
  logic [31:0]        normal_top;
  logic               normal_sticky;
  logic [2:0]         normal_shift;
  logic               normal_sign;
  logic signed [10:0] normal_exponent;
  logic               normal_zero;
  logic               normal_nan;
  logic               normal_inf;
  logic               normal_inf_sign;
  logic               normal_zero_sign;

  cau_clock_gate u_gate_normal (
    .clk         (clk),
    .enable      (valid_sum),
    .test_enable (scan_en),
    .gated_clk   (clock_normal)
  );

  always_ff @(posedge clock_normal) begin
    normal_top       <= coarse[WINDOW:WINDOW - 31];
    normal_sticky    <= |coarse[WINDOW - 32:0];
    normal_shift     <= shift_left[2:0];
    normal_sign      <= sum_sign;
    normal_exponent  <= exponent_normalized;
    normal_zero      <= sum_magnitude == '0;
    normal_nan       <= sum_nan;
    normal_inf       <= sum_inf;
    normal_inf_sign  <= sum_inf_sign;
    normal_zero_sign <= sum_zero_sign;
  end

  // ==========================================================================
  // Stage 5: round, finish the shift, flush, pack
  // ==========================================================================
  // The leading one sits normal_shift places below bit 31 of normal_top.
  // Rounding is done before the last shift, at the significand's last bit
  // normal_top[8 - normal_shift], so the increment does not wait for the shift.
  logic [32:0]        bump;
  logic [32:0]        bumped;
  logic [31:0]        below_round;
  logic               last_bit;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic [32:0]        rounded;
  logic [32:0]        fine;
  logic               carry;
  logic               exponent_high;
  logic               exponent_top;
  logic               exponent_low;
  logic               exponent_floor;
  logic               overflow;
  logic               underflow;
  logic [7:0]         exponent_field;
  logic [7:0]         exponent_next;
  logic [31:0]        packed_result;

  assign bump        = 33'd256 >> normal_shift;
  assign bumped      = {1'b0, normal_top} + bump;
  assign below_round = (32'd128 >> normal_shift) - 32'd1;
  assign last_bit    = |(normal_top & bump[31:0]);
  assign round_bit   = |(normal_top & {1'b0, bump[31:1]});
  assign sticky      = normal_sticky | (|(normal_top & below_round));
  assign round_up    = round_bit & (sticky | last_bit);
  assign rounded     = round_up ? bumped : {1'b0, normal_top};
  assign fine        = rounded << normal_shift;
  assign carry       = fine[32];

  // The carry out of rounding moves the exponent by one, so the limits are
  // checked on the unrounded exponent and its successor.
  assign exponent_high  = normal_exponent >= 11'sd255;
  assign exponent_top   = normal_exponent == 11'sd254;
  assign exponent_low   = normal_exponent <= 11'sd0;
  assign exponent_floor = normal_exponent == 11'sd0;
  assign overflow       = exponent_high | (exponent_top & carry);
  assign underflow      = exponent_low & ~(exponent_floor & carry);
  assign exponent_next  = normal_exponent[7:0] + 8'd1;
  assign exponent_field = carry ? exponent_next : normal_exponent[7:0];

  always_comb begin
    if (normal_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (normal_inf) begin
      packed_result = {normal_inf_sign, 8'hFF, 23'd0};
    end else if (normal_zero) begin
      packed_result = {normal_zero_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {normal_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {normal_sign, 31'd0};
    end else begin
      packed_result = {normal_sign, exponent_field, carry ? 23'd0 : fine[30:8]};
    end
  end

  // ==========================================================================
  // Result register and valid chain
  // ==========================================================================
  logic clock_result;

  cau_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (valid_normal),
    .test_enable (scan_en),
    .gated_clk   (clock_result)
  );

  always_ff @(posedge clock_result) begin
    out_result <= packed_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
      valid_tree    <= 1'b0;
      valid_merge   <= 1'b0;
      valid_sum     <= 1'b0;
      valid_normal  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      valid_operand <= in_valid;
      valid_tree    <= valid_operand;
      valid_merge   <= valid_tree;
      valid_sum     <= valid_merge;
      valid_normal  <= valid_sum;
      out_valid     <= valid_normal;
    end
  end

endmodule
