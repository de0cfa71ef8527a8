// ============================================================================
// cau_query.sv : query-get port, beat sequencer and response registers
// ============================================================================
module cau_query
  import cau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  input  logic                  query_req_valid,
  input  logic [2:0]            query_req_warp,
  input  logic [3:0]            query_req_field,
  input  logic [31:0]           query_req_mask,
  output logic                  query_req_ready,
  output logic                  query_rsp_valid,
  output logic [255:0]          query_rsp_data,

  output logic [1:0]            qslot_accept,
  output logic [1:0]            qslot_active,
  output logic [1:0][2:0]       qslot_warp,
  output logic [1:0][31:0]      qslot_mask,
  input  logic [1:0]            qslot_wait,

  output logic                  read_window,
  output logic [7:0]            read_enable,
  output logic [7:0]            read_addr,
  input  logic [7:0][63:0]      read_data,

  input  logic                  write_urgent,
  output logic                  event_query_accept
);

  // ------------------------------------------------------------------
  // Request register, one entry per query slot
  // ------------------------------------------------------------------
  logic             accept;
  logic             accept_slot;
  logic [1:0][2:0]  slot_warp;
  logic [1:0][3:0]  slot_field;
  logic [1:0][31:0] slot_mask;

  assign accept = query_req_valid & query_req_ready;

  always_comb begin
    for (int k = 0; k < 2; k++)
      qslot_accept[k] = accept & (accept_slot == 1'(k));
  end

  // The intake sees a slot's warp and mask from the cycle after its
  // acceptance. Driving them from the request register keeps the south
  // request pins out of the intake's logic.
  assign qslot_warp = slot_warp;
  assign qslot_mask = slot_mask;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (qslot_accept[k]) begin
        slot_warp[k]  <= query_req_warp;
        slot_field[k] <= query_req_field;
        slot_mask[k]  <= query_req_mask;
      end
    end
  end

  // ------------------------------------------------------------------
  // Beat sequencer
  // ------------------------------------------------------------------
  // The beat register holds the bank address and enables of the next bank
  // read. Beats 0 and 1 of a query's first pass are read before its pending
  // check is known, and are cancelled when the check says wait.
  logic       beat_valid;
  logic [1:0] beat_number;
  logic       beat_check;
  logic [7:0] beat_addr;
  logic [7:0] beat_enable;
  logic       beat_odd;
  logic       read_slot;
  logic       waiting;
  logic       wait_sample;
  logic       abort;
  logic       resume;
  logic       advance;
  logic       finish;

  assign abort   = beat_valid & beat_check & (beat_number == 2'd1) & wait_sample;
  assign resume  = waiting & ~wait_sample;
  assign advance = beat_valid & ~abort & (beat_number != 2'd3);
  assign finish  = beat_valid & (beat_number == 2'd3);

  logic [2:0]  read_warp;
  logic [3:0]  read_field;
  logic [31:0] read_mask;

  assign read_warp  = read_slot ? slot_warp[1]  : slot_warp[0];
  assign read_field = read_slot ? slot_field[1] : slot_field[0];
  assign read_mask  = read_slot ? slot_mask[1]  : slot_mask[0];

  logic       beat_valid_next;
  logic [1:0] beat_number_next;
  logic       beat_check_next;
  logic [7:0] beat_addr_next;
  logic [7:0] beat_enable_next;
  logic       beat_odd_next;
  logic       read_slot_next;
  logic       waiting_next;

  always_comb begin
    logic [1:0] beat;
    beat             = resume ? 2'd0 : beat_number + 2'd1;
    beat_valid_next  = 1'b0;
    beat_number_next = beat;
    beat_check_next  = 1'b0;
    beat_addr_next   = {read_warp, beat, read_field[3:1]};
    beat_enable_next = read_mask[8*beat +: 8];
    beat_odd_next    = read_field[0];
    read_slot_next   = read_slot;
    waiting_next     = waiting;

    if (accept) begin
      beat_valid_next  = 1'b1;
      beat_number_next = 2'd0;
      beat_check_next  = 1'b1;
      beat_addr_next   = {query_req_warp, 2'd0, query_req_field[3:1]};
      beat_enable_next = query_req_mask[7:0];
      beat_odd_next    = query_req_field[0];
      read_slot_next   = accept_slot;
    end
    else if (abort) begin
      waiting_next     = 1'b1;
    end
    else if (resume) begin
      beat_valid_next  = 1'b1;
      waiting_next     = 1'b0;
    end
    else if (advance) begin
      beat_valid_next  = 1'b1;
      beat_check_next  = beat_check & (beat_number == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_number <= '0;
      beat_check  <= 1'b0;
      read_slot   <= 1'b0;
      waiting     <= 1'b0;
      wait_sample <= 1'b0;
      accept_slot <= 1'b0;
    end
    else begin
      beat_valid  <= beat_valid_next;
      beat_number <= beat_number_next;
      beat_check  <= beat_check_next;
      read_slot   <= read_slot_next;
      waiting     <= waiting_next;
      wait_sample <= qslot_wait[read_slot];
      accept_slot <= accept_slot ^ accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr   <= beat_addr_next;
    beat_enable <= beat_enable_next;
    beat_odd    <= beat_odd_next;
  end

  assign read_window = beat_valid;
  assign read_addr   = beat_addr;
  assign read_enable = beat_enable;

  // ------------------------------------------------------------------
  // Slot activity seen by the intake
  // ------------------------------------------------------------------
  logic [1:0] slot_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
    end
    else begin
      for (int k = 0; k < 2; k++)
        slot_active[k] <= qslot_accept[k] | (slot_active[k] & ~(finish & (read_slot == 1'(k))));
    end
  end

  assign qslot_active = slot_active;

  // ------------------------------------------------------------------
  // Ready, with one-cycle gaps for urgent writes
  // ------------------------------------------------------------------
  logic ready;
  logic ready_base;
  logic urgent_gap;

  // A new query may be taken when its beat 0 can follow the current beat
  assign ready_base = ~accept & ~waiting_next & (~beat_valid_next | (beat_number_next == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n)
      urgent_gap <= 1'b0;
    else
      urgent_gap <= ready_base & write_urgent & ~urgent_gap;
  end

  // Low from the cycle after the sampled reset (port_rst_n) falls, two
  // edges before the logic behind it takes its reset (rst_n), until that
  // logic has left its reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      ready <= 1'b0;
    else
      ready <= ready_base & ~(write_urgent & ~urgent_gap);
  end

  assign query_req_ready = ready;

  // ------------------------------------------------------------------
  // Read pipeline: bank registers, then array output
  // ------------------------------------------------------------------
  logic       issued_valid;
  logic [7:0] issued_enable;
  logic       issued_odd;
  logic       sampled_valid;
  logic [7:0] sampled_lane;
  logic       sampled_odd;

  // Banks whose read data is taken in this beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid  <= 1'b0;
      sampled_valid <= 1'b0;
      sampled_lane  <= '0;
    end
    else begin
      issued_valid  <= beat_valid & ~abort;
      sampled_valid <= issued_valid & ~abort;
      sampled_lane  <= {8{issued_valid & ~abort}} & issued_enable;
    end
  end

  always_ff @(posedge clk) begin
    issued_enable <= beat_enable;
    issued_odd    <= beat_odd;
    sampled_odd   <= issued_odd;
  end

  // ------------------------------------------------------------------
  // Response register at the south pins
  // ------------------------------------------------------------------
  logic rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= sampled_valid;
  end

  assign query_rsp_valid = rsp_valid;

  // Each bank's 32 response bits have their own gate. The gate stays open
  // one cycle after a beat, to clear the data, and during reset.
  logic rsp_load;

  assign rsp_load = sampled_valid | rsp_valid | ~rst_n;

  for (genvar j = 0; j < BANKS; j++) begin : g_response
    logic        rsp_clk;
    logic [31:0] lane_data;
    logic [31:0] rsp_lane;

    assign lane_data = sampled_odd ? read_data[j][63:32] : read_data[j][31:0];

    cau_clock_gate u_gate (
      .clk         (clk),
      .enable      (rsp_load),
      .test_enable (scan_en),
      .gated_clk   (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      if (!rst_n)
        rsp_lane <= '0;
      else if (sampled_lane[j])
        rsp_lane <= lane_data;
      else
        rsp_lane <= '0;
    end

    assign query_rsp_data[32*j +: 32] = rsp_lane;
  end

  // ------------------------------------------------------------------
  // Event
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_query_accept <= 1'b0;
    else
      event_query_accept <= accept;
  end

endmodule
