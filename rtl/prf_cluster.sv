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

  logic                                  core_clk;
  logic                                  rst_n_sync;
  logic                                  rst;

  logic [1:0][XBAR_ADDR_BITS-1:0]        east_address;
  logic [1:0][XBAR_ADDR_BITS-1:0]        west_address;
  logic [1:0][XBAR_ADDR_BITS-1:0]        bank_address;
  logic                                  execute_valid;
  logic                                  execute_dst_en;
  logic [INDEX_BITS-1:0]                 execute_dst;
  logic                                  execute_subtract;
  logic                                  execute_select_sum;
  logic                                  execute_select_logic;
  logic                                  execute_select_shift;
  logic                                  execute_shift_left;
  logic                                  execute_shift_arithmetic;
  logic [3:0]                            execute_logic_table;
  logic [3:0]                            execute_compare;
  logic [IMM_BITS-1:0]                   gather_imm;
  logic                                  gather_use_imm;
  logic [5:0]                            shift_amount;
  logic [UID_BITS-1:0]                   execute_uid;
  logic                                  write_due;
  logic                                  write_due_next;

  logic [READ_PORTS-1:0][XBAR_ADDR_BITS-1:0] port_address;
  logic [READ_PORTS-1:0][DATA_BITS-1:0]  read_data;
  logic [DATA_BITS-1:0]                  operand_a;
  logic [DATA_BITS-1:0]                  operand_b;
  logic [DATA_BITS-1:0]                  alu_result;

  logic                                  load_full;
  logic                                  load_new;
  logic                                  slot_load;
  logic [INDEX_BITS-1:0]                 slot_index;
  logic [DATA_BITS-1:0]                  slot_data;
  logic                                  result_pop;

  logic                                  bist_active;
  logic                                  bist_read;
  logic                                  bist_write;
  logic [INDEX_BITS-1:0]                 bist_index;
  logic                                  bist_pattern;

  logic                                  unused_scan;

  // clock and reset
  clock_mux u_clock_mux (
    .clk_func    (clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // issue
  cluster_issue u_issue (
    .clk             (core_clk),
    .rst             (rst),
    .rst_n_sync      (rst_n_sync),
    .cluster_id      (cluster_id),
    .flush           (flush),
    .mbist_en        (mbist_en),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_src1        (iss_src1),
    .iss_src2        (iss_src2),
    .iss_dst_en      (iss_dst_en),
    .iss_dst         (iss_dst),
    .iss_fn          (iss_fn),
    .iss_imm         (iss_imm),
    .iss_use_imm     (iss_use_imm),
    .iss_uid         (iss_uid),
    .result_pop      (result_pop),
    .load_full       (load_full),
    .load_new        (load_new),
    .east_address    (east_address),
    .west_address    (west_address),
    .bank_address    (bank_address),
    .execute_valid   (execute_valid),
    .execute_dst_en  (execute_dst_en),
    .execute_dst     (execute_dst),
    .execute_subtract         (execute_subtract),
    .execute_select_sum       (execute_select_sum),
    .execute_select_logic     (execute_select_logic),
    .execute_select_shift     (execute_select_shift),
    .execute_shift_left       (execute_shift_left),
    .execute_shift_arithmetic (execute_shift_arithmetic),
    .execute_logic_table      (execute_logic_table),
    .execute_compare          (execute_compare),
    .gather_imm      (gather_imm),
    .gather_use_imm  (gather_use_imm),
    .execute_uid     (execute_uid),
    .write_due       (write_due),
    .write_due_next  (write_due_next)
  );

  // address chains
  cluster_address_chain u_address_chain (
    .east_address (east_address),
    .west_address (west_address),
    .bank_address (bank_address),
    .east_in      (xbar_e_addr_in),
    .east_out     (xbar_e_addr_out),
    .west_in      (xbar_w_addr_in),
    .west_out     (xbar_w_addr_out),
    .port_address (port_address)
  );

  // bank
  cluster_bank u_bank (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cluster_id   (cluster_id),
    .port_address (port_address),
    .slot_load    (slot_load),
    .slot_index   (slot_index),
    .slot_data    (slot_data),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_index   (bist_index),
    .read_data    (read_data)
  );

  // data chains and operand gather
  cluster_data_chain u_data_chain (
    .clk         (core_clk),
    .read_data   (read_data),
    .east_in     (xbar_e_data_in),
    .east_out    (xbar_e_data_out),
    .west_in     (xbar_w_data_in),
    .west_out    (xbar_w_data_out)
  );

  cluster_gather u_gather (
    .clk          (core_clk),
    .imm          (gather_imm),
    .use_imm      (gather_use_imm),
    .own_data     (read_data[1:0]),
    .east_in      (xbar_e_data_in[2*DATA_BITS-1:0]),
    .west_in      (xbar_w_data_in[2*DATA_BITS-1:0]),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .shift_amount (shift_amount)
  );

  // execute
  cluster_alu u_alu (
    .subtract         (execute_subtract),
    .select_sum       (execute_select_sum),
    .select_logic     (execute_select_logic),
    .select_shift     (execute_select_shift),
    .shift_left       (execute_shift_left),
    .shift_arithmetic (execute_shift_arithmetic),
    .logic_table      (execute_logic_table),
    .compare          (execute_compare),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .shift_amount     (shift_amount),
    .result           (alu_result)
  );

  // load return and write slot arbitration
  cluster_load u_load (
    .clk            (core_clk),
    .rst            (rst),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .flush          (flush),
    .mbist_en       (mbist_en),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_dst         (ld_dst),
    .ld_data        (ld_data),
    .write_due      (write_due),
    .write_due_next (write_due_next),
    .alu_dst        (execute_dst),
    .alu_result     (alu_result),
    .bist_write     (bist_write),
    .bist_index     (bist_index),
    .bist_pattern   (bist_pattern),
    .load_full      (load_full),
    .load_new       (load_new),
    .slot_load      (slot_load),
    .slot_index     (slot_index),
    .slot_data      (slot_data)
  );

  // result bus
  cluster_result_queue u_result_queue (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .flush       (flush),
    .cluster_id  (cluster_id),
    .push_valid  (execute_valid),
    .push_dst_en (execute_dst_en),
    .push_dst    (execute_dst),
    .push_uid    (execute_uid),
    .push_data   (alu_result),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_dst_en  (res_dst_en),
    .res_tag     (res_tag),
    .res_uid     (res_uid),
    .res_data    (res_data),
    .pop         (result_pop)
  );

  // memory BIST
  cluster_mbist u_mbist (
    .clk          (core_clk),
    .rst          (rst),
    .mbist_en     (mbist_en),
    .read_data    (read_data),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_index   (bist_index),
    .bist_pattern (bist_pattern),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

endmodule
