// ============================================================================
// cau_regs.sv : register file and handshake, core clock domain
// ============================================================================
module cau_regs
  import cau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from cau_ahb_slave
  input  logic        cross_req,
  input  logic [3:0]  cross_addr,
  input  logic        cross_write,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        core_ready,

  // Core
  output logic        invalidate_start,
  input  logic        invalidate_done,
  output logic [39:0] matrix_base,
  input  logic [4:0]  credit_count,
  input  logic        event_unknown_tag,
  input  logic        event_credit_overflow,
  input  logic        event_miss,
  input  logic        event_compute,
  input  logic        event_cand_accept,
  input  logic        event_query_accept
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACCESS = 2'd1,
    ACK    = 2'd2
  } state_t;

  state_t      state;
  logic        req_synced;
  logic        capture;
  logic [3:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        write_enable;
  logic [31:0] read_value;

  logic        invalidate_busy;
  logic        invalidate_request;
  logic [1:0]  status;
  logic [1:0]  status_clear;
  logic [31:0] base_lo;
  logic [7:0]  base_hi;
  logic [31:0] cand_count;
  logic [31:0] query_count;
  logic [31:0] miss_count;
  logic [31:0] compute_count;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // The request resets to busy, so that a request left high across a core
  // reset is never served. The core becomes ready once it has seen it low.
  cau_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cross_req),
    .sync_out (req_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!req_synced) begin
      core_ready <= 1'b1;
    end
  end

  assign capture = core_ready & (state == IDLE) & req_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      cross_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          state     <= ACK;
          cross_ack <= 1'b1;
        end

        // ACK
        default: begin
          if (!req_synced) begin
            state     <= IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request words are sampled only after the synchronized request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_addr  <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else if (capture) begin
      access_addr  <= cross_addr;
      access_write <= cross_write;
      access_wdata <= cross_wdata;
    end
  end

  assign write_enable = (state == ACCESS) & access_write;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (access_addr)
      REG_ID[5:2]:             read_value = {8'd0, 8'(CREDIT_CAPACITY), 4'd0, 4'(FMA_PIPES), REVISION};
      REG_CONTROL[5:2]:        read_value = {31'd0, invalidate_busy};
      REG_STATUS[5:2]:         read_value = {30'd0, status};
      REG_MATRIX_BASE_LO[5:2]: read_value = base_lo;
      REG_MATRIX_BASE_HI[5:2]: read_value = {24'd0, base_hi};
      REG_CREDITS[5:2]:        read_value = {27'd0, credit_count};
      REG_CAND_COUNT[5:2]:     read_value = cand_count;
      REG_QUERY_COUNT[5:2]:    read_value = query_count;
      REG_MISS_COUNT[5:2]:     read_value = miss_count;
      REG_COMPUTE_COUNT[5:2]:  read_value = compute_count;
      default:                 read_value = '0;
    endcase
  end

  // No reset here. The slave may still be capturing this word when a core
  // reset arrives, and it is loaded with every acknowledge anyway.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      cross_rdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // CONTROL and the matrix base
  // --------------------------------------------------------------------------

  assign invalidate_request = write_enable & (access_addr == REG_CONTROL[5:2]) & access_wdata[0] & ~invalidate_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_start <= 1'b0;
      invalidate_busy  <= 1'b0;
    end else begin
      invalidate_start <= invalidate_request;
      if (invalidate_request) begin
        invalidate_busy <= 1'b1;
      end else if (invalidate_done) begin
        invalidate_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_lo <= '0;
      base_hi <= '0;
    end else begin
      if (write_enable & (access_addr == REG_MATRIX_BASE_LO[5:2])) begin
        base_lo <= access_wdata;
      end
      if (write_enable & (access_addr == REG_MATRIX_BASE_HI[5:2])) begin
        base_hi <= access_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_base <= '0;
    end else if (invalidate_done) begin
      matrix_base <= {base_hi, base_lo};
    end
  end

  // --------------------------------------------------------------------------
  // STATUS
  // --------------------------------------------------------------------------

  // An event in the cycle of the clearing write leaves its bit set
  assign status_clear = (write_enable & (access_addr == REG_STATUS[5:2])) ? access_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | {event_credit_overflow, event_unknown_tag};
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_count    <= '0;
      query_count   <= '0;
      miss_count    <= '0;
      compute_count <= '0;
    end else begin
      if (event_cand_accept) begin
        cand_count <= cand_count + 32'd1;
      end
      if (event_query_accept) begin
        query_count <= query_count + 32'd1;
      end
      if (event_miss) begin
        miss_count <= miss_count + 32'd1;
      end
      if (event_compute) begin
        compute_count <= compute_count + 32'd1;
      end
    end
  end

endmodule
