module cluster_alu
  import prf_pkg::*;
(
  input  logic                 subtract,
  input  logic                 select_sum,
  input  logic                 select_logic,
  input  logic                 select_shift,
  input  logic                 shift_left,
  input  logic                 shift_arithmetic,
  input  logic [3:0]           logic_table,
  input  logic [3:0]           compare,
  input  logic [DATA_BITS-1:0] operand_a,
  input  logic [DATA_BITS-1:0] operand_b,
  input  logic [5:0]           shift_amount,
  output logic [DATA_BITS-1:0] result
);

  logic [DATA_BITS-1:0]  a;
  logic [DATA_BITS-1:0]  b;
  logic [DATA_BITS-1:0]  addend;
  logic [DATA_BITS-1:0]  sum;
  logic                  carry;
  logic                  less_signed;
  logic                  less_unsigned;
  logic                  equal;
  logic                  fill;
  logic [DATA_BITS-1:0]  a_reversed;
  logic [DATA_BITS-1:0]  shift_source;
  logic [DATA_BITS-1:0]  shifted;
  logic [DATA_BITS-1:0]  shifted_reversed;
  logic [DATA_BITS-1:0]  shift_result;
  logic [DATA_BITS-1:0]  logic_result;
  logic                  compare_result;

  // operands
  assign a = operand_a;
  assign b = operand_b;

  // add, subtract and compare
  assign addend = b ^ {DATA_BITS{subtract}};
  assign {carry, sum} = {1'b0, a} + {1'b0, addend} + {{DATA_BITS{1'b0}}, subtract};
  assign less_signed = (a[DATA_BITS-1] ^ b[DATA_BITS-1]) ? a[DATA_BITS-1] : sum[DATA_BITS-1];
  assign less_unsigned = ~carry;
  assign equal = a == b;

  // one right shifter, with the operand reversed for left shifts
  assign fill = shift_arithmetic & a[DATA_BITS-1];

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      a_reversed[i] = a[DATA_BITS-1-i];
      shifted_reversed[i] = shifted[DATA_BITS-1-i];
    end
  end

  assign shift_source = shift_left ? a_reversed : a;
  assign shifted = DATA_BITS'(signed'({fill, shift_source}) >>> shift_amount);
  assign shift_result = shift_left ? shifted_reversed : shifted;

  // logic functions as a table indexed by {a, b}
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      logic_result[i] = logic_table[{a[i], b[i]}];
    end
  end

  // result select
  assign compare_result = (compare[0] & less_signed) | (compare[1] & less_unsigned) | (compare[2] & equal) | (compare[3] & ~equal);

  assign result = (sum & {DATA_BITS{select_sum}}) | (logic_result & {DATA_BITS{select_logic}}) | (shift_result & {DATA_BITS{select_shift}}) | {{(DATA_BITS-1){1'b0}}, compare_result};

endmodule
