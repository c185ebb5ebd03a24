module cluster_mbist
  import prf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 mbist_en,
  input  logic [READ_PORTS-1:0][DATA_BITS-1:0] read_data,

  output logic                                 bist_active,
  output logic                                 bist_read,
  output logic                                 bist_write,
  output logic [INDEX_BITS-1:0]                bist_index,
  output logic                                 bist_pattern,

  output logic                                 mbist_done,
  output logic                                 mbist_fail
);

  // March C- elements, in order: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  localparam int ELEMENT_BITS = 3;
  localparam logic [ELEMENT_BITS-1:0] LAST_ELEMENT = 3'd5;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = '1;

  logic                    active_q;
  logic                    finished_q;
  logic                    phase_q;
  logic [ELEMENT_BITS-1:0] element_q;
  logic [INDEX_BITS-1:0]   index_q;
  logic                    running;
  logic                    descending;
  logic                    expected;
  logic [1:0]              check_q;
  logic [1:0]              expected_q;
  logic                    all_ones;
  logic                    any_one;
  logic                    mismatch;
  logic                    done_q;
  logic                    fail_q;

  assign running = active_q & ~finished_q;

  // each index takes two cycles: read and write in the first, then a gap, so a
  // write never meets a read of its own index at the macro
  assign bist_read = running & ~phase_q & (element_q != '0);
  assign bist_write = running & ~phase_q & (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign bist_index = descending ? ~index_q : index_q;
  assign bist_pattern = element_q[0];
  assign expected = ~element_q[0];
  assign bist_active = active_q;

  // sequence
  always_ff @(posedge clk) begin
    if (rst || !mbist_en) begin
      active_q <= 1'b0;
      finished_q <= 1'b0;
      phase_q <= 1'b0;
      element_q <= '0;
      index_q <= '0;
    end else begin
      active_q <= 1'b1;
      if (running) begin
        phase_q <= ~phase_q;
        if (phase_q) begin
          index_q <= index_q + 1'b1;
          if (index_q == LAST_INDEX) begin
            element_q <= element_q + 1'b1;
            finished_q <= element_q == LAST_ELEMENT;
          end
        end
      end
    end
  end

  // compare two edges after the macro samples, when the read data registers hold the word
  assign all_ones = &read_data;
  assign any_one = |read_data;
  assign mismatch = expected_q[1] ? ~all_ones : any_one;

  always_ff @(posedge clk) begin
    if (rst || !mbist_en) begin
      check_q <= '0;
      expected_q <= '0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      check_q <= {check_q[0], bist_read};
      expected_q <= {expected_q[0], expected};
      done_q <= finished_q & (check_q == '0);
      fail_q <= fail_q | (check_q[1] & mismatch);
    end
  end

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;

endmodule
