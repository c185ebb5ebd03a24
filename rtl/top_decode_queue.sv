module top_decode_queue
  import prf_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_enable,
  input  logic                            bist,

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

  input  logic                            flush,
  input  logic                            pop,

  // oldest group
  output logic                            head_valid,
  output logic [WIDTH-1:0]                head_op_valid,
  output logic [WIDTH-1:0]                head_cfg_valid,
  output logic [WIDTH-1:0]                head_dst_en,
  output logic [WIDTH*ARCH_BITS-1:0]      head_dst,
  output logic [WIDTH-1:0]                head_src1_en,
  output logic [WIDTH*ARCH_BITS-1:0]      head_src1,
  output logic [WIDTH-1:0]                head_src2_en,
  output logic [WIDTH*ARCH_BITS-1:0]      head_src2,
  output logic [WIDTH*UID_BITS-1:0]       head_uid
);

  logic [1:0]                             occupied;
  logic [1:0]                             occupied_next;
  logic                                   read_index;
  logic                                   read_index_next;
  logic                                   write_index;
  logic                                   ready_q;
  logic                                   accept;
  logic                                   push;
  logic [WIDTH-1:0]                       incoming_op;
  logic [WIDTH-1:0]                       incoming_cfg;

  logic [1:0][WIDTH-1:0]                  op_valid;
  logic [1:0][WIDTH-1:0]                  cfg_valid;
  logic [WIDTH-1:0]                       dst_en [2];
  logic [WIDTH-1:0]                       src1_en [2];
  logic [WIDTH-1:0]                       src2_en [2];
  logic [WIDTH*ARCH_BITS-1:0]             dst [2];
  logic [WIDTH*ARCH_BITS-1:0]             src1 [2];
  logic [WIDTH*ARCH_BITS-1:0]             src2 [2];
  logic [WIDTH*UID_BITS-1:0]              uid [2];
  logic [1:0]                             entry_load;

  // handshake
  assign dec_ready = ready_q & reset_n & ~bist;
  assign accept = dec_ready & (|dec_valid);
  assign incoming_cfg = dec_valid & dec_cfg;
  assign incoming_op = dec_valid & ~dec_cfg & ~{WIDTH{flush}};

  // a flushed group keeps its configuration packets, since their writes survive a flush
  assign push = accept & (~flush | (|incoming_cfg));
  assign write_index = occupied[read_index] ? ~read_index : read_index;

  // occupancy
  always_comb begin
    occupied_next = occupied;
    if (pop) begin
      occupied_next[read_index] = 1'b0;
    end
    if (flush) begin
      for (int i = 0; i < 2; i++) begin
        occupied_next[i] = occupied_next[i] & (|cfg_valid[i]);
      end
    end
    if (push) begin
      occupied_next[write_index] = 1'b1;
    end
    read_index_next = occupied_next[read_index] ? read_index : ~read_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
      read_index <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      occupied <= occupied_next;
      read_index <= read_index_next;
      ready_q <= ~(occupied_next[0] & occupied_next[1]);
    end
  end

  // slot valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= '0;
      cfg_valid <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (accept && write_index == 1'(i)) begin
          op_valid[i] <= incoming_op;
          cfg_valid[i] <= incoming_cfg;
        end else if (flush) begin
          op_valid[i] <= '0;
        end
      end
    end
  end

  // operation fields
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                         entry_clk;
    logic [WIDTH-1:0]             entry_dst_en;
    logic [WIDTH*ARCH_BITS-1:0]   entry_dst;
    logic [WIDTH-1:0]             entry_src1_en;
    logic [WIDTH*ARCH_BITS-1:0]   entry_src1;
    logic [WIDTH-1:0]             entry_src2_en;
    logic [WIDTH*ARCH_BITS-1:0]   entry_src2;
    logic [WIDTH*UID_BITS-1:0]    entry_uid;

    assign entry_load[i] = accept & (write_index == 1'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_dst_en <= dec_dst_en;
      entry_dst <= dec_dst;
      entry_src1_en <= dec_src1_en;
      entry_src1 <= dec_src1;
      entry_src2_en <= dec_src2_en;
      entry_src2 <= dec_src2;
      entry_uid <= dec_uid;
    end

    assign dst_en[i] = entry_dst_en;
    assign dst[i] = entry_dst;
    assign src1_en[i] = entry_src1_en;
    assign src1[i] = entry_src1;
    assign src2_en[i] = entry_src2_en;
    assign src2[i] = entry_src2;
    assign uid[i] = entry_uid;
  end

  // head of the queue
  assign head_valid = occupied[read_index];
  assign head_op_valid = op_valid[read_index] & {WIDTH{occupied[read_index]}};
  assign head_cfg_valid = cfg_valid[read_index] & {WIDTH{occupied[read_index]}};
  assign head_dst_en = dst_en[read_index];
  assign head_dst = dst[read_index];
  assign head_src1_en = src1_en[read_index];
  assign head_src1 = src1[read_index];
  assign head_src2_en = src2_en[read_index];
  assign head_src2 = src2[read_index];
  assign head_uid = uid[read_index];

endmodule
