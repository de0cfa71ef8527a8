// ============================================================================
// cau_attr_store.sv : eight attribute banks with write arbitration
// ============================================================================
module cau_attr_store
  import cau_pkg::*;
#(
  parameter int LATE_PAIRS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fix_valid,
  input  logic [2:0]            fix_warp,
  input  logic [4:0]            fix_lane,
  input  logic [191:0]          fix_data,
  input  logic                  fix_last,
  output logic                  fix_ready,

  input  logic                  seq_reserve_valid,
  input  logic [2:0]            seq_reserve_bank,
  output logic                  seq_reserve_ready,

  input  logic                  result_valid,
  input  logic [2:0]            result_warp,
  input  logic [4:0]            result_lane,
  input  logic [2:0]            result_word,
  input  logic [63:0]           result_data,
  input  logic                  result_last,

  output logic [7:0]            done_valid,
  output logic [7:0][2:0]       done_warp,
  output logic [7:0][4:0]       done_lane,

  input  logic                  read_window,
  input  logic [7:0]            read_enable,
  input  logic [7:0]            read_addr,
  output logic [7:0][63:0]      read_data,

  output logic                  write_urgent
);

  localparam int LATE_DEPTH = 2 * LATE_PAIRS;
  localparam int PAIR_BITS  = $clog2(LATE_PAIRS + 1);

  logic [BANKS-1:0] space_fix;
  logic [BANKS-1:0] space_reserve;
  logic [BANKS-1:0] space_both;
  logic [BANKS-1:0] space_late;
  logic [BANKS-1:0] urgent;

  // ------------------------------------------------------------------
  // Late result buffer
  // ------------------------------------------------------------------
  // Words 6 and 7 follow the reciprocal and leave the sequencer some 80
  // cycles after the issue. They wait here, in places reserved at the issue,
  // and enter their bank's queue when it has a free entry. Reserving bank
  // entries for them instead would hold five of eight entries per candidate
  // for the whole latency.
  logic                  result_late;
  logic                  early_push;
  logic                  late_capture;
  logic                  late_pop;
  logic                  late_waiting;
  logic                  late_room;
  logic [PAIR_BITS-1:0]  late_reserved;
  logic [LATE_DEPTH-1:0] late_valid;
  logic [LATE_DEPTH-1:0] late_head;
  logic [LATE_DEPTH-1:0] late_tail;
  logic [63:0]           late_data [LATE_DEPTH];
  logic [2:0]            late_warp [LATE_DEPTH];
  logic [4:0]            late_lane [LATE_DEPTH];
  logic                  late_odd  [LATE_DEPTH];

  assign result_late  = result_word[2] & result_word[1];
  assign early_push   = result_valid & ~result_late;
  assign late_capture = result_valid & result_late;

  for (genvar i = 0; i < LATE_DEPTH; i++) begin : g_late
    logic        late_clk;
    logic [63:0] data;
    logic [2:0]  warp;
    logic [4:0]  lane;
    logic        odd;

    cau_clock_gate u_gate (
      .clk         (clk),
      .enable      (late_capture & late_tail[i]),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
      data <= result_data;
      warp <= result_warp;
      lane <= result_lane;
      odd  <= result_word[0];
    end

    assign late_data[i] = data;
    assign late_warp[i] = warp;
    assign late_lane[i] = lane;
    assign late_odd[i]  = odd;
  end

  // Head word, selected by the one-hot head pointer
  logic [63:0] head_data;
  logic [2:0]  head_warp;
  logic [4:0]  head_lane;
  logic        head_odd;

  always_comb begin
    head_data = '0;
    head_warp = '0;
    head_lane = '0;
    head_odd  = 1'b0;
    for (int i = 0; i < LATE_DEPTH; i++) begin
      head_data = head_data | ({64{late_head[i]}} & late_data[i]);
      head_warp = head_warp | ({3{late_head[i]}} & late_warp[i]);
      head_lane = head_lane | ({5{late_head[i]}} & late_lane[i]);
      head_odd  = head_odd | (late_head[i] & late_odd[i]);
    end
  end

  // A waiting late word shuts fixed groups and reservations out of its
  // bank, so that its push never meets theirs. The pop is decided per bank
  // to keep it off the bank's space multiplexer.
  logic [BANKS-1:0] late_block;
  logic [BANKS-1:0] late_push;

  assign late_waiting = |(late_valid & late_head);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      late_block[b] = late_waiting & (head_lane[2:0] == 3'(b));
      late_push[b]  = late_block[b] & space_late[b] & ~early_push;
    end
  end

  assign late_pop = |late_push;

  // Pointers and pair reservations
  logic                 reserve_take;
  logic [PAIR_BITS-1:0] late_reserved_next;

  assign late_reserved_next = late_reserved + PAIR_BITS'(reserve_take) - PAIR_BITS'(late_pop & head_odd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid    <= '0;
      late_head     <= LATE_DEPTH'(1);
      late_tail     <= LATE_DEPTH'(1);
      late_reserved <= '0;
      late_room     <= 1'b0;
    end
    else begin
      late_valid    <= (late_valid & ~({LATE_DEPTH{late_pop}} & late_head))
                     | ({LATE_DEPTH{late_capture}} & late_tail);
      late_head     <= late_pop ? {late_head[LATE_DEPTH-2:0], late_head[LATE_DEPTH-1]} : late_head;
      late_tail     <= late_capture ? {late_tail[LATE_DEPTH-2:0], late_tail[LATE_DEPTH-1]} : late_tail;
      late_reserved <= late_reserved_next;
      late_room     <= late_reserved_next != PAIR_BITS'(LATE_PAIRS);
    end
  end

  // ------------------------------------------------------------------
  // Queue admission
  // ------------------------------------------------------------------
  logic [2:0] fix_bank;
  logic       reserve_same_bank;
  logic       fix_take;

  assign fix_bank          = fix_lane[2:0];
  assign reserve_same_bank = seq_reserve_valid & (seq_reserve_bank == fix_bank);

  // A waiting reservation shuts fixed-field groups out of its bank, so that
  // a stream of groups cannot keep the queue below three free entries.
  assign fix_ready         = space_fix[fix_bank] & (~reserve_same_bank | space_both[fix_bank]) & ~late_block[fix_bank];
  assign seq_reserve_ready = space_reserve[seq_reserve_bank] & late_room & ~late_block[seq_reserve_bank];

  assign fix_take          = fix_valid & fix_ready;
  assign reserve_take      = seq_reserve_valid & seq_reserve_ready;

  // ------------------------------------------------------------------
  // Result word to the banks, early words first
  // ------------------------------------------------------------------
  logic [2:0]  push_warp;
  logic [1:0]  push_group;
  logic [2:0]  push_word;
  logic [63:0] push_data;
  logic        push_last;

  assign push_warp  = early_push ? result_warp : head_warp;
  assign push_group = early_push ? result_lane[4:3] : head_lane[4:3];
  assign push_word  = early_push ? result_word : {2'b11, head_odd};
  assign push_data  = early_push ? result_data : head_data;
  assign push_last  = early_push ? result_last : head_odd;

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cau_attr_bank #(
      .BANK (3'(b))
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .space_fix     (space_fix[b]),
      .space_reserve (space_reserve[b]),
      .space_both    (space_both[b]),
      .space_late    (space_late[b]),
      .fix_push      (fix_take & (fix_bank == 3'(b))),
      .fix_addr      ({fix_warp, fix_lane[4:3]}),
      .fix_data      (fix_data),
      .fix_last      (fix_last),
      .reserve_take  (reserve_take & (seq_reserve_bank == 3'(b))),
      .result_push   ((early_push & (result_lane[2:0] == 3'(b))) | late_push[b]),
      .result_addr   ({push_warp, push_group, push_word}),
      .result_data   (push_data),
      .result_last   (push_last),
      .late_push     (late_push[b]),
      .read_window   (read_window),
      .read_enable   (read_enable[b]),
      .read_addr     (read_addr),
      .read_data     (read_data[b]),
      .done_valid    (done_valid[b]),
      .done_warp     (done_warp[b]),
      .done_lane     (done_lane[b]),
      .urgent        (urgent[b])
    );
  end

  assign write_urgent = |urgent;

  // ------------------------------------------------------------------
  // Protocol checks
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      late_needs_place       : assert (!late_capture || !(|(late_valid & late_tail)));
      late_needs_reservation : assert (!late_capture || (late_reserved != '0));
    end
  end

endmodule
