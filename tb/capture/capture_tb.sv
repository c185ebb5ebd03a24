module capture_tb;
  import prf_pkg::*;
  import capture_map::*;

  // TOP = 1 runs hunza_prf with its partitions, TOP = 0 one prf_cluster alone
  parameter bit TOP = 1'b1;
  parameter int RANDOM_PATTERNS = 32;

  localparam real PERIOD = 10.0;
  localparam int RESET_EDGES = 4;
  localparam int PATTERNS = RANDOM_PATTERNS + 2;
  localparam int REPORT_LIMIT = 20;

  typedef struct packed {
    logic [WIDTH-1:0]            dec_valid;
    logic [WIDTH-1:0]            dec_cfg;
    logic [WIDTH-1:0]            dec_dst_en;
    logic [WIDTH*ARCH_BITS-1:0]  dec_dst;
    logic [WIDTH-1:0]            dec_src1_en;
    logic [WIDTH*ARCH_BITS-1:0]  dec_src1;
    logic [WIDTH-1:0]            dec_src2_en;
    logic [WIDTH*ARCH_BITS-1:0]  dec_src2;
    logic [WIDTH*UID_BITS-1:0]   dec_uid;
    logic                        ren_ready;
    logic [CLUSTERS-1:0]         iss_valid;
    logic [CLUSTERS*TAG_BITS-1:0] iss_src1;
    logic [CLUSTERS*TAG_BITS-1:0] iss_src2;
    logic [CLUSTERS-1:0]         iss_dst_en;
    logic [CLUSTERS*INDEX_BITS-1:0] iss_dst;
    logic [CLUSTERS*FN_BITS-1:0] iss_fn;
    logic [CLUSTERS*IMM_BITS-1:0] iss_imm;
    logic [CLUSTERS-1:0]         iss_use_imm;
    logic [CLUSTERS*UID_BITS-1:0] iss_uid;
    logic [CLUSTERS-1:0]         ld_valid;
    logic [CLUSTERS*INDEX_BITS-1:0] ld_dst;
    logic [CLUSTERS*DATA_BITS-1:0] ld_data;
    logic [CLUSTERS-1:0]         res_ready;
    logic [WIDTH-1:0]            ret_valid;
    logic [WIDTH*ARCH_BITS-1:0]  ret_arch;
    logic [WIDTH*TAG_BITS-1:0]   ret_new;
    logic                        ret_flush;
  } top_inputs_t;

  typedef struct packed {
    logic [CLUSTER_BITS-1:0]    cluster_id;
    logic                       flush;
    logic                       iss_valid;
    logic [TAG_BITS-1:0]        iss_src1;
    logic [TAG_BITS-1:0]        iss_src2;
    logic                       iss_dst_en;
    logic [INDEX_BITS-1:0]      iss_dst;
    logic [FN_BITS-1:0]         iss_fn;
    logic [IMM_BITS-1:0]        iss_imm;
    logic                       iss_use_imm;
    logic [UID_BITS-1:0]        iss_uid;
    logic                       ld_valid;
    logic [INDEX_BITS-1:0]      ld_dst;
    logic [DATA_BITS-1:0]       ld_data;
    logic                       res_ready;
    logic [XBAR_ADDR_WIDTH-1:0] xbar_e_addr_in;
    logic [XBAR_ADDR_WIDTH-1:0] xbar_w_addr_in;
    logic [XBAR_DATA_WIDTH-1:0] xbar_e_data_in;
    logic [XBAR_DATA_WIDTH-1:0] xbar_w_data_in;
  } cluster_inputs_t;

  localparam int INPUT_BITS = TOP ? $bits(top_inputs_t) : $bits(cluster_inputs_t);

  logic [3:0]            test_clocks = '0;
  logic [3:0]            reference_clocks = '0;
  logic                  scan_en = 1'b1;
  logic                  rst_n = 1'b1;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;
  logic [INPUT_BITS-1:0] inputs = '0;

  logic [LONGEST-1:0] loaded [CHAINS];
  logic [LONGEST-1:0] next_load [CHAINS];
  logic [LONGEST-1:0] expected [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  logic [63:0]        macro_data [MACROS];

  int mismatches [CHAINS][LONGEST];
  int first_wrong [CHAINS][LONGEST];
  int unknowns [CHAINS][LONGEST];
  int compared;
  int changed;
  int reported;

  capture_access access ();

  // routed netlist and reference, with the same inputs
  if (TOP) begin : g_top
    top_inputs_t port;
    assign port = top_inputs_t'(inputs);

    hunza_prf dut (
      .clk         (1'b0),
      .rst_n       (rst_n),
      .dec_valid   (port.dec_valid),
      .dec_ready   (),
      .dec_cfg     (port.dec_cfg),
      .dec_dst_en  (port.dec_dst_en),
      .dec_dst     (port.dec_dst),
      .dec_src1_en (port.dec_src1_en),
      .dec_src1    (port.dec_src1),
      .dec_src2_en (port.dec_src2_en),
      .dec_src2    (port.dec_src2),
      .dec_uid     (port.dec_uid),
      .ren_valid   (),
      .ren_ready   (port.ren_ready),
      .ren_cluster (),
      .ren_dst_en  (),
      .ren_dst     (),
      .ren_old     (),
      .ren_src1    (),
      .ren_src2    (),
      .ren_uid     (),
      .iss_valid   (port.iss_valid),
      .iss_ready   (),
      .iss_src1    (port.iss_src1),
      .iss_src2    (port.iss_src2),
      .iss_dst_en  (port.iss_dst_en),
      .iss_dst     (port.iss_dst),
      .iss_fn      (port.iss_fn),
      .iss_imm     (port.iss_imm),
      .iss_use_imm (port.iss_use_imm),
      .iss_uid     (port.iss_uid),
      .ld_valid    (port.ld_valid),
      .ld_ready    (),
      .ld_dst      (port.ld_dst),
      .ld_data     (port.ld_data),
      .res_valid   (),
      .res_ready   (port.res_ready),
      .res_dst_en  (),
      .res_tag     (),
      .res_uid     (),
      .res_data    (),
      .ret_valid   (port.ret_valid),
      .ret_ready   (),
      .ret_arch    (port.ret_arch),
      .ret_new     (port.ret_new),
      .ret_flush   (port.ret_flush),
      .test_clk_g0 (test_clocks[0]),
      .test_clk_g1 (test_clocks[1]),
      .test_clk_g2 (test_clocks[2]),
      .test_clk_g3 (test_clocks[3]),
      .test_mode   (1'b1),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .mbist_en    (1'b0),
      .mbist_done  (),
      .mbist_fail  ()
    );

    hunza_prf_reference reference (
      .clk         (1'b0),
      .rst_n       (rst_n),
      .dec_valid   (port.dec_valid),
      .dec_ready   (),
      .dec_cfg     (port.dec_cfg),
      .dec_dst_en  (port.dec_dst_en),
      .dec_dst     (port.dec_dst),
      .dec_src1_en (port.dec_src1_en),
      .dec_src1    (port.dec_src1),
      .dec_src2_en (port.dec_src2_en),
      .dec_src2    (port.dec_src2),
      .dec_uid     (port.dec_uid),
      .ren_valid   (),
      .ren_ready   (port.ren_ready),
      .ren_cluster (),
      .ren_dst_en  (),
      .ren_dst     (),
      .ren_old     (),
      .ren_src1    (),
      .ren_src2    (),
      .ren_uid     (),
      .iss_valid   (port.iss_valid),
      .iss_ready   (),
      .iss_src1    (port.iss_src1),
      .iss_src2    (port.iss_src2),
      .iss_dst_en  (port.iss_dst_en),
      .iss_dst     (port.iss_dst),
      .iss_fn      (port.iss_fn),
      .iss_imm     (port.iss_imm),
      .iss_use_imm (port.iss_use_imm),
      .iss_uid     (port.iss_uid),
      .ld_valid    (port.ld_valid),
      .ld_ready    (),
      .ld_dst      (port.ld_dst),
      .ld_data     (port.ld_data),
      .res_valid   (),
      .res_ready   (port.res_ready),
      .res_dst_en  (),
      .res_tag     (),
      .res_uid     (),
      .res_data    (),
      .ret_valid   (port.ret_valid),
      .ret_ready   (),
      .ret_arch    (port.ret_arch),
      .ret_new     (port.ret_new),
      .ret_flush   (port.ret_flush),
      .test_clk_g0 (reference_clocks[0]),
      .test_clk_g1 (reference_clocks[1]),
      .test_clk_g2 (reference_clocks[2]),
      .test_clk_g3 (reference_clocks[3]),
      .test_mode   (1'b1),
      .scan_en     (scan_en),
      .scan_in     ('0),
      .scan_out    (),
      .mbist_en    (1'b0),
      .mbist_done  (),
      .mbist_fail  ()
    );
  end else begin : g_cluster
    cluster_inputs_t port;
    assign port = cluster_inputs_t'(inputs);

    prf_cluster dut (
      .clk             (1'b0),
      .test_clk        (test_clocks[0]),
      .rst_n           (rst_n),
      .cluster_id      (port.cluster_id),
      .flush           (port.flush),
      .iss_valid       (port.iss_valid),
      .iss_ready       (),
      .iss_src1        (port.iss_src1),
      .iss_src2        (port.iss_src2),
      .iss_dst_en      (port.iss_dst_en),
      .iss_dst         (port.iss_dst),
      .iss_fn          (port.iss_fn),
      .iss_imm         (port.iss_imm),
      .iss_use_imm     (port.iss_use_imm),
      .iss_uid         (port.iss_uid),
      .ld_valid        (port.ld_valid),
      .ld_ready        (),
      .ld_dst          (port.ld_dst),
      .ld_data         (port.ld_data),
      .res_valid       (),
      .res_ready       (port.res_ready),
      .res_dst_en      (),
      .res_tag         (),
      .res_uid         (),
      .res_data        (),
      .xbar_e_addr_in  (port.xbar_e_addr_in),
      .xbar_e_addr_out (),
      .xbar_w_addr_in  (port.xbar_w_addr_in),
      .xbar_w_addr_out (),
      .xbar_e_data_in  (port.xbar_e_data_in),
      .xbar_e_data_out (),
      .xbar_w_data_in  (port.xbar_w_data_in),
      .xbar_w_data_out (),
      .test_mode       (1'b1),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out),
      .mbist_en        (1'b0),
      .mbist_done      (),
      .mbist_fail      ()
    );

    prf_cluster_reference reference (
      .clk             (1'b0),
      .test_clk        (reference_clocks[0]),
      .rst_n           (rst_n),
      .cluster_id      (port.cluster_id),
      .flush           (port.flush),
      .iss_valid       (port.iss_valid),
      .iss_ready       (),
      .iss_src1        (port.iss_src1),
      .iss_src2        (port.iss_src2),
      .iss_dst_en      (port.iss_dst_en),
      .iss_dst         (port.iss_dst),
      .iss_fn          (port.iss_fn),
      .iss_imm         (port.iss_imm),
      .iss_use_imm     (port.iss_use_imm),
      .iss_uid         (port.iss_uid),
      .ld_valid        (port.ld_valid),
      .ld_ready        (),
      .ld_dst          (port.ld_dst),
      .ld_data         (port.ld_data),
      .res_valid       (),
      .res_ready       (port.res_ready),
      .res_dst_en      (),
      .res_tag         (),
      .res_uid         (),
      .res_data        (),
      .xbar_e_addr_in  (port.xbar_e_addr_in),
      .xbar_e_addr_out (),
      .xbar_w_addr_in  (port.xbar_w_addr_in),
      .xbar_w_addr_out (),
      .xbar_e_data_in  (port.xbar_e_data_in),
      .xbar_e_data_out (),
      .xbar_w_data_in  (port.xbar_w_data_in),
      .xbar_w_data_out (),
      .test_mode       (1'b1),
      .scan_en         (scan_en),
      .scan_in         ('0),
      .scan_out        (),
      .mbist_en        (1'b0),
      .mbist_done      (),
      .mbist_fail      ()
    );
  end

  // One tester cycle, with rising edges 2.5 ns apart from group 0 on. In a shift cycle
  // scan_out is strobed 0.5 ns before the group's edge and scan_in changes 1 ns after it,
  // and the bit driven is the one for the next shift.
  task automatic tester_cycle(bit capture, bit unload, int shift);
    for (int group = 0; group < 4; group++) begin
      if (!capture) strobe(group, unload, shift);
      #0.5;
      test_clocks[group] = 1'b1;
      test_clocks[group] <= #(PERIOD / 2) 1'b0;
      if (capture) begin
        reference_clocks[group] = 1'b1;
        reference_clocks[group] <= #(PERIOD / 2) 1'b0;
      end
      #1;
      if (!capture) drive(group, shift + 1);
      #1;
    end
  endtask

  // the flop at bit k from scan_in leaves at shift LENGTH - 1 - k
  task automatic strobe(int group, bit unload, int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = LENGTH[chain] - 1 - shift;
      if (GROUP[chain] != group || !unload || position < 0) continue;
      captured[chain][position] = scan_out[chain] ^ OUT_PARITY[chain] ^ IN_PARITY[chain][position];
    end
  endtask

  // the bit shifted in at shift n ends at bit LONGEST - 1 - n, so a shorter chain drops the first ones
  task automatic drive(int group, int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = LONGEST - 1 - shift;
      if (GROUP[chain] != group || shift >= LONGEST) continue;
      scan_in[chain] = position < LENGTH[chain] ? next_load[chain][position] ^ IN_PARITY[chain][position] : 1'b0;
    end
  endtask

  task automatic shift_chains(bit unload);
    drive(0, 0);
    drive(1, 0);
    drive(2, 0);
    drive(3, 0);
    for (int shift = 0; shift < LONGEST; shift++) tester_cycle(1'b0, unload, shift);
  endtask

  task automatic draw_state();
    for (int chain = 0; chain < CHAINS; chain++) begin
      next_load[chain] = '0;
      for (int position = 0; position < LENGTH[chain]; position++) next_load[chain][position] = 1'($urandom);
    end
  endtask

  // Pattern 0 captures a reset of the minimum length, four edges with rst_n low, from a
  // random state. Pattern 1 loads the state that the reference reached there and captures
  // the first edge after the reset with the inputs idle. The rest are random.
  task automatic capture_pattern(int pattern);
    int edges = pattern == 0 ? RESET_EDGES : 1;

    #(PERIOD / 2);
    scan_en = 1'b0;
    if (pattern >= 2) begin
      for (int i = 0; i < INPUT_BITS; i++) inputs[i] = 1'($urandom);
    end else begin
      inputs = '0;
    end
    if (pattern == 0) rst_n = 1'b0;
    access.load_reference();
    for (int macro = 0; macro < MACROS; macro++) macro_data[macro] = {$urandom, $urandom};
    access.preset_macros();
    #(PERIOD / 2);

    repeat (edges) tester_cycle(1'b1, 1'b0, 0);

    #(PERIOD / 2);
    rst_n = 1'b1;
    access.unload_reference();
    scan_en = 1'b1;
    #(PERIOD / 2);
  endtask

  // A flop that captures X in the reference or in the routed netlist has no expected value.
  // No flop has a written reason, so every unknown capture fails.
  task automatic compare(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic want;
        logic got;
        want = expected[chain][position];
        got = captured[chain][position];
        compared++;
        if (want !== loaded[chain][position]) changed++;
        if ($isunknown(want) || $isunknown(got)) begin
          unknowns[chain][position]++;
          if (reported++ < REPORT_LIMIT) begin
            $error("pattern %0d chain %0d bit %0d %s: unknown capture, routed %b, reference %b (X from %s)", pattern,
              chain, position, flop_name(chain, position), got, want,
              !$isunknown(want) ? "the routed netlist alone" : !$isunknown(got) ? "the reference alone" : "both netlists");
          end
        end
        if (!$isunknown(want) && got !== want) begin
          if (mismatches[chain][position]++ == 0) first_wrong[chain][position] = pattern;
          if (reported++ < REPORT_LIMIT) begin
            $error("pattern %0d chain %0d bit %0d %s: captured %b, reference %b", pattern, chain, position,
              flop_name(chain, position), got, want);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    int wrong;
    int unknown;
    int flops;

    seed = 1;
    wrong = 0;
    unknown = 0;
    flops = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (LENGTH[chain]) flops += LENGTH[chain];
    $display("capture: %0d chains, %0d flops, %0d macros, seed %0d, %0d patterns (reset, first edge after it, %0d random)",
      CHAINS, flops, MACROS, seed, PATTERNS, RANDOM_PATTERNS);

    draw_state();
    shift_chains(1'b0);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      loaded = next_load;
      capture_pattern(pattern);
      if (pattern == 0) next_load = expected;
      else if (pattern + 1 < PATTERNS) draw_state();
      shift_chains(1'b1);
      compare(pattern);
    end

    // per flop and per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int chain_wrong = 0;
      automatic int chain_unknown = 0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (mismatches[chain][position] > 0) begin
          $display("MISMATCH chain %0d bit %0d %s: %0d of %0d patterns wrong, first in pattern %0d", chain, position,
            flop_name(chain, position), mismatches[chain][position], PATTERNS, first_wrong[chain][position]);
        end
        chain_wrong += mismatches[chain][position];
        chain_unknown += unknowns[chain][position];
      end
      $display("chain %2d  group %0d  %4d flops  %0d mismatches  %0d unknown", chain, GROUP[chain], LENGTH[chain],
        chain_wrong, chain_unknown);
      wrong += chain_wrong;
      unknown += chain_unknown;
    end

    // a capture edge that reached no flop would leave every state as loaded, in both netlists alike
    $display("capture: %0d of %0d captures changed the loaded state", changed, compared);
    if (changed == 0) $error("no flop changed at the capture edges");

    if (wrong == 0 && unknown == 0 && changed > 0) begin
      $display("CAPTURE PASS  %0d patterns, %0d flops compared in each, %0d captures, 0 unknown, 0 mismatches",
        PATTERNS, flops, compared);
    end else begin
      $display("CAPTURE FAIL  %0d patterns, %0d flops compared in each, %0d captures, %0d unknown, %0d mismatches",
        PATTERNS, flops, compared, unknown, wrong);
    end
    $finish;
  end

endmodule
