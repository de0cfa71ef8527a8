// ============================================================================
// cau_pending.sv : pending-candidate ray store and in-order issue
// ============================================================================
module cau_pending
  import cau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Allocation from the intake
  input  logic         alloc_valid,
  input  logic [191:0] alloc_ray,
  input  logic [2:0]   alloc_warp,
  input  logic [4:0]   alloc_lane,
  input  logic [15:0]  alloc_demand,
  input  logic         alloc_vertices,
  input  logic [5:0]   alloc_entry,
  output logic         alloc_ready,
  output logic [6:0]   alloc_slot,

  // Fixed-field group still held by the intake
  input  logic         fix_valid,
  input  logic         fix_last,

  // Head slot status
  input  logic         head_fill_wait,
  input  logic         vertex_head_ready,
  output logic [6:0]   issue_pointer,
  output logic         pending_empty,

  // Write-queue reservation
  output logic         seq_reserve_valid,
  output logic [2:0]   seq_reserve_bank,
  input  logic         seq_reserve_ready,

  // Issue to the sequencer
  input  logic         issue_ready,
  output logic         issue_valid,
  output logic [5:0]   issue_slot,
  output logic [2:0]   issue_warp,
  output logic [4:0]   issue_lane,
  output logic [15:0]  issue_demand,
  output logic         issue_vertices,
  output logic [191:0] op_ray,
  output logic         issue_fire,
  output logic [5:0]   issue_entry,

  output logic         event_compute
);

  // Ray store word layout
  localparam int RAY_BITS      = 192;
  localparam int META_WARP     = 192;
  localparam int META_LANE     = 195;
  localparam int META_DEMAND   = 200;
  localparam int META_VERTICES = 216;
  localparam int META_ENTRY    = 217;
  localparam int META_END      = 223;

  // ==========================================================================
  // Slot pointers
  // ==========================================================================
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       full;
  logic       newest;

  assign pending_empty = write_pointer == read_pointer;
  assign full          = (write_pointer[6] != read_pointer[6])
                       & (write_pointer[5:0] == read_pointer[5:0]);
  assign newest        = (read_pointer + 7'd1) == write_pointer;
  assign alloc_slot    = write_pointer;
  assign issue_pointer = read_pointer;
  assign issue_slot    = read_pointer[5:0];

  // ==========================================================================
  // Ray store port
  // ==========================================================================
  logic         head_valid;
  logic         head_loading;
  logic         prefetch;
  logic         store_ce;
  logic         store_we;
  logic [5:0]   store_addr;
  logic [255:0] store_wdata;
  logic [255:0] store_rdata;

  // Issue reads first, then the head prefetch, then intake writes
  assign issue_fire  = issue_valid & issue_ready;
  assign prefetch    = ~head_valid & ~head_loading & ~pending_empty;
  assign alloc_ready = ~full & ~issue_fire & ~prefetch;

  assign store_ce    = issue_fire | prefetch | alloc_valid;
  assign store_we    = alloc_valid;
  assign store_addr  = (issue_fire | prefetch) ? read_pointer[5:0] : write_pointer[5:0];

  assign store_wdata[RAY_BITS-1:0]      = alloc_ray;
  assign store_wdata[META_WARP +: 3]    = alloc_warp;
  assign store_wdata[META_LANE +: 5]    = alloc_lane;
  assign store_wdata[META_DEMAND +: 16] = alloc_demand;
  assign store_wdata[META_VERTICES]     = alloc_vertices;
  assign store_wdata[META_ENTRY +: 6]   = alloc_entry;
  assign store_wdata[255:META_END]      = '0;

  cau_sram_64x256 u_ray_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  assign op_ray = store_rdata[RAY_BITS-1:0];

  // ==========================================================================
  // Head slot metadata
  // ==========================================================================
  // The head's metadata is read from the ray store ahead of its issue,
  // because the issue fields must be valid before the issue edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
      head_loading  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(alloc_valid);
      read_pointer  <= read_pointer + 7'(issue_fire);
      head_loading  <= prefetch;
      if (head_loading) begin
        head_valid <= 1'b1;
      end else if (issue_fire) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_loading) begin
      issue_warp     <= store_rdata[META_WARP +: 3];
      issue_lane     <= store_rdata[META_LANE +: 5];
      issue_demand   <= store_rdata[META_DEMAND +: 16];
      issue_vertices <= store_rdata[META_VERTICES];
      issue_entry    <= store_rdata[META_ENTRY +: 6];
    end
  end

  assign seq_reserve_bank = issue_lane[2:0];

  // ==========================================================================
  // Reservation and issue
  // ==========================================================================
  // The sequencer takes a candidate only in the cycles in which issue_ready
  // is high, one in every INTERVAL. The reservation is asked for in the
  // cycle before the next of them, so that the bank entries are held from
  // the issue on and not for a whole interval ahead of it. A ready that
  // stays high opens the window too.
  localparam int AGE_BITS = $clog2(INTERVAL);

  logic [AGE_BITS-1:0] ready_age;
  logic                reserve_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_age <= '1;
    end else if (issue_ready) begin
      ready_age <= '0;
    end else if (ready_age != '1) begin
      ready_age <= ready_age + 1'b1;
    end
  end

  assign reserve_window = issue_ready | (ready_age == AGE_BITS'(INTERVAL - 3));

  logic head_ready;
  logic fix_behind;

  // The reservation waits for the candidate's own fixed group to be taken
  assign fix_behind = fix_valid & ~fix_last & newest;
  assign head_ready = head_valid
                    & ~head_fill_wait
                    & (~issue_vertices | vertex_head_ready)
                    & ~fix_behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_reserve_valid <= 1'b0;
      issue_valid       <= 1'b0;
      event_compute     <= 1'b0;
    end else begin
      if (seq_reserve_valid) begin
        seq_reserve_valid <= ~seq_reserve_ready;
      end else begin
        seq_reserve_valid <= head_ready & ~issue_valid & reserve_window;
      end
      if (issue_fire) begin
        issue_valid <= 1'b0;
      end else if (seq_reserve_valid & seq_reserve_ready) begin
        issue_valid <= 1'b1;
      end
      event_compute <= issue_fire;
    end
  end

endmodule
