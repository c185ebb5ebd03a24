module top_config
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  // packets of the group leaving R1
  input  logic                                    advance,
  input  logic [WIDTH-1:0]                        cfg_valid,
  input  logic [WIDTH-1:0][ARCH_BITS-1:0]         cfg_address,
  input  logic [WIDTH-1:0][UID_BITS-1:0]          cfg_data,

  // settings
  output logic [CLUSTERS-1:0]                     enable,
  output logic                                    policy_next,
  output logic [CLUSTERS-1:0][INDEX_BITS-1:0]     reserve_applied,
  output logic [CLUSTER_BITS-1:0]                 spare_cluster
);

  logic [CLUSTERS-1:0]                            enable_next;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]            reserve;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]            reserve_next;
  logic [CLUSTER_BITS-1:0]                        spare_next;
  logic                                           policy;

  // packets of one group apply in slot order
  always_comb begin
    enable_next = enable;
    policy_next = policy;
    reserve_next = reserve;
    for (int j = 0; j < WIDTH; j++) begin
      logic [CLUSTER_BITS+1:0] enabled_count;
      enabled_count = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        enabled_count = enabled_count + (CLUSTER_BITS + 2)'(cfg_data[j][c]);
      end
      if (cfg_valid[j] && cfg_address[j] == CFG_CLUSTER_MASK && enabled_count >= 3) begin
        enable_next = cfg_data[j][CLUSTERS-1:0];
      end
      if (cfg_valid[j] && cfg_address[j] == CFG_STEER_POLICY) begin
        policy_next = cfg_data[j][0];
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (cfg_valid[j] && cfg_address[j] == CFG_RESERVE_BASE + ARCH_BITS'(c)) begin
          reserve_next[c] = cfg_data[j][INDEX_BITS-1:0];
        end
      end
    end
  end

  // the free list judges the next group against the reserve that it will see
  assign reserve_applied = advance ? reserve_next : reserve;

  // cluster for operations without a destination, moved on each group among the enabled ones
  always_comb begin
    logic found;
    found = 1'b0;
    spare_next = spare_cluster;
    for (int k = 1; k <= CLUSTERS; k++) begin
      logic [CLUSTER_BITS:0] candidate;
      candidate = (CLUSTER_BITS + 1)'(spare_cluster) + (CLUSTER_BITS + 1)'(k);
      if (candidate >= (CLUSTER_BITS + 1)'(CLUSTERS)) begin
        candidate = candidate - (CLUSTER_BITS + 1)'(CLUSTERS);
      end
      if (!found && enable_next[candidate[CLUSTER_BITS-1:0]]) begin
        spare_next = candidate[CLUSTER_BITS-1:0];
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= '1;
      policy <= 1'b0;
      reserve <= '0;
      spare_cluster <= '0;
    end else if (advance) begin
      enable <= enable_next;
      policy <= policy_next;
      reserve <= reserve_next;
      spare_cluster <= spare_next;
    end
  end

endmodule
