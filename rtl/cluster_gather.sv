module cluster_gather
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic [CLUSTERS-1:0]                     own_select,
  input  logic [IMM_BITS-1:0]                     imm,
  input  logic                                    use_imm,
  input  logic                                    shift,
  input  logic [READ_PORTS-1:0][DATA_BITS-1:0]    read_data,
  input  logic [XBAR_DATA_WIDTH-1:0]              east_in,
  input  logic [XBAR_DATA_WIDTH-1:0]              west_in,
  output logic [DATA_BITS-1:0]                    operand_a,
  output logic [DATA_BITS-1:0]                    operand_b,
  output logic [5:0]                              shift_amount
);

  localparam int SHIFT_BITS = 6;

  logic [1:0][CLUSTERS-1:0]  port_select;
  logic [1:0][DATA_BITS-1:0] gathered;
  logic [1:0][DATA_BITS-1:0] operand_q;
  logic [SHIFT_BITS-1:0]     shift_amount_q;

  // an immediate replaces the second read as one more term of the OR, which keeps
  // the chain inputs to a single gather level
  assign port_select[0] = own_select;
  assign port_select[1] = own_select & {CLUSTERS{~use_imm}};

  // only the addressed bank drives a port, so an OR collects it
  always_comb begin
    gathered[0] = '0;
    gathered[1] = {{(DATA_BITS-IMM_BITS){imm[IMM_BITS-1]}}, imm} & {DATA_BITS{use_imm}};
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 2; k++) begin
        gathered[k] = gathered[k] | ({DATA_BITS{port_select[k][c]}} & (east_in[(2*c+k)*DATA_BITS +: DATA_BITS] | west_in[(2*c+k)*DATA_BITS +: DATA_BITS] | read_data[2*c+k]));
      end
    end
  end

  // operand registers (I4)
  // The shifter has its own copy of the amount, zero for other functions, so that the
  // adder inputs carry a light load.
  always_ff @(posedge clk) begin
    operand_q <= gathered;
    shift_amount_q <= gathered[1][SHIFT_BITS-1:0] & {SHIFT_BITS{shift}};
  end

  assign operand_a = operand_q[0];
  assign operand_b = operand_q[1];
  assign shift_amount = shift_amount_q;

endmodule
