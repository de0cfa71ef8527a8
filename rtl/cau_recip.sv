// ============================================================================
// cau_recip.sv : FP32 reciprocal and its two scaling multiplies
// ============================================================================
module cau_recip
  import cau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] det,
  input  logic        mul_valid,
  input  logic [31:0] mul_operand,
  output logic        recip_valid,
  output logic [31:0] recip_result,
  output logic        mul_result_valid,
  output logic [31:0] mul_result
);

  // 1 / 1.f is found as floor(2^48 / D) for the 24-bit significand D. Its
  // leading bit is known, so twelve radix-4 steps give the other 24 bits,
  // of which the last is the guard bit, and the remainder gives the sticky.
  localparam int STEPS = 12;

  // x - y and x + y through a parallel prefix carry network, written out so
  // that the carries keep a logarithmic depth whatever the adder mapping
  function automatic logic [27:0] difference(input logic [27:0] x, input logic [27:0] y);
    logic [27:0] half;
    logic [27:0] generate_all;
    logic [27:0] propagate_all;
    half          = x ^ ~y;
    generate_all  = x & ~y;
    propagate_all = half;
    for (int distance = 1; distance < 28; distance = 2 * distance) begin
      for (int bit_index = 27; bit_index >= distance; bit_index--) begin
        generate_all[bit_index]  = generate_all[bit_index]
                                 | (propagate_all[bit_index] & generate_all[bit_index - distance]);
        propagate_all[bit_index] = propagate_all[bit_index] & propagate_all[bit_index - distance];
      end
    end
    return half ^ {generate_all[26:0] | propagate_all[26:0], 1'b1};
  endfunction

  function automatic logic [47:0] sum(input logic [47:0] x, input logic [47:0] y);
    logic [47:0] half;
    logic [47:0] generate_all;
    logic [47:0] propagate_all;
    half          = x ^ y;
    generate_all  = x & y;
    propagate_all = half;
    for (int distance = 1; distance < 48; distance = 2 * distance) begin
      for (int bit_index = 47; bit_index >= distance; bit_index--) begin
        generate_all[bit_index]  = generate_all[bit_index]
                                 | (propagate_all[bit_index] & generate_all[bit_index - distance]);
        propagate_all[bit_index] = propagate_all[bit_index] & propagate_all[bit_index - distance];
      end
    end
    return half ^ {generate_all[46:0], 1'b0};
  endfunction

  // ==========================================================================
  // Operand register and load
  // ==========================================================================
  // The operand is classified as it is captured, so that the load cycle
  // holds only the two short additions.
  logic        load;
  logic        clock_held;
  logic [31:0] held;
  logic        held_zero;
  logic        held_inf;
  logic        held_nan;
  logic        held_power;

  cau_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clock_held)
  );

  always_ff @(posedge clock_held) begin
    held       <= det;
    held_zero  <= det[30:23] == 8'h00;
    held_inf   <= det[30:23] == 8'hFF && det[22:0] == '0;
    held_nan   <= det[30:23] == 8'hFF && det[22:0] != '0;
    held_power <= det[22:0] == '0;
  end

  logic [7:0]  held_exponent;
  logic [23:0] divisor;
  logic [8:0]  exponent;

  assign held_exponent = held[30:23];
  assign divisor       = {1'b1, held[22:0]};

  // Biased exponent of the result, 253 - e, or 254 - e for a power of two.
  // No quotient rounds up to the next power of two, so this is final.
  assign exponent = 9'(held_power ? 254 : 253) - {1'b0, held_exponent};

  // ==========================================================================
  // Digit recurrence
  // ==========================================================================
  logic        busy;
  logic [3:0]  step;
  logic        last_step;
  logic        clock_iterate;
  logic [25:0] remainder;
  logic [23:0] quotient;
  logic [23:0] divisor_once;
  logic [25:0] divisor_thrice;
  logic        iterate_sign;
  logic [7:0]  iterate_exponent;
  logic        iterate_nan;
  logic        iterate_inf;
  logic        iterate_zero;
  logic        iterate_power;

  assign last_step = busy && step == 4'(STEPS - 1);

  logic [27:0] shifted;
  logic [27:0] minus_once;
  logic [27:0] minus_twice;
  logic [27:0] minus_thrice;
  logic [1:0]  digit;
  logic [25:0] remainder_next;

  assign shifted      = {remainder, 2'b00};
  assign minus_once   = difference(shifted, {4'd0, divisor_once});
  assign minus_twice  = difference(shifted, {3'd0, divisor_once, 1'b0});
  assign minus_thrice = difference(shifted, {2'd0, divisor_thrice});

  always_comb begin
    if (!minus_thrice[27]) begin
      digit          = 2'd3;
      remainder_next = minus_thrice[25:0];
    end else if (!minus_twice[27]) begin
      digit          = 2'd2;
      remainder_next = minus_twice[25:0];
    end else if (!minus_once[27]) begin
      digit          = 2'd1;
      remainder_next = minus_once[25:0];
    end else begin
      digit          = 2'd0;
      remainder_next = shifted[25:0];
    end
  end

  cau_clock_gate u_gate_iterate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gated_clk   (clock_iterate)
  );

  // A load may land on the last step of the previous operand, whose final
  // digit then goes straight to the quotient register.
  always_ff @(posedge clock_iterate) begin
    if (load) begin
      remainder        <= 26'h100_0000 - {2'b00, divisor};
      quotient         <= '0;
      divisor_once     <= divisor;
      divisor_thrice   <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      iterate_sign     <= held[31];
      iterate_exponent <= exponent[7:0];
      iterate_nan      <= held_nan;
      iterate_inf      <= held_zero;
      iterate_zero     <= held_inf | exponent[8] | exponent == '0;
      iterate_power    <= held_power;
    end else begin
      remainder        <= remainder_next;
      quotient         <= {quotient[21:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
      busy <= 1'b0;
      step <= '0;
    end else begin
      load <= start;
      if (load) begin
        busy <= 1'b1;
        step <= '0;
      end else if (last_step) begin
        busy <= 1'b0;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Quotient register
  // ==========================================================================
  logic        quotient_valid;
  logic        clock_quotient;
  logic [23:0] final_quotient;
  logic [25:0] final_remainder;
  logic        final_sign;
  logic [7:0]  final_exponent;
  logic        final_nan;
  logic        final_inf;
  logic        final_zero;
  logic        final_power;

  cau_clock_gate u_gate_quotient (
    .clk         (clk),
    .enable      (last_step),
    .test_enable (scan_en),
    .gated_clk   (clock_quotient)
  );

  always_ff @(posedge clock_quotient) begin
    final_quotient  <= {quotient[21:0], digit};
    final_remainder <= remainder_next;
    final_sign      <= iterate_sign;
    final_exponent  <= iterate_exponent;
    final_nan       <= iterate_nan;
    final_inf       <= iterate_inf;
    final_zero      <= iterate_zero;
    final_power     <= iterate_power;
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================
  // Significand {1, q[23:1]}, guard q[0]. The fraction never carries out.
  logic        round_up;
  logic [22:0] fraction;
  logic [31:0] packed_result;

  assign round_up = final_quotient[0] & ((final_remainder != '0) | final_quotient[1]);
  assign fraction = final_quotient[23:1] + {22'd0, round_up};

  always_comb begin
    if (final_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (final_inf) begin
      packed_result = {final_sign, 8'hFF, 23'd0};
    end else if (final_zero) begin
      packed_result = {final_sign, 31'd0};
    end else if (final_power) begin
      packed_result = {final_sign, final_exponent, 23'd0};
    end else begin
      packed_result = {final_sign, final_exponent, fraction};
    end
  end

  logic clock_result;

  cau_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (quotient_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_result)
  );

  always_ff @(posedge clock_result) begin
    recip_result <= packed_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_valid <= 1'b0;
      recip_valid    <= 1'b0;
    end else begin
      quotient_valid <= last_step;
      recip_valid    <= quotient_valid;
    end
  end

  // ==========================================================================
  // Scaling multiplies: mul(x, r), the product rounded once
  // ==========================================================================
  localparam int TREE_ROWS    = 24;
  localparam int TREE_LEVELS  = 7;
  localparam int EARLY_LEVELS = 5;
  localparam int EARLY_ROWS   = 4;

  function automatic int tree_rows(input int level);
    int rows;
    rows = TREE_ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Operands. The reciprocal is copied too, since the next one may replace
  // it in the cycle after the last multiply starts.
  logic        multiply_valid;
  logic        clock_operand;
  logic [31:0] operand_x;
  logic [31:0] operand_r;

  cau_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (mul_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_operand)
  );

  always_ff @(posedge clock_operand) begin
    operand_x <= mul_operand;
    operand_r <= recip_result;
  end

  // Unpack and specials
  logic        x_zero;
  logic        r_zero;
  logic        x_inf;
  logic        r_inf;
  logic        x_nan;
  logic        r_nan;
  logic [23:0] x_significand;
  logic [23:0] r_significand;
  logic [9:0]  exponent_sum;

  assign x_zero        = operand_x[30:23] == 8'h00;
  assign r_zero        = operand_r[30:23] == 8'h00;
  assign x_inf         = operand_x[30:23] == 8'hFF && operand_x[22:0] == '0;
  assign r_inf         = operand_r[30:23] == 8'hFF && operand_r[22:0] == '0;
  assign x_nan         = operand_x[30:23] == 8'hFF && operand_x[22:0] != '0;
  assign r_nan         = operand_r[30:23] == 8'hFF && operand_r[22:0] != '0;
  assign x_significand = x_zero ? '0 : {1'b1, operand_x[22:0]};
  assign r_significand = r_zero ? '0 : {1'b1, operand_r[22:0]};
  assign exponent_sum  = {2'b00, operand_x[30:23]} + {2'b00, operand_r[30:23]};

  // Partial product tree, carry-save, split over two stages
  logic [47:0] tree       [TREE_LEVELS + 1][TREE_ROWS];
  logic [47:0] tree_input [TREE_LEVELS][TREE_ROWS];
  logic [47:0] tree_row   [EARLY_ROWS];

  for (genvar row = 0; row < TREE_ROWS; row++) begin : g_partial
    assign tree[0][row] = r_significand[row] ? ({24'd0, x_significand} << row) : '0;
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

  // Tree registers
  logic       tree_valid;
  logic       clock_tree;
  logic       tree_sign;
  logic [9:0] tree_exponent;
  logic       tree_nan;
  logic       tree_inf;
  logic       tree_zero;

  cau_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_tree)
  );

  always_ff @(posedge clock_tree) begin
    for (int row = 0; row < EARLY_ROWS; row++) begin
      tree_row[row] <= tree[EARLY_LEVELS][row];
    end
    tree_sign     <= operand_x[31] ^ operand_r[31];
    tree_exponent <= exponent_sum;
    tree_nan      <= x_nan | r_nan | (x_inf & r_zero) | (r_inf & x_zero);
    tree_inf      <= x_inf | r_inf;
    tree_zero     <= x_zero | r_zero;
  end

  // Product
  logic       product_valid;
  logic       clock_product;
  logic [47:0] product;
  logic       product_sign;
  logic [9:0] product_exponent;
  logic       product_nan;
  logic       product_inf;
  logic       product_zero;

  cau_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_product)
  );

  always_ff @(posedge clock_product) begin
    product          <= sum(tree[TREE_LEVELS][0], tree[TREE_LEVELS][1]);
    product_sign     <= tree_sign;
    product_exponent <= tree_exponent;
    product_nan      <= tree_nan;
    product_inf      <= tree_inf;
    product_zero     <= tree_zero;
  end

  // Normalize by one place, round, flush, pack. Both placements are rounded
  // at once and the product's top bit picks one. A zero product with the -0
  // addend keeps the product's sign.
  logic [23:0] upper_significand;
  logic [23:0] lower_significand;
  logic        upper_up;
  logic        lower_up;
  logic [24:0] upper_rounded;
  logic [24:0] lower_rounded;
  logic [24:0] product_rounded;
  logic [9:0]  product_biased;
  logic [9:0]  product_final;
  logic [31:0] product_packed;

  assign upper_significand = product[47:24];
  assign lower_significand = product[46:23];
  assign upper_up          = product[23] & ((product[22:0] != '0) | product[24]);
  assign lower_up          = product[22] & ((product[21:0] != '0) | product[23]);
  assign upper_rounded     = {1'b0, upper_significand} + {24'd0, upper_up};
  assign lower_rounded     = {1'b0, lower_significand} + {24'd0, lower_up};
  assign product_rounded   = product[47] ? upper_rounded : lower_rounded;
  assign product_biased    = product_exponent - (product[47] ? 10'd126 : 10'd127);
  assign product_final     = product_biased + {9'd0, product_rounded[24]};

  always_comb begin
    if (product_nan) begin
      product_packed = 32'h7FC0_0000;
    end else if (product_inf) begin
      product_packed = {product_sign, 8'hFF, 23'd0};
    end else if (product_zero) begin
      product_packed = {product_sign, 31'd0};
    end else if (!product_final[9] && product_final >= 10'd255) begin
      product_packed = {product_sign, 8'hFF, 23'd0};
    end else if (product_final[9] || product_final == '0) begin
      product_packed = {product_sign, 31'd0};
    end else begin
      product_packed = {product_sign, product_final[7:0], product_rounded[22:0]};
    end
  end

  logic clock_multiply_result;

  cau_clock_gate u_gate_multiply_result (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_multiply_result)
  );

  always_ff @(posedge clock_multiply_result) begin
    mul_result <= product_packed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid   <= 1'b0;
      tree_valid       <= 1'b0;
      product_valid    <= 1'b0;
      mul_result_valid <= 1'b0;
    end else begin
      multiply_valid   <= mul_valid;
      tree_valid       <= multiply_valid;
      product_valid    <= tree_valid;
      mul_result_valid <= product_valid;
    end
  end

endmodule
