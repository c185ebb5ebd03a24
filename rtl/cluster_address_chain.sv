module cluster_address_chain
  import prf_pkg::*;
#(
  parameter int ADDRESS_COPIES = CLUSTERS / 2
)
(
  input  logic [CLUSTERS-1:0]                          own_select,
  input  logic [CLUSTERS-1:0]                          west_select,

  input  logic [ADDRESS_COPIES-1:0][1:0][XBAR_ADDR_BITS-1:0] east_address,
  input  logic [ADDRESS_COPIES-1:0][1:0][XBAR_ADDR_BITS-1:0] west_address,
  input  logic [1:0][XBAR_ADDR_BITS-1:0]               bank_address,

  input  logic [XBAR_ADDR_WIDTH-1:0]                   east_in,
  output logic [XBAR_ADDR_WIDTH-1:0]                   east_out,
  input  logic [XBAR_ADDR_WIDTH-1:0]                   west_in,
  output logic [XBAR_ADDR_WIDTH-1:0]                   west_out,

  output logic [READ_PORTS-1:0][XBAR_ADDR_BITS-1:0]    port_address
);

  // The complement of the select is kept as a net of its own, so that each chain output is one
  // AND-OR of the address register and the chain input, with a single gate on the feedthrough.
  (* keep *) logic [CLUSTERS-1:0] pass_select;

  assign pass_select = ~own_select;

  for (genvar r = 0; r < READ_PORTS; r++) begin : gen_port
    localparam int CLUSTER = r / 2;
    localparam int OPERAND = r % 2;
    localparam int COPY = CLUSTER * ADDRESS_COPIES / CLUSTERS;

    logic [XBAR_ADDR_BITS-1:0] east_field;
    logic [XBAR_ADDR_BITS-1:0] west_field;

    assign east_field = east_in[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS];
    assign west_field = west_in[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS];

    // own fields are driven, every other field passes through
    assign east_out[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS] = (east_address[COPY][OPERAND] & {XBAR_ADDR_BITS{own_select[CLUSTER]}}) | (east_field & {XBAR_ADDR_BITS{pass_select[CLUSTER]}});
    assign west_out[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS] = (west_address[COPY][OPERAND] & {XBAR_ADDR_BITS{own_select[CLUSTER]}}) | (west_field & {XBAR_ADDR_BITS{pass_select[CLUSTER]}});

    // a reader to the west sends its address east, and the reverse
    always_comb begin
      if (own_select[CLUSTER]) begin
        port_address[r] = bank_address[OPERAND];
      end else if (west_select[CLUSTER]) begin
        port_address[r] = east_field;
      end else begin
        port_address[r] = west_field;
      end
    end
  end

endmodule
