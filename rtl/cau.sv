// ============================================================================
// cau.sv : Rockling-CAU top level
// ============================================================================
module cau
  import cau_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,

  input  logic           cand_valid,
  input  logic [415:0]   cand_data,
  output logic           cand_ready,

  input  logic           query_req_valid,
  input  logic [2:0]     query_req_warp,
  input  logic [3:0]     query_req_field,
  input  logic [31:0]    query_req_mask,
  output logic           query_req_ready,
  output logic           query_rsp_valid,
  output logic [255:0]   query_rsp_data,

  output logic           mem_req_valid,
  output logic [39:0]    mem_req_addr,
  output logic [7:0]     mem_req_tag,
  input  logic           mem_rtn_valid,
  input  logic [7:0]     mem_rtn_tag,
  input  logic [127:0]   mem_rtn_data,
  input  logic           mem_rtn_credit,

  input  logic           fabric_clk,
  input  logic           fabric_rst_n,
  input  logic           ahb_sel,
  input  logic [11:0]    ahb_addr,
  input  logic [1:0]     ahb_trans,
  input  logic           ahb_write,
  input  logic [2:0]     ahb_size,
  input  logic [31:0]    ahb_wdata,
  input  logic           ahb_ready,
  output logic [31:0]    ahb_rdata,
  output logic           ahb_readyout,
  output logic           ahb_resp,

  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------
  // The synchronizer's output falls at the assertion. port_rst_n is its
  // one sampled copy: the readies fall at the edge after it falls, and the
  // core logic takes its reset (rst_n) two edges after that, so no ready is
  // high at an edge at which the logic behind it takes or holds its reset.
  logic sync_rst_n;
  logic port_rst_n;
  logic hold_rst_n;
  logic rst_n;

  cau_reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    port_rst_n <= sync_rst_n;
    hold_rst_n <= port_rst_n;
    rst_n      <= hold_rst_n;
  end

  // ------------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------------
  // fixed-field writes and completions
  logic                fix_valid;
  logic [2:0]          fix_warp;
  logic [4:0]          fix_lane;
  logic [191:0]        fix_data;
  logic                fix_last;
  logic                fix_ready;
  logic [7:0]          done_valid;
  logic [7:0][2:0]     done_warp;
  logic [7:0][4:0]     done_lane;

  // query visibility
  logic [1:0]          qslot_accept;
  logic [1:0]          qslot_active;
  logic [1:0][2:0]     qslot_warp;
  logic [1:0][31:0]    qslot_mask;
  logic [1:0]          qslot_wait;

  // query reads of the banks
  logic                read_window;
  logic [7:0]          read_enable;
  logic [7:0]          read_addr;
  logic [7:0][63:0]    read_data;
  logic                write_urgent;

  // matrix lookup and allocation
  logic                lookup_read;
  logic [31:0]         lookup_instance;
  logic                lookup_hit;
  logic                lookup_hold;
  logic                alloc_valid;
  logic [191:0]        alloc_ray;
  logic [2:0]          alloc_warp;
  logic [4:0]          alloc_lane;
  logic [15:0]         alloc_demand;
  logic                alloc_vertices;
  logic [5:0]          alloc_entry;
  logic [39:0]         alloc_triangle;
  logic                alloc_ready;
  logic [6:0]          alloc_slot;
  logic                vertex_alloc_ready;

  // fills
  logic                fill_request_valid;
  logic [31:0]         fill_request_instance;
  logic [5:0]          fill_request_owner;
  logic                fill_request_wait_valid;
  logic [6:0]          fill_request_wait_slot;
  logic                fill_request_ready;
  logic                fill_write_valid;
  logic [5:0]          fill_write_entry;
  logic [383:0]        fill_write_data;
  logic                fill_write_ready;

  // pending head and issue
  logic                head_fill_wait;
  logic                vertex_head_ready;
  logic [6:0]          issue_pointer;
  logic                pending_empty;
  logic                seq_reserve_valid;
  logic [2:0]          seq_reserve_bank;
  logic                seq_reserve_ready;
  logic                issue_ready;
  logic                issue_valid;
  logic [5:0]          issue_slot;
  logic [2:0]          issue_warp;
  logic [4:0]          issue_lane;
  logic [15:0]         issue_demand;
  logic                issue_vertices;
  logic                issue_fire;
  logic [5:0]          issue_entry;
  logic [383:0]        op_matrix;
  logic [191:0]        op_ray;
  logic [287:0]        op_vertex;

  // sequencer results
  logic                result_valid;
  logic [2:0]          result_warp;
  logic [4:0]          result_lane;
  logic [2:0]          result_word;
  logic [63:0]         result_data;
  logic                result_last;
  logic [5:0]          result_slot;

  // registers and events
  logic                invalidate_start;
  logic                invalidate_done;
  logic [39:0]         matrix_base;
  logic [4:0]          credit_count;
  logic                event_unknown_tag;
  logic                event_credit_overflow;
  logic                event_miss;
  logic                event_compute;
  logic                event_cand_accept;
  logic                event_query_accept;

  // register crossing
  logic                cross_req;
  logic [3:0]          cross_addr;
  logic                cross_write;
  logic [31:0]         cross_wdata;
  logic                cross_ack;
  logic [31:0]         cross_rdata;
  logic                core_ready;

  // ------------------------------------------------------------------
  // Candidate intake
  // ------------------------------------------------------------------
  cau_intake u_intake (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .cand_valid         (cand_valid),
    .cand_data          (cand_data),
    .cand_ready         (cand_ready),
    .fix_valid          (fix_valid),
    .fix_warp           (fix_warp),
    .fix_lane           (fix_lane),
    .fix_data           (fix_data),
    .fix_last           (fix_last),
    .fix_ready          (fix_ready),
    .done_valid         (done_valid),
    .done_warp          (done_warp),
    .done_lane          (done_lane),
    .qslot_accept       (qslot_accept),
    .qslot_active       (qslot_active),
    .qslot_warp         (qslot_warp),
    .qslot_mask         (qslot_mask),
    .qslot_wait         (qslot_wait),
    .lookup_read        (lookup_read),
    .lookup_instance    (lookup_instance),
    .lookup_hit         (lookup_hit),
    .lookup_hold        (lookup_hold),
    .fill_request_ready (fill_request_ready),
    .alloc_valid        (alloc_valid),
    .alloc_ray          (alloc_ray),
    .alloc_warp         (alloc_warp),
    .alloc_lane         (alloc_lane),
    .alloc_demand       (alloc_demand),
    .alloc_vertices     (alloc_vertices),
    .alloc_entry        (alloc_entry),
    .alloc_triangle     (alloc_triangle),
    .alloc_ready        (alloc_ready),
    .vertex_alloc_ready (vertex_alloc_ready),
    .event_cand_accept  (event_cand_accept)
  );

  // ------------------------------------------------------------------
  // Pending-candidate store
  // ------------------------------------------------------------------
  cau_pending u_pending (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_ray         (alloc_ray),
    .alloc_warp        (alloc_warp),
    .alloc_lane        (alloc_lane),
    .alloc_demand      (alloc_demand),
    .alloc_vertices    (alloc_vertices),
    .alloc_entry       (alloc_entry),
    .alloc_ready       (alloc_ready),
    .alloc_slot        (alloc_slot),
    .fix_valid         (fix_valid),
    .fix_last          (fix_last),
    .head_fill_wait    (head_fill_wait),
    .vertex_head_ready (vertex_head_ready),
    .issue_pointer     (issue_pointer),
    .pending_empty     (pending_empty),
    .seq_reserve_valid (seq_reserve_valid),
    .seq_reserve_bank  (seq_reserve_bank),
    .seq_reserve_ready (seq_reserve_ready),
    .issue_ready       (issue_ready),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_warp        (issue_warp),
    .issue_lane        (issue_lane),
    .issue_demand      (issue_demand),
    .issue_vertices    (issue_vertices),
    .op_ray            (op_ray),
    .issue_fire        (issue_fire),
    .issue_entry       (issue_entry),
    .event_compute     (event_compute)
  );

  // ------------------------------------------------------------------
  // Memory port
  // ------------------------------------------------------------------
  cau_mem_port u_mem_port (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .mem_req_valid           (mem_req_valid),
    .mem_req_addr            (mem_req_addr),
    .mem_req_tag             (mem_req_tag),
    .mem_rtn_valid           (mem_rtn_valid),
    .mem_rtn_tag             (mem_rtn_tag),
    .mem_rtn_data            (mem_rtn_data),
    .mem_rtn_credit          (mem_rtn_credit),
    .matrix_base             (matrix_base),
    .credit_count            (credit_count),
    .event_unknown_tag       (event_unknown_tag),
    .event_credit_overflow   (event_credit_overflow),
    .fill_request_valid      (fill_request_valid),
    .fill_request_instance   (fill_request_instance),
    .fill_request_owner      (fill_request_owner),
    .fill_request_wait_valid (fill_request_wait_valid),
    .fill_request_wait_slot  (fill_request_wait_slot),
    .fill_request_ready      (fill_request_ready),
    .fill_write_valid        (fill_write_valid),
    .fill_write_entry        (fill_write_entry),
    .fill_write_data         (fill_write_data),
    .fill_write_ready        (fill_write_ready),
    .alloc_valid             (alloc_valid),
    .alloc_vertices          (alloc_vertices),
    .alloc_triangle          (alloc_triangle),
    .vertex_alloc_ready      (vertex_alloc_ready),
    .issue_pointer           (issue_pointer),
    .head_fill_wait          (head_fill_wait),
    .vertex_head_ready       (vertex_head_ready),
    .issue_fire              (issue_fire),
    .issue_vertices          (issue_vertices),
    .op_vertex               (op_vertex)
  );

  // ------------------------------------------------------------------
  // Matrix cache
  // ------------------------------------------------------------------
  cau_matrix_cache u_matrix_cache (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .lookup_read             (lookup_read),
    .lookup_instance         (lookup_instance),
    .lookup_hit              (lookup_hit),
    .lookup_hold             (lookup_hold),
    .alloc_valid             (alloc_valid),
    .alloc_slot              (alloc_slot),
    .fill_request_valid      (fill_request_valid),
    .fill_request_instance   (fill_request_instance),
    .fill_request_owner      (fill_request_owner),
    .fill_request_wait_valid (fill_request_wait_valid),
    .fill_request_wait_slot  (fill_request_wait_slot),
    .fill_write_valid        (fill_write_valid),
    .fill_write_entry        (fill_write_entry),
    .fill_write_data         (fill_write_data),
    .fill_write_ready        (fill_write_ready),
    .issue_fire              (issue_fire),
    .issue_entry             (issue_entry),
    .issue_pointer           (issue_pointer),
    .op_matrix               (op_matrix),
    .invalidate_start        (invalidate_start),
    .pending_empty           (pending_empty),
    .invalidate_done         (invalidate_done),
    .event_miss              (event_miss)
  );

  // ------------------------------------------------------------------
  // FP32 sequencer
  // ------------------------------------------------------------------
  cau_fp_seq u_fp_seq (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue_ready    (issue_ready),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_warp     (issue_warp),
    .issue_lane     (issue_lane),
    .issue_demand   (issue_demand),
    .issue_vertices (issue_vertices),
    .op_matrix      (op_matrix),
    .op_ray         (op_ray),
    .op_vertex      (op_vertex),
    .result_valid   (result_valid),
    .result_warp    (result_warp),
    .result_lane    (result_lane),
    .result_word    (result_word),
    .result_data    (result_data),
    .result_last    (result_last),
    .result_slot    (result_slot)
  );

  // ------------------------------------------------------------------
  // Attribute store and query port
  // ------------------------------------------------------------------
  // A pair of late-word places is held from the reservation, one cycle
  // ahead of the issue, to the cycle after word 7 enters its bank queue,
  // which is five cycles past the schedule's last cycle when nothing waits.
  localparam int LATE_PAIRS = (cau_fp_schedule_pkg::schedule_last_word(FMA_PIPES) + 5 + INTERVAL - 1) / INTERVAL;

  cau_attr_store #(
    .LATE_PAIRS (LATE_PAIRS)
  ) u_attr_store (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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
    .clk                (core_clk),
    .rst_n              (rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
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
  // Registers and AHB-Lite slave
  // ------------------------------------------------------------------
  cau_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .cross_req             (cross_req),
    .cross_addr            (cross_addr),
    .cross_write           (cross_write),
    .cross_wdata           (cross_wdata),
    .cross_ack             (cross_ack),
    .cross_rdata           (cross_rdata),
    .core_ready            (core_ready),
    .invalidate_start      (invalidate_start),
    .invalidate_done       (invalidate_done),
    .matrix_base           (matrix_base),
    .credit_count          (credit_count),
    .event_unknown_tag     (event_unknown_tag),
    .event_credit_overflow (event_credit_overflow),
    .event_miss            (event_miss),
    .event_compute         (event_compute),
    .event_cand_accept     (event_cand_accept),
    .event_query_accept    (event_query_accept)
  );

  cau_ahb_slave u_ahb_slave (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .cross_req    (cross_req),
    .cross_addr   (cross_addr),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .core_ready   (core_ready)
  );

  // ------------------------------------------------------------------
  // Scan chain ends
  // ------------------------------------------------------------------
  // These flops hold the outputs at zero until scan stitching joins the
  // chain tails to them. Chains 0 to 14 are core_clk, chain 15 fabric_clk.
  logic [14:0] core_chain_end;
  logic        fabric_chain_end;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      core_chain_end <= '0;
    else
      core_chain_end <= core_chain_end;
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      fabric_chain_end <= 1'b0;
    else
      fabric_chain_end <= fabric_chain_end;
  end

  assign scan_out = {fabric_chain_end, core_chain_end};

endmodule
