module cluster_gather
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic [CLUSTERS-1:0]                     own_select,
  input  logic [IMM_BITS-1:0]                     imm,
  input  logic                                    use_imm,
  input  logic [READ_PORTS-1:0][DATA_BITS-1:0]    read_data,
  input  logic [XBAR_DATA_WIDTH-1:0]              east_in,
  input  logic [XBAR_DATA_WIDTH-1:0]              west_in,
  output logic [DATA_BITS-1:0]                    operand_a,
  output logic [DATA_BITS-1:0]                    operand_b,
  output logic [5:0]                              shift_amount
);

  localparam int SHIFT_BITS = 6;
  localparam int PAIRS = CLUSTERS / 2;

  logic [1:0][CLUSTERS-1:0]               port_select;
  logic [1:0][DATA_BITS-1:0]              gathered_n;
  logic [1:0][DATA_BITS-1:0]              operand_n_q;
  logic [SHIFT_BITS-1:0]                  shift_amount_n_q;

  // The chain inputs arrive late in the cycle, so their tree is kept as written: one select level,
  // then two-input gates of alternating polarity. The operand registers hold the complement, so
  // that no inverter sits on the chain path.
  (* keep *) logic [1:0][CLUSTERS-1:0][DATA_BITS-1:0] term_n;
  (* keep *) logic [1:0][PAIRS-1:0][DATA_BITS-1:0]    pair;
  (* keep *) logic [1:0][1:0][DATA_BITS-1:0]          half_n;
  (* keep *) logic [1:0][DATA_BITS-1:0]               chain;
  (* keep *) logic [1:0][DATA_BITS-1:0]               early_term;

  // an immediate masks the second read
  assign port_select[0] = own_select;
  assign port_select[1] = own_select & {CLUSTERS{~use_imm}};

  // own bank and immediate, both from registers
  always_comb begin
    early_term[0] = '0;
    early_term[1] = {{(DATA_BITS-IMM_BITS){imm[IMM_BITS-1]}}, imm} & {DATA_BITS{use_imm}};
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 2; k++) begin
        early_term[k] = early_term[k] | (read_data[2*c+k] & {DATA_BITS{port_select[k][c]}});
      end
    end
  end

  // chain gather, the early term last
  for (genvar k = 0; k < 2; k++) begin : gen_operand
    for (genvar c = 0; c < CLUSTERS; c++) begin : gen_cluster
      assign term_n[k][c] = ~((east_in[(2*c+k)*DATA_BITS +: DATA_BITS] | west_in[(2*c+k)*DATA_BITS +: DATA_BITS]) & {DATA_BITS{port_select[k][c]}});
    end

    for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
      assign pair[k][p] = ~(term_n[k][2*p] & term_n[k][2*p+1]);
    end

    assign half_n[k][0] = ~(pair[k][0] | pair[k][1]);
    assign half_n[k][1] = ~(pair[k][2] | pair[k][3]);
    assign chain[k] = ~(half_n[k][0] & half_n[k][1]);
    assign gathered_n[k] = ~(chain[k] | early_term[k]);
  end

  // operand registers (I4)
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
