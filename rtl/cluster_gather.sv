module cluster_gather
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic [CLUSTERS-1:0]                     own_select,
  input  logic [READ_PORTS-1:0][DATA_BITS-1:0]    read_data,
  input  logic [XBAR_DATA_WIDTH-1:0]              east_in,
  input  logic [XBAR_DATA_WIDTH-1:0]              west_in,
  output logic [DATA_BITS-1:0]                    operand_a,
  output logic [DATA_BITS-1:0]                    operand_b
);

  logic [1:0][DATA_BITS-1:0] gathered;
  logic [1:0][DATA_BITS-1:0] operand_q;

  // only the addressed bank drives a port, so an OR collects it
  always_comb begin
    gathered = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 2; k++) begin
        gathered[k] = gathered[k] | ({DATA_BITS{own_select[c]}} & (east_in[(2*c+k)*DATA_BITS +: DATA_BITS] | west_in[(2*c+k)*DATA_BITS +: DATA_BITS] | read_data[2*c+k]));
      end
    end
  end

  // operand registers (I4)
  always_ff @(posedge clk) begin
    operand_q <= gathered;
  end

  assign operand_a = operand_q[0];
  assign operand_b = operand_q[1];

endmodule
