package prf_pkg;

  // sizing
  localparam int CLUSTERS = 8;
  localparam int READ_PORTS = 2 * CLUSTERS;
  localparam int WIDTH = 6;

  // registers and tags
  localparam int ARCH_REGS = 32;
  localparam int ARCH_BITS = 5;
  localparam int BANK_ENTRIES = 64;
  localparam int INDEX_BITS = 6;
  localparam int CLUSTER_BITS = 3;
  localparam int TAG_BITS = CLUSTER_BITS + INDEX_BITS;
  localparam int PHYS_REGS = BANK_ENTRIES * CLUSTERS;

  // operation fields
  localparam int DATA_BITS = 64;
  localparam int UID_BITS = 16;
  localparam int FN_BITS = 4;
  localparam int IMM_BITS = 32;

  // read crossbar chains: valid, bank offset and index for each read port
  localparam int XBAR_ADDR_BITS = 1 + CLUSTER_BITS + INDEX_BITS;
  localparam int XBAR_ADDR_WIDTH = READ_PORTS * XBAR_ADDR_BITS;
  localparam int XBAR_DATA_WIDTH = READ_PORTS * DATA_BITS;

  // result queue
  localparam int RESULT_QUEUE_DEPTH = 9;

  // scan chains
  localparam int CLUSTER_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + CLUSTERS * CLUSTER_SCAN_CHAINS;

  // configuration register addresses
  localparam logic [ARCH_BITS-1:0] CFG_CLUSTER_MASK = 5'd0;
  localparam logic [ARCH_BITS-1:0] CFG_STEER_POLICY = 5'd1;
  localparam logic [ARCH_BITS-1:0] CFG_RESERVE_BASE = 5'd8;

  // ALU functions
  localparam logic [FN_BITS-1:0] FN_ADD = 4'd0;
  localparam logic [FN_BITS-1:0] FN_SUB = 4'd1;
  localparam logic [FN_BITS-1:0] FN_AND = 4'd2;
  localparam logic [FN_BITS-1:0] FN_OR = 4'd3;
  localparam logic [FN_BITS-1:0] FN_XOR = 4'd4;
  localparam logic [FN_BITS-1:0] FN_SLL = 4'd5;
  localparam logic [FN_BITS-1:0] FN_SRL = 4'd6;
  localparam logic [FN_BITS-1:0] FN_SRA = 4'd7;
  localparam logic [FN_BITS-1:0] FN_SLT = 4'd8;
  localparam logic [FN_BITS-1:0] FN_SLTU = 4'd9;
  localparam logic [FN_BITS-1:0] FN_SEQ = 4'd10;
  localparam logic [FN_BITS-1:0] FN_SNE = 4'd11;
  localparam logic [FN_BITS-1:0] FN_PASS = 4'd12;
  localparam logic [FN_BITS-1:0] FN_ANDN = 4'd13;
  localparam logic [FN_BITS-1:0] FN_ORN = 4'd14;
  localparam logic [FN_BITS-1:0] FN_XNOR = 4'd15;

endpackage
