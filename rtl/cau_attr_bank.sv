// ============================================================================
// cau_attr_bank.sv : one attribute bank with its write queue
// ============================================================================
module cau_attr_bank
  import cau_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         space_fix,
  output logic         space_reserve,
  output logic         space_both,
  output logic         space_late,

  input  logic         fix_push,
  input  logic [7:3]   fix_addr,
  input  logic [191:0] fix_data,
  input  logic         fix_last,

  input  logic         reserve_take,

  input  logic         result_push,
  input  logic [7:0]   result_addr,
  input  logic [63:0]  result_data,
  input  logic         result_last,
  input  logic         late_push,

  input  logic         read_window,
  input  logic         read_enable,
  input  logic [7:0]   read_addr,
  output logic [63:0]  read_data,

  output logic         done_valid,
  output logic [2:0]   done_warp,
  output logic [4:0]   done_lane,
  output logic         urgent
);

  // Eight entries carry one bank's words at an interval of 24, and the
  // reservations are held for a fixed number of cycles, so the depth scales
  // with 24 / INTERVAL, rounded up to a power of two for the pointers
  localparam int DEPTH        = 2 ** $clog2((8 * 24 + INTERVAL - 1) / INTERVAL);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int HIGH_WATER   = 6;
  localparam int AGE_LIMIT    = 16;
  localparam int FIX_WORDS    = 3;
  localparam int RESULT_WORDS = 3;

  // ------------------------------------------------------------------
  // Write queue state
  // ------------------------------------------------------------------
  logic [63:0]      entry_data [DEPTH];
  logic [7:0]       entry_addr [DEPTH];
  logic             entry_last [DEPTH];
  logic [4:0]       entry_age  [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] used;

  // ------------------------------------------------------------------
  // Push placement
  // ------------------------------------------------------------------
  // Each entry takes fixed word 0, 1 or 2, or the result word, by its
  // distance from the tail. The selects are one-hot, to keep the input
  // multiplexer of every bit a single AND-OR.
  logic [2:0]       result_offset;
  logic [2:0]       word_select [DEPTH];
  logic [DEPTH-1:0] result_hit;
  logic [DEPTH-1:0] entry_load;
  logic [2:0]       push_count;

  assign result_offset = fix_push ? 3'(FIX_WORDS) : 3'd0;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_BITS-1:0] offset;
      offset = POINTER_BITS'(i) - tail;
      for (int w = 0; w < FIX_WORDS; w++)
        word_select[i][w] = fix_push & (offset == POINTER_BITS'(w));
      result_hit[i] = result_push & (offset == POINTER_BITS'(result_offset));
      entry_load[i] = (|word_select[i]) | result_hit[i];
    end
  end

  assign push_count = result_offset + {2'd0, result_push};

  // ------------------------------------------------------------------
  // Arbitration: a read always wins the bank
  // ------------------------------------------------------------------
  logic write_go;
  logic access_load;

  assign write_go    = ~read_window & (|(entry_valid & head));
  assign access_load = read_window ? read_enable : write_go;

  // ------------------------------------------------------------------
  // Entry storage, clocked only when written
  // ------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [7:0]  addr;
    logic        last;

    cau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= ({64{word_select[i][0]}} & fix_data[63:0])
            | ({64{word_select[i][1]}} & fix_data[127:64])
            | ({64{word_select[i][2]}} & fix_data[191:128])
            | ({64{result_hit[i]}}     & result_data);
      addr <= result_hit[i] ? result_addr : {fix_addr[7:3], 1'b0, word_select[i][2], word_select[i][1]};
      last <= result_hit[i] ? result_last : (fix_last & word_select[i][2]);
    end

    assign entry_data[i] = data;
    assign entry_addr[i] = addr;
    assign entry_last[i] = last;
  end

  // ------------------------------------------------------------------
  // Queue pointers, occupancy and ages
  // ------------------------------------------------------------------
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] aged_next;
  logic [4:0]       age_next [DEPTH];

  // Only free entries are loaded, so a load never hides an aged entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = (entry_valid[i] & ~(write_go & head[i])) | entry_load[i];
      if (entry_load[i])
        age_next[i] = 5'd0;
      else if (entry_age[i] == 5'(AGE_LIMIT))
        age_next[i] = entry_age[i];
      else
        age_next[i] = entry_age[i] + 5'd1;
      aged_next[i] = entry_valid[i] & ~(write_go & head[i]) & (entry_age[i] >= 5'(AGE_LIMIT - 1));
    end
  end

  // Occupancy and its flags are computed for every combination of push and
  // pop, because those decisions arrive late from the intake and the query
  // port and should only select the result. used counts queued words plus
  // the entries reserved for the early result words. A late result word is
  // pushed without a reservation, in a cycle in which the store lets no
  // fixed group or reservation into this bank.
  logic [COUNT_BITS-1:0] count_case [8];
  logic [COUNT_BITS-1:0] used_case  [8];
  logic [2:0] count_pick;
  logic [2:0] used_pick;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] used_next;
  logic [COUNT_BITS-1:0] used_after_late [2];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] pick;
      pick          = 3'(c);
      count_case[c] = count + (pick[2] ? COUNT_BITS'(FIX_WORDS) : '0)
                            + COUNT_BITS'(pick[1]) - COUNT_BITS'(pick[0]);
      used_case[c]  = used + (pick[2] ? COUNT_BITS'(FIX_WORDS) : '0)
                           + (pick[1] ? COUNT_BITS'(RESULT_WORDS) : '0) - COUNT_BITS'(pick[0]);
    end
    for (int w = 0; w < 2; w++)
      used_after_late[w] = used + COUNT_BITS'(1) - COUNT_BITS'(w);
  end

  logic [7:0] space_fix_case;
  logic [7:0] space_reserve_case;
  logic [7:0] space_both_case;
  logic [7:0] space_late_case;
  logic [7:0] high_water_case;
  logic [1:0] fix_after_late;
  logic [1:0] reserve_after_late;
  logic [1:0] both_after_late;
  logic [1:0] late_after_late;

  function automatic logic [3:0] space_flags(input logic [COUNT_BITS-1:0] occupied);
    return {occupied <= COUNT_BITS'(DEPTH - FIX_WORDS),
            occupied <= COUNT_BITS'(DEPTH - RESULT_WORDS),
            occupied <= COUNT_BITS'(DEPTH - FIX_WORDS - RESULT_WORDS),
            occupied <= COUNT_BITS'(DEPTH - 1)};
  endfunction

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      {space_fix_case[c], space_reserve_case[c], space_both_case[c], space_late_case[c]} = space_flags(used_case[c]);
      high_water_case[c] = count_case[c] >= COUNT_BITS'(HIGH_WATER);
    end
    for (int w = 0; w < 2; w++)
      {fix_after_late[w], reserve_after_late[w], both_after_late[w], late_after_late[w]} = space_flags(used_after_late[w]);
  end

  assign count_pick = {fix_push, result_push, write_go};
  assign used_pick  = {fix_push, reserve_take, write_go};
  assign count_next = count_case[count_pick];
  assign used_next  = late_push ? used_after_late[write_go] : used_case[used_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      head          <= DEPTH'(1);
      tail          <= '0;
      count         <= '0;
      used          <= '0;
      space_fix     <= 1'b0;
      space_reserve <= 1'b0;
      space_both    <= 1'b0;
      space_late    <= 1'b0;
      urgent        <= 1'b0;
      for (int i = 0; i < DEPTH; i++)
        entry_age[i] <= '0;
    end
    else begin
      entry_valid   <= valid_next;
      head          <= write_go ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
      tail          <= tail + POINTER_BITS'(push_count);
      count         <= count_next;
      used          <= used_next;
      space_fix     <= late_push ? fix_after_late[write_go] : space_fix_case[used_pick];
      space_reserve <= late_push ? reserve_after_late[write_go] : space_reserve_case[used_pick];
      space_both    <= late_push ? both_after_late[write_go] : space_both_case[used_pick];
      space_late    <= late_push ? late_after_late[write_go] : space_late_case[used_pick];
      urgent        <= high_water_case[count_pick] | (|aged_next);
      for (int i = 0; i < DEPTH; i++)
        entry_age[i] <= age_next[i];
    end
  end

  // ------------------------------------------------------------------
  // Bank input registers beside the macro
  // ------------------------------------------------------------------
  logic        access_clk;
  logic        access_ce;
  logic        access_we;
  logic        access_last;
  logic [7:0]  access_addr;
  logic [63:0] access_wdata;

  cau_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Head word, selected by the one-hot head pointer
  logic [63:0] head_data;
  logic [7:0]  head_addr;
  logic        head_last;

  always_comb begin
    head_data = '0;
    head_addr = '0;
    head_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({64{head[i]}} & entry_data[i]);
      head_addr = head_addr | ({8{head[i]}} & entry_addr[i]);
      head_last = head_last | (head[i] & entry_last[i]);
    end
  end

  always_ff @(posedge access_clk) begin
    if (read_window) begin
      access_addr <= read_addr;
      access_last <= 1'b0;
    end
    else begin
      access_addr  <= head_addr;
      access_wdata <= head_data;
      access_last  <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end
    else begin
      access_ce <= access_load;
      access_we <= write_go;
    end
  end

  cau_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (access_ce),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (access_wdata),
    .rdata (read_data)
  );

  // ------------------------------------------------------------------
  // Completion, reported once the last word is in the array
  // ------------------------------------------------------------------
  logic [1:0] done_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_warp  <= '0;
      done_group <= '0;
    end
    else begin
      done_valid <= access_we & access_last;
      done_warp  <= access_addr[7:5];
      done_group <= access_addr[4:3];
    end
  end

  assign done_lane = {done_group, BANK};

  // ------------------------------------------------------------------
  // Protocol checks
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      result_needs_reservation   : assert (!result_push || late_push || (used > count));
      fix_needs_space            : assert (!fix_push || space_fix);
      reserve_needs_space        : assert (!reserve_take || space_reserve);
      fix_and_reserve_need_space : assert (!(fix_push & reserve_take) || space_both);
      late_needs_space           : assert (!late_push || space_late);
      late_is_result             : assert (!late_push || result_push);
      late_goes_alone            : assert (!late_push || !(fix_push | reserve_take));
    end
  end

endmodule
