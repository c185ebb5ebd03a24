{
  "top": "prf_cluster",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/regfile_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/cluster_issue.sv",
    "rtl/cluster_address_chain.sv",
    "rtl/cluster_bank.sv",
    "rtl/cluster_data_chain.sv",
    "rtl/cluster_gather.sv",
    "rtl/cluster_alu.sv",
    "rtl/cluster_load.sv",
    "rtl/cluster_result_queue.sv",
    "rtl/cluster_mbist.sv",
    "rtl/prf_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hunza_prf_tb",
    "files": [
      "rtl/top_decode_queue.sv",
      "rtl/top_rename.sv",
      "rtl/top_steer.sv",
      "rtl/top_free_list.sv",
      "rtl/top_config.sv",
      "rtl/top_output_queue.sv",
      "rtl/top_retire.sv",
      "rtl/hunza_prf.sv",
      "tb/prf_model.sv",
      "tb/hunza_prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=flush +seed=3",
      "+test=retire_chain +seed=4",
      "+test=config +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=bist +seed=7",
      "+test=bypass +seed=8",
      "+test=random +seed=10 +uid_start=61440"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_cluster[0].u_cluster"
  },
  "spec": "doc/interface.rst",
  "model": "tb/prf_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/prf_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "reads_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}