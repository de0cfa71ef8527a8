// ============================================================================
// cau_gate_dut.svh : port signals and the netlist under test
// ============================================================================
logic           core_clk;
logic           core_rst_n;
logic           cand_valid;
logic [415:0]   cand_data;
wire            cand_ready;
logic           query_req_valid;
logic [2:0]     query_req_warp;
logic [3:0]     query_req_field;
logic [31:0]    query_req_mask;
wire            query_req_ready;
wire            query_rsp_valid;
wire  [255:0]   query_rsp_data;
wire            mem_req_valid;
wire  [39:0]    mem_req_addr;
wire  [7:0]     mem_req_tag;
logic           mem_rtn_valid;
logic [7:0]     mem_rtn_tag;
logic [127:0]   mem_rtn_data;
logic           mem_rtn_credit;
logic           fabric_clk;
logic           fabric_rst_n;
logic           ahb_sel;
logic [11:0]    ahb_addr;
logic [1:0]     ahb_trans;
logic           ahb_write;
logic [2:0]     ahb_size;
logic [31:0]    ahb_wdata;
logic           ahb_ready;
wire  [31:0]    ahb_rdata;
wire            ahb_readyout;
wire            ahb_resp;
logic           scan_en;
logic [15:0]    scan_in;
wire  [15:0]    scan_out;

cau dut (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .cand_valid      (cand_valid),
  .cand_data       (cand_data),
  .cand_ready      (cand_ready),
  .query_req_valid (query_req_valid),
  .query_req_warp  (query_req_warp),
  .query_req_field (query_req_field),
  .query_req_mask  (query_req_mask),
  .query_req_ready (query_req_ready),
  .query_rsp_valid (query_rsp_valid),
  .query_rsp_data  (query_rsp_data),
  .mem_req_valid   (mem_req_valid),
  .mem_req_addr    (mem_req_addr),
  .mem_req_tag     (mem_req_tag),
  .mem_rtn_valid   (mem_rtn_valid),
  .mem_rtn_tag     (mem_rtn_tag),
  .mem_rtn_data    (mem_rtn_data),
  .mem_rtn_credit  (mem_rtn_credit),
  .fabric_clk      (fabric_clk),
  .fabric_rst_n    (fabric_rst_n),
  .ahb_sel         (ahb_sel),
  .ahb_addr        (ahb_addr),
  .ahb_trans       (ahb_trans),
  .ahb_write       (ahb_write),
  .ahb_size        (ahb_size),
  .ahb_wdata       (ahb_wdata),
  .ahb_ready       (ahb_ready),
  .ahb_rdata       (ahb_rdata),
  .ahb_readyout    (ahb_readyout),
  .ahb_resp        (ahb_resp),
  .scan_en         (scan_en),
  .scan_in         (scan_in),
  .scan_out        (scan_out)
);
