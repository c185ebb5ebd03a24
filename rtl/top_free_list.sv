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

  // find first two, in groups of eight entries
  localparam int GROUP = 8;
  localparam int GROUPS = BANK_ENTRIES / GROUP;

  always_comb begin
    for (int b = 0; b < CLUSTERS; b++) begin
      logic [GROUPS-1:0] group_any;
      logic [GROUPS-1:0] group_two;
      logic [GROUPS-1:0][2:0] group_first;
      logic [GROUPS-1:0][2:0] group_second;
      logic [GROUPS-1:0] first_group;
      logic [GROUPS-1:0] next_group;
      logic first_two;
      logic [2:0] first_group_index;
      logic [2:0] next_group_index;
      logic [2:0] first_low;
      logic [2:0] first_second_low;
      logic [2:0] next_low;

      // within a group
      for (int g = 0; g < GROUPS; g++) begin
        logic [GROUP-1:0] bits;
        logic seen_one;
        logic seen_two;
        bits = free_vector[b][g*GROUP +: GROUP];
        seen_one = 1'b0;
        seen_two = 1'b0;
        group_first[g] = '0;
        group_second[g] = '0;
        for (int k = GROUP - 1; k >= 0; k--) begin
          if (bits[k]) begin
            group_second[g] = group_first[g];
            group_first[g] = 3'(k);
          end
        end
        for (int k = 0; k < GROUP; k++) begin
          seen_two = seen_two | (seen_one & bits[k]);
          seen_one = seen_one | bits[k];
        end
        group_any[g] = seen_one;
        group_two[g] = seen_two;
      end

      // across groups
      first_group = group_any & ~(group_any - GROUPS'(1));
      next_group = (group_any & ~first_group) & ~((group_any & ~first_group) - GROUPS'(1));
      first_two = |(first_group & group_two);
      first_group_index = '0;
      next_group_index = '0;
      first_low = '0;
      first_second_low = '0;
      next_low = '0;
      for (int g = 0; g < GROUPS; g++) begin
        first_group_index = first_group_index | (first_group[g] ? 3'(g) : '0);
        next_group_index = next_group_index | (next_group[g] ? 3'(g) : '0);
        first_low = first_low | (first_group[g] ? group_first[g] : '0);
        first_second_low = first_second_low | (first_group[g] ? group_second[g] : '0);
        next_low = next_low | (next_group[g] ? group_first[g] : '0);
      end
      first_index[b] = {first_group_index, first_low};
      second_index[b] = first_two ? {first_group_index, first_second_low} : {next_group_index, next_low};
      first_valid[b] = |group_any;
      second_valid[b] = first_two | (|next_group);

      // entries to clear, decoded from the indices
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        first_onehot[b][i] = first_valid[b] & (first_index[b] == INDEX_BITS'(i));
        second_onehot[b][i] = second_valid[b] & (second_index[b] == INDEX_BITS'(i));
      end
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

  // free count against the reserve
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
