module cluster_load
  import prf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n_sync,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  mbist_en,

  input  logic                  ld_valid,
  output logic                  ld_ready,
  input  logic [INDEX_BITS-1:0] ld_dst,
  input  logic [DATA_BITS-1:0]  ld_data,

  input  logic                  write_due,
  input  logic                  write_due_next,
  input  logic [INDEX_BITS-1:0] alu_dst,
  input  logic [DATA_BITS-1:0]  alu_result,

  input  logic                  bist_write,
  input  logic [INDEX_BITS-1:0] bist_index,
  input  logic                  bist_pattern,

  output logic                  load_full,
  output logic                  load_new,

  output logic                  slot_load,
  output logic [INDEX_BITS-1:0] slot_index,
  output logic [DATA_BITS-1:0]  slot_data
);

  logic                  ready_q;
  logic                  accept;
  logic                  load_take;
  logic                  load_full_next;
  logic                  load_clk;
  logic [INDEX_BITS-1:0] load_dst_q;
  logic [DATA_BITS-1:0]  load_data_q;

  // handshake
  assign ld_ready = ready_q & rst_n_sync & ~mbist_en;
  assign accept = ld_valid & ld_ready;

  // an ALU result with a destination takes the slot first
  assign load_take = load_full & ~write_due;
  assign load_full_next = accept | (load_full & write_due);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_full <= 1'b0;
      load_new <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      load_full <= load_full_next;
      load_new <= accept;
      ready_q <= ~(load_full_next & write_due_next) & ~mbist_en;
    end
  end

  // load register, open whenever it is empty or drains at this edge
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_dst_q <= ld_dst;
    load_data_q <= ld_data;
  end

  // write slot request
  assign slot_load = (write_due & ~flush) | load_take | bist_write;

  always_comb begin
    if (write_due) begin
      slot_index = alu_dst;
      slot_data = alu_result;
    end else if (load_full) begin
      slot_index = load_dst_q;
      slot_data = load_data_q;
    end else begin
      slot_index = bist_index;
      slot_data = {DATA_BITS{bist_pattern}};
    end
  end

endmodule
