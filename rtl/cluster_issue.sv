module cluster_issue
  import prf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n_sync,
  input  logic [CLUSTER_BITS-1:0] cluster_id,
  input  logic                  flush,
  input  logic                  mbist_en,

  input  logic                  iss_valid,
  output logic                  iss_ready,
  input  logic [TAG_BITS-1:0]   iss_src1,
  input  logic [TAG_BITS-1:0]   iss_src2,
  input  logic                  iss_dst_en,
  input  logic [INDEX_BITS-1:0] iss_dst,
  input  logic [FN_BITS-1:0]    iss_fn,
  input  logic [IMM_BITS-1:0]   iss_imm,
  input  logic                  iss_use_imm,
  input  logic [UID_BITS-1:0]   iss_uid,

  input  logic                  result_pop,
  input  logic                  load_full,
  input  logic                  load_new,

  output logic [1:0][XBAR_ADDR_BITS-1:0] east_address,
  output logic [1:0][XBAR_ADDR_BITS-1:0] west_address,
  output logic [1:0][XBAR_ADDR_BITS-1:0] bank_address,

  output logic                  execute_valid,
  output logic                  execute_dst_en,
  output logic [INDEX_BITS-1:0] execute_dst,
  output logic                  execute_subtract,
  output logic                  execute_select_sum,
  output logic                  execute_select_logic,
  output logic                  execute_select_shift,
  output logic                  execute_shift_left,
  output logic                  execute_shift_arithmetic,
  output logic [3:0]            execute_logic_table,
  output logic [3:0]            execute_compare,
  output logic [IMM_BITS-1:0]   gather_imm,
  output logic                  gather_use_imm,
  output logic [UID_BITS-1:0]   execute_uid,
  output logic                  write_due,
  output logic                  write_due_next
);

  // stage s holds the operation issued s edges ago, I0 to I5
  localparam int STAGES = 6;
  localparam int CREDIT_BITS = 4;
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(RESULT_QUEUE_DEPTH - 1);

  logic                   accept;
  logic                   ready_q;
  logic                   credit_ok;
  logic                   load_bubble;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;

  logic [1:0][CLUSTER_BITS-1:0]   offset;
  logic [1:0][XBAR_ADDR_BITS-1:0] address_d;
  logic [1:0][XBAR_ADDR_BITS-1:0] east_address_n_q;
  logic [1:0][XBAR_ADDR_BITS-1:0] west_address_n_q;
  logic [13:0]            control_d;
  logic [13:0]            control_q;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_dst_en;
  logic [STAGES-2:0]      stage_use_imm;
  logic [INDEX_BITS-1:0]  stage_dst [STAGES];
  logic [FN_BITS-1:0]     stage_fn [STAGES-1];
  logic [IMM_BITS-1:0]    stage_imm [STAGES-1];
  logic [UID_BITS-1:0]    stage_uid [STAGES];

  // handshake
  assign iss_ready = ready_q & rst_n_sync & ~mbist_en;
  assign accept = iss_valid & iss_ready;

  // issue credit
  always_comb begin
    outstanding_next = outstanding;
    if (flush) begin
      outstanding_next = CREDIT_BITS'(accept);
    end else if (accept && !result_pop) begin
      outstanding_next = outstanding + 1'b1;
    end else if (!accept && result_pop) begin
      outstanding_next = outstanding - 1'b1;
    end
  end

  // the pop of this edge is left out, so res_ready stays off the ready path
  assign credit_ok = accept ? (outstanding < CREDIT_LIMIT) : (outstanding <= CREDIT_LIMIT);

  // a load that has just missed its first write slot takes one issue edge away
  assign load_bubble = load_full & load_new & write_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      ready_q <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready_q <= credit_ok & ~load_bubble & ~mbist_en;
    end
  end

  // pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0] & {(STAGES-1){~flush}}, accept};
    end
  end

  // read addresses, zero unless accepted
  // The bank bits leave as the bank's offset from this cluster, (cluster_id - bank) mod 8, so that
  // each port compares them with a constant and the strap stays off the chain paths.
  // The bank and each chain have their own copy of the issue register, since the two chain
  // outputs stand at opposite ends of the partition. The chain copies are held inverted, so that
  // the flops' inverted outputs drive the chain ports without an inverter.
  assign offset[0] = cluster_id - iss_src1[INDEX_BITS +: CLUSTER_BITS];
  assign offset[1] = cluster_id - iss_src2[INDEX_BITS +: CLUSTER_BITS];
  assign address_d[0] = {accept, {offset[0], iss_src1[INDEX_BITS-1:0]} & {TAG_BITS{accept}}};
  assign address_d[1] = {accept, {offset[1], iss_src2[INDEX_BITS-1:0]} & {TAG_BITS{accept}}};

  always_ff @(posedge clk) begin
    east_address_n_q <= ~address_d;
    west_address_n_q <= ~address_d;
    bank_address <= address_d;
  end

  assign east_address = ~east_address_n_q;
  assign west_address = ~west_address_n_q;

  // operation fields
  always_ff @(posedge clk) begin
    stage_dst_en <= {stage_dst_en[STAGES-2:0], iss_dst_en};
    stage_use_imm <= {stage_use_imm[STAGES-3:0], iss_use_imm};
    stage_dst[0] <= iss_dst;
    stage_fn[0] <= iss_fn;
    stage_imm[0] <= iss_imm;
    stage_uid[0] <= iss_uid;
    for (int s = 1; s < STAGES; s++) begin
      stage_dst[s] <= stage_dst[s-1];
      stage_uid[s] <= stage_uid[s-1];
    end
    for (int s = 1; s < STAGES-1; s++) begin
      stage_fn[s] <= stage_fn[s-1];
      stage_imm[s] <= stage_imm[s-1];
    end
  end

  // ALU controls are decoded a stage early, because each drives every bit of the datapath.
  // From the top bit down they are subtract, the sum, logic and shift selects, shift left,
  // shift arithmetic, the logic table indexed by {a, b} and the one-hot compare kind
  // (not equal, equal, less unsigned, less signed).
  always_comb begin
    case (stage_fn[STAGES-2])
      FN_ADD: control_d = 14'b0_100_00_0000_0000;
      FN_SUB: control_d = 14'b1_100_00_0000_0000;
      FN_AND: control_d = 14'b0_010_00_1000_0000;
      FN_OR: control_d = 14'b0_010_00_1110_0000;
      FN_XOR: control_d = 14'b0_010_00_0110_0000;
      FN_SLL: control_d = 14'b0_001_10_0000_0000;
      FN_SRL: control_d = 14'b0_001_00_0000_0000;
      FN_SRA: control_d = 14'b0_001_01_0000_0000;
      FN_SLT: control_d = 14'b1_000_00_0000_0001;
      FN_SLTU: control_d = 14'b1_000_00_0000_0010;
      FN_SEQ: control_d = 14'b0_000_00_0000_0100;
      FN_SNE: control_d = 14'b0_000_00_0000_1000;
      FN_PASS: control_d = 14'b0_010_00_1010_0000;
      FN_ANDN: control_d = 14'b0_010_00_0100_0000;
      FN_ORN: control_d = 14'b0_010_00_1101_0000;
      FN_XNOR: control_d = 14'b0_010_00_1001_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    control_q <= control_d;
  end

  // the immediate goes into the operand register (I5)
  assign gather_imm = stage_imm[STAGES-2];
  assign gather_use_imm = stage_use_imm[STAGES-2];

  // execute stage (I5)
  assign execute_valid = stage_valid[STAGES-1];
  assign execute_dst_en = stage_dst_en[STAGES-1];
  assign execute_dst = stage_dst[STAGES-1];
  assign execute_subtract = control_q[13];
  assign execute_select_sum = control_q[12];
  assign execute_select_logic = control_q[11];
  assign execute_select_shift = control_q[10];
  assign execute_shift_left = control_q[9];
  assign execute_shift_arithmetic = control_q[8];
  assign execute_logic_table = control_q[7:4];
  assign execute_compare = control_q[3:0];
  assign execute_uid = stage_uid[STAGES-1];

  // write slot claims, flush not included
  assign write_due = stage_valid[STAGES-1] & stage_dst_en[STAGES-1];
  assign write_due_next = stage_valid[STAGES-2] & stage_dst_en[STAGES-2];

endmodule
