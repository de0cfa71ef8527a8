// ============================================================================
// cau_intake.sv : candidate intake, lane pending bits, fixed writes
// ============================================================================
module cau_intake
  import cau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // Candidate port
  input  logic                 cand_valid,
  input  logic [CAND_BITS-1:0] cand_data,
  output logic                 cand_ready,

  // Fixed-field write group
  output logic                 fix_valid,
  output logic [2:0]           fix_warp,
  output logic [4:0]           fix_lane,
  output logic [191:0]         fix_data,
  output logic                 fix_last,
  input  logic                 fix_ready,

  // Completions from the attribute store
  input  logic [7:0]           done_valid,
  input  logic [7:0][2:0]      done_warp,
  input  logic [7:0][4:0]      done_lane,

  // Query visibility
  input  logic [1:0]           qslot_accept,
  input  logic [1:0]           qslot_active,
  input  logic [1:0][2:0]      qslot_warp,
  input  logic [1:0][31:0]     qslot_mask,
  output logic [1:0]           qslot_wait,

  // Matrix tag lookup
  output logic                 lookup_read,
  output logic [31:0]          lookup_instance,
  input  logic                 lookup_hit,
  input  logic                 lookup_hold,
  input  logic                 fill_request_ready,

  // Pending-slot and vertex allocation
  output logic                 alloc_valid,
  output logic [191:0]         alloc_ray,
  output logic [2:0]           alloc_warp,
  output logic [4:0]           alloc_lane,
  output logic [15:0]          alloc_demand,
  output logic                 alloc_vertices,
  output logic [5:0]           alloc_entry,
  output logic [39:0]          alloc_triangle,
  input  logic                 alloc_ready,
  input  logic                 vertex_alloc_ready,

  output logic                 event_cand_accept
);

  localparam int SLICE  = 64;
  localparam int SLICES = (CAND_BITS + SLICE - 1) / SLICE;

  // Lookup progress of the head
  localparam logic [1:0] LOOKUP_IDLE    = 2'd0;
  localparam logic [1:0] LOOKUP_COMPARE = 2'd1;
  localparam logic [1:0] LOOKUP_DONE    = 2'd2;

  // ==========================================================================
  // Input register, skid entry and head
  // ==========================================================================
  logic                 in_valid;
  logic [CAND_BITS-1:0] in_data;
  logic [1:0]           in_after;
  logic                 skid_valid;
  logic [CAND_BITS-1:0] skid_data;
  logic [1:0]           skid_after;
  logic                 skid_busy;
  logic                 head_valid;
  logic [CAND_BITS-1:0] head_data;
  logic [1:0]           head_after;
  logic                 head_busy;
  logic [1:0]           head_lookup;

  logic                 accept;
  logic                 leave;
  logic                 head_take;
  logic                 head_load;
  logic                 skid_load;
  logic                 in_moves;
  logic                 in_valid_next;
  logic                 skid_valid_next;
  logic [1:0]           new_after;

  // The head loads from the skid entry first, then from the input register
  assign accept          = cand_valid & cand_ready;
  assign head_take       = ~head_valid | leave;
  assign head_load       = head_take & (skid_valid | in_valid);
  assign skid_load       = in_valid & (head_take ? skid_valid : ~skid_valid);
  assign in_moves        = in_valid & (skid_load | (head_take & ~skid_valid));
  assign in_valid_next   = accept | (in_valid & ~in_moves);
  assign skid_valid_next = skid_load | (skid_valid & ~head_load);

  // A candidate accepted at the edge that accepts query k is before k
  assign new_after = qslot_active & ~qslot_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid          <= 1'b0;
      skid_valid        <= 1'b0;
      head_valid        <= 1'b0;
      in_after          <= '0;
      skid_after        <= '0;
      head_after        <= '0;
      event_cand_accept <= 1'b0;
    end else begin
      in_valid          <= in_valid_next;
      skid_valid        <= skid_valid_next;
      head_valid        <= head_load | (head_valid & ~leave);
      in_after          <= accept ? new_after : (in_after & ~qslot_accept);
      skid_after        <= (skid_load ? in_after : skid_after) & ~qslot_accept;
      head_after        <= (head_load ? (skid_valid ? skid_after : in_after) : head_after) & ~qslot_accept;
      event_cand_accept <= accept;
    end
  end

  // Low from the cycle after the sampled reset (port_rst_n) falls, two
  // edges before the logic behind it takes its reset (rst_n), until that
  // logic has left its reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      cand_ready <= 1'b0;
    else
      cand_ready <= ~(in_valid_next & skid_valid_next);
  end

  // Candidate data, gated in 64-bit slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LO = s * SLICE;
    localparam int HI = (LO + SLICE > CAND_BITS) ? CAND_BITS - 1 : LO + SLICE - 1;

    logic         in_clk;
    logic         skid_clk;
    logic         head_clk;
    logic [HI:LO] in_part;
    logic [HI:LO] skid_part;
    logic [HI:LO] head_part;

    cau_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    cau_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    cau_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge in_clk) begin
      in_part <= cand_data[HI:LO];
    end

    always_ff @(posedge skid_clk) begin
      skid_part <= in_data[HI:LO];
    end

    always_ff @(posedge head_clk) begin
      head_part <= skid_valid ? skid_data[HI:LO] : in_data[HI:LO];
    end

    assign in_data[HI:LO]   = in_part;
    assign skid_data[HI:LO] = skid_part;
    assign head_data[HI:LO] = head_part;
  end

  // ==========================================================================
  // Candidate fields
  // ==========================================================================
  logic [2:0]  in_warp;
  logic [4:0]  in_lane;
  logic [2:0]  skid_warp;
  logic [4:0]  skid_lane;
  logic [2:0]  head_warp;
  logic [4:0]  head_lane;
  logic [31:0] head_t;
  logic [31:0] head_prim;
  logic [31:0] head_instance;
  logic [31:0] head_geom;
  logic [23:0] head_custom;
  logic [7:0]  head_kind;
  logic [15:0] head_demand;
  logic        head_computed;
  logic        head_vertices;

  assign in_warp       = in_data[CAND_WARP_LSB +: 3];
  assign in_lane       = in_data[CAND_LANE_LSB +: 5];
  assign skid_warp     = skid_data[CAND_WARP_LSB +: 3];
  assign skid_lane     = skid_data[CAND_LANE_LSB +: 5];
  assign head_warp     = head_data[CAND_WARP_LSB +: 3];
  assign head_lane     = head_data[CAND_LANE_LSB +: 5];
  assign head_t        = head_data[CAND_T_LSB +: 32];
  assign head_prim     = head_data[CAND_PRIM_LSB +: 32];
  assign head_instance = head_data[CAND_INST_LSB +: 32];
  assign head_geom     = head_data[CAND_GEOM_LSB +: 32];
  assign head_custom   = head_data[CAND_CUSTOM_LSB +: 24];
  assign head_kind     = head_data[CAND_KIND_LSB +: 8];
  assign head_demand   = head_data[CAND_DEMAND_LSB +: 16];
  assign head_computed = |(head_demand & COMPUTED_FIELDS);
  assign head_vertices = |head_demand[15:12];

  // ==========================================================================
  // Lane pending bits
  // ==========================================================================
  logic [LANES-1:0] pending [WARPS];
  logic [2:0]       done_warp_of [BANKS];
  logic [4:0]       done_lane_of [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_done
    assign done_warp_of[b] = done_warp[b];
    assign done_lane_of[b] = done_lane[b];
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic [LANES-1:0] started;
    logic [LANES-1:0] landed;
    logic [LANES-1:0] bits;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign started[l] = leave & (head_warp == 3'(w)) & (head_lane == 5'(l));
      assign landed[l]  = done_valid[l % BANKS]
                        & (done_warp[l % BANKS] == 3'(w))
                        & (done_lane[l % BANKS] == 5'(l));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= (bits & ~landed) | started;
      end
    end

    assign pending[w] = bits;
  end

  // ==========================================================================
  // Busy flags of the skid entry and the head
  // ==========================================================================
  // Each entry keeps its own copy of its lane's pending bit, so that the
  // 256-bit lookup stays off the leave path.
  logic in_landed;
  logic skid_landed;
  logic head_landed;
  logic in_started;
  logic skid_started;
  logic in_busy;
  logic skid_busy_now;

  assign in_landed     = done_valid[in_lane[2:0]]
                       & (done_warp_of[in_lane[2:0]] == in_warp)
                       & (done_lane_of[in_lane[2:0]] == in_lane);
  assign skid_landed   = done_valid[skid_lane[2:0]]
                       & (done_warp_of[skid_lane[2:0]] == skid_warp)
                       & (done_lane_of[skid_lane[2:0]] == skid_lane);
  assign head_landed   = done_valid[head_lane[2:0]]
                       & (done_warp_of[head_lane[2:0]] == head_warp)
                       & (done_lane_of[head_lane[2:0]] == head_lane);
  assign in_started    = leave & (head_warp == in_warp) & (head_lane == in_lane);
  assign skid_started  = leave & (head_warp == skid_warp) & (head_lane == skid_lane);
  assign in_busy       = (pending[in_warp][in_lane] & ~in_landed) | in_started;
  assign skid_busy_now = (skid_busy & ~skid_landed) | skid_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_busy <= 1'b0;
      head_busy <= 1'b0;
    end else begin
      skid_busy <= skid_load ? in_busy : skid_busy_now;
      if (head_load) begin
        head_busy <= skid_valid ? skid_busy_now : in_busy;
      end else begin
        head_busy <= head_busy & ~head_landed;
      end
    end
  end

  // ==========================================================================
  // Query visibility
  // ==========================================================================
  logic [1:0] head_match;
  logic [1:0] lane_wait;
  logic [1:0] in_wait;
  logic [1:0] skid_wait;
  logic [1:0] head_wait;
  logic       query_block;

  for (genvar k = 0; k < 2; k++) begin : g_query
    assign head_match[k] = (head_warp == qslot_warp[k]) & qslot_mask[k][head_lane];
    assign lane_wait[k]  = |(pending[qslot_warp[k]] & qslot_mask[k]);
    assign in_wait[k]    = in_valid & ~in_after[k]
                         & (in_warp == qslot_warp[k]) & qslot_mask[k][in_lane];
    assign skid_wait[k]  = skid_valid & ~skid_after[k]
                         & (skid_warp == qslot_warp[k]) & qslot_mask[k][skid_lane];
    assign head_wait[k]  = head_valid & ~head_after[k] & head_match[k];
  end

  // Only an active slot's warp and mask are defined
  assign qslot_wait  = qslot_active & (lane_wait | in_wait | skid_wait | head_wait);
  assign query_block = |(qslot_active & head_after & head_match);

  // ==========================================================================
  // Matrix lookup and leave condition
  // ==========================================================================
  // The tag is read in the first cycle at the head, the cache registers the
  // compare in the second, and the head may leave from the third.
  logic fix_free;
  logic compute_ok;

  assign fix_free    = ~fix_valid | fix_ready;
  assign lookup_read = head_valid & head_computed & (head_lookup == LOOKUP_IDLE) & ~lookup_hold;
  assign compute_ok  = (head_lookup == LOOKUP_DONE)
                     & ~lookup_hold
                     & alloc_ready
                     & (~head_vertices | vertex_alloc_ready)
                     & (lookup_hit | fill_request_ready);

  assign leave = head_valid & ~head_busy & ~query_block & fix_free & (~head_computed | compute_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lookup <= LOOKUP_IDLE;
    end else begin
      if (head_load) begin
        head_lookup <= LOOKUP_IDLE;
      end else if (lookup_read) begin
        head_lookup <= LOOKUP_COMPARE;
      end else if (head_lookup == LOOKUP_COMPARE) begin
        head_lookup <= LOOKUP_DONE;
      end
    end
  end

  assign lookup_instance = head_instance;

  assign alloc_valid    = leave & head_computed;
  assign alloc_ray      = head_data[CAND_ORIGIN_LSB +: 192];
  assign alloc_warp     = head_warp;
  assign alloc_lane     = head_lane;
  assign alloc_demand   = head_demand;
  assign alloc_vertices = head_vertices;
  assign alloc_entry    = head_instance[5:0];
  assign alloc_triangle = head_data[CAND_TRI_LSB +: 40];

  // ==========================================================================
  // Fixed-field write group
  // ==========================================================================
  logic        fix_clk_low;
  logic        fix_clk_high;
  logic [63:0] fix_word_0;
  logic [63:0] fix_word_1;
  logic [23:0] fix_custom;
  logic [7:0]  fix_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
    end else begin
      fix_valid <= leave | (fix_valid & ~fix_ready);
    end
  end

  cau_clock_gate u_fix_gate_low (
    .clk         (clk),
    .enable      (leave),
    .test_enable (scan_en),
    .gated_clk   (fix_clk_low)
  );

  cau_clock_gate u_fix_gate_high (
    .clk         (clk),
    .enable      (leave),
    .test_enable (scan_en),
    .gated_clk   (fix_clk_high)
  );

  always_ff @(posedge fix_clk_low) begin
    fix_warp   <= head_warp;
    fix_lane   <= head_lane;
    fix_last   <= ~head_computed;
    fix_word_0 <= {head_prim, head_t};
  end

  always_ff @(posedge fix_clk_high) begin
    fix_word_1 <= {head_geom, head_instance};
    fix_custom <= head_custom;
    fix_kind   <= head_kind;
  end

  // Words 0 to 2: {primitive, t}, {geometry, instance}, {kind, custom}
  assign fix_data = {24'd0, fix_kind, 8'd0, fix_custom, fix_word_1, fix_word_0};

endmodule
