module cluster_issue
  import prf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n_sync,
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

  output logic                  issue_valid,
  output logic [TAG_BITS-1:0]   issue_src1,
  output logic [TAG_BITS-1:0]   issue_src2,

  output logic                  execute_valid,
  output logic                  execute_dst_en,
  output logic [INDEX_BITS-1:0] execute_dst,
  output logic [FN_BITS-1:0]    execute_fn,
  output logic [IMM_BITS-1:0]   execute_imm,
  output logic                  execute_use_imm,
  output logic [UID_BITS-1:0]   execute_uid,
  output logic                  write_due,
  output logic                  write_due_next
);

  // stage s holds the operation issued s edges ago (I0 to I4)
  localparam int STAGES = 5;
  localparam int CREDIT_BITS = 4;
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(RESULT_QUEUE_DEPTH - 1);

  logic                   accept;
  logic                   ready_q;
  logic                   credit_ok;
  logic                   load_bubble;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_dst_en;
  logic [STAGES-1:0]      stage_use_imm;
  logic [INDEX_BITS-1:0]  stage_dst [STAGES];
  logic [FN_BITS-1:0]     stage_fn [STAGES];
  logic [IMM_BITS-1:0]    stage_imm [STAGES];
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

  // issue register and operation fields
  always_ff @(posedge clk) begin
    issue_src1 <= iss_src1;
    issue_src2 <= iss_src2;
    stage_dst_en <= {stage_dst_en[STAGES-2:0], iss_dst_en};
    stage_use_imm <= {stage_use_imm[STAGES-2:0], iss_use_imm};
    stage_dst[0] <= iss_dst;
    stage_fn[0] <= iss_fn;
    stage_imm[0] <= iss_imm;
    stage_uid[0] <= iss_uid;
    for (int s = 1; s < STAGES; s++) begin
      stage_dst[s] <= stage_dst[s-1];
      stage_fn[s] <= stage_fn[s-1];
      stage_imm[s] <= stage_imm[s-1];
      stage_uid[s] <= stage_uid[s-1];
    end
  end

  assign issue_valid = stage_valid[0];

  // execute stage (I4)
  assign execute_valid = stage_valid[STAGES-1];
  assign execute_dst_en = stage_dst_en[STAGES-1];
  assign execute_dst = stage_dst[STAGES-1];
  assign execute_fn = stage_fn[STAGES-1];
  assign execute_imm = stage_imm[STAGES-1];
  assign execute_use_imm = stage_use_imm[STAGES-1];
  assign execute_uid = stage_uid[STAGES-1];

  // write slot claims, flush not included
  assign write_due = stage_valid[STAGES-1] & stage_dst_en[STAGES-1];
  assign write_due_next = stage_valid[STAGES-2] & stage_dst_en[STAGES-2];

endmodule
