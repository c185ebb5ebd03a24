package fakeregfile_fault;

  // a stuck-at-one read bit in every macro, set by the testbench to prove the BIST's compare
  bit stuck_enable = 1'b0;
  int unsigned stuck_bit = 0;

endpackage
