module cluster_bank
  import prf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic [CLUSTER_BITS-1:0]                   cluster_id,

  input  logic [READ_PORTS-1:0][XBAR_ADDR_BITS-1:0] port_address,

  input  logic                                      slot_load,
  input  logic [INDEX_BITS-1:0]                     slot_index,
  input  logic [DATA_BITS-1:0]                      slot_data,

  input  logic                                      bist_active,
  input  logic                                      bist_read,
  input  logic [INDEX_BITS-1:0]                     bist_index,

  output logic [READ_PORTS-1:0][DATA_BITS-1:0]      read_data
);

  logic                  slot_clk;
  logic                  write_slot_valid;
  logic [INDEX_BITS-1:0] write_slot_index;
  logic [DATA_BITS-1:0]  write_slot_data;
  logic [DATA_BITS-1:0]  write_history_data;

  // write slot, loaded only when a value arrives
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    write_slot_index <= slot_index;
    write_slot_data <= slot_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_valid <= 1'b0;
    end else begin
      write_slot_valid <= slot_load;
    end
  end

  // write history, the slot value of the edge before. Its index match is decided from
  // the slot a cycle earlier, so it keeps no index of its own.
  always_ff @(posedge clk) begin
    write_history_data <= write_slot_data;
  end

  // ports 2d and 2d + 1 read for cluster (cluster_id + d) mod CLUSTERS
  for (genvar r = 0; r < READ_PORTS; r++) begin : gen_port
    localparam int OFFSET = r / 2;

    logic                  read_enable_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic                  port_enable;
    logic [INDEX_BITS-1:0] port_index;
    logic                  macro_enable;
    logic [INDEX_BITS-1:0] macro_index;
    logic [DATA_BITS-1:0]  macro_data;
    logic                  sampled_q;
    logic                  held_q;
    logic                  hit_slot_q;
    logic                  hit_history_q;
    logic                  take_slot;
    logic                  take_history;
    logic                  take_macro;
    logic                  gate_enable;
    logic                  read_clk;
    logic [DATA_BITS-1:0]  read_data_d;
    logic [DATA_BITS-1:0]  read_data_n_q;

    // read address register (I1), enabled only for an address of this offset
    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable_q <= 1'b0;
      end else begin
        read_enable_q <= port_address[r][XBAR_ADDR_BITS-1] & (port_address[r][INDEX_BITS +: CLUSTER_BITS] == CLUSTER_BITS'(OFFSET));
      end
      read_index_q <= port_address[r][INDEX_BITS-1:0];
    end

    // A near port passes its address through a second register (I2), so that its data meets the
    // operand register on the same edge as a far read, which is registered once in the data chain.
    // Offset 0 is always near and offset 4 always far. The select of the others comes from the
    // strap and stays behind the address registers, off the chain path.
    if (OFFSET == CLUSTERS / 2) begin : gen_far
      assign port_enable = read_enable_q;
      assign port_index = read_index_q;
    end else begin : gen_second
      logic                  near;
      logic                  second_enable_q;
      logic [INDEX_BITS-1:0] second_index_q;

      if (OFFSET == 0) begin : gen_own
        assign near = 1'b1;
      end else if (OFFSET < CLUSTERS / 2) begin : gen_east
        assign near = cluster_id < CLUSTER_BITS'(CLUSTERS - OFFSET);
      end else begin : gen_west
        assign near = cluster_id >= CLUSTER_BITS'(CLUSTERS - OFFSET);
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          second_enable_q <= 1'b0;
        end else begin
          second_enable_q <= read_enable_q;
        end
        second_index_q <= read_index_q;
      end

      assign port_enable = near ? second_enable_q : read_enable_q;
      assign port_index = near ? second_index_q : read_index_q;
    end

    assign macro_enable = port_enable | bist_read;
    assign macro_index = bist_active ? bist_index : port_index;

    regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (macro_enable),
      .read_address  (macro_index),
      .read_data     (macro_data),
      .write_enable  (write_slot_valid),
      .write_address (write_slot_index),
      .write_data    (write_slot_data)
    );

    // BIST starts from an idle block and accepts no transfer, so no port reads while it runs and the
    // history's match needs no BIST term to be exact
    always @(posedge clk) begin
      if (!rst && bist_active) assert (!port_enable) else $error("read port %0d enabled during BIST", r);
    end

    // write history match, decided when the macro samples (I2 far, I3 near)
    always_ff @(posedge clk) begin
      if (rst) begin
        sampled_q <= 1'b0;
        held_q <= 1'b0;
        hit_slot_q <= 1'b0;
        hit_history_q <= 1'b0;
      end else begin
        sampled_q <= macro_enable;
        held_q <= sampled_q;
        hit_slot_q <= port_enable & ~bist_active & slot_load & (slot_index == port_index);
        hit_history_q <= port_enable & ~bist_active & write_slot_valid & (write_slot_index == port_index);
      end
    end

    // newest write first, zero when the bank was not addressed or in reset
    assign take_slot = hit_slot_q & ~rst;
    assign take_history = hit_history_q & ~hit_slot_q & ~rst;
    assign take_macro = sampled_q & ~hit_slot_q & ~hit_history_q & ~rst;
    assign read_data_d = ({DATA_BITS{take_slot}} & write_slot_data) | ({DATA_BITS{take_history}} & write_history_data) | ({DATA_BITS{take_macro}} & macro_data);

    // read data register (I3 far, I4 near)
    assign gate_enable = sampled_q | held_q | rst;

    // The register must hold its word while the macro is idle. Loading zeros then changes no output,
    // so only this check sees an enable that stays on.
    always @(posedge clk) begin
      if (!rst && !sampled_q && !held_q) assert (!gate_enable) else $error("read gate %0d enabled while its macro is idle", r);
    end

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    // held inverted, so that the flop's inverted output drives the chains without an inverter
    always_ff @(posedge read_clk) begin
      read_data_n_q <= ~read_data_d;
    end

    assign read_data[r] = ~read_data_n_q;
  end

endmodule
