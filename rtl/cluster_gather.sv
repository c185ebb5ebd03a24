module cluster_gather
  import prf_pkg::*;
(
  input  logic                      clk,
  input  logic [IMM_BITS-1:0]       imm,
  input  logic                      use_imm,
  input  logic [1:0][DATA_BITS-1:0] own_data,
  input  logic [1:0][DATA_BITS-1:0] east_in,
  input  logic [1:0][DATA_BITS-1:0] west_in,
  output logic [DATA_BITS-1:0]      operand_a,
  output logic [DATA_BITS-1:0]      operand_b,
  output logic [5:0]                shift_amount
);

  localparam int SHIFT_BITS = 6;

  logic [1:0]                 keep_read;
  logic [1:0][DATA_BITS-1:0]  immediate;
  logic [1:0][DATA_BITS-1:0]  gathered_n;
  logic [1:0][DATA_BITS-1:0]  operand_n_q;
  logic [SHIFT_BITS-1:0]      shift_amount_n_q;

  // The chain inputs arrive late, so their OR and the terms from registers are kept as nets of
  // their own and meet only in the last gate.
  (* keep *) logic [1:0][DATA_BITS-1:0] chain;
  (* keep *) logic [1:0][DATA_BITS-1:0] early_term;

  // an immediate replaces the second read
  assign keep_read[0] = 1'b1;
  assign keep_read[1] = ~use_imm;
  assign immediate[0] = '0;
  assign immediate[1] = {{(DATA_BITS-IMM_BITS){imm[IMM_BITS-1]}}, imm} & {DATA_BITS{use_imm}};

  // pair 0 of both chains, the own bank and the immediate
  // The operand registers hold the complement, so that no inverter sits on the chain path.
  for (genvar k = 0; k < 2; k++) begin : gen_operand
    assign early_term[k] = (own_data[k] & {DATA_BITS{keep_read[k]}}) | immediate[k];
    assign chain[k] = east_in[k] | west_in[k];
    assign gathered_n[k] = ~((chain[k] & {DATA_BITS{keep_read[k]}}) | early_term[k]);
  end

  // operand registers (I5)
  // The shifter keeps its own copy of the amount, so that the adder inputs carry a light load.
  // It is left ungated, because the result select masks the shifter for other functions.
  always_ff @(posedge clk) begin
    operand_n_q <= gathered_n;
    shift_amount_n_q <= gathered_n[1][SHIFT_BITS-1:0];
  end

  assign operand_a = ~operand_n_q[0];
  assign operand_b = ~operand_n_q[1];
  assign shift_amount = ~shift_amount_n_q;

endmodule
