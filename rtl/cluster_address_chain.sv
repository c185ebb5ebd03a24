module cluster_address_chain
  import prf_pkg::*;
(
  input  logic [CLUSTERS-1:0]                          own_select,
  input  logic [CLUSTERS-1:0]                          west_select,

  input  logic [1:0][XBAR_ADDR_BITS-1:0]               east_address,
  input  logic [1:0][XBAR_ADDR_BITS-1:0]               west_address,
  input  logic [1:0][XBAR_ADDR_BITS-1:0]               bank_address,

  input  logic [XBAR_ADDR_WIDTH-1:0]                   east_in,
  output logic [XBAR_ADDR_WIDTH-1:0]                   east_out,
  input  logic [XBAR_ADDR_WIDTH-1:0]                   west_in,
  output logic [XBAR_ADDR_WIDTH-1:0]                   west_out,

  output logic [READ_PORTS-1:0][XBAR_ADDR_BITS-1:0]    port_address
);

  for (genvar r = 0; r < READ_PORTS; r++) begin : gen_port
    localparam int CLUSTER = r / 2;
    localparam int OPERAND = r % 2;

    logic [XBAR_ADDR_BITS-1:0] east_field;
    logic [XBAR_ADDR_BITS-1:0] west_field;

    assign east_field = east_in[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS];
    assign west_field = west_in[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS];

    // own fields are driven, every other field passes through
    assign east_out[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS] = own_select[CLUSTER] ? east_address[OPERAND] : east_field;
    assign west_out[r*XBAR_ADDR_BITS +: XBAR_ADDR_BITS] = own_select[CLUSTER] ? west_address[OPERAND] : west_field;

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
