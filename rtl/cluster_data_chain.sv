module cluster_data_chain
  import prf_pkg::*;
(
  input  logic [CLUSTERS-1:0]                     east_select,
  input  logic [CLUSTERS-1:0]                     west_select,
  input  logic [READ_PORTS-1:0][DATA_BITS-1:0]    read_data,

  input  logic [XBAR_DATA_WIDTH-1:0]              east_in,
  output logic [XBAR_DATA_WIDTH-1:0]              east_out,
  input  logic [XBAR_DATA_WIDTH-1:0]              west_in,
  output logic [XBAR_DATA_WIDTH-1:0]              west_out
);

  // the own term comes straight from a register, so a feedthrough is one OR
  for (genvar r = 0; r < READ_PORTS; r++) begin : gen_port
    localparam int CLUSTER = r / 2;

    assign east_out[r*DATA_BITS +: DATA_BITS] = east_in[r*DATA_BITS +: DATA_BITS] | (read_data[r] & {DATA_BITS{east_select[CLUSTER]}});
    assign west_out[r*DATA_BITS +: DATA_BITS] = west_in[r*DATA_BITS +: DATA_BITS] | (read_data[r] & {DATA_BITS{west_select[CLUSTER]}});
  end

endmodule
