// A flop of the synthesized netlist in the capture reference. The bench sets its state by name,
// which the kit's table model does not allow.
module capture_reference_flop (
  output wire  QN,
  input  wire  D,
  input  wire  CLK
);

  logic state;

  assign QN = ~state;

  always @(posedge CLK) begin
    if (CLK === 1'b1) state <= D;
    else if (state !== D) state <= 1'bx;
  end

endmodule
