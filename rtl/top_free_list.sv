module top_free_list
  import prf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,

  // allocation
  input  logic [CLUSTERS-1:0]                         take0,
  input  logic [CLUSTERS-1:0]                         take1,
  output logic [CLUSTERS-1:0]                         head_valid0,
  output logic [CLUSTERS-1:0]                         head_valid1,
  output logic [CLUSTERS-1:0][INDEX_BITS-1:0]         head_index0,
  output logic [CLUSTERS-1:0][INDEX_BITS-1:0]         head_index1,

  // retirement and recovery
  input  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]       freed,
  input  logic                                        flush_q,
  input  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]       committed_next,

  // reserve preference
  input  logic [CLUSTERS-1:0][INDEX_BITS-1:0]         reserve,
  output logic [CLUSTERS-1:0]                         lean
);

  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]              free_vector;
  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]              free_vector_next;
  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]              first_onehot;
  logic [CLUSTERS-1:0][BANK_ENTRIES-1:0]              second_onehot;
  logic [CLUSTERS-1:0]                                first_valid;
  logic [CLUSTERS-1:0]                                second_valid;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]                first_index;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]                second_index;
  logic [CLUSTERS-1:0]                                keep0;
  logic [CLUSTERS-1:0]                                keep1;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]                keep_index0;
  logic [CLUSTERS-1:0]                                use_first;
  logic [CLUSTERS-1:0]                                use_second;
  logic [CLUSTERS-1:0][INDEX_BITS:0]                  free_count;

  // find first two
  always_comb begin
    for (int b = 0; b < CLUSTERS; b++) begin
      logic any_below;
      logic two_below;
      any_below = 1'b0;
      two_below = 1'b0;
      first_index[b] = '0;
      second_index[b] = '0;
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        first_onehot[b][i] = free_vector[b][i] & ~any_below;
        second_onehot[b][i] = free_vector[b][i] & any_below & ~two_below;
        two_below = two_below | (any_below & free_vector[b][i]);
        any_below = any_below | free_vector[b][i];
        first_index[b] = first_index[b] | (first_onehot[b][i] ? INDEX_BITS'(i) : '0);
        second_index[b] = second_index[b] | (second_onehot[b][i] ? INDEX_BITS'(i) : '0);
      end
      first_valid[b] = any_below;
      second_valid[b] = two_below;
    end
  end

  // head refill
  always_comb begin
    for (int b = 0; b < CLUSTERS; b++) begin
      keep0[b] = take0[b] ? (head_valid1[b] & ~take1[b]) : head_valid0[b];
      keep1[b] = ~take0[b] & head_valid1[b];
      keep_index0[b] = take0[b] ? head_index1[b] : head_index0[b];
      use_first[b] = first_valid[b] & ~keep1[b];
      use_second[b] = second_valid[b] & ~keep0[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush_q) begin
      head_valid0 <= '0;
      head_valid1 <= '0;
    end else begin
      for (int b = 0; b < CLUSTERS; b++) begin
        head_valid0[b] <= keep0[b] | first_valid[b];
        head_valid1[b] <= keep1[b] | (keep0[b] ? first_valid[b] : second_valid[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < CLUSTERS; b++) begin
      head_index0[b] <= keep0[b] ? keep_index0[b] : first_index[b];
      head_index1[b] <= keep1[b] ? head_index1[b] : (keep0[b] ? first_index[b] : second_index[b]);
    end
  end

  // allocate and clear in one cycle
  always_comb begin
    for (int b = 0; b < CLUSTERS; b++) begin
      free_vector_next[b] = free_vector[b];
      free_vector_next[b] = free_vector_next[b] & ~(use_first[b] ? first_onehot[b] : '0);
      free_vector_next[b] = free_vector_next[b] & ~(use_second[b] ? second_onehot[b] : '0);
      free_vector_next[b] = free_vector_next[b] | freed[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < CLUSTERS; b++) begin
        for (int i = 0; i < BANK_ENTRIES; i++) begin
          free_vector[b][i] <= (i * CLUSTERS + b >= ARCH_REGS);
        end
      end
    end else if (flush_q) begin
      free_vector <= committed_next;
    end else begin
      free_vector <= free_vector_next;
    end
  end

  // the reserve check may lag by a cycle, since the reserve is only a preference
  always_comb begin
    for (int b = 0; b < CLUSTERS; b++) begin
      free_count[b] = (INDEX_BITS + 1)'(head_valid0[b]) + (INDEX_BITS + 1)'(head_valid1[b]);
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        free_count[b] = free_count[b] + (INDEX_BITS + 1)'(free_vector[b][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lean <= '0;
    end else begin
      for (int b = 0; b < CLUSTERS; b++) begin
        lean[b] <= free_count[b] <= {1'b0, reserve[b]};
      end
    end
  end

endmodule
