module top_rename
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_enable,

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
  output logic [WIDTH-1:0][WIDTH-1:0]             ordinal,
  output logic [WIDTH:0]                          allocate_count,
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
  logic [WIDTH-1:0][WIDTH-1:0]           in_ordinal;
  logic [WIDTH:0]                         in_count;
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
  logic [WIDTH-1:0][WIDTH-1:0]           r1_ordinal;
  logic [WIDTH:0]                         r1_count;
  logic                                   fields_clk;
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

  logic [TAG_BITS-1:0]                    rename_map [ARCH_REGS];
  logic [ARCH_REGS-1:0]                   map_write;
  logic [ARCH_REGS-1:0][TAG_BITS-1:0]     map_write_data;
  logic [ARCH_REGS-1:0]                   map_load;
  logic [ARCH_REGS-1:0][TAG_BITS-1:0]     map_next;
  logic [WIDTH-1:0][TAG_BITS-1:0]         src1_read;
  logic [WIDTH-1:0][TAG_BITS-1:0]         src2_read;
  logic [WIDTH-1:0][TAG_BITS-1:0]         old_read;
  logic                                   has_ops;

  assign in_dst = head_dst;
  assign in_src1 = head_src1;
  assign in_src2 = head_src2;

  // destinations and their order, one-hot
  always_comb begin
    int running;
    in_allocate = head_op_valid & head_dst_en;
    running = 0;
    for (int j = 0; j < WIDTH; j++) begin
      in_ordinal[j] = '0;
      in_ordinal[j][running] = 1'b1;
      running = running + int'(in_allocate[j]);
    end
    in_count = '0;
    in_count[running] = 1'b1;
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

  // a flush clears the operations but keeps the packets
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
      r1_op_valid <= '0;
      r1_cfg_valid <= '0;
      r1_allocate <= '0;
      r1_last_writer <= '0;
      r1_count <= (WIDTH + 1)'(1);
    end else if (pop) begin
      r1_valid <= 1'b1;
      r1_op_valid <= head_op_valid & ~{WIDTH{flush_now}};
      r1_cfg_valid <= head_cfg_valid;
      r1_allocate <= in_allocate & ~{WIDTH{flush_now}};
      r1_last_writer <= in_last_writer & ~{WIDTH{flush_now}};
      r1_count <= flush_now ? (WIDTH + 1)'(1) : in_count;
    end else if (advance) begin
      r1_valid <= 1'b0;
      r1_op_valid <= '0;
      r1_cfg_valid <= '0;
      r1_allocate <= '0;
      r1_last_writer <= '0;
      r1_count <= (WIDTH + 1)'(1);
    end else if (flush_now) begin
      r1_op_valid <= '0;
      r1_allocate <= '0;
      r1_last_writer <= '0;
      r1_count <= (WIDTH + 1)'(1);
    end
  end

  // R1 fields
  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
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

  // each map row has its own clock gate, so the rows hold without a feedback mux
  always_comb begin
    for (int a = 0; a < ARCH_REGS; a++) begin
      map_load[a] = ~reset_n | flush_q | (advance & map_write[a]);
      if (!reset_n) begin
        map_next[a] = TAG_BITS'((a % CLUSTERS) * BANK_ENTRIES + a / CLUSTERS);
      end else if (flush_q) begin
        map_next[a] = retire_map_next[a];
      end else begin
        map_next[a] = map_write_data[a];
      end
    end
  end

  for (genvar a = 0; a < ARCH_REGS; a++) begin : g_map_row
    logic                 row_clk;
    logic [TAG_BITS-1:0]  row;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (map_load[a]),
      .test_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= map_next[a];
    end

    assign rename_map[a] = row;
  end

endmodule
