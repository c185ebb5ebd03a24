module top_rename
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  // oldest queued group
  input  logic                                    head_valid,
  input  logic [WIDTH-1:0]                        head_op_valid,
  input  logic [WIDTH-1:0]                        head_cfg_valid,
  input  logic [WIDTH-1:0]                        head_dst_en,
  input  logic [WIDTH*ARCH_BITS-1:0]              head_dst,
  input  logic [WIDTH-1:0]                        head_src1_en,
  input  logic [WIDTH*ARCH_BITS-1:0]              head_src1,
  input  logic [WIDTH-1:0]                        head_src2_en,
  input  logic [WIDTH*ARCH_BITS-1:0]              head_src2,
  input  logic [WIDTH*UID_BITS-1:0]               head_uid,
  output logic                                    pop,

  // steering
  output logic [WIDTH-1:0]                        allocate,
  output logic [WIDTH-1:0][2:0]                   ordinal,
  output logic [2:0]                              allocate_count,
  input  logic [WIDTH-1:0][TAG_BITS-1:0]          new_tag,
  input  logic                                    can_allocate,
  input  logic [CLUSTER_BITS-1:0]                 spare_cluster,
  output logic                                    advance,

  // configuration packets of the group in R1
  output logic [WIDTH-1:0]                        cfg_valid,
  output logic [WIDTH-1:0][ARCH_BITS-1:0]         cfg_address,
  output logic [WIDTH-1:0][UID_BITS-1:0]          cfg_data,

  // recovery
  input  logic                                    flush_now,
  input  logic                                    flush_q,
  input  logic [ARCH_REGS-1:0][TAG_BITS-1:0]      retire_map_next,

  // renamed group to R2
  input  logic                                    output_space,
  output logic                                    out_write,
  output logic [WIDTH-1:0]                        out_valid,
  output logic [WIDTH-1:0][CLUSTER_BITS-1:0]      out_cluster,
  output logic [WIDTH-1:0]                        out_dst_en,
  output logic [WIDTH-1:0][TAG_BITS-1:0]          out_dst,
  output logic [WIDTH-1:0][TAG_BITS-1:0]          out_old,
  output logic [WIDTH-1:0][TAG_BITS-1:0]          out_src1,
  output logic [WIDTH-1:0][TAG_BITS-1:0]          out_src2,
  output logic [WIDTH-1:0][UID_BITS-1:0]          out_uid
);

  // older slot i of slot j is bit j*(j-1)/2 + i
  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  function automatic int pair(input int j, input int i);
    return j * (j - 1) / 2 + i;
  endfunction

  logic [WIDTH-1:0][ARCH_BITS-1:0]        in_dst;
  logic [WIDTH-1:0][ARCH_BITS-1:0]        in_src1;
  logic [WIDTH-1:0][ARCH_BITS-1:0]        in_src2;
  logic [WIDTH-1:0]                       in_allocate;
  logic [WIDTH-1:0][2:0]                  in_ordinal;
  logic [2:0]                             in_count;
  logic [WIDTH-1:0]                       in_last_writer;
  logic [PAIRS-1:0]                       in_src1_hit;
  logic [PAIRS-1:0]                       in_src2_hit;
  logic [PAIRS-1:0]                       in_old_hit;
  logic [PAIRS-1:0]                       in_src1_older;
  logic [PAIRS-1:0]                       in_src2_older;
  logic [PAIRS-1:0]                       in_old_older;
  logic [WIDTH-1:0]                       in_src1_map;
  logic [WIDTH-1:0]                       in_src2_map;
  logic [WIDTH-1:0]                       in_old_map;

  logic                                   r1_valid;
  logic [WIDTH-1:0]                       r1_op_valid;
  logic [WIDTH-1:0]                       r1_cfg_valid;
  logic [WIDTH-1:0]                       r1_allocate;
  logic [WIDTH-1:0]                       r1_last_writer;
  logic [WIDTH-1:0][2:0]                  r1_ordinal;
  logic [2:0]                             r1_count;
  logic [WIDTH-1:0][ARCH_BITS-1:0]        r1_dst;
  logic [WIDTH-1:0][ARCH_BITS-1:0]        r1_src1;
  logic [WIDTH-1:0][ARCH_BITS-1:0]        r1_src2;
  logic [WIDTH-1:0][UID_BITS-1:0]         r1_uid;
  logic [PAIRS-1:0]                       r1_src1_older;
  logic [PAIRS-1:0]                       r1_src2_older;
  logic [PAIRS-1:0]                       r1_old_older;
  logic [WIDTH-1:0]                       r1_src1_map;
  logic [WIDTH-1:0]                       r1_src2_map;
  logic [WIDTH-1:0]                       r1_old_map;

  logic [ARCH_REGS-1:0][TAG_BITS-1:0]     rename_map;
  logic [ARCH_REGS-1:0]                   map_write;
  logic [ARCH_REGS-1:0][TAG_BITS-1:0]     map_write_data;
  logic [WIDTH-1:0][TAG_BITS-1:0]         src1_read;
  logic [WIDTH-1:0][TAG_BITS-1:0]         src2_read;
  logic [WIDTH-1:0][TAG_BITS-1:0]         old_read;
  logic                                   has_ops;

  assign in_dst = head_dst;
  assign in_src1 = head_src1;
  assign in_src2 = head_src2;

  // destinations and their order
  always_comb begin
    in_allocate = head_op_valid & head_dst_en;
    in_count = '0;
    for (int j = 0; j < WIDTH; j++) begin
      in_ordinal[j] = in_count;
      in_count = in_count + 3'(in_allocate[j]);
    end
  end

  // intra-group dependencies
  always_comb begin
    in_src1_hit = '0;
    in_src2_hit = '0;
    in_old_hit = '0;
    for (int j = 1; j < WIDTH; j++) begin
      for (int i = 0; i < j; i++) begin
        in_src1_hit[pair(j, i)] = in_allocate[i] & (in_dst[i] == in_src1[j]);
        in_src2_hit[pair(j, i)] = in_allocate[i] & (in_dst[i] == in_src2[j]);
        in_old_hit[pair(j, i)] = in_allocate[i] & (in_dst[i] == in_dst[j]);
      end
    end
  end

  // the youngest older writer wins
  always_comb begin
    in_src1_older = '0;
    in_src2_older = '0;
    in_old_older = '0;
    for (int j = 0; j < WIDTH; j++) begin
      logic src1_seen;
      logic src2_seen;
      logic old_seen;
      src1_seen = 1'b0;
      src2_seen = 1'b0;
      old_seen = 1'b0;
      for (int i = j - 1; i >= 0; i--) begin
        in_src1_older[pair(j, i)] = head_src1_en[j] & in_src1_hit[pair(j, i)] & ~src1_seen;
        in_src2_older[pair(j, i)] = head_src2_en[j] & in_src2_hit[pair(j, i)] & ~src2_seen;
        in_old_older[pair(j, i)] = in_allocate[j] & in_old_hit[pair(j, i)] & ~old_seen;
        src1_seen = src1_seen | in_src1_hit[pair(j, i)];
        src2_seen = src2_seen | in_src2_hit[pair(j, i)];
        old_seen = old_seen | in_old_hit[pair(j, i)];
      end
      in_src1_map[j] = head_src1_en[j] & ~src1_seen;
      in_src2_map[j] = head_src2_en[j] & ~src2_seen;
      in_old_map[j] = in_allocate[j] & ~old_seen;
    end
  end

  // the youngest writer of each register updates the map
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      in_last_writer[j] = in_allocate[j];
      for (int k = j + 1; k < WIDTH; k++) begin
        if (in_allocate[k] && in_dst[k] == in_dst[j]) begin
          in_last_writer[j] = 1'b0;
        end
      end
    end
  end

  // R1 control
  assign has_ops = |r1_op_valid;
  assign advance = r1_valid & can_allocate & (~has_ops | output_space);
  assign pop = head_valid & (~r1_valid | advance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
      r1_op_valid <= '0;
      r1_cfg_valid <= '0;
      r1_allocate <= '0;
      r1_last_writer <= '0;
      r1_count <= '0;
    end else if (pop) begin
      r1_valid <= 1'b1;
      r1_op_valid <= head_op_valid;
      r1_cfg_valid <= head_cfg_valid;
      r1_allocate <= in_allocate;
      r1_last_writer <= in_last_writer;
      r1_count <= in_count;
    end else if (advance) begin
      r1_valid <= 1'b0;
      r1_op_valid <= '0;
      r1_cfg_valid <= '0;
      r1_allocate <= '0;
      r1_last_writer <= '0;
      r1_count <= '0;
    end else if (flush_now) begin
      r1_op_valid <= '0;
      r1_allocate <= '0;
      r1_last_writer <= '0;
      r1_count <= '0;
    end
  end

  // R1 fields
  always_ff @(posedge clk) begin
    if (pop) begin
      r1_ordinal <= in_ordinal;
      r1_dst <= in_dst;
      r1_src1 <= in_src1;
      r1_src2 <= in_src2;
      r1_uid <= head_uid;
      r1_src1_older <= in_src1_older;
      r1_src2_older <= in_src2_older;
      r1_old_older <= in_old_older;
      r1_src1_map <= in_src1_map;
      r1_src2_map <= in_src2_map;
      r1_old_map <= in_old_map;
    end
  end

  assign allocate = r1_allocate;
  assign ordinal = r1_ordinal;
  assign allocate_count = r1_count;

  assign cfg_valid = r1_cfg_valid;
  assign cfg_address = r1_src1;
  assign cfg_data = r1_uid;

  // map read ports
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      src1_read[j] = rename_map[r1_src1[j]];
      src2_read[j] = rename_map[r1_src2[j]];
      old_read[j] = rename_map[r1_dst[j]];
    end
  end

  // dependency override
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      out_src1[j] = r1_src1_map[j] ? src1_read[j] : '0;
      out_src2[j] = r1_src2_map[j] ? src2_read[j] : '0;
      out_old[j] = r1_old_map[j] ? old_read[j] : '0;
      for (int i = 0; i < j; i++) begin
        out_src1[j] = out_src1[j] | (r1_src1_older[pair(j, i)] ? new_tag[i] : '0);
        out_src2[j] = out_src2[j] | (r1_src2_older[pair(j, i)] ? new_tag[i] : '0);
        out_old[j] = out_old[j] | (r1_old_older[pair(j, i)] ? new_tag[i] : '0);
      end
    end
  end

  // renamed group
  assign out_write = advance & has_ops & ~flush_now;
  assign out_valid = r1_op_valid;
  assign out_dst_en = r1_allocate;
  assign out_dst = new_tag;
  assign out_uid = r1_uid;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      out_cluster[j] = r1_allocate[j] ? new_tag[j][TAG_BITS-1:INDEX_BITS] : spare_cluster;
    end
  end

  // map write
  always_comb begin
    for (int a = 0; a < ARCH_REGS; a++) begin
      map_write[a] = 1'b0;
      map_write_data[a] = '0;
      for (int j = 0; j < WIDTH; j++) begin
        if (r1_last_writer[j] && r1_dst[j] == ARCH_BITS'(a)) begin
          map_write[a] = 1'b1;
        end
        map_write_data[a] = map_write_data[a] | ((r1_last_writer[j] && r1_dst[j] == ARCH_BITS'(a)) ? new_tag[j] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int a = 0; a < ARCH_REGS; a++) begin
        rename_map[a] <= TAG_BITS'((a % CLUSTERS) * BANK_ENTRIES + a / CLUSTERS);
      end
    end else if (flush_q) begin
      rename_map <= retire_map_next;
    end else if (advance) begin
      for (int a = 0; a < ARCH_REGS; a++) begin
        if (map_write[a]) begin
          rename_map[a] <= map_write_data[a];
        end
      end
    end
  end

endmodule
