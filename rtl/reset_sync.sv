module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_n;
  logic release_n;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      release_n <= stage_n;
    end
  end

  // scan drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n : release_n;

endmodule
