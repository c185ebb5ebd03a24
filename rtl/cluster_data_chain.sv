module cluster_data_chain
  import prf_pkg::*;
(
  input  logic                                    clk,
  input  logic [CLUSTERS-1:0][1:0][DATA_BITS-1:0] read_data,

  input  logic [CLUSTERS-1:0][1:0][DATA_BITS-1:0] east_in,
  output logic [CLUSTERS-1:0][1:0][DATA_BITS-1:0] east_out,
  input  logic [CLUSTERS-1:0][1:0][DATA_BITS-1:0] west_in,
  output logic [CLUSTERS-1:0][1:0][DATA_BITS-1:0] west_out
);

  // a far read crosses three partition edges before this pair's register and four after it
  localparam int REGISTERED_PAIR = 3;

  // Pair j of an output is read j + 1 places on: east by the cluster at offset j + 1, west by the
  // one at offset CLUSTERS - 1 - j. A bank drives both, and the copy that goes the wrong way ends
  // in a pair that no cluster reads, so no select is needed.
  for (genvar j = 0; j < CLUSTERS - 2; j++) begin : gen_pass
    if (j == REGISTERED_PAIR) begin : gen_register
      logic [1:0][DATA_BITS-1:0] east_n_q;
      logic [1:0][DATA_BITS-1:0] west_n_q;

      // Loaded at every edge, with no reset or gate, so that they clear one edge after the read
      // data registers. They hold the complement, so that the flops drive the ports directly.
      always_ff @(posedge clk) begin
        east_n_q <= ~(east_in[j+1] | read_data[j+1]);
        west_n_q <= ~(west_in[j+1] | read_data[CLUSTERS-1-j]);
      end

      assign east_out[j] = ~east_n_q;
      assign west_out[j] = ~west_n_q;
    end else begin : gen_wire
      assign east_out[j] = east_in[j+1] | read_data[j+1];
      assign west_out[j] = west_in[j+1] | read_data[CLUSTERS-1-j];
    end
  end

  // farthest pair, and the unused last pair
  assign east_out[CLUSTERS-2] = read_data[CLUSTERS-1];
  assign west_out[CLUSTERS-2] = read_data[1];
  assign east_out[CLUSTERS-1] = '0;
  assign west_out[CLUSTERS-1] = '0;

endmodule
