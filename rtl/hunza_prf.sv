module hunza_prf
  import prf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // decoded operations
  input  logic [WIDTH-1:0]                dec_valid,
  output logic                            dec_ready,
  input  logic [WIDTH-1:0]                dec_cfg,
  input  logic [WIDTH-1:0]                dec_dst_en,
  input  logic [WIDTH*ARCH_BITS-1:0]      dec_dst,
  input  logic [WIDTH-1:0]                dec_src1_en,
  input  logic [WIDTH*ARCH_BITS-1:0]      dec_src1,
  input  logic [WIDTH-1:0]                dec_src2_en,
  input  logic [WIDTH*ARCH_BITS-1:0]      dec_src2,
  input  logic [WIDTH*UID_BITS-1:0]       dec_uid,

  // renamed operations
  output logic [WIDTH-1:0]                ren_valid,
  input  logic                            ren_ready,
  output logic [WIDTH*CLUSTER_BITS-1:0]   ren_cluster,
  output logic [WIDTH-1:0]                ren_dst_en,
  output logic [WIDTH*TAG_BITS-1:0]       ren_dst,
  output logic [WIDTH*TAG_BITS-1:0]       ren_old,
  output logic [WIDTH*TAG_BITS-1:0]       ren_src1,
  output logic [WIDTH*TAG_BITS-1:0]       ren_src2,
  output logic [WIDTH*UID_BITS-1:0]       ren_uid,

  // issue ports, one a cluster
  input  logic [CLUSTERS-1:0]             iss_valid,
  output logic [CLUSTERS-1:0]             iss_ready,
  input  logic [CLUSTERS*TAG_BITS-1:0]    iss_src1,
  input  logic [CLUSTERS*TAG_BITS-1:0]    iss_src2,
  input  logic [CLUSTERS-1:0]             iss_dst_en,
  input  logic [CLUSTERS*INDEX_BITS-1:0]  iss_dst,
  input  logic [CLUSTERS*FN_BITS-1:0]     iss_fn,
  input  logic [CLUSTERS*IMM_BITS-1:0]    iss_imm,
  input  logic [CLUSTERS-1:0]             iss_use_imm,
  input  logic [CLUSTERS*UID_BITS-1:0]    iss_uid,

  // load returns
  input  logic [CLUSTERS-1:0]             ld_valid,
  output logic [CLUSTERS-1:0]             ld_ready,
  input  logic [CLUSTERS*INDEX_BITS-1:0]  ld_dst,
  input  logic [CLUSTERS*DATA_BITS-1:0]   ld_data,

  // result buses
  output logic [CLUSTERS-1:0]             res_valid,
  input  logic [CLUSTERS-1:0]             res_ready,
  output logic [CLUSTERS-1:0]             res_dst_en,
  output logic [CLUSTERS*TAG_BITS-1:0]    res_tag,
  output logic [CLUSTERS*UID_BITS-1:0]    res_uid,
  output logic [CLUSTERS*DATA_BITS-1:0]   res_data,

  // retirement
  input  logic [WIDTH-1:0]                ret_valid,
  output logic                            ret_ready,
  input  logic [WIDTH*ARCH_BITS-1:0]      ret_arch,
  input  logic [WIDTH*TAG_BITS-1:0]       ret_new,
  input  logic                            ret_flush,

  // scan and test
  input  logic                            test_clk_g0,
  input  logic                            test_clk_g1,
  input  logic                            test_clk_g2,
  input  logic                            test_clk_g3,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out,

  // memory BIST
  input  logic                            mbist_en,
  output logic                            mbist_done,
  output logic [CLUSTERS-1:0]             mbist_fail
);

endmodule
