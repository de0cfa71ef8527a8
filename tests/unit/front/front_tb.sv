// ============================================================================
// front_tb.sv : unit testbench of the intake, pending store and memory port
// ============================================================================
`timescale 1ns / 1ps

module front_tb;
  import cau_pkg::*;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  string  test;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  // ==========================================================================
  // Front part
  // ==========================================================================
  logic                 cand_valid;
  logic [CAND_BITS-1:0] cand_data;
  logic                 cand_ready;
  logic                 fix_valid;
  logic [2:0]           fix_warp;
  logic [4:0]           fix_lane;
  logic [191:0]         fix_data;
  logic                 fix_last;
  logic                 fix_ready;
  logic [7:0]           done_valid;
  logic [7:0][2:0]      done_warp;
  logic [7:0][4:0]      done_lane;
  logic [1:0]           qslot_accept;
  logic [1:0]           qslot_active;
  logic [1:0][2:0]      qslot_warp;
  logic [1:0][31:0]     qslot_mask;
  logic [1:0]           qslot_wait;
  logic                 event_cand_accept;
  logic                 lookup_read;
  logic [31:0]          lookup_instance;
  logic                 lookup_hit;
  logic                 lookup_hold;
  logic                 fill_request_ready;
  logic                 alloc_valid;
  logic [191:0]         alloc_ray;
  logic [2:0]           alloc_warp;
  logic [4:0]           alloc_lane;
  logic [15:0]          alloc_demand;
  logic                 alloc_vertices;
  logic [5:0]           alloc_entry;
  logic [39:0]          alloc_triangle;
  logic                 alloc_ready;
  logic [6:0]           alloc_slot;
  logic                 vertex_alloc_ready;
  logic                 head_fill_wait;
  logic                 vertex_head_ready;
  logic [6:0]           issue_pointer;
  logic                 pending_empty;
  logic                 seq_reserve_valid;
  logic [2:0]           seq_reserve_bank;
  logic                 seq_reserve_ready;
  logic                 issue_ready;
  logic                 issue_valid;
  logic [5:0]           issue_slot;
  logic [2:0]           issue_warp;
  logic [4:0]           issue_lane;
  logic [15:0]          issue_demand;
  logic                 issue_vertices;
  logic [191:0]         op_ray;
  logic [383:0]         op_matrix;
  logic [287:0]         op_vertex;
  logic                 issue_fire;
  logic [5:0]           issue_entry;
  logic                 event_compute;
  logic                 fill_request_valid;
  logic [31:0]          fill_request_instance;
  logic [5:0]           fill_request_owner;
  logic                 fill_request_wait_valid;
  logic [6:0]           fill_request_wait_slot;
  logic                 fill_write_valid;
  logic [5:0]           fill_write_entry;
  logic [383:0]         fill_write_data;
  logic                 fill_write_ready;
  logic                 invalidate_start;
  logic                 invalidate_done;
  logic                 event_miss;
  logic                 mem_req_valid;
  logic [39:0]          mem_req_addr;
  logic [7:0]           mem_req_tag;
  logic                 mem_rtn_valid;
  logic [7:0]           mem_rtn_tag;
  logic [127:0]         mem_rtn_data;
  logic                 mem_rtn_credit;
  logic [39:0]          matrix_base;
  logic [4:0]           credit_count;
  logic                 event_unknown_tag;
  logic                 event_credit_overflow;
  logic                 result_valid;
  logic [2:0]           result_warp;
  logic [4:0]           result_lane;
  logic [2:0]           result_word;
  logic [63:0]          result_data;
  logic                 result_last;
  logic [5:0]           result_slot;

  cau_intake u_intake (.*, .port_rst_n(rst_n), .scan_en(1'b0));
  cau_pending u_pending (.*);
  cau_matrix_cache u_cache (.*);
  cau_mem_port u_mem (.*, .scan_en(1'b0));
  front_seq_stub u_seq (.*);

  // ==========================================================================
  // Reference data
  // ==========================================================================
  function automatic logic [127:0] line_data(input logic [39:0] address);
    logic [127:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32*w +: 32] = 32'(address * 40'h9E37_79B1) ^ (32'(w) * 32'h85EB_CA6B) ^ 32'(address >> 17);
    end
    return data;
  endfunction

  function automatic logic [383:0] matrix_of(input logic [39:0] base, input logic [31:0] inst);
    logic [39:0] line0;
    line0 = base + 40'(inst) * 40'd3;
    return {line_data(line0 + 40'd2), line_data(line0 + 40'd1), line_data(line0)};
  endfunction

  function automatic logic [287:0] vertices_of(input logic [39:0] triangle);
    logic [127:0] line0;
    logic [127:0] line1;
    logic [127:0] line2;
    line0 = line_data(triangle);
    line1 = line_data(triangle + 40'd1);
    line2 = line_data(triangle + 40'd2);
    return {line2[95:0], line1[95:0], line0[95:0]};
  endfunction

  function automatic logic [CAND_BITS-1:0] make_candidate(input logic [2:0] warp, input logic [4:0] lane,
                                                          input logic [31:0] inst, input logic [15:0] demand,
                                                          input logic [39:0] triangle, input int seed);
    logic [CAND_BITS-1:0] data;
    data = '0;
    data[CAND_WARP_LSB +: 3]    = warp;
    data[CAND_LANE_LSB +: 5]    = lane;
    data[CAND_T_LSB +: 32]      = 32'(seed) * 32'h0101_0107;
    data[CAND_PRIM_LSB +: 32]   = 32'(seed) ^ 32'h5A5A_0000;
    data[CAND_INST_LSB +: 32]   = inst;
    data[CAND_GEOM_LSB +: 32]   = 32'(seed) + 32'h0033_0000;
    data[CAND_CUSTOM_LSB +: 24] = 24'(seed * 7);
    data[CAND_KIND_LSB +: 8]    = 8'(seed + 1);
    data[CAND_DEMAND_LSB +: 16] = demand;
    for (int w = 0; w < 6; w++) begin
      data[CAND_ORIGIN_LSB + 32*w +: 32] = 32'(seed) * 32'h0001_0003 + 32'(w);
    end
    data[CAND_TRI_LSB +: 40] = triangle;
    return data;
  endfunction

  function automatic logic [191:0] fixed_words(input logic [CAND_BITS-1:0] data);
    return {24'd0, data[CAND_KIND_LSB +: 8], 8'd0, data[CAND_CUSTOM_LSB +: 24],
            data[CAND_GEOM_LSB +: 32], data[CAND_INST_LSB +: 32],
            data[CAND_PRIM_LSB +: 32], data[CAND_T_LSB +: 32]};
  endfunction

  function automatic bit is_computed(input logic [CAND_BITS-1:0] data);
    return |(data[CAND_DEMAND_LSB +: 16] & COMPUTED_FIELDS);
  endfunction

  // ==========================================================================
  // Candidate driver and records
  // ==========================================================================
  typedef struct {
    logic [CAND_BITS-1:0] data;
    longint               accepted;
    longint               done;
    logic [39:0]          base;
    bit                   fixed;
  } record_t;

  logic [CAND_BITS-1:0] send_queue[$];
  record_t              records[$];
  int                   fix_index = 0;
  int                   leave_index = 0;
  int                   computed_ids[$];
  int                   alloc_index = 0;
  int                   issue_index = 0;
  int                   done_count = 0;
  int                   valid_percent = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      if (cand_valid && cand_ready) begin
        records.push_back('{cand_data, cycle, -1, '0, 0});
        if (is_computed(cand_data)) begin
          computed_ids.push_back(records.size() - 1);
        end
        void'(send_queue.pop_front());
      end
      if (!cand_valid || cand_ready) begin
        if (send_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
          cand_valid <= 1'b1;
          cand_data  <= send_queue[0];
        end else begin
          cand_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Attribute store model
  // ==========================================================================
  typedef struct {
    longint     due;
    logic [2:0] warp;
    logic [4:0] lane;
  } done_t;

  done_t  done_queue[8][$];
  int     lane_owner[8][32];
  int     fix_percent = 100;
  int     reserve_percent = 100;
  int     reservations = 0;

  initial begin
    for (int w = 0; w < 8; w++) begin
      for (int l = 0; l < 32; l++) begin
        lane_owner[w][l] = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fix_ready         <= 1'b0;
      seq_reserve_ready <= 1'b0;
      done_valid        <= '0;
    end else begin
      fix_ready         <= $urandom_range(99) < fix_percent;
      seq_reserve_ready <= $urandom_range(99) < reserve_percent;

      // Fixed groups arrive in candidate order
      if (fix_valid && fix_ready) begin
        if (fix_index >= records.size()) begin
          fail("fixed group with no accepted candidate");
        end else begin
          record_t r;
          r = records[fix_index];
          if (fix_warp != r.data[CAND_WARP_LSB +: 3] || fix_lane != r.data[CAND_LANE_LSB +: 5]) begin
            fail($sformatf("fixed group %0d for warp %0d lane %0d", fix_index, fix_warp, fix_lane));
          end
          if (fix_data != fixed_words(r.data)) begin
            fail($sformatf("fixed group %0d data %h", fix_index, fix_data));
          end
          if (fix_last != !is_computed(r.data)) begin
            fail($sformatf("fixed group %0d last %0d", fix_index, fix_last));
          end
          if (lane_owner[fix_warp][fix_lane] != -1) begin
            fail($sformatf("warp %0d lane %0d taken while candidate %0d is in flight", fix_warp, fix_lane,
                           lane_owner[fix_warp][fix_lane]));
          end
          lane_owner[fix_warp][fix_lane] = fix_index;
          records[fix_index].fixed = 1;
          if (fix_last) begin
            done_queue[fix_lane % 8].push_back('{cycle + $urandom_range(1, 3), fix_warp, fix_lane});
          end
        end
        fix_index++;
      end

      // The fixed group goes to the store ahead of the reservation
      if (seq_reserve_valid && seq_reserve_ready) begin
        if (issue_index >= computed_ids.size() || !records[computed_ids[issue_index]].fixed) begin
          fail($sformatf("reservation for issue %0d before its fixed group", issue_index));
        end
        reservations++;
      end

      if (result_valid && result_last) begin
        if (lane_owner[result_warp][result_lane] == -1) begin
          fail($sformatf("result for warp %0d lane %0d with no fixed group", result_warp, result_lane));
        end
        done_queue[result_lane % 8].push_back('{cycle + $urandom_range(1, 3), result_warp, result_lane});
      end

      // One completion per bank per cycle
      for (int b = 0; b < 8; b++) begin
        done_valid[b] <= 1'b0;
        if (done_queue[b].size() != 0 && done_queue[b][0].due <= cycle) begin
          done_t d;
          d = done_queue[b].pop_front();
          done_valid[b] <= 1'b1;
          done_warp[b]  <= d.warp;
          done_lane[b]  <= d.lane;
        end
        if (done_valid[b]) begin
          int owner;
          owner = lane_owner[done_warp[b]][done_lane[b]];
          if (owner == -1) begin
            fail("completion with no candidate in flight");
          end else begin
            records[owner].done = cycle;
          end
          lane_owner[done_warp[b]][done_lane[b]] = -1;
          done_count++;
        end
      end
    end
  end

  // ==========================================================================
  // Register model: live base, shadow base and invalidate
  // ==========================================================================
  logic [39:0] shadow_base = 40'h00_1000_0000;
  int          invalidates_started = 0;
  int          invalidates_done = 0;
  bit          invalidating = 0;
  bit          invalidate_request = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      matrix_base      <= 40'h00_1000_0000;
      invalidate_start <= 1'b0;
    end else begin
      invalidate_start <= invalidate_request;
      invalidate_request = 0;
      if (invalidate_start && !invalidating) begin
        invalidating = 1;
        invalidates_started++;
      end
      if (invalidate_done) begin
        if (!invalidating) begin
          fail("invalidate done without a start");
        end
        if (issue_index != alloc_index) begin
          fail($sformatf("invalidate done with %0d slots pending", alloc_index - issue_index));
        end
        matrix_base <= shadow_base;
        invalidating = 0;
        invalidates_done++;
      end
      if (invalidating && alloc_valid && !invalidate_start) begin
        fail("lookup started during an invalidate");
      end
    end
  end

  task automatic invalidate(input logic [39:0] new_base);
    @(negedge clk);
    shadow_base        = new_base;
    invalidate_request = 1;
    @(posedge clk);
  endtask

  // ==========================================================================
  // Lookups, issue and operands
  // ==========================================================================
  int      misses = 0;
  int      computes = 0;
  longint  issue_cycles[$];
  bit      operand_check = 0;
  int      operand_id;

  always @(posedge clk) begin
    if (rst_n) begin
      if (event_miss) begin
        misses++;
      end
      if (event_compute) begin
        computes++;
      end

      if (alloc_valid) begin
        if (alloc_index >= computed_ids.size()) begin
          fail("allocation with no computed candidate");
        end else begin
          records[computed_ids[alloc_index]].base = matrix_base;
        end
        alloc_index++;
      end

      if (operand_check) begin
        record_t r;
        r = records[operand_id];
        if (op_ray != r.data[CAND_ORIGIN_LSB +: 192]) begin
          fail($sformatf("candidate %0d ray operand", operand_id));
        end
        if (op_matrix != matrix_of(r.base, r.data[CAND_INST_LSB +: 32])) begin
          fail($sformatf("candidate %0d inst %0d matrix operand", operand_id, r.data[CAND_INST_LSB +: 32]));
        end
        if (|r.data[CAND_DEMAND_LSB + 12 +: 4]) begin
          if (op_vertex != vertices_of(r.data[CAND_TRI_LSB +: 40])) begin
            fail($sformatf("candidate %0d vertex operand", operand_id));
          end
        end else if (op_vertex != '0) begin
          fail($sformatf("candidate %0d vertex operand not zero", operand_id));
        end
      end
      operand_check = 0;

      if (issue_valid && issue_ready) begin
        if (issue_index >= alloc_index) begin
          fail("issue with no allocated slot");
        end else begin
          record_t r;
          operand_id = computed_ids[issue_index];
          r = records[operand_id];
          if (issue_warp != r.data[CAND_WARP_LSB +: 3] || issue_lane != r.data[CAND_LANE_LSB +: 5]
              || issue_demand != r.data[CAND_DEMAND_LSB +: 16]
              || issue_vertices != |r.data[CAND_DEMAND_LSB + 12 +: 4]) begin
            fail($sformatf("issue %0d fields", issue_index));
          end
          if (issue_slot != 6'(issue_index)) begin
            fail($sformatf("issue %0d from slot %0d", issue_index, issue_slot));
          end
          if (seq_reserve_bank != issue_lane[2:0]) begin
            fail("reservation bank");
          end
          operand_check = 1;
        end
        issue_cycles.push_back(cycle);
        issue_index++;
      end
    end
  end

  // ==========================================================================
  // Memory model
  // ==========================================================================
  typedef struct {
    logic [7:0]  tag;
    logic [39:0] address;
    longint      due;
  } request_t;

  request_t    outstanding[$];
  bit          tag_busy[256];
  logic [7:0]  inject_queue[$];
  int          latency_min = 64;
  int          latency_max = 64;
  bit          out_of_order = 0;
  logic [39:0] slow_low = '1;
  logic [39:0] slow_high = '0;
  int          slow_extra = 0;
  int          credits_to_grant = 16;
  int          credits_granted = 0;
  int          requests = 0;
  int          unknown_expected = 0;
  int          unknown_seen = 0;
  int          overflow_seen = 0;
  int          max_outstanding = 0;
  bit          early_credit = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_rtn_valid  <= 1'b0;
      mem_rtn_credit <= 1'b0;
      outstanding.delete();
    end else begin
      if (event_unknown_tag) begin
        unknown_seen++;
      end
      if (event_credit_overflow) begin
        overflow_seen++;
      end

      if (mem_req_valid) begin
        longint due;
        requests++;
        if (requests > credits_granted - overflow_seen) begin
          fail($sformatf("request %0d without a credit", requests));
        end
        if (tag_busy[mem_req_tag]) begin
          fail($sformatf("tag %h reused while outstanding", mem_req_tag));
        end
        tag_busy[mem_req_tag] = 1;
        due = cycle + $urandom_range(latency_max, latency_min) - 1;
        if (mem_req_addr >= slow_low && mem_req_addr <= slow_high) begin
          due += slow_extra;
        end
        outstanding.push_back('{mem_req_tag, mem_req_addr, due});
        // With +early_credit the memory frees the credit as it takes the request
        if (early_credit) begin
          credits_to_grant++;
        end
        if (outstanding.size() > max_outstanding) begin
          max_outstanding = outstanding.size();
        end
      end

      // One return per cycle, oldest due first unless out of order
      mem_rtn_valid <= 1'b0;
      begin
        int pick;
        pick = -1;
        foreach (outstanding[i]) begin
          if (outstanding[i].due <= cycle && (pick == -1 || (out_of_order && $urandom_range(1) == 1))) begin
            pick = i;
          end
        end
        if (pick != -1) begin
          request_t r;
          r = outstanding[pick];
          outstanding.delete(pick);
          tag_busy[r.tag] = 0;
          mem_rtn_valid <= 1'b1;
          mem_rtn_tag   <= r.tag;
          mem_rtn_data  <= line_data(r.address);
          if (!early_credit) begin
            credits_to_grant++;
          end
        end else if (inject_queue.size() != 0) begin
          mem_rtn_valid <= 1'b1;
          mem_rtn_tag   <= inject_queue.pop_front();
          mem_rtn_data  <= {4{32'hBADD_A7A0}};
          unknown_expected++;
        end
      end

      mem_rtn_credit <= 1'b0;
      if (credits_to_grant > 0) begin
        mem_rtn_credit <= 1'b1;
        credits_to_grant--;
        credits_granted++;
      end
    end
  end

  // ==========================================================================
  // Query slot model
  // ==========================================================================
  typedef enum int {QUERY_IDLE, QUERY_WAIT, QUERY_READ} query_state_t;

  query_state_t query_state[2];
  longint       query_accepted[2];
  int           query_reads[2];
  int           query_percent = 0;
  int           queries = 0;
  longint       query_started[2];
  bit           directed_query = 0;
  logic [2:0]   directed_warp;
  logic [31:0]  directed_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      qslot_accept <= '0;
      qslot_active <= '0;
      for (int k = 0; k < 2; k++) begin
        query_state[k] = QUERY_IDLE;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        // Visibility: every earlier candidate for a read lane must have landed
        if (query_state[k] == QUERY_WAIT && !qslot_wait[k]) begin
          foreach (records[i]) begin
            if (records[i].accepted <= query_accepted[k]
                && records[i].data[CAND_WARP_LSB +: 3] == qslot_warp[k]
                && qslot_mask[k][records[i].data[CAND_LANE_LSB +: 5]]
                && (records[i].done == -1 || records[i].done >= cycle)) begin
              fail($sformatf("query %0d reads lane %0d before candidate %0d lands", k,
                             records[i].data[CAND_LANE_LSB +: 5], i));
            end
          end
          query_state[k] = QUERY_READ;
          query_reads[k] = 4;
        end else if (query_state[k] == QUERY_READ) begin
          query_reads[k]--;
          if (query_reads[k] == 0) begin
            query_state[k] = QUERY_IDLE;
          end
        end else if (query_state[k] == QUERY_WAIT && cycle - query_started[k] > 2000) begin
          fail($sformatf("query %0d waits forever", k));
          query_state[k] = QUERY_IDLE;
        end
        if (qslot_accept[k]) begin
          query_state[k]    = QUERY_WAIT;
          query_accepted[k] = cycle;
          query_started[k]  = cycle;
          queries++;
        end
      end

      for (int k = 0; k < 2; k++) begin
        qslot_accept[k] <= 1'b0;
        qslot_active[k] <= query_state[k] != QUERY_IDLE;
        // A directed query goes with the next candidate that the driver presents
        if (k == 0 && directed_query && query_state[0] == QUERY_IDLE && !cand_valid && send_queue.size() != 0) begin
          qslot_accept[0] <= 1'b1;
          qslot_warp[0]   <= directed_warp;
          qslot_mask[0]   <= directed_mask;
          directed_query  = 0;
        end else if (query_state[k] == QUERY_IDLE && !qslot_accept[k] && $urandom_range(99) < query_percent) begin
          qslot_accept[k] <= 1'b1;
          qslot_warp[k]   <= 3'($urandom_range(1));
          qslot_mask[k]   <= $urandom() & $urandom();
        end
      end
    end
  end

  // Hold: a later candidate for a read lane leaves only after the last read
  always @(posedge clk) begin
    if (rst_n && u_intake.leave) begin
      record_t r;
      r = records[leave_index];
      for (int k = 0; k < 2; k++) begin
        if (qslot_active[k] && r.accepted > query_accepted[k]
            && r.data[CAND_WARP_LSB +: 3] == qslot_warp[k]
            && qslot_mask[k][r.data[CAND_LANE_LSB +: 5]]) begin
          fail($sformatf("candidate %0d leaves while query %0d is active", leave_index, k));
        end
      end
      leave_index++;
    end
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  int seed_count = 0;

  function automatic logic [39:0] triangle_of(input int index);
    return 40'h0A_0000_0000 + 40'(index) * 40'd16;
  endfunction

  task automatic send(input logic [2:0] warp, input logic [4:0] lane, input logic [31:0] inst,
                      input logic [15:0] demand, input logic [39:0] triangle);
    seed_count++;
    send_queue.push_back(make_candidate(warp, lane, inst, demand, triangle, seed_count));
  endtask

  task automatic wait_idle(input int limit);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || done_count != records.size() || cand_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d sent, %0d accepted, %0d done", limit,
                       send_queue.size(), records.size(), done_count));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_count(input string what, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    end else begin
      $display("[%0d] %s: %0d", cycle, what, seen);
    end
  endtask

  localparam logic [15:0] FIXED_ONLY = 16'h003F;
  localparam logic [15:0] NO_VERTEX  = 16'h0FC0;
  localparam logic [15:0] FULL       = 16'hFFFF;

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic run_fixed();
    longint first;
    longint last;
    for (int i = 0; i < 512; i++) begin
      send(3'(i / 32), 5'(i), 32'(i), FIXED_ONLY, '0);
    end
    wait_idle(4000);
    first = records[0].accepted;
    last  = records[511].accepted;
    $display("[%0d] 512 fixed candidates accepted over %0d cycles", cycle, last - first + 1);
    if (last - first + 1 > 512 + 8) begin
      fail("fixed candidates are not accepted every cycle");
    end
    expect_count("misses", misses, 0);
    expect_count("computes", computes, 0);
  endtask

  task automatic run_miss_hit();
    send(0, 1, 5, NO_VERTEX, '0);
    send(0, 2, 5, NO_VERTEX, '0);
    wait_idle(2000);
    expect_count("misses after a miss and a hit under fill", misses, 1);
    send(0, 3, 5, FULL, triangle_of(1));
    wait_idle(2000);
    expect_count("misses after a resident hit", misses, 1);
    send(0, 4, 69, NO_VERTEX, '0);
    send(0, 5, 5, NO_VERTEX, '0);
    send(1, 5, 6, FIXED_ONLY, '0);
    send(0, 6, 69, FULL, triangle_of(2));
    wait_idle(2000);
    expect_count("misses after two evictions", misses, 4);
    expect_count("computes", computes, 6);
    // Entry 5 is left alone for more than half the slot circle, then misses
    for (int i = 0; i < 80; i++) begin
      send(3'(1 + i / 32), 5'(i), 6, NO_VERTEX, '0);
    end
    wait_idle(4000);
    send(0, 7, 133, NO_VERTEX, '0);
    wait_idle(4000);
    expect_count("misses after a stale reader", misses, 6);
    expect_count("computes", computes, 87);
  endtask

  task automatic run_r1();
    send(0, 0, 0, NO_VERTEX, '0);
    wait_idle(2000);
    slow_low   = triangle_of(10);
    slow_high  = triangle_of(10) + 40'd2;
    slow_extra = 300;
    send(0, 1, 0, FULL, triangle_of(10));
    send(0, 2, 64, NO_VERTEX, '0);
    send(0, 3, 0, NO_VERTEX, '0);
    send(0, 4, 64, NO_VERTEX, '0);
    wait_idle(4000);
    expect_count("misses", misses, 4);
    expect_count("computes", computes, 5);
  endtask

  task automatic run_invalidate();
    for (int i = 0; i < 4; i++) begin
      send(1, 5'(i), 32'(i + 3), NO_VERTEX, '0);
    end
    wait_idle(2000);
    expect_count("misses while warming", misses, 4);
    slow_low   = triangle_of(20);
    slow_high  = triangle_of(27) + 40'd2;
    slow_extra = 200;
    for (int i = 0; i < 4; i++) begin
      send(2, 5'(i), 32'(i + 3), FULL, triangle_of(20 + i));
    end
    send(2, 5'(4), 32'(7), FULL, triangle_of(24));
    // Same lane as a slow candidate, so it waits at the head after its lookup
    send(2, 5'(0), 32'(3), NO_VERTEX, '0);
    wait (alloc_index == 9);
    repeat (10) @(posedge clk);
    invalidate(40'h00_2000_0000);
    for (int i = 0; i < 4; i++) begin
      send(2, 5'(8 + i), 32'(40 + i), FIXED_ONLY, '0);
      send(3, 5'(i), 32'(i + 3), NO_VERTEX, '0);
    end
    wait_idle(4000);
    expect_count("invalidates done", invalidates_done, 1);
    expect_count("misses after the invalidate", misses, 9);
    invalidate(40'h00_3000_0000);
    invalidate(40'h00_3000_0000);
    send(3, 9, 3, NO_VERTEX, '0);
    wait_idle(2000);
    expect_count("invalidates started", invalidates_started, 2);
    expect_count("invalidates done", invalidates_done, 2);
    expect_count("misses after an idle invalidate", misses, 10);
  endtask

  task automatic run_credits();
    credits_to_grant += 4;
    repeat (40) @(posedge clk);
    expect_count("credit count at capacity", int'(credit_count), 16);
    expect_count("credit overflow events", overflow_seen, 4);
    for (int i = 0; i < 12; i++) begin
      send(3'(i % 8), 5'(i), 32'(i), FULL, triangle_of(i));
    end
    wait_idle(4000);
    expect_count("credit count after traffic", int'(credit_count), 16);
    expect_count("credit overflow events", overflow_seen, 4);
  endtask

  task automatic run_unknown();
    inject_queue.push_back(8'hFF);
    inject_queue.push_back({2'd2, 4'd15, 2'd0});
    inject_queue.push_back({2'd1, 4'd0, 2'd1});
    inject_queue.push_back({2'd2, 4'd0, 2'd3});
    repeat (30) @(posedge clk);
    expect_count("unknown tag events while idle", unknown_seen, 4);
    out_of_order = 1;
    latency_min  = 2;
    latency_max  = 40;
    for (int i = 0; i < 16; i++) begin
      send(3'(i % 8), 5'(i), 32'(i % 5), FULL, triangle_of(i));
      if (i % 4 == 0) begin
        inject_queue.push_back(8'h00);
        inject_queue.push_back(8'hC3);
      end
    end
    wait_idle(4000);
    expect_count("unknown tag events", unknown_seen, unknown_expected);
    expect_count("computes", computes, 16);
  endtask

  task automatic run_query();
    query_percent = 0;
    // Candidate and query accepted at the same edge, then a later one
    @(negedge clk);
    directed_warp  = 3'd0;
    directed_mask  = 32'h0000_0080;
    directed_query = 1;
    send(0, 7, 0, FIXED_ONLY, '0);
    send(0, 7, 0, NO_VERTEX, '0);
    send(0, 6, 0, FIXED_ONLY, '0);
    wait_idle(2000);
    if (records[0].accepted != query_accepted[0]) begin
      fail("directed query not accepted with the first candidate");
    end
    query_percent = 20;
    fix_percent   = 20;
    for (int i = 0; i < 400; i++) begin
      send(3'($urandom_range(1)), 5'($urandom_range(31)), 32'($urandom_range(3)),
           ($urandom_range(9) == 0) ? NO_VERTEX : FIXED_ONLY, triangle_of(i));
    end
    wait_idle(20000);
    query_percent = 0;
    repeat (20) @(posedge clk);
    $display("[%0d] queries: %0d", cycle, queries);
  endtask

  task automatic run_random();
    logic [31:0] instances[8] = '{0, 64, 128, 1, 65, 7, 3, 200};
    out_of_order    = 1;
    latency_min     = 1;
    latency_max     = 90;
    fix_percent     = 80;
    reserve_percent = 60;
    valid_percent   = 70;
    query_percent   = 5;
    for (int i = 0; i < 1200; i++) begin
      logic [15:0] demand;
      case ($urandom_range(3))
        0:       demand = FIXED_ONLY;
        1:       demand = NO_VERTEX;
        2:       demand = FULL;
        default: demand = 16'(1 << $urandom_range(15));
      endcase
      send(3'($urandom_range(7)), 5'($urandom_range(31)), instances[$urandom_range(7)], demand, triangle_of(i));
    end
    for (int i = 150; i < 1200; i += 300) begin
      wait (records.size() > i);
      invalidate(40'h00_1000_0000 + 40'($urandom_range(3)) * 40'h100_0000);
    end
    wait_idle(60000);
    query_percent = 0;
    repeat (20) @(posedge clk);
    $display("[%0d] candidates %0d, computes %0d, misses %0d, queries %0d, invalidates %0d, most outstanding %0d",
             cycle, records.size(), computes, misses, queries, invalidates_done, max_outstanding);
    expect_count("computes", computes, computed_ids.size());
    expect_count("invalidates done", invalidates_done, invalidates_started);
  endtask

  task automatic run_throughput();
    longint span;
    int     count;
    send(0, 0, 9, NO_VERTEX, '0);
    wait_idle(2000);
    count = 48;
    for (int i = 0; i < count; i++) begin
      send(3'(i / 32), 5'(i), 9, FULL, triangle_of(i));
    end
    wait_idle(6000);
    span = issue_cycles[count] - issue_cycles[16];
    $display("FIGURE front_interval %0.2f", real'(span) / real'(count - 16));
    if (span != longint'(INTERVAL * (count - 16))) begin
      fail($sformatf("full-demand interval %0d cycles over %0d candidates", span, count - 16));
    end
    expect_count("misses", misses, 1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "fixed";
    end
    early_credit = $test$plusargs("early_credit");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    case (test)
      "fixed":      run_fixed();
      "miss_hit":   run_miss_hit();
      "r1":         run_r1();
      "invalidate": run_invalidate();
      "credits":    run_credits();
      "unknown":    run_unknown();
      "query":      run_query();
      "random":     run_random();
      "early":      begin
                      early_credit = 1;
                      run_random();
                    end
      "throughput": run_throughput();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
