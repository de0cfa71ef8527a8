// ============================================================================
// cau_fp_seq_tb.sv : full candidates through cau_fp_seq
// ============================================================================
module cau_fp_seq_tb #(
  parameter int PIPES = 3
);
  import cau_fp_schedule_pkg::*;

  localparam int INTERVAL   = 48 / PIPES;
  localparam int LINE_WORDS = 41;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         issue_ready;
  logic         issue_valid = 1'b0;
  logic [5:0]   issue_slot = '0;
  logic [2:0]   issue_warp = '0;
  logic [4:0]   issue_lane = '0;
  logic [15:0]  issue_demand = '0;
  logic         issue_vertices = 1'b0;
  logic [383:0] op_matrix = '0;
  logic [191:0] op_ray = '0;
  logic [287:0] op_vertex = '0;
  logic         result_valid;
  logic [2:0]   result_warp;
  logic [4:0]   result_lane;
  logic [2:0]   result_word;
  logic [63:0]  result_data;
  logic         result_last;
  logic [5:0]   result_slot;

  cau_fp_seq #(.PIPES(PIPES)) dut (.*);

  always #0.5 clk = ~clk;

  // Candidates: 27 input words, vertices flag, demand, warp, lane, then
  // fields 6 to 15
  logic [32 * LINE_WORDS - 1:0] lines [$];

  function automatic logic [31:0] line_word(input int index, input int word);
    return lines[index][32 * (LINE_WORDS - 1 - word) +: 32];
  endfunction

  initial begin
    string                        path;
    int                           handle;
    logic [32 * LINE_WORDS - 1:0] line;
    if (!$value$plusargs("vectors=%s", path)) path = "build/fp/vectors/candidates.hex";
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%h\n", line) == 1) lines.push_back(line);
    $fclose(handle);
    if (lines.size() == 0) $fatal(1, "no candidates in %s", path);
  end

  // In-flight candidates by slot
  int     slot_line [64];
  int     slot_next_word [64];
  longint slot_issued [64];
  bit     slot_busy [64];
  int     errors = 0;
  int     completed = 0;
  int     dropped = 0;
  int     words_checked = 0;
  longint cycle = 0;
  longint latency_min = 1000;
  longint latency_max = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    if (errors < 20) $display("FAIL %s", text);
    errors++;
  endtask

  // Result checking
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      int slot;
      int index;
      int word;
      slot = result_slot;
      if (!slot_busy[slot]) begin
        fail($sformatf("cycle %0d: result for idle slot %0d", cycle, slot));
      end else begin
        logic [63:0] want;
        index = slot_line[slot];
        word  = slot_next_word[slot];
        want  = {line_word(index, 31 + 2 * (word - 3) + 1), line_word(index, 31 + 2 * (word - 3))};
        if (result_word != 3'(word)) begin
          fail($sformatf("candidate %0d: word %0d, expected %0d", index, result_word, word));
        end
        if (result_data !== want) begin
          fail($sformatf("candidate %0d word %0d: %016x, expected %016x", index, word,
                         result_data, want));
        end
        if (result_warp != line_word(index, 29)[2:0] || result_lane != line_word(index, 30)[4:0]) begin
          fail($sformatf("candidate %0d: warp %0d lane %0d", index, result_warp, result_lane));
        end
        if (result_last != (word == 7)) begin
          fail($sformatf("candidate %0d: last %b on word %0d", index, result_last, word));
        end
        words_checked++;
        if (word == 7) begin
          longint latency;
          latency = cycle - slot_issued[slot];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          slot_busy[slot] = 1'b0;
          completed++;
        end else begin
          slot_next_word[slot] = word + 1;
        end
      end
    end
  end

  // issue_ready must come exactly once every interval
  longint last_ready = -1;
  int     ready_checked = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_ready <= -1;
      if (issue_ready) fail("issue_ready during reset");
    end else if (issue_ready) begin
      if (last_ready >= 0 && cycle - last_ready != INTERVAL) begin
        fail($sformatf("issue_ready after %0d cycles, expected %0d", cycle - last_ready, INTERVAL));
      end
      last_ready <= cycle;
      ready_checked++;
    end
  end

  // Stimulus
  int sent = 0;
  int pending_line = -1;

  task automatic drive_cycle(input bit want_issue);
    // Operands of the candidate issued at the last edge
    if (pending_line >= 0) begin
      for (int word = 0; word < 12; word++) op_matrix[32 * word +: 32] = line_word(pending_line, word);
      for (int word = 0; word < 6; word++) op_ray[32 * word +: 32] = line_word(pending_line, 12 + word);
      for (int word = 0; word < 9; word++) op_vertex[32 * word +: 32] = line_word(pending_line, 18 + word);
    end else begin
      for (int word = 0; word < 12; word++) op_matrix[32 * word +: 32] = $urandom;
      for (int word = 0; word < 6; word++) op_ray[32 * word +: 32] = $urandom;
      for (int word = 0; word < 9; word++) op_vertex[32 * word +: 32] = $urandom;
    end
    pending_line = -1;

    issue_valid    = want_issue && sent < lines.size();
    issue_slot     = 6'(sent);
    issue_warp     = 3'($urandom);
    issue_lane     = 5'($urandom);
    issue_demand   = 16'($urandom);
    issue_vertices = 1'($urandom);
    if (issue_valid) begin
      issue_warp     = line_word(sent, 29)[2:0];
      issue_lane     = line_word(sent, 30)[4:0];
      issue_demand   = line_word(sent, 28)[15:0];
      issue_vertices = line_word(sent, 27)[0];
    end
    if (issue_valid && issue_ready) begin
      if (slot_busy[issue_slot]) fail("slot reused while busy");
      slot_busy[issue_slot]      = 1'b1;
      slot_line[issue_slot]      = sent;
      slot_next_word[issue_slot] = 3;
      slot_issued[issue_slot]    = cycle;
      pending_line               = sent;
      sent++;
    end
    @(negedge clk);
  endtask

  initial begin
    int seed;
    int half;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #0;
    #0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    half = lines.size() / 2;

    // Full stream: a candidate at every issue_ready
    while (sent < half) drive_cycle(1'b1);

    // Gaps
    while (sent < lines.size() - 8) drive_cycle(($urandom % 3) != 0);

    // Reset with candidates in flight, then a candidate at the first chance
    repeat (3 * INTERVAL) drive_cycle(1'b1);
    rst_n = 1'b0;
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_busy[slot]) dropped++;
      slot_busy[slot] = 1'b0;
    end
    repeat (3) drive_cycle(1'b0);
    rst_n = 1'b1;
    while (sent < lines.size()) drive_cycle(1'b1);
    repeat (schedule_last_word(PIPES) + 3 * INTERVAL) drive_cycle(1'b0);

    for (int slot = 0; slot < 64; slot++) begin
      if (slot_busy[slot]) fail($sformatf("candidate %0d never finished", slot_line[slot]));
    end
    if (completed + dropped != sent || dropped > 2 * 48 / INTERVAL + 8) begin
      fail($sformatf("%0d sent, %0d completed, %0d dropped by the reset", sent, completed, dropped));
    end
    if (latency_max != schedule_last_word(PIPES) + 2 || latency_min != latency_max) begin
      fail($sformatf("latency %0d to %0d, the schedule says %0d", latency_min, latency_max,
                     schedule_last_word(PIPES) + 2));
    end
    $display("cau_fp_seq PIPES=%0d: %0d candidates sent, %0d completed, %0d dropped by the reset,",
             PIPES, sent, completed, dropped);
    $display("  %0d words checked, %0d issue_ready pulses, issue to last word %0d cycles, %0d errors",
             words_checked, ready_checked, latency_max, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
