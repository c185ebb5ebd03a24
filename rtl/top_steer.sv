module top_steer
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  // bank heads and settings
  input  logic [CLUSTERS-1:0]                     head_valid0,
  input  logic [CLUSTERS-1:0]                     head_valid1,
  input  logic [CLUSTERS-1:0][INDEX_BITS-1:0]     head_index0,
  input  logic [CLUSTERS-1:0][INDEX_BITS-1:0]     head_index1,
  input  logic [CLUSTERS-1:0]                     lean,
  input  logic [CLUSTERS-1:0]                     enable,
  input  logic                                    policy,

  // group in R1
  input  logic [WIDTH-1:0]                        allocate,
  input  logic [WIDTH-1:0][2:0]                   ordinal,
  input  logic [2:0]                              allocate_count,
  input  logic                                    advance,
  output logic                                    can_allocate,
  output logic [WIDTH-1:0][TAG_BITS-1:0]          new_tag,

  // heads taken at this edge
  output logic [CLUSTERS-1:0]                     take0,
  output logic [CLUSTERS-1:0]                     take1
);

  // tiers in search order: entry 0 then entry 1 of banks over their reserve, then the lean banks
  localparam int TIERS = 4;

  function automatic logic [2:0] saturate_add(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // value[(r + v) % CLUSTERS] lands on r for start bank v
  function automatic logic [CLUSTERS-1:0] rotate(input logic [CLUSTERS-1:0] value, input logic [CLUSTERS-1:0] by);
    logic [CLUSTERS-1:0] result;
    result = '0;
    for (int r = 0; r < CLUSTERS; r++) begin
      for (int v = 0; v < CLUSTERS; v++) begin
        result[r] = result[r] | (by[v] & value[(r + v) % CLUSTERS]);
      end
    end
    return result;
  endfunction

  function automatic logic [CLUSTERS-1:0] unrotate(input logic [CLUSTERS-1:0] value, input logic [CLUSTERS-1:0] by);
    logic [CLUSTERS-1:0] result;
    result = '0;
    for (int b = 0; b < CLUSTERS; b++) begin
      for (int v = 0; v < CLUSTERS; v++) begin
        result[b] = result[b] | (by[v] & value[(b - v + CLUSTERS) % CLUSTERS]);
      end
    end
    return result;
  endfunction

  logic [CLUSTERS-1:0]                    round_robin;
  logic [CLUSTERS-1:0]                    start;
  logic [TIERS-1:0][CLUSTERS-1:0]         tier;
  logic [TIERS-1:0][2:0]                  tier_count;
  logic [TIERS-1:0][2:0]                  tier_offset;
  logic [TIERS-1:0][CLUSTERS-1:0][2:0]    rank;
  logic [2:0]                             total;
  logic [CLUSTERS-1:0][CLUSTER_BITS-1:0]  bank_rotated;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]    index0_rotated;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]    index1_rotated;
  logic [1:0][CLUSTERS-1:0]               used_rotated;
  logic [CLUSTERS-1:0]                    last_rotated;
  logic [CLUSTERS-1:0]                    last_bank;
  logic [2:0]                             last_ordinal;

  assign start = policy ? CLUSTERS'(1) : round_robin;

  // available head entries, rotated to the start bank
  assign tier[0] = rotate(head_valid0 & enable & ~lean, start);
  assign tier[1] = rotate(head_valid1 & enable & ~lean, start);
  assign tier[2] = rotate(head_valid0 & enable & lean, start);
  assign tier[3] = rotate(head_valid1 & enable & lean, start);

  always_comb begin
    bank_rotated = '0;
    index0_rotated = '0;
    index1_rotated = '0;
    for (int r = 0; r < CLUSTERS; r++) begin
      for (int v = 0; v < CLUSTERS; v++) begin
        bank_rotated[r] = bank_rotated[r] | (start[v] ? CLUSTER_BITS'((r + v) % CLUSTERS) : '0);
        index0_rotated[r] = index0_rotated[r] | (start[v] ? head_index0[(r + v) % CLUSTERS] : '0);
        index1_rotated[r] = index1_rotated[r] | (start[v] ? head_index1[(r + v) % CLUSTERS] : '0);
      end
    end
  end

  // rank of every entry in search order
  always_comb begin
    for (int t = 0; t < TIERS; t++) begin
      logic [3:0] ones;
      ones = '0;
      for (int r = 0; r < CLUSTERS; r++) begin
        ones = ones + 4'(tier[t][r]);
      end
      tier_count[t] = ones[3] ? 3'd7 : ones[2:0];
    end
  end

  always_comb begin
    logic [2:0] running;
    running = '0;
    for (int t = 0; t < TIERS; t++) begin
      tier_offset[t] = running;
      running = saturate_add(running, tier_count[t]);
    end
    total = running;
  end

  always_comb begin
    for (int t = 0; t < TIERS; t++) begin
      for (int r = 0; r < CLUSTERS; r++) begin
        logic [2:0] below;
        below = '0;
        for (int k = 0; k < r; k++) begin
          below = below + 3'(tier[t][k]);
        end
        rank[t][r] = saturate_add(tier_offset[t], below);
      end
    end
  end

  assign can_allocate = total >= allocate_count;

  // destination j takes the entry whose rank is its ordinal
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      new_tag[j] = '0;
      for (int r = 0; r < CLUSTERS; r++) begin
        logic hit0;
        logic hit1;
        hit0 = allocate[j] & ((tier[0][r] & (rank[0][r] == ordinal[j])) | (tier[2][r] & (rank[2][r] == ordinal[j])));
        hit1 = allocate[j] & ((tier[1][r] & (rank[1][r] == ordinal[j])) | (tier[3][r] & (rank[3][r] == ordinal[j])));
        new_tag[j] = new_tag[j] | (hit0 ? {bank_rotated[r], index0_rotated[r]} : '0);
        new_tag[j] = new_tag[j] | (hit1 ? {bank_rotated[r], index1_rotated[r]} : '0);
      end
    end
  end

  // entries taken, and the bank of the last destination
  assign last_ordinal = allocate_count - 3'd1;

  always_comb begin
    for (int r = 0; r < CLUSTERS; r++) begin
      for (int e = 0; e < 2; e++) begin
        used_rotated[e][r] = (tier[e][r] & (rank[e][r] < allocate_count)) | (tier[e+2][r] & (rank[e+2][r] < allocate_count));
      end
      last_rotated[r] = 1'b0;
      for (int t = 0; t < TIERS; t++) begin
        last_rotated[r] = last_rotated[r] | (tier[t][r] & (rank[t][r] == last_ordinal));
      end
    end
  end

  assign take0 = unrotate(used_rotated[0], start) & {CLUSTERS{advance}};
  assign take1 = unrotate(used_rotated[1], start) & {CLUSTERS{advance}};
  assign last_bank = unrotate(last_rotated, start);

  // the next group starts at the bank after the last one taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_robin <= CLUSTERS'(1);
    end else if (advance && allocate_count != 3'd0) begin
      round_robin <= {last_bank[CLUSTERS-2:0], last_bank[CLUSTERS-1]};
    end
  end

endmodule
