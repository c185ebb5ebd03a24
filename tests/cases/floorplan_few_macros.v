module prf_cluster(clk);
  input clk;
  fakeregfile_64x64 \u_bank.gen_port[0].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[1].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[2].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[3].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[4].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[5].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[6].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[7].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[8].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[9].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[10].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[11].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[12].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[13].u_regfile.u_macro  ( .wclk(clk) );
  fakeregfile_64x64 \u_bank.gen_port[14].u_regfile.u_macro  ( .wclk(clk) );
  INVx1_ASAP7_75t_R u_inverter ( .A(clk) );
endmodule
