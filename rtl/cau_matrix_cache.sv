// ============================================================================
// cau_matrix_cache.sv : matrix tags, reader records and data macros
// ============================================================================
module cau_matrix_cache
  import cau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Tag lookup from the intake
  input  logic         lookup_read,
  input  logic [31:0]  lookup_instance,
  output logic         lookup_hit,
  output logic         lookup_hold,
  input  logic         alloc_valid,
  input  logic [6:0]   alloc_slot,

  // Fill requests to the memory port
  output logic         fill_request_valid,
  output logic [31:0]  fill_request_instance,
  output logic [5:0]   fill_request_owner,
  output logic         fill_request_wait_valid,
  output logic [6:0]   fill_request_wait_slot,

  // Fill writes from the memory port
  input  logic         fill_write_valid,
  input  logic [5:0]   fill_write_entry,
  input  logic [383:0] fill_write_data,
  output logic         fill_write_ready,

  // Matrix read at issue
  input  logic         issue_fire,
  input  logic [5:0]   issue_entry,
  input  logic [6:0]   issue_pointer,
  output logic [383:0] op_matrix,

  // Invalidate
  input  logic         invalidate_start,
  input  logic         pending_empty,
  output logic         invalidate_done,

  output logic         event_miss
);

  // ==========================================================================
  // Tag array and valid bits
  // ==========================================================================
  logic [5:0]                     lookup_entry;
  logic [MATRIX_ENTRIES-1:0]      valid;
  logic [27:0]                    tag_rdata;
  logic                           tag_write;
  logic                           tag_compare;

  assign lookup_entry = lookup_instance[5:0];

  // The compare is registered and held until the head leaves. It is cleared
  // with the valid bits, so a head that looked up before an invalidate misses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_compare <= 1'b0;
      lookup_hit  <= 1'b0;
    end else begin
      tag_compare <= lookup_read;
      if (invalidate_done) begin
        lookup_hit <= 1'b0;
      end else if (tag_compare) begin
        lookup_hit <= valid[lookup_entry] & (tag_rdata[25:0] == lookup_instance[31:6]);
      end
    end
  end

  // A miss rewrites the tag at the edge that allocates its slot
  assign tag_write          = alloc_valid & ~lookup_hit;
  assign fill_request_valid = tag_write;

  cau_sram_64x28 u_tag_array (
    .clk   (clk),
    .ce    (lookup_read | tag_write),
    .we    (tag_write),
    .addr  (lookup_entry),
    .wdata ({2'b00, lookup_instance[31:6]}),
    .rdata (tag_rdata)
  );

  // ==========================================================================
  // Youngest pending reader of each entry
  // ==========================================================================
  logic [6:0]                     reader_slot [MATRIX_ENTRIES];
  logic [MATRIX_ENTRIES-1:0]      reader_valid;
  logic [MATRIX_ENTRIES-1:0]      reader_set;
  logic [MATRIX_ENTRIES-1:0]      reader_read;

  always_comb begin
    for (int e = 0; e < MATRIX_ENTRIES; e++) begin
      reader_set[e]  = alloc_valid & (lookup_entry == 6'(e));
      reader_read[e] = issue_fire
                     & (issue_entry == 6'(e))
                     & (reader_slot[e][5:0] == issue_pointer[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_valid <= '0;
    end else begin
      reader_valid <= reader_set | (reader_valid & ~reader_read);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MATRIX_ENTRIES; e++) begin
      if (reader_set[e]) begin
        reader_slot[e] <= alloc_slot;
      end
    end
  end

  assign fill_request_instance   = lookup_instance;
  assign fill_request_owner      = alloc_slot[5:0];
  assign fill_request_wait_valid = reader_valid[lookup_entry];
  assign fill_request_wait_slot  = reader_slot[lookup_entry];

  // ==========================================================================
  // Invalidate
  // ==========================================================================
  logic invalidating;

  assign lookup_hold     = invalidating;
  assign invalidate_done = invalidating & pending_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidating <= 1'b0;
      valid        <= '0;
      event_miss   <= 1'b0;
    end else begin
      if (invalidate_done) begin
        invalidating <= 1'b0;
      end else if (invalidate_start) begin
        invalidating <= 1'b1;
      end
      for (int e = 0; e < MATRIX_ENTRIES; e++) begin
        if (invalidate_done) begin
          valid[e] <= 1'b0;
        end else if (tag_write & (lookup_entry == 6'(e))) begin
          valid[e] <= 1'b1;
        end
      end
      event_miss <= tag_write;
    end
  end

  // ==========================================================================
  // Matrix data macros
  // ==========================================================================
  logic         data_ce;
  logic         data_we;
  logic [5:0]   data_addr;
  logic [255:0] rows_01_rdata;
  logic [255:0] row_2_rdata;

  // The issue read has the port, a fill write waits a cycle
  assign fill_write_ready = ~issue_fire;
  assign data_ce          = issue_fire | fill_write_valid;
  assign data_we          = fill_write_valid & ~issue_fire;
  assign data_addr        = issue_fire ? issue_entry : fill_write_entry;

  cau_sram_64x256 u_rows_01 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (fill_write_data[255:0]),
    .rdata (rows_01_rdata)
  );

  cau_sram_64x256 u_row_2 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata ({128'd0, fill_write_data[383:256]}),
    .rdata (row_2_rdata)
  );

  assign op_matrix = {row_2_rdata[127:0], rows_01_rdata};

endmodule
