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
  input  logic                                    policy_next,

  // group in R1: ordinals and count are one-hot
  input  logic [WIDTH-1:0]                        allocate,
  input  logic [WIDTH-1:0][WIDTH-1:0]             ordinal,
  input  logic [WIDTH:0]                          allocate_count,
  input  logic                                    advance,
  output logic                                    can_allocate,
  output logic [WIDTH-1:0][TAG_BITS-1:0]          new_tag,

  // heads taken at this edge
  output logic [CLUSTERS-1:0]                     take0,
  output logic [CLUSTERS-1:0]                     take1
);

  // tiers in search order: entry 0 then entry 1 of banks over their reserve, then the lean banks
  localparam int TIERS = 4;

  // counts are thermometer codes (bit k set for a count of k or more), saturated at the group width
  typedef logic [WIDTH:1] count_t;

  function automatic count_t count_add(input count_t a, input count_t b);
    count_t sum;
    for (int k = 1; k <= WIDTH; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 1; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-i]);
      end
    end
    return sum;
  endfunction

  function automatic count_t count_of(input logic [CLUSTERS-1:0] bits);
    count_t [CLUSTERS-1:0] level;
    for (int i = 0; i < CLUSTERS; i++) begin
      level[i] = count_t'(bits[i]);
    end
    for (int span = 1; span < CLUSTERS; span = span * 2) begin
      for (int i = 0; i + span < CLUSTERS; i = i + 2 * span) begin
        level[i] = count_add(level[i], level[i+span]);
      end
    end
    return level[0];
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

  logic [CLUSTERS-1:0]                    start;
  logic [TIERS-1:0][CLUSTERS-1:0]         available;
  logic [TIERS-1:0][CLUSTERS-1:0]         tier;
  count_t [TIERS-1:0]                     tier_total;
  count_t [TIERS-1:0]                     tier_offset;
  count_t                                 total;
  count_t [TIERS-1:0][CLUSTERS-1:0]       below;
  logic [TIERS-1:0][CLUSTERS-1:0][WIDTH-1:0] rank_is;
  logic [TIERS-1:0][CLUSTERS-1:0]         rank_used;
  logic [CLUSTERS-1:0][CLUSTER_BITS-1:0]  bank_rotated;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]    index0_rotated;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]    index1_rotated;
  logic [1:0][CLUSTERS-1:0]               used_rotated;
  logic [CLUSTERS-1:0]                    last_rotated;
  logic [CLUSTERS-1:0]                    last_bank;

  assign available[0] = head_valid0 & enable & ~lean;
  assign available[1] = head_valid1 & enable & ~lean;
  assign available[2] = head_valid0 & enable & lean;
  assign available[3] = head_valid1 & enable & lean;

  // tier sizes do not depend on the start bank, so they skip the rotation
  always_comb begin
    for (int t = 0; t < TIERS; t++) begin
      tier_total[t] = count_of(available[t]);
    end
    tier_offset[0] = '0;
    tier_offset[1] = tier_total[0];
    tier_offset[2] = count_add(tier_total[0], tier_total[1]);
    tier_offset[3] = count_add(tier_offset[2], tier_total[2]);
    total = count_add(tier_offset[2], count_add(tier_total[2], tier_total[3]));
  end

  assign can_allocate = allocate_count[0] | (|(allocate_count[WIDTH:1] & total));

  // rotate to the start bank
  always_comb begin
    for (int t = 0; t < TIERS; t++) begin
      tier[t] = rotate(available[t], start);
    end
  end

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

  // entries ahead of each one within its tier, by a log-depth prefix
  always_comb begin
    for (int t = 0; t < TIERS; t++) begin
      count_t [CLUSTERS-1:0] inclusive;
      count_t [CLUSTERS-1:0] step;
      for (int r = 0; r < CLUSTERS; r++) begin
        inclusive[r] = count_t'(tier[t][r]);
      end
      for (int span = 1; span < CLUSTERS; span = span * 2) begin
        step = inclusive;
        for (int r = span; r < CLUSTERS; r++) begin
          step[r] = count_add(inclusive[r], inclusive[r-span]);
        end
        inclusive = step;
      end
      below[t][0] = '0;
      for (int r = 1; r < CLUSTERS; r++) begin
        below[t][r] = inclusive[r-1];
      end
    end
  end

  // rank of every entry in search order
  always_comb begin
    for (int t = 0; t < TIERS; t++) begin
      for (int r = 0; r < CLUSTERS; r++) begin
        count_t ge;
        ge = count_add(tier_offset[t], below[t][r]);
        rank_is[t][r][0] = tier[t][r] & ~ge[1];
        for (int k = 1; k < WIDTH; k++) begin
          rank_is[t][r][k] = tier[t][r] & ge[k] & ~ge[k+1];
        end
        rank_used[t][r] = tier[t][r] & (|(allocate_count[WIDTH:1] & ~ge));
      end
    end
  end

  // destination j takes the entry whose rank is its ordinal
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      new_tag[j] = '0;
      for (int r = 0; r < CLUSTERS; r++) begin
        logic hit0;
        logic hit1;
        hit0 = allocate[j] & (|(ordinal[j] & (rank_is[0][r] | rank_is[2][r])));
        hit1 = allocate[j] & (|(ordinal[j] & (rank_is[1][r] | rank_is[3][r])));
        new_tag[j] = new_tag[j] | (hit0 ? {bank_rotated[r], index0_rotated[r]} : '0);
        new_tag[j] = new_tag[j] | (hit1 ? {bank_rotated[r], index1_rotated[r]} : '0);
      end
    end
  end

  // entries taken, and the bank of the last destination
  always_comb begin
    for (int r = 0; r < CLUSTERS; r++) begin
      used_rotated[0][r] = rank_used[0][r] | rank_used[2][r];
      used_rotated[1][r] = rank_used[1][r] | rank_used[3][r];
      last_rotated[r] = 1'b0;
      for (int t = 0; t < TIERS; t++) begin
        last_rotated[r] = last_rotated[r] | (|(allocate_count[WIDTH:1] & rank_is[t][r]));
      end
    end
  end

  assign take0 = unrotate(used_rotated[0], start) & {CLUSTERS{advance}};
  assign take1 = unrotate(used_rotated[1], start) & {CLUSTERS{advance}};
  assign last_bank = unrotate(last_rotated, start);

  // the next group starts at the bank after the last one taken, or at bank 0 in fixed order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= CLUSTERS'(1);
    end else if (advance) begin
      if (policy_next) begin
        start <= CLUSTERS'(1);
      end else if (!allocate_count[0]) begin
        start <= {last_bank[CLUSTERS-2:0], last_bank[CLUSTERS-1]};
      end
    end
  end

endmodule
