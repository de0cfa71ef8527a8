// ============================================================================
// cau_ahb_slave.sv : AHB-Lite register slave, fabric clock domain
// ============================================================================
module cau_ahb_slave
  import cau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // Handshake toward cau_regs
  output logic        cross_req,
  output logic [3:0]  cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_ready
);

  // Fabric cycles after a request is withdrawn, by a fabric reset or by an
  // ERROR for a core that is not ready, before the next transfer may start.
  // The core can still acknowledge the withdrawn request, and that
  // acknowledge may stay high for up to five core periods and two crossing
  // delays. Only an acknowledge sample taken four fabric edges after the
  // withdrawal is trusted, or the next transfer can complete on the stale
  // pulse.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    START = 2'd1,
    WAIT  = 2'd2,
    ERROR = 2'd3
  } state_t;

  state_t      state;
  logic [2:0]  settle_count;
  logic        ack_synced;
  logic        core_ready_synced;
  logic [3:0]  phase_addr;
  logic        phase_write;
  logic        address_phase;
  logic        mapped;
  logic        legal;
  logic        crossing_idle;
  logic        start_read;
  logic        start_waiting;
  logic        abort;
  logic        withdraw;
  logic        complete;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // The acknowledge resets to busy, so that a transfer waits for it to be
  // seen low after a fabric reset.
  cau_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cross_ack),
    .sync_out (ack_synced)
  );

  cau_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_ready),
    .sync_out (core_ready_synced)
  );

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  assign address_phase = ahb_sel & ahb_ready & ahb_trans[1];

  always_comb begin
    case (ahb_addr)
      REG_ID,
      REG_CONTROL,
      REG_STATUS,
      REG_MATRIX_BASE_LO,
      REG_MATRIX_BASE_HI,
      REG_CREDITS,
      REG_CAND_COUNT,
      REG_QUERY_COUNT,
      REG_MISS_COUNT,
      REG_COMPUTE_COUNT: mapped = 1'b1;
      default:           mapped = 1'b0;
    endcase
  end

  assign legal = mapped & (ahb_size == 3'd2);

  // --------------------------------------------------------------------------
  // Handshake control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= SETTLE_CYCLES;
    end else if (withdraw) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign crossing_idle = (settle_count == '0) & ~ack_synced;

  // A read starts in its address phase, a write one cycle later with its data
  assign start_read    = (state == IDLE) & address_phase & legal & ~ahb_write & crossing_idle & core_ready_synced;
  assign start_waiting = (state == START) & crossing_idle & core_ready_synced;

  assign abort    = ((state == START) & crossing_idle & ~core_ready_synced) | withdraw;
  assign withdraw = (state == WAIT) & ~core_ready_synced;
  assign complete = (state == WAIT) & core_ready_synced & ack_synced;

  // --------------------------------------------------------------------------
  // Request held toward the core
  // --------------------------------------------------------------------------

  // No reset here. The core may still read these words for a few cycles
  // after a fabric reset withdraws the request, so they must not change.
  always_ff @(posedge clk) begin
    if (start_read) begin
      cross_addr  <= ahb_addr[5:2];
      cross_write <= 1'b0;
    end else if (start_waiting) begin
      cross_addr  <= phase_addr;
      cross_write <= phase_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start_waiting & phase_write) begin
      cross_wdata <= ahb_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
      cross_req    <= 1'b0;
      phase_addr   <= '0;
      phase_write  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_resp <= 1'b0;
          if (address_phase) begin
            phase_addr   <= ahb_addr[5:2];
            phase_write  <= ahb_write;
            ahb_readyout <= 1'b0;
            if (!legal) begin
              state    <= ERROR;
              ahb_resp <= 1'b1;
            end else if (start_read) begin
              state     <= WAIT;
              cross_req <= 1'b1;
            end else begin
              state <= START;
            end
          end
        end

        START: begin
          if (abort) begin
            state    <= ERROR;
            ahb_resp <= 1'b1;
          end else if (start_waiting) begin
            state     <= WAIT;
            cross_req <= 1'b1;
          end
        end

        WAIT: begin
          if (abort) begin
            state     <= ERROR;
            ahb_resp  <= 1'b1;
            cross_req <= 1'b0;
          end else if (complete) begin
            state        <= IDLE;
            ahb_readyout <= 1'b1;
            cross_req    <= 1'b0;
          end
        end

        ERROR: begin
          state        <= IDLE;
          ahb_readyout <= 1'b1;
        end

      endcase
    end
  end

  // Read data is driven only in the last cycle of a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_rdata <= '0;
    end else if (complete & ~cross_write) begin
      ahb_rdata <= cross_rdata;
    end else begin
      ahb_rdata <= '0;
    end
  end

endmodule
