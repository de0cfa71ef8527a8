// ============================================================================
// cau_pkg.sv : Rockling-CAU sizes, field layout and register map
// ============================================================================
package cau_pkg;

  // ------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------
  // Benches at other pipe counts define CAU_FMA_PIPES
`ifdef CAU_FMA_PIPES
  parameter int FMA_PIPES        = `CAU_FMA_PIPES;
`else
  parameter int FMA_PIPES        = 2;
`endif
  parameter int FMA_OPS          = 48;
  parameter int INTERVAL         = FMA_OPS / FMA_PIPES;
  parameter int RETURN_LATENCY   = 64;
  parameter int VERTEX_ENTRIES   = (RETURN_LATENCY + INTERVAL - 1) / INTERVAL + 2;
  parameter int CREDIT_CAPACITY  = 16;
  parameter int PENDING_SLOTS    = 64;
  parameter int MATRIX_ENTRIES   = 64;
  parameter int WARPS            = 8;
  parameter int LANES            = 32;
  parameter int BANKS            = 8;
  parameter logic [7:0] REVISION = 8'h01;

  // ------------------------------------------------------------------
  // Candidate layout, least significant field first
  // ------------------------------------------------------------------
  parameter int CAND_BITS        = 416;
  parameter int CAND_WARP_LSB    = 0;
  parameter int CAND_LANE_LSB    = 3;
  parameter int CAND_T_LSB       = 8;
  parameter int CAND_PRIM_LSB    = 40;
  parameter int CAND_INST_LSB    = 72;
  parameter int CAND_GEOM_LSB    = 104;
  parameter int CAND_CUSTOM_LSB  = 136;
  parameter int CAND_KIND_LSB    = 160;
  parameter int CAND_DEMAND_LSB  = 168;
  parameter int CAND_ORIGIN_LSB  = 184;
  parameter int CAND_DIR_LSB     = 280;
  parameter int CAND_TRI_LSB     = 376;

  // Fields 6 to 15 are computed
  parameter logic [15:0] COMPUTED_FIELDS = 16'hFFC0;

  // ------------------------------------------------------------------
  // Register map (byte addresses)
  // ------------------------------------------------------------------
  parameter logic [11:0] REG_ID             = 12'h000;
  parameter logic [11:0] REG_CONTROL        = 12'h004;
  parameter logic [11:0] REG_STATUS         = 12'h008;
  parameter logic [11:0] REG_MATRIX_BASE_LO = 12'h00C;
  parameter logic [11:0] REG_MATRIX_BASE_HI = 12'h010;
  parameter logic [11:0] REG_CREDITS        = 12'h014;
  parameter logic [11:0] REG_CAND_COUNT     = 12'h020;
  parameter logic [11:0] REG_QUERY_COUNT    = 12'h024;
  parameter logic [11:0] REG_MISS_COUNT     = 12'h028;
  parameter logic [11:0] REG_COMPUTE_COUNT  = 12'h02C;

endpackage
