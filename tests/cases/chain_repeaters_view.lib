library (chain_view) {
  lu_table_template(load_axis) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2575,5.76,11.52,23.04,46.08,92.16,184.32,368.64");
  }
  cell (chain_partition) {
    pin("data_out") {
      direction : output;
      capacitance : 0.2575;
      timing() {
        related_pin : "clk";
        rise_transition(load_axis) {
 values("12.72,18.81,26.11,39.47,67.91,128.63,252.55,503.23");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.2026;
    }
    pin("addr_in") {
      direction : input;
      capacitance : 13.5208;
    }
  }
}
