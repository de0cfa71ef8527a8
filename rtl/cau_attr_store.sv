// ============================================================================
// cau_attr_store.sv : eight attribute banks with write arbitration
// ============================================================================
module cau_attr_store
  import cau_pkg::*;
(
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

  logic [BANKS-1:0] space_fix;
  logic [BANKS-1:0] space_reserve;
  logic [BANKS-1:0] space_both;
  logic [BANKS-1:0] urgent;

  // ------------------------------------------------------------------
  // Queue admission
  // ------------------------------------------------------------------
  logic [2:0] fix_bank;
  logic       reserve_same_bank;
  logic       fix_take;
  logic       reserve_take;

  assign fix_bank          = fix_lane[2:0];
  assign reserve_same_bank = seq_reserve_valid & (seq_reserve_bank == fix_bank);

  // A waiting reservation shuts fixed-field groups out of its bank, so that
  // a stream of groups cannot keep the queue below five free entries.
  assign fix_ready         = space_fix[fix_bank] & (~reserve_same_bank | space_both[fix_bank]);
  assign seq_reserve_ready = space_reserve[seq_reserve_bank];

  assign fix_take          = fix_valid & fix_ready;
  assign reserve_take      = seq_reserve_valid & seq_reserve_ready;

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
      .fix_push      (fix_take & (fix_bank == 3'(b))),
      .fix_addr      ({fix_warp, fix_lane[4:3]}),
      .fix_data      (fix_data),
      .fix_last      (fix_last),
      .reserve_take  (reserve_take & (seq_reserve_bank == 3'(b))),
      .result_push   (result_valid & (result_lane[2:0] == 3'(b))),
      .result_addr   ({result_warp, result_lane[4:3], result_word}),
      .result_data   (result_data),
      .result_last   (result_last),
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

endmodule
