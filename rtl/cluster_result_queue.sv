module cluster_result_queue
  import prf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic [CLUSTER_BITS-1:0] cluster_id,

  input  logic                    push_valid,
  input  logic                    push_dst_en,
  input  logic [INDEX_BITS-1:0]   push_dst,
  input  logic [UID_BITS-1:0]     push_uid,
  input  logic [DATA_BITS-1:0]    push_data,

  output logic                    res_valid,
  input  logic                    res_ready,
  output logic                    res_dst_en,
  output logic [TAG_BITS-1:0]     res_tag,
  output logic [UID_BITS-1:0]     res_uid,
  output logic [DATA_BITS-1:0]    res_data,

  output logic                    pop
);

  localparam int DEPTH = RESULT_QUEUE_DEPTH;
  localparam int COUNT_BITS = 4;

  logic                  push;
  logic                  occupied_q;
  logic [DEPTH-1:0]      head_q;
  logic [DEPTH-1:0]      head_data_q;
  logic [DEPTH-1:0]      tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;

  logic [DEPTH-1:0]                 head_dst_en;
  logic [DEPTH-1:0][INDEX_BITS-1:0] head_dst;
  logic [DEPTH-1:0][UID_BITS-1:0]   head_uid;
  logic [DEPTH-1:0][DATA_BITS-1:0]  head_data;

  // handshakes, with no result taken in the flush cycle
  // The top holds res_valid low in that cycle, so that flush reaches no output of the partition.
  assign push = push_valid & ~flush;
  assign res_valid = occupied_q;
  assign pop = occupied_q & ~flush & res_ready;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (!push && pop) begin
      count_next = count_q - 1'b1;
    end
  end

  // pointers, one-hot
  // The data select has its own copy of the head, which halves the load on the path to res_data.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_q <= DEPTH'(1);
      head_data_q <= DEPTH'(1);
      tail_q <= DEPTH'(1);
      count_q <= '0;
      occupied_q <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
      end
      if (pop) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
        head_data_q <= {head_data_q[DEPTH-2:0], head_data_q[DEPTH-1]};
      end
      count_q <= count_next;
      occupied_q <= count_next != '0;
    end
  end

  // entries
  // An entry is written at the tail whatever the flush, and counted only on a push.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic                  entry_clk;
    logic                  entry_dst_en;
    logic [INDEX_BITS-1:0] entry_dst;
    logic [UID_BITS-1:0]   entry_uid;
    logic [DATA_BITS-1:0]  entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push_valid & tail_q[e]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // the fields that qualify a result clear in reset, so the bus is never unknown
    always_ff @(posedge entry_clk) begin
      entry_dst_en <= push_dst_en & ~rst;
      entry_dst <= push_dst & {INDEX_BITS{~rst}};
      entry_uid <= push_uid & {UID_BITS{~rst}};
      entry_data <= push_data;
    end

    assign head_dst_en[e] = entry_dst_en & head_q[e];
    assign head_dst[e] = entry_dst & {INDEX_BITS{head_q[e]}};
    assign head_uid[e] = entry_uid & {UID_BITS{head_q[e]}};
    assign head_data[e] = entry_data & {DATA_BITS{head_data_q[e]}};
  end

  // head select
  always_comb begin
    res_dst_en = |head_dst_en;
    res_tag = {cluster_id, INDEX_BITS'(0)};
    res_uid = '0;
    res_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      res_tag[INDEX_BITS-1:0] = res_tag[INDEX_BITS-1:0] | head_dst[e];
      res_uid = res_uid | head_uid[e];
      res_data = res_data | head_data[e];
    end
  end

  // the credit in the issue unit keeps the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count_q == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
