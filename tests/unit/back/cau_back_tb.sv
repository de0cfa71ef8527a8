// ============================================================================
// cau_back_tb.sv : unit testbench of the attribute store and query port
// ============================================================================
`timescale 1ps/1ps

module cau_back_tb;
  import cau_pkg::*;

  localparam int LATENCY     = 4;
  localparam int WRITE_BOUND = 100;
  localparam int GRANT_BOUND = 32;
  localparam int TEST_CYCLES = 6000;
  localparam int WATCHDOG    = 40000;
  localparam int QUEUE_CAP   = 16;
  localparam int BANK_DEPTH  = 8;

  // late-result pairs, ceil((L + 5) / II) for the schedule's last cycle L
  localparam int LAST_CYCLE  = (FMA_PIPES == 2) ? 81 : (FMA_PIPES == 3) ? 71 : 75;
  localparam int LATE_PAIRS  = (LAST_CYCLE + 5 + INTERVAL - 1) / INTERVAL;

  // ------------------------------------------------------------------
  // Clock, reset and test selection
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  string test_name;
  int    seed;
  int    cycle;

  // traffic knobs, set per test
  int  query_percent;
  int  query_warp_low;
  int  query_warp_high;
  int  mask_style;        // 0 full, 1 random, 2 sparse
  int  cand_percent;
  int  cand_warp_low;
  int  cand_warp_high;
  bit  cand_bank_zero;
  int  computed_percent;
  int  result_gap_percent;
  bit  reset_mid_traffic;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic                 fix_valid;
  logic [2:0]           fix_warp;
  logic [4:0]           fix_lane;
  logic [191:0]         fix_data;
  logic                 fix_last;
  logic                 fix_ready;
  logic                 seq_reserve_valid;
  logic [2:0]           seq_reserve_bank;
  logic                 seq_reserve_ready;
  logic                 result_valid;
  logic [2:0]           result_warp;
  logic [4:0]           result_lane;
  logic [2:0]           result_word;
  logic [63:0]          result_data;
  logic                 result_last;
  logic [7:0]           done_valid;
  logic [7:0][2:0]      done_warp;
  logic [7:0][4:0]      done_lane;
  logic                 read_window;
  logic [7:0]           read_enable;
  logic [7:0]           read_addr;
  logic [7:0][63:0]     read_data;
  logic                 write_urgent;

  logic                 query_req_valid;
  logic [2:0]           query_req_warp;
  logic [3:0]           query_req_field;
  logic [31:0]          query_req_mask;
  logic                 query_req_ready;
  logic                 query_rsp_valid;
  logic [255:0]         query_rsp_data;
  logic [1:0]           qslot_accept;
  logic [1:0]           qslot_active;
  logic [1:0][2:0]      qslot_warp;
  logic [1:0][31:0]     qslot_mask;
  logic [1:0]           qslot_wait;
  logic                 event_query_accept;

  cau_attr_store #(
    .LATE_PAIRS (LATE_PAIRS)
  ) u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .fix_valid         (fix_valid),
    .fix_warp          (fix_warp),
    .fix_lane          (fix_lane),
    .fix_data          (fix_data),
    .fix_last          (fix_last),
    .fix_ready         (fix_ready),
    .seq_reserve_valid (seq_reserve_valid),
    .seq_reserve_bank  (seq_reserve_bank),
    .seq_reserve_ready (seq_reserve_ready),
    .result_valid      (result_valid),
    .result_warp       (result_warp),
    .result_lane       (result_lane),
    .result_word       (result_word),
    .result_data       (result_data),
    .result_last       (result_last),
    .done_valid        (done_valid),
    .done_warp         (done_warp),
    .done_lane         (done_lane),
    .read_window       (read_window),
    .read_enable       (read_enable),
    .read_addr         (read_addr),
    .read_data         (read_data),
    .write_urgent      (write_urgent)
  );

  cau_query u_query (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (rst_n),
    .scan_en            (1'b0),
    .query_req_valid    (query_req_valid),
    .query_req_warp     (query_req_warp),
    .query_req_field    (query_req_field),
    .query_req_mask     (query_req_mask),
    .query_req_ready    (query_req_ready),
    .query_rsp_valid    (query_rsp_valid),
    .query_rsp_data     (query_rsp_data),
    .qslot_accept       (qslot_accept),
    .qslot_active       (qslot_active),
    .qslot_warp         (qslot_warp),
    .qslot_mask         (qslot_mask),
    .qslot_wait         (qslot_wait),
    .read_window        (read_window),
    .read_enable        (read_enable),
    .read_addr          (read_addr),
    .read_data          (read_data),
    .write_urgent       (write_urgent),
    .event_query_accept (event_query_accept)
  );

  // ------------------------------------------------------------------
  // Array pins of every bank
  // ------------------------------------------------------------------
  logic [7:0]       sram_ce;
  logic [7:0]       sram_we;
  logic [7:0][7:0]  sram_addr;
  logic [7:0][63:0] sram_wdata;

  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign sram_ce[b]    = u_store.g_bank[b].u_bank.u_sram.ce;
    assign sram_we[b]    = u_store.g_bank[b].u_bank.u_sram.we;
    assign sram_addr[b]  = u_store.g_bank[b].u_bank.u_sram.addr;
    assign sram_wdata[b] = u_store.g_bank[b].u_bank.u_sram.wdata;
  end

  // ------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------
  logic [63:0] model_word  [8][32][8];
  bit          model_known [8][32][8];
  logic [31:0] model_pending [8];

  // one candidate in flight per lane
  bit          cand_live     [8][32];
  bit          cand_computed [8][32];
  logic [63:0] cand_words    [8][32][8];
  logic [7:0]  cand_landed   [8][32];
  int          cand_last_edge [8][32];
  int          cand_accept_edge [8][32];
  int          cand_input_edge  [8][32];

  // candidate queues, entries are {warp, lane}
  logic [7:0] fix_queue [$];
  logic [7:0] reserve_queue [$];
  logic [7:0] granted [$];
  int         granted_ready [$];
  int         granted_next  [$];

  // late-result buffer, entries are {warp, lane} and the word
  logic [7:0] late_queue [$];
  int         late_word  [$];
  int         late_pairs;
  int         worst_late_wait;
  int         late_waited;
  int         late_full_cycles;
  int         pair_refusals;
  int         behind_head_grants;
  int         late_capture_edge [$];

  // query slots and outstanding queries
  logic [31:0] slot_snapshot [2];
  logic [2:0]  slot_warp_model [2];
  logic [31:0] slot_mask_model [2];
  int          slot_accept_edge [2];
  bit          slot_waits [2];
  int          query_accept_edge [$];
  bit          query_waits [$];
  int          query_slot  [$];
  logic [255:0] query_expect [$];
  logic [7:0]   query_known  [$];
  int          beats_seen;

  // signals that feed the design, updated with nonblocking assignments
  logic [31:0] pending_q [8];
  logic [31:0] snapshot_q [2];
  logic [2:0]  snapshot_warp_q [2];

  always_comb begin
    for (int k = 0; k < 2; k++)
      qslot_wait[k] = |(snapshot_q[k] & pending_q[snapshot_warp_q[k]]);
  end

  // counters
  int errors;
  int queries_done;
  int queries_fast;
  int queries_waited;
  int candidates_done;
  int worst_done;
  int worst_write;
  int grant_wait;
  int worst_grant;
  int urgent_gaps;
  int sparse_skips;
  int last_accept_edge;
  int read_window_d1;
  logic [7:0] read_enable_d1;
  logic [7:0] read_addr_d1;
  int reset_edges;
  bit preload_done;
  int preload_next;
  int phase_end;
  bit draining;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    mask = '0;
    case (mask_style)
      0: mask = '1;
      1: mask = $urandom();
      default: begin
        int bits;
        bits = $urandom_range(0, 3);
        for (int i = 0; i < bits; i++)
          mask[$urandom_range(0, 31)] = 1'b1;
      end
    endcase
    return mask;
  endfunction

  function automatic bit lane_covered(input int warp, input int lane);
    for (int k = 0; k < 2; k++)
      if (qslot_active[k] && (qslot_warp[k] == 3'(warp)) && qslot_mask[k][lane])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_model_traffic();
    for (int w = 0; w < 8; w++) begin
      model_pending[w] = '0;
      for (int l = 0; l < 32; l++) begin
        cand_live[w][l] = 1'b0;
        for (int d = 0; d < 8; d++)
          model_known[w][l][d] = 1'b0;
      end
    end
    fix_queue.delete();
    grant_wait = 0;
    reserve_queue.delete();
    granted.delete();
    granted_ready.delete();
    granted_next.delete();
    late_queue.delete();
    late_word.delete();
    late_capture_edge.delete();
    late_pairs = 0;
    query_accept_edge.delete();
    query_waits.delete();
    query_slot.delete();
    query_expect.delete();
    query_known.delete();
    for (int b = 0; b < 8; b++)
      bank_queue[b].delete();
    beats_seen = 0;
    slot_snapshot[0] = '0;
    slot_snapshot[1] = '0;
    slot_accept_edge[0] = -100;
    slot_accept_edge[1] = -100;
  endfunction

  // ------------------------------------------------------------------
  // Candidate acceptance into the model
  // ------------------------------------------------------------------
  function automatic bit try_accept(input int warp, input int lane, input bit computed);
    if (model_pending[warp][lane] || lane_covered(warp, lane) || (fix_queue.size() >= QUEUE_CAP))
      return 1'b0;
    model_pending[warp][lane] = 1'b1;
    cand_live[warp][lane]     = 1'b1;
    cand_computed[warp][lane] = computed;
    cand_landed[warp][lane]   = '0;
    cand_accept_edge[warp][lane] = cycle;
    for (int d = 0; d < 8; d++) begin
      cand_words[warp][lane][d] = random_word();
      if (d < 3 || computed) begin
        model_word[warp][lane][d]  = cand_words[warp][lane][d];
        model_known[warp][lane][d] = 1'b1;
      end
    end
    fix_queue.push_back({3'(warp), 5'(lane)});
    return 1'b1;
  endfunction

  function automatic logic [255:0] expected_beat(input int warp, input int field, input logic [31:0] mask,
                                                 input int beat, output logic [7:0] known);
    logic [255:0] data;
    data  = '0;
    known = '1;
    for (int j = 0; j < 8; j++) begin
      int lane;
      lane = 8 * beat + j;
      if (mask[lane]) begin
        known[j] = model_known[warp][lane][field / 2];
        data[32*j +: 32] = field[0] ? model_word[warp][lane][field / 2][63:32]
                                    : model_word[warp][lane][field / 2][31:0];
      end
    end
    return data;
  endfunction

  // ------------------------------------------------------------------
  // Test setup
  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    query_percent      = 0;
    query_warp_low     = 0;
    query_warp_high    = 7;
    mask_style         = 0;
    cand_percent       = 0;
    cand_warp_low      = 0;
    cand_warp_high     = 7;
    cand_bank_zero     = 1'b0;
    computed_percent   = 50;
    result_gap_percent = 20;
    reset_mid_traffic  = 1'b0;

    case (test_name)
      "latency": begin
        query_percent = 100;
      end
      "sparse": begin
        query_percent = 60;
        mask_style    = 2;
        cand_percent  = 30;
      end
      "window": begin
        query_percent = 40;
        mask_style    = 1;
        cand_percent  = 15;
      end
      "urgent": begin
        query_percent   = 100;
        query_warp_low  = 4;
        mask_style      = 1;
        cand_percent    = 60;
        cand_warp_high  = 3;
      end
      "done": begin
        cand_percent       = 80;
        computed_percent   = 70;
        result_gap_percent = 40;
      end
      "starve": begin
        cand_percent     = 100;
        computed_percent = 20;
        cand_bank_zero   = 1'b1;
      end
      "reset": begin
        query_percent     = 40;
        mask_style        = 1;
        cand_percent      = 50;
        reset_mid_traffic = 1'b1;
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("test %s seed %0d", test_name, seed);
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // Cycle model, driver and checks
  // ------------------------------------------------------------------
  initial begin
    cycle            = 0;
    errors           = 0;
    queries_done     = 0;
    queries_fast     = 0;
    queries_waited   = 0;
    candidates_done  = 0;
    worst_done       = 0;
    worst_write      = 0;
    grant_wait       = 0;
    worst_grant      = 0;
    worst_late_wait    = 0;
    late_waited        = 0;
    late_full_cycles   = 0;
    pair_refusals      = 0;
    behind_head_grants = 0;
    urgent_gaps      = 0;
    sparse_skips     = 0;
    last_accept_edge = -100;
    read_window_d1   = 0;
    read_enable_d1   = '0;
    read_addr_d1     = '0;
    reset_edges      = 4;
    reset_held       = 0;
    released         = 0;
    urgent_d1        = 1'b0;
    gap_model        = 1'b0;
    last_query_waited = 1'b0;
    preload_done     = 1'b0;
    preload_next     = 0;
    phase_end        = 0;
    draining         = 1'b0;
    clear_model_traffic();
    for (int w = 0; w < 8; w++) begin
      pending_q[w] = '0;
    end
    snapshot_q[0]      = '0;
    snapshot_q[1]      = '0;
    snapshot_warp_q[0] = '0;
    snapshot_warp_q[1] = '0;
    fix_valid          = 1'b0;
    fix_warp           = '0;
    fix_lane           = '0;
    fix_data           = '0;
    fix_last           = 1'b0;
    seq_reserve_valid  = 1'b0;
    seq_reserve_bank   = '0;
    result_valid       = 1'b0;
    result_warp        = '0;
    result_lane        = '0;
    result_word        = '0;
    result_data        = '0;
    result_last        = 1'b0;
    query_req_valid    = 1'b0;
    query_req_warp     = '0;
    query_req_field    = '0;
    query_req_mask     = '0;
  end

  // outputs are judged from the second edge of a reset on
  int reset_held;
  int released;

  // write queue model: the push edge of every queued word, per bank
  int bank_queue [8][$];
  bit urgent_d1;
  bit gap_model;
  bit last_query_waited;

  // entries of a bank queue that are filled or reserved for words 3 to 5
  function automatic int bank_used(input int bank);
    int used;
    used = bank_queue[bank].size();
    for (int g = 0; g < granted.size(); g++)
      if ((int'(granted[g][2:0]) == bank) && (granted_next[g] < 6))
        used += 6 - granted_next[g];
    return used;
  endfunction

  function automatic bit late_for_bank(input int bank);
    foreach (late_queue[i])
      if (int'(late_queue[i][2:0]) == bank)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = !rst_n;
    reset_held = in_reset ? reset_held + 1 : 0;
    released   = in_reset ? 0 : released + 1;

    // reset sequencing
    if (reset_edges > 0) begin
      reset_edges--;
      rst_n <= (reset_edges == 0);
    end

    if (reset_held > 1) begin
      if (query_req_ready)
        fail("query_req_ready high in reset");
      if (query_rsp_valid || (query_rsp_data != '0))
        fail("response active in reset");
    end

    // ----------------------------------------------------------------
    // Array pin monitor: reads own the banks in the read window
    // ----------------------------------------------------------------
    if (!in_reset) begin
      for (int b = 0; b < 8; b++) begin
        if (read_window_d1 != 0) begin
          if (sram_we[b] && sram_ce[b])
            fail($sformatf("bank %0d written inside a read window", b));
          if (sram_ce[b] != read_enable_d1[b])
            fail($sformatf("bank %0d enable %0b, lane mask bit %0b", b, sram_ce[b], read_enable_d1[b]));
          if (sram_ce[b] && (sram_addr[b] != read_addr_d1))
            fail($sformatf("bank %0d read address %h, expected %h", b, sram_addr[b], read_addr_d1));
          if (!read_enable_d1[b])
            sparse_skips++;
        end
        else if (sram_ce[b] && !sram_we[b]) begin
          fail($sformatf("bank %0d read outside a read window", b));
        end
        if (sram_ce[b] && sram_we[b]) begin
          int warp;
          int lane;
          int word;
          warp = int'(sram_addr[b][7:5]);
          lane = 8 * int'(sram_addr[b][4:3]) + b;
          word = int'(sram_addr[b][2:0]);
          if (!cand_live[warp][lane])
            fail($sformatf("write to warp %0d lane %0d with no candidate", warp, lane));
          else if (sram_wdata[b] != cand_words[warp][lane][word])
            fail($sformatf("warp %0d lane %0d word %0d written %h, expected %h",
                           warp, lane, word, sram_wdata[b], cand_words[warp][lane][word]));
          else if (cand_landed[warp][lane][word])
            fail($sformatf("warp %0d lane %0d word %0d written twice", warp, lane, word));
          else begin
            cand_landed[warp][lane][word] = 1'b1;
            cand_last_edge[warp][lane]    = cycle;
          end
          if (bank_queue[b].size() == 0)
            fail($sformatf("bank %0d wrote with an empty queue", b));
          else
            void'(bank_queue[b].pop_front());
        end
      end
    end
    read_window_d1 = int'(read_window) & int'(!in_reset);
    read_enable_d1 = read_enable;
    read_addr_d1   = read_addr;

    // ----------------------------------------------------------------
    // Completions
    // ----------------------------------------------------------------
    if (!in_reset) begin
      for (int b = 0; b < 8; b++) begin
        if (done_valid[b]) begin
          int warp;
          int lane;
          logic [7:0] needed;
          warp = int'(done_warp[b]);
          lane = int'(done_lane[b]);
          if (lane % 8 != b)
            fail($sformatf("bank %0d reports lane %0d", b, lane));
          else if (!cand_live[warp][lane])
            fail($sformatf("done for warp %0d lane %0d with no candidate", warp, lane));
          else begin
            needed = cand_computed[warp][lane] ? 8'hFF : 8'h07;
            if (cand_landed[warp][lane] != needed)
              fail($sformatf("done for warp %0d lane %0d with words %b landed", warp, lane,
                             cand_landed[warp][lane]));
            else if (cand_last_edge[warp][lane] != cycle - 1)
              fail($sformatf("done for warp %0d lane %0d %0d cycles after its last write",
                             warp, lane, cycle - cand_last_edge[warp][lane]));
            if (cycle - cand_accept_edge[warp][lane] > worst_done)
              worst_done = cycle - cand_accept_edge[warp][lane];
            if (cycle - cand_input_edge[warp][lane] > worst_write)
              worst_write = cycle - cand_input_edge[warp][lane];
            if (cycle - cand_input_edge[warp][lane] > WRITE_BOUND)
              fail($sformatf("warp %0d lane %0d done %0d cycles after its last word entered the store",
                             warp, lane, cycle - cand_input_edge[warp][lane]));
            cand_live[warp][lane]      = 1'b0;
            model_pending[warp][lane]  = 1'b0;
            candidates_done++;
          end
        end
      end
    end

    // ----------------------------------------------------------------
    // Responses
    // ----------------------------------------------------------------
    if (!in_reset) begin
      if (!query_rsp_valid && (query_rsp_data != '0))
        fail("response data not zero without valid");
      if (query_rsp_valid) begin
        if (query_accept_edge.size() == 0) begin
          fail("response beat with no query outstanding");
        end
        else begin
          int start;
          start = query_accept_edge[0];
          if (!query_waits[0] && (cycle != start + LATENCY + beats_seen))
            fail($sformatf("beat %0d of query accepted at %0d sampled at %0d", beats_seen, start, cycle));
          if (query_waits[0] && (beats_seen == 0) && (cycle <= start + LATENCY))
            fail("waiting query answered too early");
          for (int j = 0; j < 8; j++) begin
            if (query_known[0][j] && (query_rsp_data[32*j +: 32] != query_expect[0][32*j +: 32]))
              fail($sformatf("query accepted at %0d beat %0d lane %0d read %h, expected %h", start,
                             beats_seen, 8 * beats_seen + j, query_rsp_data[32*j +: 32],
                             query_expect[0][32*j +: 32]));
          end
          void'(query_expect.pop_front());
          void'(query_known.pop_front());
          beats_seen++;
          if (beats_seen == 4) begin
            if (qslot_active[query_slot[0]])
              fail("slot still active after its last beat");
            queries_done++;
            if (query_waits[0])
              queries_waited++;
            else
              queries_fast++;
            query_accept_edge.pop_front();
            query_waits.pop_front();
            query_slot.pop_front();
            beats_seen = 0;
          end
        end
      end
      else if (beats_seen != 0) begin
        fail("beats of one query not in consecutive cycles");
      end
    end

    // ----------------------------------------------------------------
    // Urgency and ready, from the queue model after the previous edge
    // ----------------------------------------------------------------
    if (!in_reset && (released > 1)) begin
      bit urgent_expected;
      bit ready_base;
      bit ready_expected;
      urgent_expected = 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (bank_queue[b].size() >= 6)
          urgent_expected = 1'b1;
        if ((bank_queue[b].size() > 0) && (cycle - 1 - bank_queue[b][0] >= 16))
          urgent_expected = 1'b1;
      end
      if (write_urgent != urgent_expected)
        fail($sformatf("write_urgent %0b, expected %0b", write_urgent, urgent_expected));
      ready_base     = (released > 1) && (cycle - last_accept_edge >= LATENCY) && !last_query_waited;
      ready_expected = ready_base && !(urgent_d1 && !gap_model);
      if (!last_query_waited && (query_req_ready != ready_expected))
        fail($sformatf("query_req_ready %0b, expected %0b", query_req_ready, ready_expected));
      gap_model = ready_base && urgent_d1 && !gap_model;
    end
    else begin
      gap_model = 1'b0;
    end
    urgent_d1 = write_urgent && !in_reset;

    // ----------------------------------------------------------------
    // Handshakes that complete at this edge
    // ----------------------------------------------------------------
    if (!in_reset) begin
      bit late_enter;
      int late_bank;

      // late word at the head of the buffer, judged on the state after the
      // previous edge. An early result word holds the push path for the cycle.
      late_enter = 1'b0;
      late_bank  = 0;
      if (late_queue.size() > 0) begin
        late_bank  = int'(late_queue[0][2:0]);
        late_enter = !(result_valid && (result_word < 3'd6)) && (bank_used(late_bank) < BANK_DEPTH);
        if (bank_used(late_bank) >= BANK_DEPTH)
          late_full_cycles++;
      end

      // reservation: three free entries, a free late pair, no late word waiting
      if ((released > 1) && seq_reserve_valid) begin
        int bank;
        bit room;
        bit pair_free;
        bank      = int'(seq_reserve_bank);
        room      = bank_used(bank) <= BANK_DEPTH - 3;
        pair_free = late_pairs < LATE_PAIRS;
        if (!pair_free)
          pair_refusals++;
        if (seq_reserve_ready && !room)
          fail($sformatf("bank %0d reservation granted with %0d entries used", bank, bank_used(bank)));
        if (seq_reserve_ready && !pair_free)
          fail($sformatf("bank %0d reservation granted with all %0d late pairs held", bank, late_pairs));
        if (seq_reserve_ready && (late_queue.size() > 0) && (late_bank == bank))
          fail($sformatf("bank %0d reservation granted while a late word waits for it", bank));
        if (seq_reserve_ready && late_for_bank(bank))
          behind_head_grants++;
        if (!seq_reserve_ready && room && pair_free && !late_for_bank(bank))
          fail($sformatf("bank %0d reservation refused with %0d entries used and %0d late pairs held",
                         bank, bank_used(bank), late_pairs));
      end

      if (fix_valid && fix_ready) begin
        logic [7:0] entry;
        entry = fix_queue.pop_front();
        if ((late_queue.size() > 0) && (late_bank == int'(entry[2:0])))
          fail($sformatf("bank %0d fixed group taken while a late word waits for it", late_bank));
        cand_input_edge[entry[7:5]][entry[4:0]] = cycle;
        for (int d = 0; d < 3; d++)
          bank_queue[entry[2:0]].push_back(cycle);
        if (cand_computed[entry[7:5]][entry[4:0]])
          reserve_queue.push_back(entry);
      end
      if (seq_reserve_valid && !seq_reserve_ready)
        grant_wait++;
      if (seq_reserve_valid && seq_reserve_ready) begin
        if (grant_wait > worst_grant)
          worst_grant = grant_wait;
        if ((test_name == "starve") && (grant_wait > GRANT_BOUND))
          fail($sformatf("reservation granted after %0d cycles", grant_wait));
        grant_wait = 0;
        granted.push_back(reserve_queue.pop_front());
        granted_ready.push_back(cycle + $urandom_range(2, 12));
        granted_next.push_back(3);
        late_pairs++;
      end
      if (result_valid) begin
        if (result_word < 3'd6) begin
          bank_queue[result_lane[2:0]].push_back(cycle);
        end
        else begin
          if (late_queue.size() >= 2 * LATE_PAIRS)
            fail($sformatf("late word %0d of warp %0d lane %0d finds the buffer full",
                           result_word, result_warp, result_lane));
          late_queue.push_back({result_warp, result_lane});
          late_word.push_back(int'(result_word));
          late_capture_edge.push_back(cycle);
        end
        for (int g = 0; g < granted.size(); g++) begin
          if ((granted[g] == {result_warp, result_lane}) && (granted_next[g] == int'(result_word))) begin
            granted_next[g]++;
            cand_input_edge[result_warp][result_lane] = cycle;
            if (granted_next[g] == 8) begin
              granted.delete(g);
              granted_ready.delete(g);
              granted_next.delete(g);
            end
            break;
          end
        end
      end

      // words 6 and 7 enter their bank queue, the pair is free after word 7
      if (late_enter) begin
        if (cycle - late_capture_edge[0] > worst_late_wait)
          worst_late_wait = cycle - late_capture_edge[0];
        if (cycle - late_capture_edge[0] > 1)
          late_waited++;
        bank_queue[late_bank].push_back(cycle);
        if (late_word[0] == 7)
          late_pairs--;
        void'(late_queue.pop_front());
        void'(late_word.pop_front());
        void'(late_capture_edge.pop_front());
      end
    end

    // ----------------------------------------------------------------
    // New candidates, then the query accepted at this edge
    // ----------------------------------------------------------------
    if (!in_reset) begin
      if (!preload_done) begin
        if (preload_next < 256) begin
          if (try_accept(preload_next / 32, preload_next % 32, 1'b1))
            preload_next++;
        end
        else if (candidates_done >= 256 && fix_queue.size() == 0) begin
          preload_done = 1'b1;
          phase_end    = cycle + TEST_CYCLES;
          $display("preload finished at cycle %0d", cycle);
        end
      end
      else if (!draining && ($urandom_range(0, 99) < cand_percent)) begin
        void'(try_accept($urandom_range(cand_warp_low, cand_warp_high),
                         cand_bank_zero ? 8 * $urandom_range(0, 3) : $urandom_range(0, 31),
                         $urandom_range(0, 99) < computed_percent));
      end

      // a slot is active from its acceptance to the edge that registers its
      // beat 3 read, which is n+4 for a query that does not wait
      for (int k = 0; k < 2; k++) begin
        int age;
        age = cycle - slot_accept_edge[k];
        if ((age >= 1) && (age <= LATENCY) && !qslot_active[k])
          fail($sformatf("slot %0d inactive %0d cycles after its acceptance", k, age));
        if ((age == LATENCY + 1) && !slot_waits[k] && qslot_active[k])
          fail($sformatf("slot %0d still active %0d cycles after its acceptance", k, age));
      end

      // an active slot shows its own query to the intake
      for (int k = 0; k < 2; k++)
        if (qslot_active[k] && ((qslot_warp[k] != slot_warp_model[k]) || (qslot_mask[k] != slot_mask_model[k])))
          fail($sformatf("slot %0d shows warp %0d mask %h", k, qslot_warp[k], qslot_mask[k]));

      if (query_req_valid && query_req_ready) begin
        int k;
        logic [31:0] snapshot;
        logic [7:0] known;
        k = qslot_accept[1] ? 1 : 0;
        if (qslot_accept == 2'b00 || qslot_accept == 2'b11)
          fail($sformatf("qslot_accept %b at an acceptance", qslot_accept));
        if (qslot_active[k])
          fail($sformatf("slot %0d accepted while active", k));
        if (cycle - last_accept_edge < LATENCY)
          fail($sformatf("acceptances %0d cycles apart", cycle - last_accept_edge));
        if ((test_name == "latency") && (last_accept_edge > 0) && (cycle - last_accept_edge != LATENCY))
          fail($sformatf("acceptances %0d cycles apart under a full-rate stream", cycle - last_accept_edge));
        last_accept_edge = cycle;
        snapshot = model_pending[query_req_warp] & query_req_mask;
        slot_snapshot[k]   = snapshot;
        slot_warp_model[k] = query_req_warp;
        slot_mask_model[k] = query_req_mask;
        slot_accept_edge[k] = cycle;
        slot_waits[k]       = (snapshot != '0);
        query_accept_edge.push_back(cycle);
        query_waits.push_back(snapshot != '0);
        last_query_waited = (snapshot != '0);
        query_slot.push_back(k);
        for (int b = 0; b < 4; b++) begin
          query_expect.push_back(expected_beat(query_req_warp, query_req_field, query_req_mask, b, known));
          query_known.push_back(known);
        end
      end
      else if (qslot_accept != 2'b00) begin
        fail("qslot_accept without an acceptance");
      end

      if (event_query_accept != (last_accept_edge == cycle - 1))
        fail("event_query_accept does not follow the acceptance");

      // ready stays low after an acceptance and while a query waits
      if (query_req_ready && (cycle - last_accept_edge > 0) && (cycle - last_accept_edge < LATENCY))
        fail("query_req_ready high within three cycles of an acceptance");
    end

    // ----------------------------------------------------------------
    // Drive the next cycle
    // ----------------------------------------------------------------
    if (!in_reset) begin
      // fixed-field group
      if (fix_queue.size() > 0) begin
        logic [7:0] entry;
        int warp;
        int lane;
        entry = fix_queue[0];
        warp  = int'(entry[7:5]);
        lane  = int'(entry[4:0]);
        fix_valid <= 1'b1;
        fix_warp  <= entry[7:5];
        fix_lane  <= entry[4:0];
        fix_data  <= {cand_words[warp][lane][2], cand_words[warp][lane][1], cand_words[warp][lane][0]};
        fix_last  <= !cand_computed[warp][lane];
      end
      else begin
        fix_valid <= 1'b0;
        fix_data  <= 'x;
      end

      // reservation
      if ((reserve_queue.size() > 0) && (granted.size() < 4)) begin
        seq_reserve_valid <= 1'b1;
        seq_reserve_bank  <= reserve_queue[0][2:0];
      end
      else begin
        seq_reserve_valid <= 1'b0;
      end

      // one result word, from any candidate that is ready
      begin
        int pick;
        pick = -1;
        if ($urandom_range(0, 99) >= result_gap_percent) begin
          for (int g = 0; g < granted.size(); g++) begin
            if (granted_ready[g] <= cycle) begin
              pick = g;
              if ($urandom_range(0, 1) == 0)
                break;
            end
          end
        end
        if (pick >= 0) begin
          int warp;
          int lane;
          warp = int'(granted[pick][7:5]);
          lane = int'(granted[pick][4:0]);
          result_valid <= 1'b1;
          result_warp  <= granted[pick][7:5];
          result_lane  <= granted[pick][4:0];
          result_word  <= 3'(granted_next[pick]);
          result_data  <= cand_words[warp][lane][granted_next[pick]];
          result_last  <= (granted_next[pick] == 7);
        end
        else begin
          result_valid <= 1'b0;
        end
      end

      // query request, held until accepted
      if (!(query_req_valid && !query_req_ready)) begin
        if (preload_done && !draining && ($urandom_range(0, 99) < query_percent)) begin
          query_req_valid <= 1'b1;
          query_req_warp  <= 3'($urandom_range(query_warp_low, query_warp_high));
          query_req_field <= 4'($urandom_range(0, 15));
          query_req_mask  <= random_mask();
        end
        else begin
          query_req_valid <= 1'b0;
        end
      end

      // urgent gaps: ready withheld although nothing else holds it
      if (write_urgent && !query_req_ready && (cycle - last_accept_edge >= LATENCY))
        urgent_gaps++;
    end
    else begin
      fix_valid         <= 1'b0;
      seq_reserve_valid <= 1'b0;
      result_valid      <= 1'b0;
      query_req_valid   <= 1'b0;
    end

    pending_q          <= model_pending;
    snapshot_q         <= slot_snapshot;
    snapshot_warp_q    <= slot_warp_model;

    // ----------------------------------------------------------------
    // Phases: mid-traffic reset, drain and end
    // ----------------------------------------------------------------
    if (preload_done && reset_mid_traffic && (cycle == phase_end - TEST_CYCLES / 2)) begin
      $display("core reset at cycle %0d", cycle);
      reset_edges = 3;
      rst_n      <= 1'b0;
      clear_model_traffic();
      preload_done = 1'b0;
      preload_next = 0;
      candidates_done = 0;
      reset_mid_traffic = 1'b0;
    end
    if (preload_done && !draining && (cycle >= phase_end))
      draining = 1'b1;
    if (draining && (fix_queue.size() == 0) && (reserve_queue.size() == 0) && (granted.size() == 0)
        && (late_queue.size() == 0) && (query_accept_edge.size() == 0) && !query_req_valid) begin
      bit idle;
      idle = 1'b1;
      for (int w = 0; w < 8; w++)
        if (model_pending[w] != '0)
          idle = 1'b0;
      if (idle) begin
        $display("queries %0d (%0d at latency %0d, %0d waited), candidates %0d",
                 queries_done, queries_fast, LATENCY, queries_waited, candidates_done);
        $display("worst completion %0d cycles after acceptance, %0d after the last word entered",
                 worst_done, worst_write);
        $display("urgent gaps %0d, skipped bank reads %0d, longest reservation wait %0d",
                 urgent_gaps, sparse_skips, worst_grant);
        $display("late words held over one cycle %0d, longest hold %0d cycles, %0d cycles at a full queue",
                 late_waited, worst_late_wait, late_full_cycles);
        $display("late pairs %0d, reservation cycles with every pair held %0d", LATE_PAIRS, pair_refusals);
        $display("late reservations granted behind the buffer head %0d", behind_head_grants);
        if (test_name == "latency" && queries_fast < 100)
          fail("too few queries at full rate");
        if (test_name == "urgent" && urgent_gaps == 0)
          fail("no urgent gap seen under the query stream");
        if (test_name == "sparse" && sparse_skips == 0)
          fail("no bank read skipped");
        if (test_name == "window" && queries_waited == 0)
          fail("no query waited for a pending write");
        if (errors == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
