module cluster_alu
  import prf_pkg::*;
(
  input  logic [FN_BITS-1:0]   fn,
  input  logic [DATA_BITS-1:0] operand_a,
  input  logic [DATA_BITS-1:0] operand_b,
  input  logic [IMM_BITS-1:0]  imm,
  input  logic                 use_imm,
  output logic [DATA_BITS-1:0] result
);

  localparam int SHIFT_BITS = 6;

  logic [DATA_BITS-1:0]  a;
  logic [DATA_BITS-1:0]  b;
  logic                  subtract;
  logic [DATA_BITS-1:0]  addend;
  logic [DATA_BITS-1:0]  sum;
  logic                  carry;
  logic                  less_signed;
  logic                  less_unsigned;
  logic                  equal;
  logic                  shift_left;
  logic                  fill;
  logic [SHIFT_BITS-1:0] amount;
  logic [DATA_BITS-1:0]  a_reversed;
  logic [DATA_BITS-1:0]  shift_source;
  logic [DATA_BITS-1:0]  shifted;
  logic [DATA_BITS-1:0]  shifted_reversed;
  logic [DATA_BITS-1:0]  shift_result;

  // operands
  assign a = operand_a;
  assign b = use_imm ? {{(DATA_BITS-IMM_BITS){imm[IMM_BITS-1]}}, imm} : operand_b;

  // add, subtract and compare
  assign subtract = (fn == FN_SUB) | (fn == FN_SLT) | (fn == FN_SLTU);
  assign addend = b ^ {DATA_BITS{subtract}};
  assign {carry, sum} = {1'b0, a} + {1'b0, addend} + {{DATA_BITS{1'b0}}, subtract};
  assign less_signed = (a[DATA_BITS-1] ^ b[DATA_BITS-1]) ? a[DATA_BITS-1] : sum[DATA_BITS-1];
  assign less_unsigned = ~carry;
  assign equal = a == b;

  // one right shifter, with the operand reversed for left shifts
  assign shift_left = fn == FN_SLL;
  assign fill = (fn == FN_SRA) & a[DATA_BITS-1];
  assign amount = b[SHIFT_BITS-1:0];

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      a_reversed[i] = a[DATA_BITS-1-i];
      shifted_reversed[i] = shifted[DATA_BITS-1-i];
    end
  end

  assign shift_source = shift_left ? a_reversed : a;
  assign shifted = DATA_BITS'(signed'({fill, shift_source}) >>> amount);
  assign shift_result = shift_left ? shifted_reversed : shifted;

  // result select
  always_comb begin
    case (fn)
      FN_ADD: result = sum;
      FN_SUB: result = sum;
      FN_AND: result = a & b;
      FN_OR: result = a | b;
      FN_XOR: result = a ^ b;
      FN_SLL: result = shift_result;
      FN_SRL: result = shift_result;
      FN_SRA: result = shift_result;
      FN_SLT: result = {{(DATA_BITS-1){1'b0}}, less_signed};
      FN_SLTU: result = {{(DATA_BITS-1){1'b0}}, less_unsigned};
      FN_SEQ: result = {{(DATA_BITS-1){1'b0}}, equal};
      FN_SNE: result = {{(DATA_BITS-1){1'b0}}, ~equal};
      FN_PASS: result = b;
      FN_ANDN: result = a & ~b;
      FN_ORN: result = a | ~b;
      FN_XNOR: result = ~(a ^ b);
    endcase
  end

endmodule
