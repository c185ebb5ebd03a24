module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  string path;

  initial path = fakeregfile_fault::plain($sformatf("%m"));

  // read and write of one index at one edge: the read data is undefined
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else if (fakeregfile_fault::stuck_enable && fakeregfile_fault::stuck_here(path, raddr_in)) begin
        rdata_out <= fakeregfile_fault::stuck_value ? mem[raddr_in] | (64'd1 << fakeregfile_fault::stuck_bit)
                                                    : mem[raddr_in] & ~(64'd1 << fakeregfile_fault::stuck_bit);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
