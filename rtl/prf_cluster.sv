module prf_cluster
  import prf_pkg::*;
(
  input  logic                            clk,
  input  logic                            test_clk,
  input  logic                            rst_n,
  input  logic [CLUSTER_BITS-1:0]         cluster_id,
  input  logic                            flush,

  // issue
  input  logic                            iss_valid,
  output logic                            iss_ready,
  input  logic [TAG_BITS-1:0]             iss_src1,
  input  logic [TAG_BITS-1:0]             iss_src2,
  input  logic                            iss_dst_en,
  input  logic [INDEX_BITS-1:0]           iss_dst,
  input  logic [FN_BITS-1:0]              iss_fn,
  input  logic [IMM_BITS-1:0]             iss_imm,
  input  logic                            iss_use_imm,
  input  logic [UID_BITS-1:0]             iss_uid,

  // load return
  input  logic                            ld_valid,
  output logic                            ld_ready,
  input  logic [INDEX_BITS-1:0]           ld_dst,
  input  logic [DATA_BITS-1:0]            ld_data,

  // result bus
  output logic                            res_valid,
  input  logic                            res_ready,
  output logic                            res_dst_en,
  output logic [TAG_BITS-1:0]             res_tag,
  output logic [UID_BITS-1:0]             res_uid,
  output logic [DATA_BITS-1:0]            res_data,

  // read crossbar chains
  input  logic [XBAR_ADDR_WIDTH-1:0]      xbar_e_addr_in,
  output logic [XBAR_ADDR_WIDTH-1:0]      xbar_e_addr_out,
  input  logic [XBAR_ADDR_WIDTH-1:0]      xbar_w_addr_in,
  output logic [XBAR_ADDR_WIDTH-1:0]      xbar_w_addr_out,
  input  logic [XBAR_DATA_WIDTH-1:0]      xbar_e_data_in,
  output logic [XBAR_DATA_WIDTH-1:0]      xbar_e_data_out,
  input  logic [XBAR_DATA_WIDTH-1:0]      xbar_w_data_in,
  output logic [XBAR_DATA_WIDTH-1:0]      xbar_w_data_out,

  // scan and test
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]  scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0]  scan_out,

  // memory BIST
  input  logic                            mbist_en,
  output logic                            mbist_done,
  output logic                            mbist_fail
);

endmodule
