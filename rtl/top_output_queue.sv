module top_output_queue
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_enable,
  input  logic                                    flush_now,

  // renamed group from R1
  output logic                                    space,
  input  logic                                    write,
  input  logic [WIDTH-1:0]                        in_valid,
  input  logic [WIDTH-1:0][CLUSTER_BITS-1:0]      in_cluster,
  input  logic [WIDTH-1:0]                        in_dst_en,
  input  logic [WIDTH-1:0][TAG_BITS-1:0]          in_dst,
  input  logic [WIDTH-1:0][TAG_BITS-1:0]          in_old,
  input  logic [WIDTH-1:0][TAG_BITS-1:0]          in_src1,
  input  logic [WIDTH-1:0][TAG_BITS-1:0]          in_src2,
  input  logic [WIDTH-1:0][UID_BITS-1:0]          in_uid,

  // renamed operations
  output logic [WIDTH-1:0]                        ren_valid,
  input  logic                                    ren_ready,
  output logic [WIDTH*CLUSTER_BITS-1:0]           ren_cluster,
  output logic [WIDTH-1:0]                        ren_dst_en,
  output logic [WIDTH*TAG_BITS-1:0]               ren_dst,
  output logic [WIDTH*TAG_BITS-1:0]               ren_old,
  output logic [WIDTH*TAG_BITS-1:0]               ren_src1,
  output logic [WIDTH*TAG_BITS-1:0]               ren_src2,
  output logic [WIDTH*UID_BITS-1:0]               ren_uid
);

  logic [1:0]                                     count;
  logic                                           read_index;
  logic                                           write_index;
  logic                                           leave;
  logic [1:0][WIDTH-1:0]                          valid;
  logic [WIDTH-1:0][CLUSTER_BITS-1:0]             cluster [2];
  logic [WIDTH-1:0]                               dst_en [2];
  logic [WIDTH-1:0][TAG_BITS-1:0]                 dst [2];
  logic [WIDTH-1:0][TAG_BITS-1:0]                 old [2];
  logic [WIDTH-1:0][TAG_BITS-1:0]                 src1 [2];
  logic [WIDTH-1:0][TAG_BITS-1:0]                 src2 [2];
  logic [WIDTH-1:0][UID_BITS-1:0]                 uid [2];

  // ren_ready only moves the read side, and space is registered state alone
  assign space = ~count[1];
  assign write_index = (count == 2'd0) ? read_index : ~read_index;
  assign leave = ren_ready & (|ren_valid);

  always_ff @(posedge clk) begin
    if (!reset_n || flush_now) begin
      count <= '0;
      valid <= '0;
    end else begin
      count <= count + 2'(write) - 2'(leave);
      for (int e = 0; e < 2; e++) begin
        if (write && write_index == 1'(e)) begin
          valid[e] <= in_valid;
        end else if (leave && read_index == 1'(e)) begin
          valid[e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= 1'b0;
    end else if (leave) begin
      read_index <= ~read_index;
    end
  end

  // an entry with no group may load at any edge, so its gate needs no late enable
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                                 entry_clk;
    logic [WIDTH-1:0][CLUSTER_BITS-1:0]   entry_cluster;
    logic [WIDTH-1:0]                     entry_dst_en;
    logic [WIDTH-1:0][TAG_BITS-1:0]       entry_dst;
    logic [WIDTH-1:0][TAG_BITS-1:0]       entry_old;
    logic [WIDTH-1:0][TAG_BITS-1:0]       entry_src1;
    logic [WIDTH-1:0][TAG_BITS-1:0]       entry_src2;
    logic [WIDTH-1:0][UID_BITS-1:0]       entry_uid;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (space & (write_index == 1'(e))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_cluster <= in_cluster;
      entry_dst_en <= in_dst_en;
      entry_dst <= in_dst;
      entry_old <= in_old;
      entry_src1 <= in_src1;
      entry_src2 <= in_src2;
      entry_uid <= in_uid;
    end

    assign cluster[e] = entry_cluster;
    assign dst_en[e] = entry_dst_en;
    assign dst[e] = entry_dst;
    assign old[e] = entry_old;
    assign src1[e] = entry_src1;
    assign src2[e] = entry_src2;
    assign uid[e] = entry_uid;
  end

  assign ren_valid = valid[read_index];
  assign ren_cluster = cluster[read_index];
  assign ren_dst_en = dst_en[read_index];
  assign ren_dst = dst[read_index];
  assign ren_old = old[read_index];
  assign ren_src1 = src1[read_index];
  assign ren_src2 = src2[read_index];
  assign ren_uid = uid[read_index];

endmodule
