module top_retire
  import prf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,
  input  logic                                        scan_enable,
  input  logic                                        bist,

  // retirement
  input  logic [WIDTH-1:0]                            ret_valid,
  output logic                                        ret_ready,
  input  logic [WIDTH*ARCH_BITS-1:0]                  ret_arch,
  input  logic [WIDTH*TAG_BITS-1:0]                   ret_new,
  input  logic                                        ret_flush,

  // flush at this edge, and the registered flush after it
  output logic                                        flush_now,
  output logic                                        flush_q,

  // state for the free lists and recovery
  output logic [ARCH_REGS-1:0][TAG_BITS-1:0]          retire_map_next,
  output logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]       freed,
  output logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]       committed_next
);

  logic                                               ready_q;
  logic [WIDTH-1:0]                                   stage_valid;
  logic [WIDTH-1:0][ARCH_BITS-1:0]                    stage_arch;
  logic [WIDTH-1:0][TAG_BITS-1:0]                     stage_new;
  logic [TAG_BITS-1:0]                                retire_map [ARCH_REGS];
  logic [ARCH_REGS-1:0]                               map_write;
  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]              committed;
  logic [WIDTH-1:0][TAG_BITS-1:0]                     previous;
  logic [WIDTH-1:0]                                   last_writer;
  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]              retired;
  logic [WIDTH-1:0][CLUSTERS-1:0]                     freed_bank;
  logic [WIDTH-1:0][BANK_ENTRIES-1:0]                 freed_index;
  logic [WIDTH-1:0][CLUSTERS-1:0]                     retired_bank;
  logic [WIDTH-1:0][BANK_ENTRIES-1:0]                 retired_index;

  // handshake
  assign ret_ready = ready_q & reset_n & ~bist;
  assign flush_now = ret_flush & ret_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      stage_valid <= '0;
      flush_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      stage_valid <= ret_valid & {WIDTH{ret_ready}};
      flush_q <= flush_now;
    end
  end

  always_ff @(posedge clk) begin
    stage_arch <= ret_arch;
    stage_new <= ret_new;
  end

  // each slot frees what the youngest older slot of its register retired, else the map entry
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      logic seen;
      seen = 1'b0;
      previous[j] = retire_map[stage_arch[j]];
      for (int i = j - 1; i >= 0; i--) begin
        if (!seen && stage_valid[i] && stage_arch[i] == stage_arch[j]) begin
          previous[j] = stage_new[i];
          seen = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      last_writer[j] = stage_valid[j];
      for (int k = j + 1; k < WIDTH; k++) begin
        if (stage_valid[k] && stage_arch[k] == stage_arch[j]) begin
          last_writer[j] = 1'b0;
        end
      end
    end
  end

  // retirement map
  always_comb begin
    for (int a = 0; a < ARCH_REGS; a++) begin
      map_write[a] = 1'b0;
      retire_map_next[a] = retire_map[a];
      for (int j = 0; j < WIDTH; j++) begin
        if (last_writer[j] && stage_arch[j] == ARCH_BITS'(a)) begin
          map_write[a] = 1'b1;
          retire_map_next[a] = stage_new[j];
        end
      end
    end
  end

  for (genvar a = 0; a < ARCH_REGS; a++) begin : g_map_row
    logic                 row_clk;
    logic [TAG_BITS-1:0]  row;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (~reset_n | map_write[a]),
      .test_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!reset_n) begin
        row <= TAG_BITS'((a % CLUSTERS) * BANK_ENTRIES + a / CLUSTERS);
      end else begin
        row <= retire_map_next[a];
      end
    end

    assign retire_map[a] = row;
  end

  // tags freed and tags committed, decoded by bank and index
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      for (int b = 0; b < CLUSTERS; b++) begin
        freed_bank[j][b] = stage_valid[j] & (previous[j][TAG_BITS-1:INDEX_BITS] == CLUSTER_BITS'(b));
        retired_bank[j][b] = stage_valid[j] & (stage_new[j][TAG_BITS-1:INDEX_BITS] == CLUSTER_BITS'(b));
      end
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        freed_index[j][i] = previous[j][INDEX_BITS-1:0] == INDEX_BITS'(i);
        retired_index[j][i] = stage_new[j][INDEX_BITS-1:0] == INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < CLUSTERS; b++) begin
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        freed[b][i] = 1'b0;
        retired[b][i] = 1'b0;
        for (int j = 0; j < WIDTH; j++) begin
          freed[b][i] = freed[b][i] | (freed_bank[j][b] & freed_index[j][i]);
          retired[b][i] = retired[b][i] | (retired_bank[j][b] & retired_index[j][i]);
        end
      end
    end
  end

  // committed free vector; a tag retired and freed in one transfer ends free
  assign committed_next = (committed & ~retired) | freed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < CLUSTERS; b++) begin
        for (int i = 0; i < BANK_ENTRIES; i++) begin
          committed[b][i] <= (i * CLUSTERS + b >= ARCH_REGS);
        end
      end
    end else begin
      committed <= committed_next;
    end
  end

endmodule
